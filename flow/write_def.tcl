# ==============================================================================
# write_def.tcl
# DEF of a saved database
# ==============================================================================

source flow/settings.tcl

read_views SS
read_db $::env(DB)
write_def $::env(DEF)
