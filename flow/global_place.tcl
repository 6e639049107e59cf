# ==============================================================================
# global_place.tcl
# Timing-driven global placement around the slices
# ==============================================================================

source flow/settings.tcl

load_stage 3_1_slices SS
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# East zone
# ------------------------------------------------------------------------------

# The output units are held beside the m_axis pins. Left free, the placer
# pulls them to the west, where the event tags come from, and every output
# path then crosses the die.
source $build/zones.tcl
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set region [odb::dbRegion_create $block east_zone]
odb::dbBox_create $region {*}[lmap value $east_zone { expr {round($value * $dbu)} }]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region east_units]
set members 0
foreach inst [$block getInsts] {
    foreach pattern $east_units {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
            break
        }
    }
}
if {!$members} { error "global placement: no instance of the east units found" }
puts "east zone: $members instances"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_2_global.odb
