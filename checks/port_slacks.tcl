# ==============================================================================
# port_slacks.tcl
# Port slacks of the hand-off netlist under one SDC
# ==============================================================================

set corner [string toupper $::env(SLACK_CORNER)]
source flow/view_design.tcl

read_sdc $::env(SLACK_SDC)
write_port_slacks $::env(SLACK_REPORT)
if {[info exists ::env(SLEW_REPORT)]} {
    write_port_slews $::env(SLEW_REPORT)
}
