# ==============================================================================
# model_slacks.tcl
# Port slacks of a top built on the timing model
# ==============================================================================

set corner   [string toupper $::env(SLACK_CORNER)]
set views    $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries of the corner and the block's model
foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set matches [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]]
        if {$matches eq ""} {
            error "model_slacks: no $group $flavour library at $corner"
        }
        read_liberty [lindex $matches 0]
    }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(MODEL_LIB)

read_verilog $::env(TOP_NETLIST)
link_design ibiza_gnn_top
read_sdc $::env(SLACK_SDC)

source flow/port_facts.tcl
write_port_slacks $::env(SLACK_REPORT)
write_port_slews $::env(SLEW_REPORT)
