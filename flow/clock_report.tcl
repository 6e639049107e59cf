# ==============================================================================
# clock_report.tcl
# Clock arrival and slew at every sink, one corner
# ==============================================================================

source flow/settings.tcl

set stage  $::env(CLOCK_STAGE)
set corner [string toupper $::env(CLOCK_CORNER)]
set report $::env(CLOCK_REPORT)

set ::clock_tree_built 1
load_stage $stage $corner
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]

    # Spare flops have their clock tied off.
    if {[string match "${spare_prefix}*" [$inst getName]]} continue
    if {[[$inst getMaster] isBlock]} {
        lappend sinks macro [$inst getName]/clk
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        lappend sinks register [$inst getName]/CLK
    } elseif {[string match ICG* $master]} {
        lappend sinks gate [$inst getName]/CLK
    }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set out [open $report w]
puts $out "# corner $corner, stage $stage, times in ps"
puts $out "pin\tkind\tlate\tearly\tslew"
foreach {kind name} $sinks {
    set pin [get_pins [string map {\\ ""} $name]]
    puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f" [get_full_name $pin] $kind \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [get_property $pin slew_max_rise]]
}
close $out
puts "clock report: [expr {[llength $sinks] / 2}] sinks written to $report"

# ------------------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------------------

# Each macro with the gate that drives its clock pin, the arrivals at the
# gate's input and at the macro, and the slack of the gate's enable
set gates_report [file rootname $report]_gates.tsv
set out [open $gates_report w]
puts $out "# corner $corner, stage $stage, times in ps"
puts $out "macro\tgate\tgate_late\tmacro_late\tmacro_early\tmacro_slew\tenable_setup\tenable_hold"
set gates 0
foreach {kind name} $sinks {
    if {$kind ne "macro"} continue
    set macro_pin [get_pins [string map {\\ ""} $name]]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $macro_pin] -filter "direction == output"] 0]
    if {$driver eq "" || ![string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
        error "clock report: [get_full_name $macro_pin] is not driven by a clock gate"
    }
    set cell [get_cells -of_objects $driver]
    set gate [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell] {
        set pins([get_property $pin lib_pin_name]) $pin
    }
    set clock_pin $pins(CLK)
    set enable_pin $pins(ENA)
    puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" [get_full_name $macro_pin] $gate \
        [get_property $clock_pin arrival_max_rise] [get_property $macro_pin arrival_max_rise] \
        [get_property $macro_pin arrival_min_rise] [get_property $macro_pin slew_max_rise] \
        [get_property $enable_pin slack_max] [get_property $enable_pin slack_min]]
    incr gates
}
close $out
puts "clock report: $gates macro clock gates written to $gates_report"
