# ==============================================================================
# spare_dont_touch.tcl
# Spare dont_touch file loaded on the hand-off netlist
# ==============================================================================

# The netlist is linked into a database, so the technology and cell abstracts
# are read ahead of the libraries.
set corner SS
set lef    $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_128x64} {
    read_lef $lef/$macro.lef
}
source flow/view_design.tcl

set block [ord::get_db_block]

proc held_objects {block} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} { lappend held [list cell [$inst getName]] }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} { lappend held [list net [$net getName]] }
    }
    return $held
}

# ------------------------------------------------------------------------------
# Dont_touch before and after
# ------------------------------------------------------------------------------

set before [held_objects $block]
if {[llength $before] > 0} {
    error "spare_dont_touch: [llength $before] objects are dont_touch before the file is read"
}

source $::env(DONT_TOUCH)
set held [held_objects $block]

set handle [open $::env(DONT_TOUCH_LOADED) w]
puts $handle "kind\tname"
foreach object $held {
    puts $handle [join $object "\t"]
}
close $handle

set cells [llength [lsearch -all -index 0 $held cell]]
set nets  [llength [lsearch -all -index 0 $held net]]
puts "spare_dont_touch: $cells cells and $nets nets are dont_touch after reading $::env(DONT_TOUCH)"
