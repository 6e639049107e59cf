# ==============================================================================
# global_place.tcl
# Timing-driven global placement in the floorplan zones
# ==============================================================================

source flow/settings.tcl

load_stage 3_1_slices SS
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

source $build/zones.tcl
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# A region that holds cells is closed to every other cell, so only the two
# register groups that the placer would otherwise pull across the die are
# held. The west register of the weight broadcast stays at the weight pins,
# and the output units beside the m_axis pins. Left free, the placer pulls
# the output units to the west, where the event tags come from, and every
# output path then crosses the die.
proc add_region {name box patterns} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$::block getInsts] {
        set inst_name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {!$members} { error "global placement: no instance for region $name" }
    puts "region $name: $members instances"
}

add_region west_end  $west_end  u_core.u_weight_broadcast.west_q*
add_region east_zone $east_zone {u_stream_out.* u_queue.* *.u_output_head.* *.u_pool.*}

# ------------------------------------------------------------------------------
# Gated clocks
# ------------------------------------------------------------------------------

# The outputs of the clock gates are signal nets until the tree is built, and
# the placer would pull every register of a gated group towards its gate,
# which sits by its enable logic in the west. They are marked as clocks,
# which the placer leaves out.
set gated 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    $net setSigType CLOCK
    incr gated
}
[[$block findBTerm clk] getNet] setSigType CLOCK
puts "gated clocks: $gated"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The placer judges congestion with the router's layer settings.
set_global_routing_layer_adjustment $pin_access_layers $pin_access_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_adjustment
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_2_global.odb
