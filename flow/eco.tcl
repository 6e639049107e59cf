# ==============================================================================
# eco.tcl
# Timing and slew repair on the routed database
# ==============================================================================

source flow/settings.tcl

set ::clock_tree_built 1
load_stage 5_2_route {SS FF}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

# The flow's extraction reads a few ps more optimistic than sign-off's on the
# long lane paths, so setup is repaired to a margin. Each round is routed and
# extracted again, and a round that loses is undone.
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
hold_spare_rows $build/spare_tracks_routed.tsv
repair_on_routes $extract_args $eco_setup_margin $eco_hold_margin
global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

extract_parasitics {*}$extract_args
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
failing_paths $build/5_3_eco_failing.tsv 200
drt::check_drc -output_file $build/5_3_eco_drc.rpt

write_db $build/5_3_eco.odb
