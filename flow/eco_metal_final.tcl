# ==============================================================================
# eco_metal_final.tcl
# Fix routes written into the edited database
# ==============================================================================

source flow/settings.tcl

set ::clock_tree_built 1
read_views {SS FF}
read_db $build/7_5_metal_edit.odb
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------------------
# Fix routes
# ------------------------------------------------------------------------------

# Each changed net takes the whole route that the scratch design gave it. The
# wires that it kept from the start come back in the same places.
set routes [open $build/7_5_metal_routes.txt]
set encoder [odb::dbWireEncoder]
set net NULL
set nets 0
while {[gets $routes line] >= 0} {
    set words [split $line " "]
    switch [lindex $words 0] {
        net {
            if {$net ne "NULL"} { $encoder end }
            set net [$block findNet [lindex $line 1]]
            if {$net eq "NULL"} { error "metal final: no net [lindex $line 1]" }
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            $encoder begin [odb::dbWire_create $net]
            incr nets
        }
        path {
            set layer [$tech findLayer [lindex $words 1]]
            if {$layer eq "NULL"} { error "metal final: no layer [lindex $words 1]" }
            $encoder newPath $layer ROUTED
        }
        point { $encoder addPoint [lindex $words 1] [lindex $words 2] }
        via {
            set via [$tech findVia [lindex $words 1]]
            if {$via eq "NULL"} { error "metal final: no via [lindex $words 1]" }
            $encoder addTechVia $via
        }
        rect { $encoder addRect {*}[lrange $words 1 4] }
        default {
            if {![string match "#*" $line]} { error "metal final: line not read: $line" }
        }
    }
}
if {$net ne "NULL"} { $encoder end }
close $routes
puts "metal final: $nets nets take their new routes"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

source flow/metal_state.tcl
compare_start_state $build/7_5_metal_start.tsv "metal final"
# The start wires of the cut nets keep their ends on the layers that the fix
# leaves alone, and each link lands on its start wire by overlap. Any other
# wiring fault stops the stage.
set kinds [dict create]
set table [open $build/7_5_metal_nets.tsv]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name change
    dict set kinds $name $change
}
close $table
set linked [dict create]
set table [open $build/7_5_metal_anchors.tsv]
while {[gets $table line] >= 0} {
    if {![string match "#*" $line]} { dict set linked [lindex [split $line "\t"] 0] 1 }
}
close $table

set expected [dict create]
set faults 0
foreach fault [wiring_faults] {
    lassign $fault kind name layer x y
    if {$kind eq "DeadEnd" && [dict exists $kinds $name] && [string match "*cut*" [dict get $kinds $name]]} {
        dict incr expected "dead ends of cut nets"
    } elseif {$kind in {Overlap Tie} && [dict exists $linked $name]} {
        dict incr expected "link joints"
    } else {
        puts "metal final: wiring fault $fault"
        incr faults
    }
}
dict for {kind count} $expected { puts "metal final: $count $kind" }
if {$faults} { error "metal final: $faults wiring faults" }
drt::check_drc -output_file $build/7_5_metal_drc.rpt

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_5_metal.spef
foreach corner {SS FF} { read_spef -corner $corner $build/7_5_metal.spef }
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/7_5_metal.odb
