# ==============================================================================
# cts.tcl
# Clock tree, then setup and hold repair
# ==============================================================================

source flow/settings.tcl

load_stage 3_place {SS FF}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The SRAM clock pins leave the clock net while the tree is built, so that the
# tree builder does not put them on a separate macro tree clocked far ahead
# of the registers. They return afterwards behind a buffer of their own that
# takes the input net of the nearest leaf buffer, so that the macro buffer
# stands in for a leaf and the macros are clocked with the registers.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
        lappend macros $inst
    }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree is mostly routed; the kit's
# default clock wire value is that of a far thinner layer.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -root_buf $clock_buffer -max_skew $max_skew \
    -buf_list $clock_buffers

# A leaf on a gated branch would stop the macro clock with that gate, so only
# leaves whose input goes back to the clock port through buffers alone serve.
proc ungated {inst} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
    return 0
}

# Leaves are the tree's buffers that drive register clock pins.
set leaves {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {![ungated $inst]} continue
    foreach load [[$output getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
        }
    }
}
if {![llength $leaves]} { error "cts: the tree has no leaf buffers" }

set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]
foreach macro $macros {
    set box [[$macro findITerm clk] getBBox]
    set pin_x [$box xMin]
    set pin_y [$box yMin]
    set nearest ""
    set best 1e18
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set name [string map {. _ \\ "" \[ _ \] _} [$macro getName]]
    set buffer [odb::dbInst_create $block $macro_buffer ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    [$macro findITerm clk] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
}
detailed_placement

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------

# Port budgets follow the mean arrival of the tree, so the constraints are
# read again once it stands.
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Clock gate drivers
# A clock gate's input net carries the gate and often a row of registers, and
# the gates' clock pins came out over the slew target on small buffers. Their
# drivers take the tree's largest buffer.
set gate_drivers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]] && [[$driver getMaster] getName] ne $clock_buffer} {
            replace_cell $driver $clock_buffer
            incr gate_drivers
        }
    }
}
puts "cts: $gate_drivers clock gate drivers resized"

# The tree builder balances the gated branches against the free ones only
# coarsely: a lane's product registers were clocked 50 ps after its
# accumulators. The tree is evened out before the data paths are repaired.
even_clock_tree $max_skew $clock_slew_target
detailed_placement
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clock clk
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/4_cts.odb
