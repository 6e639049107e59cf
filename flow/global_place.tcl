# ==============================================================================
# global_place.tcl
# Timing-driven global placement around the slices
# ==============================================================================

source flow/settings.tcl

load_stage 3_1_slices SS
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_2_global.odb
