# ==============================================================================
# synth.tcl
# Synthesis of ibiza_gnn at the SS corner
# ==============================================================================
# Run as: gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR

lassign $argv file_list sdc_file out_dir
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT comes first: it sets the units and gives the flops and clock gates.
foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
    }
}

# Macro views are in ns and pF, so they are read last.
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}

# Fractional drives crowd the pins, DFFHQx4 has no scan twin, and the scan
# flops and clock gates come only from the scan swap and the RTL. FAx1 is
# barred because its carry output took 45 to 58 ps a stage on every placed
# multiplier and accumulator path; without it placed WNS improved by 51 ps.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG* FAx1_*}

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# Registers keep their names and polarity so that the sign-off RTL check and
# the scan swap can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set sources {}
set base [file dirname $file_list]
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    if {[file exists $line]} {
        lappend sources $line
    } else {
        lappend sources [file join $base $line]
    }
}

read_rtl -top ibiza_gnn -include $base {*}$sources
link_design ibiza_gnn
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/ibiza_gnn.v
