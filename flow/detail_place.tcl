# ==============================================================================
# detail_place.tcl
# Electrical repair, legal placement and setup repair
# ==============================================================================

source flow/settings.tcl

load_stage 3_3_scan SS
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]
buffer_ports
repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement
global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_design_area

write_db $build/3_place.odb
