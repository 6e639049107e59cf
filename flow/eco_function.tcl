# ==============================================================================
# eco_function.tcl
# Functional ECO on the released final database
# ==============================================================================

source flow/settings.tcl

set ::clock_tree_built 1
read_views {SS FF}
read_db $::env(ECO_START)
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(ECO_PATCH)

# ------------------------------------------------------------------------------
# Start cells
# ------------------------------------------------------------------------------

# Every cell of the start keeps its place: the legalizer sees them as firm,
# and their places are compared at the end.
remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
}
open_layout_edits

# ------------------------------------------------------------------------------
# Nets of the patch
# ------------------------------------------------------------------------------

# Cone leaves join the start's nets: register and macro outputs by instance
# name, input ports behind their input buffer, and new ties.
set leaf_nets [dict create]
set ties 0
foreach leaf $eco_leaves {
    lassign $leaf net kind name pin
    switch $kind {
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: no instance $name in the start" }
            set target [[$inst findITerm $pin] getNet]
            if {$target eq "NULL"} { error "eco: $name/$pin is not connected" }
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco: no port $name" }
            set target [$bterm getNet]
            set loads [$target getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set target [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
        }
        tie {
            set master [$db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
            set cell [odb::dbInst_create $block $master "eco_tie_[incr ties]"]
            set target [odb::dbNet_create $block "eco_tie_net_$ties"]
            [$cell findITerm [expr {$name ? "H" : "L"}]] connect $target
        }
    }
    dict set leaf_nets $net $target
}

proc patch_net {name} {
    if {[dict exists $::leaf_nets $name]} { return [dict get $::leaf_nets $name] }
    set net [$::block findNet "eco_$name"]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block "eco_$name"] }
    return $net
}

# ------------------------------------------------------------------------------
# Registers and gates
# ------------------------------------------------------------------------------

# New registers are created as their scan twins, with the new RTL's names.
set new_cells {}
set new_registers {}
foreach record $eco_registers {
    lassign $record name master kind d_net qn_net
    if {$kind eq "new"} {
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
            error "eco: register $name is a $master"
        }
        if {$flavour eq "SL"} { set flavour L }
        # Brackets are escaped in the database, as in the start's own names.
        set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
        set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $escaped]
        [$inst findITerm QN] connect [patch_net $qn_net]
        lappend new_cells $inst
        lappend new_registers $inst
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: no register $name in the start" }
        [$inst findITerm D] disconnect
    }
    [$inst findITerm D] connect [patch_net $d_net]
}

# New cells start as LVT or RVT. SLVT cells of the synthesis start as their
# LVT twins, and only the repair on routes may give a new cell SLVT again.
foreach record $eco_gates {
    lassign $record name master pins
    regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} master
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_$name"]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [patch_net $net]
    }
    lappend new_cells $inst
}
puts "eco: [llength $new_registers] registers and [expr {[llength $new_cells] - [llength $new_registers]}] gates added, $ties ties"

# ------------------------------------------------------------------------------
# Clock and scan enable
# ------------------------------------------------------------------------------

# Each new register takes the clock leaf and scan enable net of the nearest
# start register on the main clock. Leaves that clock an input port's first
# register are left alone, because a later clock there costs the port's hold
# slack, and no leaf takes more than a few new registers.
proc port_fed {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            set input [[$driver findITerm A] getNet]
            if {$input ne "NULL" && [llength [$input getBTerms]]} { return 1 }
        }
    }
    return 0
}

set protected [dict create]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_registers} {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && [regexp {^clknet_leaf_\d+_clk$} [$clock getName]]} {
            lappend flops [list $inst {*}[$inst getLocation]]
            if {[port_fed $inst]} { dict set protected [$clock getName] 1 }
        }
    }
}
set flops [lmap record $flops {
    if {[dict exists $protected [[[[lindex $record 0] findITerm CLK] getNet] getName]]} continue
    set record
}]
set leaf_load [dict create]
set leaf_limit 3

proc nearest_flop {x y} {
    set best ""
    set best_distance inf
    foreach record $::flops {
        lassign $record inst fx fy
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {[dict exists $::leaf_load $leaf] && [dict get $::leaf_load $leaf] >= $::leaf_limit} continue
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# A new cell starts at the mean of the drivers of its inputs and the loads of
# its outputs, new cells by their last estimate, then the legalizer finds it
# free sites. Other loads of an input net do not pull.
proc net_neighbours {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$other isOutputSignal] != $output} { lappend places $cell }
        }
        if {!$output && [llength [$net getBTerms]]} { lappend places [lindex [$net getBTerms] 0] }
    }
    return $places
}

set estimates [dict create]
foreach inst $new_cells { dict set estimates $inst {} }
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach cell [net_neighbours $inst] {
            if {[dict exists $estimates $cell]} {
                set place [dict get $estimates $cell]
                if {$place eq {}} continue
            } elseif {[string match *dbBTerm* $cell]} {
                set box [$cell getBBox]
                set place [list [$box xMin] [$box yMin]]
            } else {
                set place [$cell getLocation]
            }
            set sum_x [expr {$sum_x + [lindex $place 0]}]
            set sum_y [expr {$sum_y + [lindex $place 1]}]
            incr count
        }
        if {$count} { dict set estimates $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] }
    }
}

# The lane band between banks 0/1 and 4/5 holds most of the global-route
# overflow, so new cells estimated there are pushed to its nearer side.
set dbu [$block getDbUnitsPerMicron]
set band [lmap value {164 33 230 133} { expr {round($value * $dbu)} }]
foreach inst $new_cells {
    lassign [dict get $estimates $inst] x y
    if {$x eq ""} { error "eco: no place estimate for [$inst getName]" }
    lassign $band band_x0 band_y0 band_x1 band_y1
    if {$x > $band_x0 && $x < $band_x1 && $y > $band_y0 && $y < $band_y1} {
        set x [expr {($x - $band_x0 < $band_x1 - $x) ? $band_x0 - 2000 : $band_x1 + 2000}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Clock, scan enable and scan chains
# ------------------------------------------------------------------------------

# Chains as stitched, traced from each scan input through any buffers and
# inverters that repair put on the scan nets
proc next_scan_flop {net depth} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} { lappend buffers $inst }
    }
    if {$depth > 0} {
        foreach inst $buffers {
            set next [next_scan_flop [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
            if {$next ne ""} { return $next }
        }
    }
    return ""
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while 1 {
        set next [next_scan_flop $net 40]
        if {$next eq ""} break
        lappend order $next
        set net [[$next findITerm QN] getNet]
    }
    lappend chains $order
}
set traced [llength [concat {*}$chains]]
if {$traced != [llength $flops]} { puts "eco: warning, chains hold $traced flops against [llength $flops] on the main clock" }
set chain_of [dict create]
foreach order $chains chain [lsearch -all $chains *] {
    foreach inst $order { dict set chain_of $inst $chain }
}

# New registers join the chain of their nearest start register, after its
# last flop, so that every start flop keeps its chain and position.
set joining [dict create]
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set neighbour [nearest_flop $x $y]
    set leaf [[$neighbour findITerm CLK] getNet]
    dict incr leaf_load [$leaf getName]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    dict lappend joining [dict get $chain_of $neighbour] $inst
}

set report [open $build/eco_scan_chains.tsv w]
puts $report "chain\tstart_length\tadded\tlength\tlast"
foreach chain [lsort -integer [dict keys $joining]] {
    set order [lindex $chains $chain]

    # The new flops go in just ahead of the cell that drives the scan output,
    # so that the buffers of the old scan-out path stay in use.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        error "eco: scan_out\[$chain\] is not driven by a buffer"
    }
    set previous [[$driver findITerm A] getNet]

    # Nearest-neighbour order from the chain's last flop
    set left [dict get $joining $chain]
    set here [[lindex $order end] getLocation]
    while {[llength $left]} {
        set best_index 0
        set best_distance inf
        foreach inst $left index [lsearch -all $left *] {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$distance < $best_distance} {
                set best_index $index
                set best_distance $distance
            }
        }
        set inst [lindex $left $best_index]
        set left [lreplace $left $best_index $best_index]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set here [$inst getLocation]
        lappend order $inst
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    puts $report "$chain\t[llength [lindex $chains $chain]]\t[llength [dict get $joining $chain]]\t[llength $order]\t[[lindex $order end] getName]"
    lset chains $chain $order
}
close $report

# Stitch table of every chain, as the scan stitch writes it
set report [open $build/scan_chains.tsv w]
puts $report "chain\tlength\tfirst\tlast"
foreach order $chains chain [lsearch -all $chains *] {
    puts $report "$chain\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
}
close $report
global_connect

# ------------------------------------------------------------------------------
# Repair of the new logic on placement
# ------------------------------------------------------------------------------

# Start cells and the nets behind the input port buffers are held untouched
# here, so that sizing acts on the new cells only. A buffer on the ready
# input's net put a stage in front of all 64 output data registers. The
# repair on routes afterwards may size start cells.
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} { $inst setDoNotTouch 1 }
}
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {[regexp {^BUF} [[$buffer getMaster] getName]]} { lappend port_nets [[$buffer findITerm Y] getNet] }
    }
}
foreach net $port_nets { $net setDoNotTouch 1 }
set_dont_use [concat $dont_use *_ASAP7_75t_SL]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
check_placement
set_dont_use $dont_use
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net $port_nets { $net setDoNotTouch 0 }
puts "eco: [dict size $protected] clock leaves left alone, new registers on [dict size $leaf_load] leaves"

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
finish_layout_edits $extract_args

# ------------------------------------------------------------------------------
# Start cells unmoved
# ------------------------------------------------------------------------------

set moved 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco: start cell $name removed"
        incr moved
        continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} {
        puts "eco: start cell $name moved"
        incr moved
    }
    $inst setPlacementStatus [lindex $place 3]
}
if {$moved} { error "eco: $moved start cells moved or removed" }

set places [open $build/eco_start_places.tsv w]
dict for {name place} $start_places {
    puts $places [join [list $name {*}$place] "\t"]
}
close $places

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/7_1_function.odb
