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
# removes, so that the router leaves those tracks free. The wide groups by the
# queue and the output stream hold several tracks on M2, M3 and M4. The tracks
# are chosen before routing (spare_tracks.py), clear of the macros, power grid
# and pins. A group without such a track on a layer gets no obstruction on that
# layer, because a track that a fixed shape already blocks cannot be kept free.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set held  0

set table [open $::env(SPARE_TRACKS)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] group layer_name hold track from to
    if {$track eq "-"} continue
    set layer [$tech findLayer $layer_name]
    set half  [expr {[$layer getWidth] / 2}]
    set track [expr {round($track * $dbu)}]
    set from  [expr {round($from * $dbu)}]
    set to    [expr {round($to * $dbu)}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer $from [expr {$track - $half}] $to [expr {$track + $half}]
    } else {
        odb::dbObstruction_create $block $layer [expr {$track - $half}] $from [expr {$track + $half}] $to
    }
    incr held
}
close $table
puts "route: $held spare tracks held"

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

hold_spare_rows $::env(SPARE_TRACKS)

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
