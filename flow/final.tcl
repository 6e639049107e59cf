# ==============================================================================
# final.tcl
# Final database, DEF, netlist and parasitics
# ==============================================================================

source flow/settings.tcl

set ::clock_tree_built 1
load_stage 7_5_metal {SS FF} 0
check_placement

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers $tap_master] $build/6_final.v

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
write_sdc -no_timestamp $build/6_final.sdc

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
