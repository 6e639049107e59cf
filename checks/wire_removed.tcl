# ==============================================================================
# wire_removed.tcl
# Final database with one signal net's wire removed
# ==============================================================================

source flow/settings.tcl

read_views SS
read_db $::env(WIRING_DB)

# The data input net of the named register loses its wire, so the wiring
# check must find it open. The net is found by query, since its name changes
# with every synthesis.
set block [ord::get_db_block]
set register {}
foreach inst [$block getInsts] {
    if {[string match $::env(WIRING_REGISTER) [string map {\\ ""} [$inst getName]]]} { lappend register $inst }
}
if {[llength $register] != 1} {
    error "wire removed: [llength $register] registers match $::env(WIRING_REGISTER)"
}
set pin [$register findITerm D]
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "wire removed: [$register getName] has no D net" }
set net [$pin getNet]
if {[$net getWire] eq "NULL"} { error "wire removed: net [$net getName] has no wire" }

odb::dbWire_destroy [$net getWire]
puts "wire removed: [$net getName], the D input of [$register getName]"
set handle [open $::env(WIRING_NAME) w]
puts $handle [$net getName]
close $handle
write_db $::env(WIRING_OUT)
