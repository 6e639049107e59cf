# ==============================================================================
# shift_timing.tcl
# Shift mode on the hand-off netlist, SPEF and constraints
# ==============================================================================

set corner [string toupper $::env(SLACK_CORNER)]
source flow/view_design.tcl

set sdc $::env(SLACK_SDC)
read_sdc $sdc
report_wns > /dev/null

set handle [open $::env(FACT_REPORT) w]
puts $handle "kind\tname\tvalue"

# Timed endpoints, one path each
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set count 0
    set worst 1e30
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack eq "INF"} {
            continue
        }
        incr count
        set worst [expr {min($worst, $slack)}]
    }
    puts $handle "endpoints\t$side\t$count"
    puts $handle "worst\t$side\t[format %.3f $worst]"
}

# Scan enable to every scan flop and clock gate test enable. The delay counts
# from the clk edge plus the port budget, so it holds the port driver too.
set budget_text [open $sdc]
set text [read $budget_text]
close $budget_text
if {![regexp -line {^set reference_early\s+(\S+)} $text -> early] ||
    ![regexp -line {^set reference_late\s+(\S+)} $text -> late] ||
    ![regexp -line {^set_input_delay\s+-clock \[get_clocks clk\] -max \[expr \{(\S+) \+ \$reference_late\}\] \$timed_inputs} $text -> budget_max] ||
    ![regexp -line {^set_input_delay\s+-clock \[get_clocks clk\] -min \[expr \{(\S+) \+ \$reference_early\}\] \$timed_inputs} $text -> budget_min]} {
    error "shift_timing: $sdc has no top-level budget of the scan inputs"
}

set ends {}
foreach side {max min} {
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 10000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set ends $side [get_full_name [get_property $path endpoint]] 1
    }
}

set enables 0
set reached 0
set latest -1e30
set earliest 1e30
foreach pin [get_pins */SE] {
    set name [get_full_name $pin]
    if {[string match "spare*" $name]} {
        continue
    }
    incr enables
    if {![dict exists $ends max $name] || ![dict exists $ends min $name]} {
        puts $handle "unreached\t$name\t1"
        continue
    }
    incr reached
    set latest   [expr {max($latest, max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]))}]
    set earliest [expr {min($earliest, min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]))}]
}
puts $handle "scan_en\tenables\t$enables"
puts $handle "scan_en\treached\t$reached"
puts $handle "scan_en\tdelay_max\t[format %.2f [expr {$latest - $budget_max - $late}]]"
puts $handle "scan_en\tdelay_min\t[format %.2f [expr {$earliest - $budget_min - $early}]]"
puts $handle "scan_en\tsetup\t[format %.3f [get_property [get_ports scan_en] slack_max]]"
puts $handle "scan_en\thold\t[format %.3f [get_property [get_ports scan_en] slack_min]]"
close $handle
