# ==============================================================================
# route_gate.tcl
# Routed database facts for the CI gate
# ==============================================================================

source flow/settings.tcl

set stage [expr {[info exists ::env(GATE_STAGE)] ? $::env(GATE_STAGE) : "6_final"}]
load_stage $stage {SS FF} 0
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Nets and supplies
# ------------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "GATE unrouted_nets $unrouted"

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
puts "GATE unconnected_supply_pins $unconnected"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# A macro is legal when it is placed, fixed, inside the core and on the
# manufacturing grid.
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        incr illegal
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
              [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr illegal
    } elseif {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        incr illegal
    }
}
puts "GATE illegal_macros $illegal"

# ------------------------------------------------------------------------------
# Slack on extracted wires
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "GATE setup_slack_ss_ps [worst_slack -max -corner SS]"
puts "GATE hold_slack_ss_ps [worst_slack -min -corner SS]"
puts "GATE hold_slack_ff_ps [worst_slack -min -corner FF]"
