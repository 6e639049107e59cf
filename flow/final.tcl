# ==============================================================================
# final.tcl
# Fill, final database, DEF, netlist and parasitics
# ==============================================================================

source flow/settings.tcl

set ::clock_tree_built 1
load_stage 5_3_eco {SS FF} 0

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The rows under the held M2 tracks open again first, so that fill reaches them.
lift_spare_rows
filler_placement $fillers
global_connect
check_placement

# The obstructions that kept the spare tracks free go, so the tracks stay
# open for a later fix.
set obstructions [[ord::get_db_block] getObstructions]
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
puts "final: [llength $obstructions] spare track obstructions removed"
drt::check_drc -output_file $build/6_final_drc.rpt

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
