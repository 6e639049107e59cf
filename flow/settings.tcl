# ==============================================================================
# settings.tcl
# Kit views and stage settings of the ibiza_gnn flow
# ==============================================================================

set design   ibiza_gnn
set outline  [expr {[info exists ::env(FLOW_OUTLINE)] ? $::env(FLOW_OUTLINE) : "ibiza_gnn"}]
set build    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/func.sdc"}]

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram7_128x64}
set flavours      {L R SL}

set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour $flavours { string cat $platform/lef/asap7sc7p5t_28_ ${flavour} _1x_220121a.lef }]
set macro_lefs [lmap macro $macro_masters { string cat $platform/lef/ $macro .lef }]

proc corner_libs {corner} {
    set libs {}
    foreach flavour {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            lappend libs [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    foreach macro $::macro_masters {
        lappend libs $::platform/lib/NLDM/$macro.lib
    }
    return $libs
}

# Reads the views that every stage needs ahead of its database.
proc read_views {{corners {SS FF}}} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
        }
    } else {
        foreach lib [corner_libs [lindex $corners 0]] { read_liberty $lib }
    }
}

# Scan enable is held low by the functional constraints. The layout stages
# free it again, so that its buffer tree is repaired for slew and the shift
# paths for hold, which sign-off times in the shift mode. Freed, it takes the
# shift mode's early budget (0 ps after the mean clock arrival), or its paths
# to the scan flops' SE pins would go unrepaired for hold. Its late budget of
# 3 ns is timed against the 10 ns shift clock and is left out here.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
}

proc load_stage {name {corners {SS FF}} {scan_free 1}} {
    read_views $corners
    read_db $::build/$name.odb
    read_sdc $::sdc_func
    if {$scan_free} {
        free_scan_enable
    }
    source $::platform/setRC.tcl
}

# ------------------------------------------------------------------------------
# Router hooks
# ------------------------------------------------------------------------------

# The clock tree evening and the repair on routes are the router's own
# commands, which the tools folder wraps.
if {![info exists ::env(PNR_HOOKS)] || ![file exists $::env(PNR_HOOKS)]} {
    error "settings: PNR_HOOKS must name the router hook script"
}
source $::env(PNR_HOOKS)

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# The scan flops (SDFH) may be sized and given another threshold voltage by
# timing repair once the scan swap has put them in: at 666 ps the launching
# flop was the one cell of the worst path left on RVT (path table, T16).
# SDFHx4 stays barred, since its clock pin takes 0.62 fF against 0.47 fF for
# x1 to x3, and leaves of x4 flops arrived up to 3.3 ps beyond the skew limit
# (T17). SDFL, the falling-edge flops, stay barred.
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDFL* SDFHx4_* ICG* FAx1_*}
set site        asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_L
set tie_high    {TIEHIx1_ASAP7_75t_L H}
set tie_low     {TIELOx1_ASAP7_75t_L L}

# Each threshold flavour has its own implant, so every flavour needs its own
# fill and decap cells next to its cells.
set fillers {}
foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core size, starting utilization, macro arrangement and pin placement are
# those of the outline. A core snaps to 2.16 um in height, the common step of
# the rows (0.27) and the macro pin tracks (0.048), and to 0.432 um in width
# (sites and M5 tracks).
if {![file exists flow/outlines/$outline.tcl]} {
    error "settings: no outline $outline in flow/outlines"
}
source flow/outlines/$outline.tcl

set core_margin    2.16
set halo           2.0
set pin_channel    10.0
set tap_distance   25
set east_area      800
set west_end_depth 12.0

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M4-M7
set pin_layer_h     M4
set pin_layer_v     M5
set supply_pin_layer M9

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density       0.85
set bank_slots_per_row  2
set bank_slot_pitch     3.5
set write_slots_per_row 4
set scan_chains         16
set slot_tolerance      2.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_buffer        BUFx12_ASAP7_75t_SL
set clock_buffers       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_wire_layer    M5
set max_skew            25
set clock_slew_target   50
set clock_skew_limit    33.3
set clock_latency_limit 400
set clock_slew_limit    60

# The east output registers take one more clock buffer (east_clock_buffer),
# which clocks them about 20 ps after the mean arrival, within the port
# register skew limit of 33.3 ps.
set east_clock_buffer   BUFx8_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set pin_access_layers     M2-M3
set pin_access_adjustment 0.25
set upper_layers          M4-M7
set upper_adjustment      0.10

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

set eco_setup_margin 10
# Sign-off read hold at FF 4 to 5 ps below the ECO's own figure (T16: +1.6
# against +5.7 ps; release 4.0, Q8: +5.7 against +10.2 ps on a scan path),
# so the ECO repairs hold to 14 ps.
set eco_hold_margin  14

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Every logic cell must lie within spare_reach of a group's centre. Groups are
# planned at a shorter reach, because their cells spread around the point.
set spare_reach       25.0
set spare_plan_reach  21.0
set spare_prefix      spare_
set spare_tie_prefix  sparetie_

# Half the side of the box across which one M2 and one M3 track per group are
# kept free, a little over the 10 um box that the track count uses
set spare_track_half  6.0

# Wide groups hold spare_wide_tracks tracks on each of spare_wide_layers, so
# that a fix of the decision bits can route multi-input spares there. A group
# is wide when it is the nearest group of at least spare_wide_share of the
# registers of a unit that the Makefile names.
set spare_wide_tracks 8
set spare_wide_layers {M2 M3 M4}
set spare_wide_share  0.2

set spare_cells {
    SDFHx1_ASAP7_75t_R
    SDFHx1_ASAP7_75t_R
    INVx1_ASAP7_75t_R
    INVx1_ASAP7_75t_R
    INVx1_ASAP7_75t_R
    INVx2_ASAP7_75t_R
    BUFx2_ASAP7_75t_R
    BUFx4_ASAP7_75t_L
    AO32x1_ASAP7_75t_R
    AO32x1_ASAP7_75t_R
    AO21x1_ASAP7_75t_R
    NAND2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R
    AND2x2_ASAP7_75t_R
    OR2x2_ASAP7_75t_R
}

# Held M2 rows
#
# A repair that resizes a cell under a held M2 track can bring M2 pin shapes
# onto it, since some sizes of a few cell families have them (SDFHx1, XOR2x1,
# NAND3x2 and others). Every repair therefore runs with the row segment under
# each held M2 track closed: the cells of those families on it are marked
# dont_touch and FIRM, and its free sites lie under placement blockages. Other
# cells on it stay free to be sized, so that the m_axis_tready cone beside
# the wide groups keeps its repair. The final stage lifts all of it before
# the fill.
proc m2_families {} {
    set families {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} continue
            set on_m2 0
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} { set on_m2 1 }
                    }
                }
            }
            foreach box [$master getObstructions] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} { set on_m2 1 }
            }
            if {$on_m2} { dict set families [cell_family [$master getName]] 1 }
        }
    }
    return $families
}

proc cell_family {name} { regsub {x[0-9p]+(DC|f)?_ASAP7_75t_\w+$} $name "" }

proc hold_spare_rows {table_path} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set families [m2_families]

    # Row grid
    set core   [$block getCoreArea]
    set rows   [$block getRows]
    set height [[[lindex $rows 0] getSite] getHeight]
    set bottom [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]

    # Segments under the held M2 tracks, merged within each row
    set table [open $table_path]
    gets $table
    set spans {}
    while {[gets $table line] >= 0} {
        lassign [split $line "\t"] group layer hold track from to
        if {$layer ne "M2" || $track eq "-"} continue
        set row_y [expr {$bottom + (round($track * $dbu) - $bottom) / $height * $height}]
        dict lappend spans $row_y [list [expr {max(round($from * $dbu), [$core xMin])}] \
                                         [expr {min(round($to * $dbu), [$core xMax])}]]
    }
    close $table
    set segments {}
    dict for {row_y list} $spans {
        set merged {}
        foreach span [lsort -integer -index 0 $list] {
            lassign $span low high
            if {[llength $merged] && $low <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
            } else {
                lappend merged [list $low $high]
            }
        }
        dict set segments $row_y $merged
    }

    # Cells on the segments
    set marked 0
    set held   0
    set taken  [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set row_y [$box yMin]
        if {![dict exists $segments $row_y]} continue
        set x0 [$box xMin]
        set x1 [$box xMax]
        foreach segment [dict get $segments $row_y] {
            lassign $segment low high
            if {$x1 <= $low || $x0 >= $high} continue
            dict lappend taken $row_y [list [expr {max($x0, $low)}] [expr {min($x1, $high)}]]
            if {![dict exists $families [cell_family [[$inst getMaster] getName]]]} continue
            if {[odb::dbStringProperty_find $inst spare_row_hold] ne "NULL"} {
                incr held
            } elseif {![$inst isDoNotTouch]} {
                odb::dbStringProperty_create $inst spare_row_hold [$inst getPlacementStatus]
                $inst setDoNotTouch 1
                $inst setPlacementStatus FIRM
                incr marked
            }
        }
    }

    # Blockages over the free sites, made anew at each call
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[dict exists $segments [$box yMin]]} { odb::dbBlockage_destroy $blockage }
    }
    set blockages 0
    set area 0
    dict for {row_y merged} $segments {
        set cells [expr {[dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {}}]
        foreach segment $merged {
            lassign $segment low high
            set next $low
            foreach cell $cells {
                lassign $cell x0 x1
                if {$x1 <= $low || $x0 >= $high} continue
                if {$x0 > $next} {
                    odb::dbBlockage_create $block $next $row_y $x0 [expr {$row_y + $height}]
                    incr blockages
                    set area [expr {$area + ($x0 - $next) * $height}]
                }
                set next [expr {max($next, $x1)}]
            }
            if {$next < $high} {
                odb::dbBlockage_create $block $next $row_y $high [expr {$row_y + $height}]
                incr blockages
                set area [expr {$area + ($high - $next) * $height}]
            }
        }
    }
    set count [tcl::mathop::+ {*}[lmap {row_y merged} $segments { llength $merged }]]
    puts [format "spare rows: %d segments in %d rows, %d cells marked dont_touch and FIRM (%d marked before),\
        %d blockages over %.1f um2" $count [dict size $segments] $marked $held $blockages \
        [expr {double($area) / $dbu / $dbu}]]
}

# lift_spare_rows: lifts the marks and blockages of hold_spare_rows
proc lift_spare_rows {} {
    set block [ord::get_db_block]
    set lifted 0
    foreach inst [$block getInsts] {
        set property [odb::dbStringProperty_find $inst spare_row_hold]
        if {$property eq "NULL"} continue
        $inst setDoNotTouch 0
        $inst setPlacementStatus [$property getValue]
        odb::dbProperty_destroy $property
        incr lifted
    }
    set blockages [$block getBlockages]
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    puts "spare rows: $lifted dont_touch marks and [llength $blockages] blockages lifted"
}

# ------------------------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------------------------

# Routing layers of the fix's new wires, chosen from the free tracks around
# the spare groups that it uses
set metal_layers M2-M3
