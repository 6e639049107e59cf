# ==============================================================================
# wiring_faults.tcl
# Every wiring fault of a routed database, by net and layer
# ==============================================================================

source flow/settings.tcl

read_views SS
read_db $::env(WIRING_DB)

# The wiring check shows five faults of each kind. This list holds them all.
set faults [wiring_faults]
set layers [dict create]
foreach fault $faults {
    lassign $fault kind net layer x y
    puts "wiring fault: $kind on $net, $layer at $x $y"
    dict set layers "$kind $net" $layer [expr {[dict exists $layers "$kind $net" $layer] \
        ? [dict get $layers "$kind $net" $layer] + 1 : 1}]
}

dict for {key counts} $layers {
    set total [::tcl::mathop::+ {*}[dict values $counts]]
    set spread [join [lmap {layer count} [lsort -stride 2 $counts] { string cat "$layer $count" }] ", "]
    puts "wiring faults: $total [lindex $key 0] on [lindex $key 1] ($spread)"
}
puts "wiring faults: [llength $faults] in $::env(WIRING_DB)"
