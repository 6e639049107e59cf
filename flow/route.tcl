# ==============================================================================
# route.tcl
# Global route, detailed route and routed clock tree
# ==============================================================================

source flow/settings.tcl

set ::clock_tree_built 1
load_stage 4_cts {SS FF}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# Spare tracks
# ------------------------------------------------------------------------------

# A metal-only fix must reach its spares on M2 and M3. One track of each runs
# across every spare group's box under an obstruction, which the final stage
# removes, so that the router leaves those tracks free. The M2 track is taken
# from the middle of a row, away from the rails.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set half  [expr {round($spare_track_half * $dbu)}]
set row   [expr {round(0.27 * $dbu)}]

set centres [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare(?:tie)?_(g[0-9]+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    dict lappend centres $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_track {tracks centre {row 0}} {
    set best ""
    foreach track $tracks {
        if {$row && (($track % $row) < $row * 2 / 5 || ($track % $row) > $row * 3 / 5)} continue
        if {$best eq "" || abs($track - $centre) < abs($best - $centre)} { set best $track }
    }
    return $best
}

set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set m2_tracks [[$block findTrackGrid $m2] getGridY]
set m3_tracks [[$block findTrackGrid $m3] getGridX]
dict for {group points} $centres {
    set x [expr {round([::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
    set track_y [nearest_track $m2_tracks $y $row]
    set track_x [nearest_track $m3_tracks $x]
    set width [expr {[$m2 getWidth] / 2}]
    odb::dbObstruction_create $block $m2 [expr {$x - $half}] [expr {$track_y - $width}] [expr {$x + $half}] [expr {$track_y + $width}]
    set width [expr {[$m3 getWidth] / 2}]
    odb::dbObstruction_create $block $m3 [expr {$track_x - $width}] [expr {$y - $half}] [expr {$track_x + $width}] [expr {$y + $half}]
}
puts "route: M2 and M3 tracks kept across [dict size $centres] spare groups"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# M2 and M3 keep a quarter of their tracks for the cell pins. The upper
# layers reach no cell pin, and they carry the bank buses over the macros,
# so only a tenth is kept there.
set_global_routing_layer_adjustment $pin_access_layers $pin_access_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_adjustment
global_route -congestion_report_file $build/5_1_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/5_1_global_route.odb

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
detailed_route -output_drc $build/5_2_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1

# ------------------------------------------------------------------------------
# Routed clock tree
# ------------------------------------------------------------------------------

# The routed tree is evened out again on extracted parasitics, and the
# changed clock nets are routed anew.
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
even_clock_tree $max_skew $clock_slew_target $extract_args
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/5_2_route.odb
