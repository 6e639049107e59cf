# ==============================================================================
# spares.tcl
# Spare cell groups placed among the logic
# ==============================================================================

source flow/settings.tcl

load_stage 3_place SS
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# Each group's cells go to the free sites that the plan found next to its
# point, with their inputs on the group's low tie and their outputs open.
# Spare flops have their clock tied low, so the clock tree never sees them.
set plan [open $::env(SPARE_PLAN)]
gets $plan
set groups [dict create]
while {[gets $plan line] >= 0} {
    lassign [split $line "\t"] group unit point_x point_y role master x y orient
    dict lappend groups $group [list $role $master $x $y $orient]
}
close $plan

set tie_master [lindex $tie_low 0]
set tie_pin    [lindex $tie_low 1]
set held       {}
set tie_nets   {}
set spares     0

dict for {group cells} $groups {
    set index 0
    set net [odb::dbNet_create $block "${spare_tie_prefix}${group}_net"]
    lappend tie_nets $net
    set members {}
    foreach cell $cells {
        lassign $cell role master x y orient
        set lib_master [$db findMaster $master]
        if {$lib_master eq "NULL"} { error "spares: no master $master" }
        if {$role eq "tie"} {
            set suffix [expr {$master eq $tie_master ? "lo" : "hi"}]
            set inst [odb::dbInst_create $block $lib_master "${spare_tie_prefix}${group}_$suffix"]
            if {$master eq $tie_master} { [$inst findITerm $tie_pin] connect $net }
        } else {
            set inst [odb::dbInst_create $block $lib_master "${spare_prefix}${group}_[incr index]"]
            lappend members $inst
            incr spares
        }
        $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend held $inst
    }
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
        }
    }
}
puts "spares: [dict size $groups] groups, $spares spare cells"

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------

# No repair may size or remove a spare, a tie or a tie net.
foreach inst $held { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }
detailed_placement
check_placement
global_connect

write_db $build/3_4_spares.odb
