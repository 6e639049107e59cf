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
# again, bad rounds undone
proc repair_on_routes {extract_args setup_margin hold_margin} {
    repair_routed_timing -extract_args $extract_args \
        -setup_margin $setup_margin -hold_margin $hold_margin -more_rounds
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
# Layout edits
# ------------------------------------------------------------------------------

# open_layout_edits: opens an edit session on a routed design, ahead of the
# edits
proc open_layout_edits {} {
    follow_edits
}

# finish_layout_edits EXTRACT_ARGS: places the changed cells, routes the
# changed nets in detail and closes the session
proc finish_layout_edits {extract_args} {
    set result [follow_edits -detailed -extract_args $extract_args]
    puts "layout edits: $result"
    global_route -end_incremental
    return $result
}
