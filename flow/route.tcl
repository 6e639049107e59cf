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
set track_header [gets $table]
set track_rows {}
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    lassign $fields group layer_name hold track from to
    set obstruction ""
    if {$track ne "-"} {
        set layer [$tech findLayer $layer_name]
        set half  [expr {[$layer getWidth] / 2}]
        set track [expr {round($track * $dbu)}]
        set from  [expr {round($from * $dbu)}]
        set to    [expr {round($to * $dbu)}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set obstruction [odb::dbObstruction_create $block $layer $from [expr {$track - $half}] $to [expr {$track + $half}]]
        } else {
            set obstruction [odb::dbObstruction_create $block $layer [expr {$track - $half}] $from [expr {$track + $half}] $to]
        }
        incr held
    }
    lappend track_rows [list $fields $obstruction]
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

# A trial is judged at global route and stops here when ROUTE_STOP is global.
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
    puts "route: stopped after global route"
    exit
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1]
detailed_route -output_drc $build/5_2_route_drc.rpt {*}$route_args

# Held tracks given up
# Where a pin can be reached only across a held track, the router leaves a
# short against its obstruction. Such a track is given up: its obstruction
# goes, the design is routed again, and the track is marked released in the
# table that the final checks read.
set report [open $build/5_2_route_drc.rpt]
set text [read $report]
close $report
set shorts {}
foreach {match x0 y0 x1 y1 layer_name} [regexp -all -inline \
        {srcs:[^\n]*obstruction:[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\w+)} $text] {
    lappend shorts [list $layer_name [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
set released 0
set routed_rows {}
foreach row $track_rows {
    lassign $row fields obstruction
    if {$obstruction ne ""} {
        set box [$obstruction getBBox]
        set layer_name [[$box getTechLayer] getName]
        foreach short $shorts {
            lassign $short short_layer x0 y0 x1 y1
            if {$short_layer eq $layer_name && $x0 <= [$box xMax] && [$box xMin] <= $x1
                    && $y0 <= [$box yMax] && [$box yMin] <= $y1} {
                odb::dbObstruction_destroy $obstruction
                set fields [lreplace $fields 3 6 - - - -]
                lset fields 7 [format "released, a pin is reached only across it at (%.3f, %.3f) um" \
                    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
                incr released
                break
            }
        }
    }
    lappend routed_rows [join $fields "\t"]
}
set routed_table [open $build/spare_tracks_routed.tsv w]
puts $routed_table $track_header
puts $routed_table [join $routed_rows "\n"]
close $routed_table
puts "route: [llength $shorts] shorts against held tracks, $released held tracks released"
if {$released} {
    detailed_route -output_drc $build/5_2_route_drc.rpt {*}$route_args
}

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
