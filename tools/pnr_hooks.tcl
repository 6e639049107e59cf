# ==============================================================================
# pnr_hooks.tcl
# Router commands that the layout scripts call
# ==============================================================================
# The layout scripts keep to OpenROAD's commands. The steps below use laypnr's
# own commands, so the scripts reach them only through these procedures.

# ------------------------------------------------------------------------------
# Clock tree evening
# ------------------------------------------------------------------------------

# even_clock_tree SKEW SLEW [EXTRACT_ARGS]: evens out the standing tree, on
# estimated wires, or on a routed tree with rerouting and extraction
proc even_clock_tree {skew slew {extract_args {}}} {
    if {[llength $extract_args]} {
        repair_clock_tree -max_skew $skew -max_slew $slew -extract_args $extract_args
    } else {
        repair_clock_tree -max_skew $skew -max_slew $slew
    }
}

# ------------------------------------------------------------------------------
# Repair on routes
# ------------------------------------------------------------------------------

# repair_on_routes EXTRACT_ARGS SETUP_MARGIN HOLD_MARGIN: setup, hold, slew and
# capacitance repair on extracted parasitics, each round routed and extracted
# again, bad rounds undone. A round is routed for any gain, since at 666 ps
# the last rounds stopped a few ps short for want of a large enough gain.
proc repair_on_routes {extract_args setup_margin hold_margin} {
    repair_routed_timing -extract_args $extract_args \
        -setup_margin $setup_margin -hold_margin $hold_margin -more_rounds -all_gains
}

# ------------------------------------------------------------------------------
# Failing path table
# ------------------------------------------------------------------------------

# failing_paths FILE COUNT: the worst late path of each failing register, with
# its logic, wire and skew shares
proc failing_paths {file count} {
    report_failing_paths -format tsv -max_count $count -file $file
}

# ------------------------------------------------------------------------------
# Fix routes
# ------------------------------------------------------------------------------

# route_fix_nets LAYERS NETS DRC_REPORT: routes the listed nets in detail
# within the layers, without timing
proc route_fix_nets {layers nets drc_report} {
    lassign [split $layers -] bottom top
    set_net_routing -layers $layers $nets
    global_route
    detailed_route -no_timing -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report
}

# wiring_faults: the opens, dead ends, rings and metal-only joints of the
# routed design, each as {kind net layer x y}
proc wiring_faults {} {
    with_output_to_variable text { check_wiring -verbose }
    set faults {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\w+) (\S+) (\S+) \(([-0-9.]+), ([-0-9.]+)\)$} $line -> kind net layer x y]} {
            lappend faults [list $kind $net $layer $x $y]
        } elseif {[regexp {check_wiring: (\d+) faults} $line -> count]} {
            set total $count
        }
    }
    if {![info exists total] || $total != [llength $faults]} {
        error "wiring_faults: [llength $faults] faults read of [expr {[info exists total] ? $total : {an unknown count}}]"
    }
    return $faults
}
