# ==============================================================================
# port_facts.tcl
# Port slacks and slews for the hand-off checks
# ==============================================================================

# Setup and hold slack of every port but the clock, in ps. A port on no timed
# path is written INF: the timer gives a port held by case analysis a slack of 0.
proc port_slack {object side} {
    set direction [get_property $object direction]
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    if {[llength [find_timing_paths $end $object -path_delay $side -group_path_count 1]] == 0} {
        return INF
    }
    return [get_property $object slack_$side]
}

proc write_port_slacks {path} {
    set rows {}
    foreach object [get_ports *] {
        set port [get_full_name $object]
        if {$port eq "clk"} {
            continue
        }
        lappend rows [format "%s\t%s\t%s\t%s" $port [get_property $object direction] \
            [port_slack $object max] [port_slack $object min]]
    }
    set handle [open $path w]
    puts $handle "port\tdirection\tsetup\thold"
    puts $handle [join [lsort $rows] \n]
    close $handle
}

# Rise and fall slew of every port, clock included, in ps
proc write_port_slews {path} {
    set rows {}
    foreach object [get_ports *] {
        lappend rows [format "%s\t%s\t%s\t%s" [get_full_name $object] [get_property $object direction] \
            [get_property $object slew_max_rise] [get_property $object slew_max_fall]]
    }
    set handle [open $path w]
    puts $handle "port\tdirection\trise\tfall"
    puts $handle [join [lsort $rows] \n]
    close $handle
}
