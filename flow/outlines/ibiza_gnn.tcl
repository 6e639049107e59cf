# ==============================================================================
# ibiza_gnn.tcl
# Frozen outline of the ibiza_gnn block
# ==============================================================================

# The outline is frozen at that of release 1.0, which synthesis sized at 63%
# utilization, and the signal pins keep the shapes and places of release 1.3.
set utilization       0.63
set core_width        324.0
set core_height       162.0
set macro_arrangement row
set bank_channel      20.0
set pin_placement     table
