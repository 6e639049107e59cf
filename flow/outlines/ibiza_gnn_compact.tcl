# ==============================================================================
# ibiza_gnn_compact.tcl
# Compact outline of the ibiza_gnn block
# ==============================================================================

# Largest core on the grid that is twice as wide as tall within a die of
# 49,145 um2, laying out the netlist of the frozen outline
set utilization       0.71
set core_width        306.72
set core_height       153.36

# Macro arrangement: weights_east, features_east or banks_over_memories.
# MACRO_ARRANGEMENT=NAME on make's command line selects another for a trial.
set macro_arrangement weights_east
if {[info exists ::env(MACRO_ARRANGEMENT)] && $::env(MACRO_ARRANGEMENT) ne ""} {
    set macro_arrangement $::env(MACRO_ARRANGEMENT)
}

# The bank pair channels hold only the bank slots, 7.35 um on each side.
set bank_channel      15.0

# Pins keep their edge, layer, shape and order from the frozen outline.
set pin_placement     edges
set pin_table_outline ibiza_gnn
