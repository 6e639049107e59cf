# ==============================================================================
# model_facts.tcl
# Flat clock arrivals and port loads for the model check
# ==============================================================================

set corner [string toupper $::env(SLACK_CORNER)]
source flow/view_design.tcl

# The views' own conditions: no port driver, the block's derates
read_sdc $::env(SLACK_SDC)

set handle [open $::env(FACT_REPORT) w]
puts $handle "kind\tname\tvalue"

proc fact {kind name value} {
    puts $::handle "$kind\t$name\t$value"
}

# Earliest early and latest late rising arrival over every clock sink
proc clock_extremes {label} {
    report_wns > /dev/null
    set early 1e30
    set late -1e30
    set count 0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_min_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set early [expr {min($early, $arrival)}]
        set late  [expr {max($late, [get_property $pin arrival_max_rise])}]
        incr count
    }
    fact clock ${label}_early [format %.3f $early]
    fact clock ${label}_late  [format %.3f $late]
    fact clock ${label}_sinks $count
}

clock_extremes views

# Derate term: the same tree without the global derates
set handle_sdc [open $::env(SLACK_SDC)]
set derates [regexp -all -inline -line {^set_timing_derate\s+-(early|late)\s+(\S+)\s+-(cell_delay|net_delay)\s*$} [read $handle_sdc]]
close $handle_sdc
if {[llength $derates] != 16} {
    error "model_facts: $::env(SLACK_SDC) does not set four global derates"
}
foreach {line side value kind} $derates {
    set_timing_derate -$side -$kind 1.0
}
clock_extremes underated
foreach {line side value kind} $derates {
    set_timing_derate -$side -$kind $value
}

# Driver term: the port driver of the top-level constraints on clk
set_driving_cell -lib_cell $::env(CLOCK_DRIVER) -pin Y [get_ports clk]
clock_extremes driver

# Port loads: pin and wire capacitance of each port's net, and its driver
foreach object [get_ports *] {
    set port [get_full_name $object]
    sta::redirect_string_begin
    report_net -digits 4 $port
    set report [sta::redirect_string_end]
    if {![regexp {Pin capacitance:\s+(\S+)} $report -> pin_range] ||
        ![regexp {Wire capacitance:\s+(\S+)} $report -> wire]} {
        error "model_facts: no capacitance of $port in: $report"
    }
    set pins [lindex [split $pin_range -] end]
    fact pin_capacitance $port $pins
    fact wire_capacitance $port $wire
    if {[get_property $object direction] eq "output"} {
        foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == output"] {
            fact output_driver $port [get_property [get_cells -of_objects $pin] ref_name]
        }
    }
}
close $handle
