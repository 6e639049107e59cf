# ==============================================================================
# metal_state.tcl
# Cells and marks of the metal-only ECO start
# ==============================================================================

# write_start_state FILE: every cell with its master, place, status and mark,
# and every net with its mark
proc write_start_state {file} {
    set table [open $file w]
    foreach inst [$::block getInsts] {
        puts $table [join [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]] "\t"]
    }
    foreach net [$::block getNets] {
        puts $table [join [list net [$net getName] [$net isDoNotTouch]] "\t"]
    }
    close $table
}

# compare_start_state FILE PREFIX: fails if a cell was added, removed, moved,
# swapped or re-marked, or a net of the start lost or changed its mark
proc compare_start_state {file prefix} {
    set faults 0
    set cells 0
    set table [open $file]
    while {[gets $table line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "inst"} {
            incr cells
            lassign $fields kind name master x y orient status mark
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { puts "$prefix: cell $name removed"; incr faults; continue }
            set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                [$inst getPlacementStatus] [$inst isDoNotTouch]]
            if {$now ne [list $master $x $y $orient $status $mark]} { puts "$prefix: cell $name changed: $now"; incr faults }
        } else {
            lassign $fields kind name mark
            set net [$::block findNet $name]
            if {$net eq "NULL"} { puts "$prefix: net $name removed"; incr faults; continue }
            if {[$net isDoNotTouch] != $mark} { puts "$prefix: net $name changed its mark"; incr faults }
        }
    }
    close $table
    if {[llength [$::block getInsts]] != $cells} {
        puts "$prefix: [expr {[llength [$::block getInsts]] - $cells}] cells added"
        incr faults
    }
    if {$faults} { error "$prefix: $faults changes of cells or marks beyond the patch" }
    puts "$prefix: $cells cells and every mark as at the start"
}
