# ==============================================================================
# slices.tcl
# Scripted register slots in the lane band and channels
# ==============================================================================

source flow/settings.tcl

read_views SS
read_db $build/2_3_pdn.odb
source $build/zones.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Each lane k holds one MAC per channel column c, whose operand and
# accumulator registers are found by their flattened names, and one gather
# word and sum per channel. Each column has its own broadcast registers.
set lane_pattern   {g_lane\[(\d+)\]\.u_lane\.g_column\[(\d+)\]\.u_mac\.(operand_q|accumulator_q)\[(\d+)\]}
set word_pattern   {u_gather_accumulate\.g_lane\[(\d+)\]\.word_q\[(\d+)\]}
set sum_pattern    {u_gather_accumulate\.g_lane\[(\d+)\]\.g_channel\[(\d+)\]\.sum_q\[(\d+)\]}
set column_pattern {u_weight_broadcast\.g_(column|finish)\[(\d+)\]\.(\w+)(?:\[(\d+)\])?}

set bias_pattern   {u_weight_broadcast\.bias_([su])_(low|high)_q\[(\d+)\]}
set bank_pattern   {g_bank\[(\d+)\]\.u_bank\.(rdata|wdata_q|addr_q|ce_q|we_q|read_q|rvalid)(?:\[(\d+)\])?}

set registers {}
set broadcast {}
set banks     {}
set lanes    {}
set columns  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $lane_pattern $name -> lane column kind bit]} {
        lappend lanes $lane
        lappend columns $column
    } elseif {[regexp $word_pattern $name -> lane bit]} {
        set kind word_q
        set column [expr {$bit / 16}]
        set bit [expr {$bit % 16}]
    } elseif {[regexp $sum_pattern $name -> lane column bit]} {
        set kind sum_q
    } elseif {[regexp $column_pattern $name -> group column kind bit]} {
        if {$bit eq ""} { set bit 0 }
        dict set broadcast $column [format "%s.%03d" $kind $bit] $inst
        continue
    } elseif {[regexp $bias_pattern $name -> kind half bit]} {
        set column [expr {($half eq "high" ? 8 : 0) + $bit / 16}]
        dict set broadcast $column [format "bias_%s.%03d" $kind [expr {$bit % 16}]] $inst
        continue
    } elseif {[regexp $bank_pattern $name -> bank kind bit]} {
        if {$bit eq ""} { set bit 0 }
        set rank [lsearch {rdata wdata_q addr_q read_q rvalid ce_q we_q} $kind]
        dict set banks $bank [format "%d.%03d" $rank $bit] $inst
        continue
    } else {
        continue
    }
    dict set registers $lane $column $kind $bit $inst
}
set lanes   [lsort -integer -unique $lanes]
set columns [lsort -integer -unique $columns]
if {![llength $lanes]} { error "slices: no lane registers found" }
if {[dict size $broadcast] != [llength $columns]} { error "slices: broadcast registers of [dict size $broadcast] columns found" }
if {[dict size $banks] != 8} { error "slices: wrapper registers of [dict size $banks] banks found" }
foreach lane $lanes {
    foreach column $columns {
        foreach kind {operand_q accumulator_q word_q sum_q} {
            if {![dict exists $registers $lane $column $kind]} { error "slices: lane $lane column $column has no $kind" }
        }
    }
}
puts "slices: [llength $lanes] lanes, [llength $columns] columns"

# ------------------------------------------------------------------------------
# Legal spots
# ------------------------------------------------------------------------------

set row_orient {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set row_orient $row_y [$row getOrient]
}

# Taps and other cells already placed, by row
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [[lindex [$block getRows] 0] getOrigin] origin_x origin_y

# Puts one register at the first free site at or right of x in the row at y.
proc place_at {inst x y} {
    set width [[$inst getMaster] getWidth]
    set x [expr {$::origin_x + (($x - $::origin_x + $::site_width - 1) / $::site_width) * $::site_width}]
    set y [expr {$::origin_y + (($y - $::origin_y) / $::row_height) * $::row_height}]
    if {![dict exists $::row_orient $y]} { error "slices: no row at [expr {double($y) / $::dbu}] um" }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x $high
                set moved 1
            }
        }
    }
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::taken $y [list $x [expr {$x + $width}]]
    return [list $x $y]
}

# ------------------------------------------------------------------------------
# Slots
# ------------------------------------------------------------------------------

# Each bank keeps its read data, address and control registers in the rows
# of its pair channel beside the macro pins, read data nearest the lane band.
# Its write data registers stand in a stripe along the band edge, each under
# the channel column that feeds it, and reach the pins over the banks. Left
# to the placer, these registers were pushed out of the band into the west
# rows, and every bank bus then crossed the west end of the band.
lassign [lmap value $lane_band { expr {round($value * $dbu)} }] band_x0 band_y0 band_x1 band_y1
set column_width [expr {($band_x1 - $band_x0) / [llength $columns]}]
set flop_width   [[[lindex [dict values [dict get $banks 0]] 0] getMaster] getWidth]
set bank_pitch   [expr {round($bank_slot_pitch * $dbu)}]
set edge_width   [expr {round(($halo + 0.5) * $dbu)}]
set write_pitch  [expr {$column_width / $write_slots_per_row}]

# A bank lies north of the band when it stands above it, and on the west of
# its pair when mirrored, with its pins to the east. Each side of the band
# takes one write stripe for the banks on that side, in bank order.
set north_banks {}
set south_banks {}
foreach bank [lsort -integer [dict keys $banks]] {
    set macro [$block findInst "u_core.g_bank\\\[$bank\\\].u_bank.u_macro"]
    if {$macro eq "NULL"} { error "slices: no macro for bank $bank" }
    dict set bank_macros $bank $macro
    if {[[$macro getBBox] yMin] >= $band_y1} {
        lappend north_banks $bank
    } elseif {[[$macro getBBox] yMax] <= $band_y0} {
        lappend south_banks $bank
    } else {
        error "slices: bank $bank lies across the lane band"
    }
}
set north_rows [expr {[llength $north_banks] * 16 / $write_slots_per_row}]
set south_rows [expr {[llength $south_banks] * 16 / $write_slots_per_row}]

set slots [open $build/slots.tsv w]
puts $slots "instance\tx_um\ty_um"

proc record_slot {inst x y} {
    puts $::slots [format "%s\t%.3f\t%.3f" [$inst getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

foreach bank [lsort -integer [dict keys $banks]] {
    set macro [dict get $bank_macros $bank]
    set box   [$macro getBBox]
    set west  [expr {[$macro getOrient] in {MY R180}}]
    set north [expr {$bank in $north_banks}]
    set side  [lsearch [expr {$north ? $north_banks : $south_banks}] $bank]
    set index 0
    foreach key [lsort [dict keys [dict get $banks $bank]]] {
        set inst [dict get $banks $bank $key]
        lassign [split $key .] rank bit
        set bit [scan $bit %d]
        if {$rank == 1} {
            set column [expr {$bit / 16}]
            set slot   [expr {$side * 16 + $bit % 16}]
            set row    [expr {$slot / $write_slots_per_row}]
            set x [expr {$band_x0 + $column * $column_width + ($slot % $write_slots_per_row) * $write_pitch}]
            set y [expr {$north ? $band_y1 - ($row + 1) * $row_height : $band_y0 + ($row + 1) * $row_height - 1}]
        } else {
            set row  [expr {$index / $bank_slots_per_row}]
            set step [expr {$index % $bank_slots_per_row}]
            if {$north} {
                set y [expr {[$box yMin] + ($row - 2) * $row_height}]
            } else {
                set y [expr {[$box yMax] - ($row - 1) * $row_height}]
            }
            if {$west} {
                set x [expr {[$box xMax] + $edge_width + $step * $bank_pitch}]
            } else {
                set x [expr {[$box xMin] - $edge_width - $flop_width - $step * $bank_pitch}]
            }
            incr index
        }
        lassign [place_at $inst $x $y] placed_x placed_y
        record_slot $inst $placed_x $placed_y
    }
}
set north_depth [expr {$north_rows * $row_height}]
set south_depth [expr {$south_rows * $row_height}]

# The lane band is split into one strip per lane, lane 0 to the south, and
# each strip into one column per channel, channel 0 to the west. In each
# column the operand bits stand in one stack and the accumulator bits in the
# stack east of it, least significant bit lowest, with the gather word and
# sum stacked on top of them. The broadcast registers of a column stand in
# one stack east of the accumulators, at the middle of the band, where they
# reach every lane alike.
set strip_y0     [expr {$band_y0 + $south_depth}]
set strip_height [expr {($band_y1 - $band_y0 - $north_depth - $south_depth) / [llength $lanes]}]
set stack_pitch  [expr {round(2.0 * $dbu)}]

# Places the registers of one stack upwards from y and returns the row above it.
proc place_stack {insts x y} {
    foreach inst $insts {
        lassign [place_at $inst $x $y] placed_x placed_y
        record_slot $inst $placed_x $placed_y
        set y [expr {$placed_y + $::row_height}]
    }
    return $y
}

proc stack_of {bits} { lmap bit [lsort -integer [dict keys $bits]] { dict get $bits $bit } }

foreach lane $lanes {
    set strip_y [expr {$strip_y0 + $lane * $strip_height}]
    foreach column $columns {
        set column_x [expr {$band_x0 + $column * $column_width + $column_width / 4}]
        foreach {low high} {operand_q word_q accumulator_q sum_q} offset [list 0 $stack_pitch] {
            set low_stack  [stack_of [dict get $registers $lane $column $low]]
            set high_stack [stack_of [dict get $registers $lane $column $high]]
            set height [expr {([llength $low_stack] + [llength $high_stack]) * $row_height}]
            set y [expr {$strip_y + ($strip_height - $height) / 2}]
            set y [place_stack $low_stack [expr {$column_x + $offset}] $y]
            place_stack $high_stack [expr {$column_x + $offset}] $y
        }
    }
}

foreach column $columns {
    set column_x [expr {$band_x0 + $column * $column_width + $column_width / 4 + 2 * $stack_pitch}]
    set stack [lmap key [lsort [dict keys [dict get $broadcast $column]]] { dict get $broadcast $column $key }]
    set height [expr {[llength $stack] * $row_height}]
    place_stack $stack $column_x [expr {($band_y0 + $band_y1 - $height) / 2}]
}
close $slots

write_db $build/3_1_slices.odb
