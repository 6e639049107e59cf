# ==============================================================================
# eco_metal_route.tcl
# Routes of the fix nets, all other wires held
# ==============================================================================

source flow/settings.tcl

# A scratch design from the edited DEF, with the start wires cut back from the
# freed pins, which only lends its routes to the final stage. Nets held as
# special wiring cannot be moved by the router, and making them special works
# only on a design read from DEF.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build/7_5_metal_cut.def
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Nets new to the fix are routed whole. A start net that gains pins keeps its
# wire, and a link net runs from the new pins to an anchor pin laid on that
# wire.
set anchors [dict create]
set table [open $build/7_5_metal_anchors.tsv]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string match "net\t*" $line]} continue
    lassign [split $line "\t"] net layer x1 y1 x2 y2 pins
    dict set anchors $net [list $layer $x1 $y1 $x2 $y2 [split $pins ,]]
}
close $table

set routed {}
set table [open $build/7_5_metal_nets.tsv]
gets $table
while {[gets $table line] >= 0} {
    set name [lindex [split $line "\t"] 0]
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend routed $name }
}
close $table

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------

set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                lassign [$shape getViaXY] x y
                if {$via ne "NULL"} {
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getVia] $x $y NONE
                }
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal route: $held nets held as special wiring, $shapes shapes"

# ------------------------------------------------------------------------------
# Fix nets
# ------------------------------------------------------------------------------

set links 0
dict for {name anchor} $anchors {
    lassign $anchor layer x1 y1 x2 y2 pins
    set link [odb::dbNet_create $block "metal_link_$name"]
    foreach pin $pins {
        regexp {^(.*)/([^/]+)$} $pin -> cell pin_name
        set iterm [[$block findInst $cell] findITerm $pin_name]
        $iterm disconnect
        $iterm connect $link
    }
    set bterm [odb::dbBTerm_create $link "metal_link_${name}_anchor"]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    lappend routed [$link getName]
    incr links
}
puts "metal route: [llength $routed] nets to route, $links of them links to start wires"

# Only the fix's nets are left to route, so the layer range binds them alone.
set fix_nets [lmap name $routed { $block findNet $name }]
if {[info exists ::env(METAL_LAYERS)]} { set metal_layers $::env(METAL_LAYERS) }
set_routing_layers -signal $metal_layers -clock $metal_layers
route_fix_nets $metal_layers $fix_nets $build/7_5_metal_route_drc.rpt

# A link and the start wire it lands on are one net in the layout, so the
# router's markers between the two are not violations. Any other marker is.
# A tie of one link alone on the edge of its own anchor box is such a joint
# too: the link lands on the anchor at a point.
set markers 0
set joints 0
set kind ""
set report [open $build/7_5_metal_route_drc.rpt]
while {[gets $report line] >= 0} {
    regexp {violation type:\s*(\S+)} $line -> kind
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    set names [regexp -all -inline {net:(\S+)} $sources]
    set names [lmap {match name} $names { set name }]
    gets $report box_line
    set on_anchor 0
    if {$kind eq "Tie" && [llength $names] == 1 && [regexp {^metal_link_(.*)$} [lindex $names 0] -> start]
        && [dict exists $anchors $start]
        && [regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $box_line -> x1 y1 x2 y2]} {
        lassign [dict get $anchors $start] layer ax1 ay1 ax2 ay2
        set units [$block getDefUnits]
        set x [expr {round($x1 * $units)}]
        set y [expr {round($y1 * $units)}]
        set on_anchor [expr {$x >= $ax1 && $x <= $ax2 && $y >= $ay1 && $y <= $ay2
                             && ($x == $ax1 || $x == $ax2 || $y == $ay1 || $y == $ay2)}]
    }
    if {[llength $names] == 2 && ([lindex $names 0] eq "metal_link_[lindex $names 1]" || [lindex $names 1] eq "metal_link_[lindex $names 0]")} {
        incr joints
    } elseif {$on_anchor} {
        incr joints
    } else {
        puts "metal route: marker left between $sources"
        incr markers
    }
}
close $report
puts "metal route: $joints markers where links land on their start wires"
if {$markers} { error "metal route: the router left $markers violations" }

write_def $build/7_5_metal_route.def
