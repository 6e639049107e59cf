# ==============================================================================
# cts.tcl
# Clock tree, then setup and hold repair
# ==============================================================================

source flow/settings.tcl

load_stage 3_4_spares {SS FF}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------------------

# Each SRAM takes its clock from a gate of its own. The gates leave the clock
# net while the tree is built, so that the tree builder neither balances them
# as sinks, which would add the gate's delay to the macro, nor puts the macros
# on a separate tree clocked far ahead of the registers. Each gate returns
# afterwards, at its macro's clock pin, on the level of the nearest leaf
# buffer, so that it stands in for a leaf. A macro whose clock comes from any
# other cell stops the stage.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} { error "cts: [$inst getName] has no clock" }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    set gate [lindex $drivers 0]
    if {[llength $drivers] != 1 || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: the clock of [$inst getName] does not come from a clock gate"
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        error "cts: the clock gate [$gate getName] drives more than [$inst getName]"
    }
    [$gate findITerm CLK] disconnect
    lappend macro_gates [list $gate $inst]
}
puts "cts: [llength $macro_gates] macro clock gates"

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

# Each gate gets a clock driver of its own, fed from the same net as the
# driver of the nearest leaf and placed beside it. On the leaf's input net
# itself, the gates' 6.2 fF clock pins at the far end of the net drove its
# slew to 81 ps at TT, and one driver for four gates 50 um apart still gave
# 75 ps.
set driver_master [[ord::get_db] findMaster $clock_buffer]
set index 0
foreach pair $macro_gates {
    lassign $pair gate macro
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
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED

    set leaf_driver ""
    foreach iterm [[[$nearest findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    if {$leaf_driver eq ""} { error "cts: the leaf [$nearest getName] has no driver" }
    set driver [odb::dbInst_create $block $driver_master macro_clock_driver_[incr index]]
    set net [odb::dbNet_create $block macro_clock_[set index]]
    $net setSigType CLOCK
    [$driver findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$driver findITerm Y] connect $net
    [$gate findITerm CLK] connect $net
    $driver setLocation {*}[$leaf_driver getLocation]
    $driver setPlacementStatus PLACED
}
puts "cts: $index macro clock drivers"

# A clock gate that the tree builder hung on a trunk net, among buffers,
# shares that net's slew, which reached 61 ps at SS on two gates. Such a gate
# gets a driver of its own in the same way, beside the trunk net's driver.
set gate_drivers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[lsearch -index 0 $macro_gates $inst] >= 0} continue
    set net [[$inst findITerm CLK] getNet]
    set trunk_driver ""
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set trunk_driver [$iterm getInst]
        } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    if {!$buffers || $trunk_driver eq "" || [[$trunk_driver findITerm A] getNet] eq "NULL"} continue
    set driver [odb::dbInst_create $block $driver_master gate_clock_driver_[incr gate_drivers]]
    set gate_net [odb::dbNet_create $block gate_clock_[set gate_drivers]]
    $gate_net setSigType CLOCK
    [$driver findITerm A] connect [[$trunk_driver findITerm A] getNet]
    [$driver findITerm Y] connect $gate_net
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $gate_net
    $driver setLocation {*}[$trunk_driver getLocation]
    $driver setPlacementStatus PLACED
}
puts "cts: $gate_drivers clock gates on trunk nets given a driver"
detailed_placement

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------

# Port budgets follow the mean arrival of the tree, so the constraints are
# read again once it stands.
set ::clock_tree_built 1
read_sdc $sdc_func
free_scan_enable
estimate_parasitics -placement

# Clock gate drivers
# A clock gate's input net carries the gate and often a row of registers, and
# the gates' clock pins came out over the slew target on small buffers. Their
# drivers take the tree's largest buffer.
set gate_drivers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[lsearch -index 0 $macro_gates $inst] >= 0} continue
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

# East output registers
# The east input budget counts from the registers' mean clock arrival, and
# m_axis_tready reaches the 66 output registers through its buffer tree and
# their load enables, the block's worst setup class (+6.5 ps at sign-off on
# the first layout). Their clock pins move behind one more buffer on each of
# their leaf nets, which clocks them later than the mean, within the port
# register skew limit.
set east_master [[ord::get_db] findMaster $east_clock_buffer]
set east_nets {}
foreach inst [$block getInsts] {
    if {![string match u_stream_out.m_axis_* [string map {\\ ""} [$inst getName]]]} continue
    set pin [$inst findITerm CLK]
    dict lappend east_nets [[$pin getNet] getName] $pin
}
if {![dict size $east_nets]} { error "cts: no east output register found" }
set east_buffers 0
dict for {net_name pins} $east_nets {
    set leaf_net [$block findNet $net_name]
    set buffer [odb::dbInst_create $block $east_master east_clock_delay_[incr east_buffers]]
    set net [odb::dbNet_create $block east_clock_[set east_buffers]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
        lassign [[$pin getInst] getLocation] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
}
puts "cts: [tcl::mathop::+ {*}[lmap {net pins} $east_nets { llength $pins }]] east output registers behind $east_buffers clock buffers"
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
