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
