# ==============================================================================
# view_design.tcl
# Hand-off netlist and parasitics at one corner
# ==============================================================================

set views    $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries of the corner
foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set matches [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]]
        if {$matches eq ""} {
            error "view_design: no $group $flavour library at $corner"
        }
        read_liberty [lindex $matches 0]
    }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Design
read_verilog $views/ibiza_gnn.v
link_design ibiza_gnn
read_spef $views/ibiza_gnn.spef
set ::clock_tree_built 1

source flow/port_facts.tcl
