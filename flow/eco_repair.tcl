# ==============================================================================
# eco_repair.tcl
# Timing repair of the functional ECO
# ==============================================================================

source flow/settings.tcl

set ::clock_tree_built 1
load_stage 7_1_function {SS FF}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Start cells held in place
# ------------------------------------------------------------------------------

# Repair may size a start cell in place but must not move one, so every
# placed cell is firm while it runs. Cells that the ECO added stay free.
set start_cells [dict create]
foreach line [split [string trim [read [open $build/eco_start_places.tsv]]] "\n"] {
    lassign [split $line "\t"] name x y orient status
    dict set start_cells $name [list $x $y $orient $status]
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
repair_on_routes $extract_args $eco_setup_margin $eco_hold_margin
global_connect

# ------------------------------------------------------------------------------
# Start cells unmoved
# ------------------------------------------------------------------------------

set moved 0
dict for {name place} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco repair: start cell $name removed"
        incr moved
        continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} {
        puts "eco repair: start cell $name moved"
        incr moved
    }
}
foreach inst $held { $inst setPlacementStatus PLACED }
dict for {name place} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] ne [lindex $place 3]} {
        puts "eco repair: start cell $name is [$inst getPlacementStatus], was [lindex $place 3]"
        incr moved
    }
}
if {$moved} { error "eco repair: $moved start cells moved, removed or of another placement status" }

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

extract_parasitics {*}$extract_args
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
failing_paths $build/7_2_repair_failing.tsv 200
drt::check_drc -output_file $build/7_2_repair_drc.rpt

write_db $build/7_2_repair.odb
