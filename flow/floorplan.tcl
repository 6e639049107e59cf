# ==============================================================================
# floorplan.tcl
# Die, rows, macro and pin placement
# ==============================================================================

source flow/settings.tcl

read_views
read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_func
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macros are found by master and by the wrapper instance that holds them,
# numbered in name order.
proc find_macros {master wrapper} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "*${wrapper}*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    set found [lsort -dictionary $found]
    if {[llength $found] != 2 && $wrapper ne "u_bank"} {
        error "floorplan: expected two $master macros under $wrapper, found [llength $found]"
    }
    return $found
}

# Places two macros with their pin edges facing across a channel, the left
# one mirrored. Positions are core coordinates of the pair's lower left.
# The read data pins sit at the foot of every macro, so a pair south of the
# logic it feeds is flipped upside down to bring them to its top. Flipped,
# the pins fall half an M4 pitch off the tracks, hence the 0.024 um lift.
proc place_pair {names x y width channel {side north}} {
    lassign $names left right
    if {$side eq "south"} {
        lassign {R180 MX 0.024} left_orient right_orient lift
    } else {
        lassign {MY R0 0.0} left_orient right_orient lift
    }
    set y [expr {$::core_margin + $y + $lift}]
    place_macro -macro_name $left  -orientation $left_orient \
        -location [list [expr {$::core_margin + $x}] $y] -exact
    place_macro -macro_name $right -orientation $right_orient \
        -location [list [expr {$::core_margin + $x + $width + $channel}] $y] -exact
}

proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }

set map_names       [find_macros fakeram_256x128 u_map]
set neighbor_names  [find_macros fakeram7_128x64 u_neighbors]
set feature_names   [find_macros fakeram_256x128 u_features]
set weight_names    [find_macros fakeram_256x128 u_weights]
set bank_names      [find_macros fakeram7_64x256 u_bank]
if {[llength $bank_names] != 8} { error "floorplan: expected eight projection banks, found [llength $bank_names]" }

set tall_width   16.72
set tall_height  84.0
set small_height 21.6
set bank_width   33.25
set bank_height  46.8
set west_channel $pin_channel

# Neighbouring pairs share one halo width of space, since halos may overlap.
set west_pair    [snap [expr {2 * $tall_width + $west_channel + $halo + 0.431}] 0.432]
set bank_pair    [snap [expr {2 * $bank_width + $bank_channel + $halo + 0.431}] 0.432]
set top_tall     [snap [expr {$core_height - $tall_height}] 2.16]
set top_small    [snap [expr {$core_height - $small_height}] 2.16]
set top_bank     [snap [expr {$core_height - $bank_height}] 2.16]
set tall_pair    [expr {2 * $tall_width + $west_channel}]
set above_tall   [expr {$tall_height + $halo + 0.024}]

proc check_width {right} {
    if {$right > $::core_width + 1e-6} {
        error "floorplan: the macros need [format %.2f $right] um of the [format %.2f $::core_width] um core width"
    }
}

# Zones read by the placement stages, in die coordinates: the lane band
# between the bank rows, the middle of each bank pair channel, the west end of the
# weight broadcast above the weight pair, and the east zone beside the
# m_axis pins, sized to the output units
proc die_box {box} { lmap value $box { expr {$value + $::core_margin} } }

switch $macro_arrangement {
    row {
        # West, north part: pixel maps at the west edge, neighbor lists beside them
        place_pair $map_names      0                      $top_tall  $tall_width $west_channel
        place_pair $neighbor_names $west_pair             $top_small $tall_width $west_channel

        # West, south part: node features under the neighbor lists, then weights
        place_pair $feature_names  $west_pair             0          $tall_width $west_channel south
        place_pair $weight_names   [expr {2 * $west_pair}] 0         $tall_width $west_channel south

        # Centre: four projection banks in the north row and four in the south row
        set centre_left  [expr {3 * $west_pair}]
        set centre_right [expr {$centre_left + 2 * $bank_pair - $halo}]
        if {$centre_right + $halo > $core_width} {
            error "floorplan: the macros need [format %.1f $centre_right] um of the [format %.1f $core_width] um core width"
        }
        place_pair [lrange $bank_names 0 1] $centre_left                   $top_bank $bank_width $bank_channel
        place_pair [lrange $bank_names 2 3] [expr {$centre_left + $bank_pair}] $top_bank $bank_width $bank_channel
        place_pair [lrange $bank_names 4 5] $centre_left                   0         $bank_width $bank_channel south
        place_pair [lrange $bank_names 6 7] [expr {$centre_left + $bank_pair}] 0         $bank_width $bank_channel south

        set lane_band [die_box [list $centre_left [expr {$bank_height + $halo + 0.024}] $centre_right [expr {$top_bank - $halo}]]]
        set bank_channels {}
        foreach pair {0 1} {
            lappend bank_channels [expr {$core_margin + $centre_left + $pair * $bank_pair + $bank_width + $bank_channel / 2}]
        }
        set weight_left [expr {2 * $west_pair}]
        set west_end [die_box [list $weight_left [expr {$tall_height + $halo + 0.024}] \
            [expr {$weight_left + 2 * $tall_width + $west_channel}] [expr {$tall_height + $halo + 0.024 + $west_end_depth}]]]
        set east_height [expr {min($core_height, $east_area / ($core_width - $centre_right - $halo))}]
        set east_bottom [snap [expr {($core_height - $east_height) / 2}] 0.27]
        set east_zone [die_box [list [expr {$centre_right + $halo}] $east_bottom $core_width [expr {$east_bottom + $east_height}]]]
    }
    weights_east - features_east {
        if {$macro_arrangement eq "weights_east"} {
            lassign [list $feature_names $weight_names] west_names east_names
        } else {
            lassign [list $weight_names $feature_names] west_names east_names
        }

        # West: pixel maps at the edge, neighbor lists over the other tall pair
        place_pair $map_names      0          $top_tall  $tall_width $west_channel
        place_pair $neighbor_names $west_pair $top_small $tall_width $west_channel
        place_pair $west_names     $west_pair 0          $tall_width $west_channel south

        # Centre: two bank pairs north and two south of the lane band
        set centre_left  [expr {2 * $west_pair}]
        set centre_right [expr {$centre_left + 2 * $bank_pair - $halo}]
        place_pair [lrange $bank_names 0 1] $centre_left                       $top_bank $bank_width $bank_channel
        place_pair [lrange $bank_names 2 3] [expr {$centre_left + $bank_pair}] $top_bank $bank_width $bank_channel
        place_pair [lrange $bank_names 4 5] $centre_left                       0         $bank_width $bank_channel south
        place_pair [lrange $bank_names 6 7] [expr {$centre_left + $bank_pair}] 0         $bank_width $bank_channel south

        # East: the third tall pair at the east end of the band
        set east_left [expr {$centre_left + 2 * $bank_pair}]
        check_width [expr {$east_left + $tall_pair}]
        place_pair $east_names $east_left 0 $tall_width $west_channel south

        set pair_columns [list $centre_left [expr {$centre_left + $bank_pair}]]
        set lane_band [die_box [list $centre_left [expr {$bank_height + $halo + 0.024}] $centre_right [expr {$top_bank - $halo}]]]
        set weight_left [expr {$macro_arrangement eq "weights_east" ? $east_left : $west_pair}]
        set west_end [die_box [list $weight_left $above_tall [expr {$weight_left + $tall_pair}] [expr {$above_tall + $west_end_depth}]]]

        # The east zone stands over the east pair, and over the broadcast head
        # where that pair holds the weights.
        set east_width  [expr {$core_width - $east_left}]
        set east_bottom [expr {$macro_arrangement eq "weights_east" ? $above_tall + $west_end_depth : $above_tall}]
        set east_bottom [expr {ceil($east_bottom / 0.27 - 1e-9) * 0.27}]
        set east_zone [die_box [list $east_left $east_bottom $core_width [expr {$east_bottom + $east_area / $east_width}]]]
    }
    banks_over_memories {
        # West: pixel maps at the edge over the neighbor lists
        place_pair $map_names      0 $top_tall $tall_width $west_channel
        place_pair $neighbor_names 0 0         $tall_width $west_channel south

        # Six banks in the north row, over the features and weights in the
        # west and over banks 6 and 7 in the east
        foreach pair {0 1 2} {
            place_pair [lrange $bank_names [expr {2 * $pair}] [expr {2 * $pair + 1}]] \
                [expr {$west_pair + $pair * $bank_pair}] $top_bank $bank_width $bank_channel
        }
        place_pair $feature_names  $west_pair             0 $tall_width $west_channel south
        place_pair $weight_names   [expr {2 * $west_pair}] 0 $tall_width $west_channel south
        place_pair [lrange $bank_names 6 7] [expr {$west_pair + 2 * $bank_pair}] 0 $bank_width $bank_channel south

        set centre_right [expr {$west_pair + 3 * $bank_pair - $halo}]
        check_width [expr {$centre_right + $halo}]
        if {3 * $west_pair > $west_pair + 2 * $bank_pair - $halo} {
            error "floorplan: the weights reach under banks 6 and 7"
        }

        # The band starts east of the weights, at the broadcast head.
        set pair_columns [lmap pair {0 1 2} { expr {$west_pair + $pair * $bank_pair} }]
        set lane_band [die_box [list [expr {3 * $west_pair}] [expr {$bank_height + $halo + 0.024}] $centre_right [expr {$top_bank - $halo}]]]
        set weight_left [expr {2 * $west_pair}]
        set west_end [die_box [list $weight_left $above_tall [expr {$weight_left + $tall_pair}] [expr {$above_tall + $west_end_depth}]]]
        set east_height [expr {min($core_height, $east_area / ($core_width - $centre_right - $halo))}]
        set east_bottom [snap [expr {($core_height - $east_height) / 2}] 0.27]
        set east_zone [die_box [list [expr {$centre_right + $halo}] $east_bottom $core_width [expr {$east_bottom + $east_height}]]]
    }
    default {
        error "floorplan: unknown macro arrangement $macro_arrangement"
    }
}
if {$macro_arrangement ne "row"} {
    set bank_channels [lmap left $pair_columns { expr {$core_margin + $left + $bank_width + $bank_channel / 2} }]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

set zone_file [open $build/zones.tcl w]
foreach name {lane_band bank_channels west_end east_zone} {
    puts $zone_file [list set $name [set $name]]
}
close $zone_file

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# The macro halo is kept by cutting the rows, so no cell can enter it.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The pin table holds the signal pins of release 1.3, on the frozen outline.
# That outline places them as the table gives them, so that the block can
# take its place in the chip. Another outline keeps each pin's edge, layer,
# shape and order along the edge, and scales its place along the edge from
# the table's outline to its own, on the table's track grid.
set pins {}
set table [open flow/pins.tsv]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string match "pin\t*" $line]} continue
    lappend pins [split $line "\t"]
}
close $table
if {[llength $pins] != [llength [$block getBTerms]]} {
    error "floorplan: the pin table holds [llength $pins] pins of [llength [$block getBTerms]]"
}

if {$pin_placement eq "edges"} {
    set handle [open flow/outlines/$pin_table_outline.tcl]
    set text [read $handle]
    close $handle
    foreach name {core_width core_height} {
        if {![regexp "\nset $name +(\\S+)" $text -> table_$name]} {
            error "floorplan: outline $pin_table_outline sets no $name"
        }
    }
    set table_width  [expr {$table_core_width + 2 * $core_margin}]
    set table_height [expr {$table_core_height + 2 * $core_margin}]
    set pitch 0.048

    set edges {}
    foreach pin $pins {
        lassign $pin name layer x y width height
        if {$y < $height} {
            dict lappend edges south [list $x $pin]
        } elseif {$x < $width} {
            dict lappend edges west [list $y $pin]
        } elseif {$x > $table_width - $width} {
            dict lappend edges east [list $y $pin]
        } else {
            error "floorplan: pin $name of the table lies on no west, east or south edge"
        }
    }

    set placed_pins {}
    dict for {edge members} $edges {
        set scale [expr {$edge eq "south" ? $die_width / $table_width : $die_height / $table_height}]
        set last {}
        foreach member [lsort -real -index 0 $members] {
            lassign $member along pin
            lassign $pin name layer x y width height
            set position [expr {$along + round(($along * $scale - $along) / $pitch) * $pitch}]
            if {$last ne ""} {
                lassign $last last_along last_position
                set gap [expr {min($along - $last_along, 2 * $pitch)}]
                set position [expr {max($position, $last_position + $gap)}]
            }
            set last [list $along $position]
            switch $edge {
                south { set x $position }
                west  { set y $position }
                east  { set x [expr {$die_width - ($table_width - $x)}]; set y $position }
            }
            lappend placed_pins [list $name $layer [format %.3f $x] [format %.3f $y] $width $height]
        }
    }
    set pins $placed_pins
} elseif {$pin_placement ne "table"} {
    error "floorplan: unknown pin placement $pin_placement"
}

foreach pin $pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
}

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

report_design_area
write_db $build/2_1_floorplan.odb
