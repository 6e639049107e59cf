# ==============================================================================
# slices.tcl
# Lane operand and accumulator registers in bit slices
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
# accumulator registers are found by their flattened names.
set pattern {g_lane\[(\d+)\]\.u_lane\.g_column\[(\d+)\]\.u_mac\.(operand_q|accumulator_q)\[(\d+)\]}
set registers {}
set lanes    {}
set columns  {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $pattern $name -> lane column kind bit]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set registers $lane $column $kind $bit $inst
    lappend lanes $lane
    lappend columns $column
}
set lanes   [lsort -integer -unique $lanes]
set columns [lsort -integer -unique $columns]
if {![llength $lanes]} { error "slices: no lane registers found" }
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

# The lane band is split into one strip per lane, lane 0 to the south, and
# each strip into one column per channel, channel 0 to the west. In each
# column the operand bits stand in one stack and the accumulator bits in the
# stack east of it, least significant bit lowest.
lassign [lmap value $lane_band { expr {round($value * $dbu)} }] band_x0 band_y0 band_x1 band_y1
set strip_height [expr {($band_y1 - $band_y0) / [llength $lanes]}]
set column_width [expr {($band_x1 - $band_x0) / [llength $columns]}]
set stack_pitch  [expr {round(2.0 * $dbu)}]

set slots [open $build/slots.tsv w]
puts $slots "instance\tx_um\ty_um"
foreach lane $lanes {
    set strip_y [expr {$band_y0 + $lane * $strip_height}]
    foreach column $columns {
        set column_x [expr {$band_x0 + $column * $column_width + $column_width / 4}]
        foreach kind {operand_q accumulator_q} offset [list 0 $stack_pitch] {
            set bits [dict get $registers $lane $column $kind]
            set height [expr {[dict size $bits] * $row_height}]
            set y [expr {$strip_y + ($strip_height - $height) / 2}]
            foreach bit [lsort -integer [dict keys $bits]] {
                set inst [dict get $bits $bit]
                lassign [place_at $inst [expr {$column_x + $offset}] $y] x placed_y
                puts $slots [format "%s\t%.3f\t%.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($placed_y) / $dbu}]]
                set y [expr {$placed_y + $row_height}]
            }
        }
    }
}
close $slots

write_db $build/3_1_slices.odb
