# ==============================================================================
# write_final.tcl
# Final database, DEF and netlist of release 3.1
# ==============================================================================

source flow/settings.tcl

read_views SS
read_db $build/7_5_metal.odb
write_db  $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells [concat $fillers $tap_master] $build/7_final.v
