# ==============================================================================
# views.tcl
# Hand-off views of one corner
# ==============================================================================

source flow/settings.tcl

# One corner a session, so that the fast view cannot take the slow corner's
# clock-to-output times.
set corner [string toupper $::env(VIEW_CORNER)]
set views  $build/views
file mkdir $views

set ::clock_tree_built 1
read_views $corner
read_db $build/6_final.odb

# The constraints of the views leave out the port driving cells, which the
# timing model would count into every arc.
read_sdc $views/func_views.sdc
read_spef $build/6_final.spef

set name ${design}_[string tolower $corner]
write_timing_model -library_name $name $views/$name.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells [concat $fillers $tap_master] $views/$design.v
    file copy -force $build/6_final.spef $views/$design.spef
}
