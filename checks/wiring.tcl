# ==============================================================================
# wiring.tcl
# Opens, dead ends and rings of a routed database
# ==============================================================================

source flow/settings.tcl

read_views SS
read_db $::env(WIRING_DB)

set kinds [dict create]
foreach fault [wiring_faults] {
    lassign $fault kind net layer x y
    dict incr kinds $kind
    if {[dict get $kinds $kind] <= 5} { puts "wiring: $kind on $net, $layer at $x $y" }
}
dict for {kind count} $kinds { puts "wiring: $count $kind" }
if {[dict size $kinds]} {
    puts "FAIL: [::tcl::mathop::+ {*}[dict values $kinds]] wiring faults in $::env(WIRING_DB)"
    exit 1
}
puts "PASS: no open, dead end or ring in $::env(WIRING_DB)"
