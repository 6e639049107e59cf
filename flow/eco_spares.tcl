# ==============================================================================
# eco_spares.tcl
# Spare cell groups on the released final database
# ==============================================================================

source flow/settings.tcl

set ::clock_tree_built 1
read_views {SS FF}
read_db $::env(SPARE_START)
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set block [ord::get_db_block]
set db    [ord::get_db]
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# ------------------------------------------------------------------------------
# Parasitics of the start
# ------------------------------------------------------------------------------

# The extraction reaches the timer only through a SPEF, and each corner reads
# it on its own, as sign-off does.
extract_parasitics {*}$extract_args
write_spef $build/7_3_spares_start.spef
foreach corner {SS FF} { read_spef -corner $corner $build/7_3_spares_start.spef }

# ------------------------------------------------------------------------------
# Start cells
# ------------------------------------------------------------------------------

remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] \
        [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
}
open_layout_edits

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# Each group's cells go to the free sites that the plan found for them, with
# their inputs on the group's low tie and their outputs open. Spare flops
# have their clock tied low too, so that the clock tree of release 1.1 keeps
# its loads and its arrivals.
set plan [open $::env(SPARE_PLAN)]
gets $plan
set groups [dict create]
while {[gets $plan line] >= 0} {
    lassign [split $line "\t"] group unit point_x point_y role master x y orient
    dict lappend groups $group [list $role $master $x $y $orient]
}
close $plan

set tie_master  [lindex $tie_low 0]
set tie_pin     [lindex $tie_low 1]
set spares      {}
set tie_nets    {}
set held        {}
dict for {group cells} $groups {
    set index 0
    set net [odb::dbNet_create $block "${spare_tie_prefix}${group}_net"]
    lappend tie_nets $net
    set members {}
    foreach cell $cells {
        lassign $cell role master x y orient
        if {$role eq "tie"} {
            set suffix [expr {$master eq $tie_master ? "lo" : "hi"}]
            set inst [odb::dbInst_create $block [$db findMaster $master] "${spare_tie_prefix}${group}_$suffix"]
            if {$master eq $tie_master} { [$inst findITerm $tie_pin] connect $net }
        } else {
            set inst [odb::dbInst_create $block [$db findMaster $master] "${spare_prefix}${group}_[incr index]"]
            lappend spares $inst
            lappend members $inst
        }
        if {$inst eq "NULL"} { error "spares: no master $master" }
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
puts "spares: [dict size $groups] groups, [llength $spares] spare cells"

# ------------------------------------------------------------------------------
# Start cells that drive nothing
# ------------------------------------------------------------------------------

# Gates of release 1.0 whose outputs lost every load in the 1.1 ECO become
# spares too. Their inputs go to a low tie of their own, placed beside them.
set reused {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set loaded 1 }
    }
    if {$outputs && !$loaded} { lappend reused $inst }
}

set report [open $build/spare_reused.tsv w]
puts $report "cell\tmaster\ttie"
set index 0
foreach inst $reused {
    set name "${spare_tie_prefix}r[incr index]"
    set net [odb::dbNet_create $block "${name}_net"]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${name}_lo"]
    [$tie findITerm $tie_pin] connect $net
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $net
    }
    lappend held $inst $tie
    lappend tie_nets $net
    puts $report "[$inst getName]\t[[$inst getMaster] getName]\t[$tie getName]"
}
close $report
puts "spares: [llength $reused] start cells that drive nothing tied as spares"

# ------------------------------------------------------------------------------
# Hold of the start
# ------------------------------------------------------------------------------

# The router moves neighbouring wires, clock wires among them, when it routes
# the tie nets. The registers that capture with the least hold slack at the
# start therefore get a buffer ahead of their data pin.
set hold_fixes 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $path slack] >= $spare_hold_floor} break
    set pin  [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![regexp {^(.*)/([A-Z]+)$} $name -> cell pin_name]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
    if {$inst eq "NULL"} { set inst [$block findInst $cell] }
    if {$inst eq "NULL"} { error "spares: no instance $cell" }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $hold_buffer] "holdfix_[incr hold_fixes]"]
    set hold_net [odb::dbNet_create $block "holdfix_[set hold_fixes]_net"]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $hold_net
    $iterm connect $hold_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "spares: hold buffer ahead of $name, slack [format %.2f [get_property $path slack]] ps"
}

# ------------------------------------------------------------------------------
# Legal places and routes
# ------------------------------------------------------------------------------

# No repair may size or remove a spare, a tie or a tie net.
foreach inst $held { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }
detailed_placement
check_placement
finish_layout_edits $extract_args

filler_placement $fillers
global_connect
check_placement

# ------------------------------------------------------------------------------
# Start cells unmoved
# ------------------------------------------------------------------------------

set moved 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "spares: start cell $name removed"
        incr moved
        continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} {
        puts "spares: start cell $name moved"
        incr moved
    }
    if {[[$inst getMaster] getName] ne [lindex $place 4]} {
        puts "spares: start cell $name resized"
        incr moved
    }
    if {[$inst getPlacementStatus] eq "FIRM" && [lindex $place 3] eq "PLACED"} { $inst setPlacementStatus PLACED }
    if {[$inst getPlacementStatus] ne [lindex $place 3]} {
        puts "spares: start cell $name is [$inst getPlacementStatus], was [lindex $place 3]"
        incr moved
    }
}
if {$moved} { error "spares: $moved start cells moved, removed, resized or of another placement status" }

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

extract_parasitics {*}$extract_args
write_spef $build/7_3_spares.spef
foreach corner {SS FF} { read_spef -corner $corner $build/7_3_spares.spef }
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
drt::check_drc -output_file $build/7_3_spares_drc.rpt

write_db $build/7_3_spares.odb
