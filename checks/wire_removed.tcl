# ==============================================================================
# wire_removed.tcl
# Final database with one signal net's wire removed
# ==============================================================================

source flow/settings.tcl

read_views SS
read_db $::env(WIRING_DB)

# The named net loses its wire, so the wiring check must find it open.
set block [ord::get_db_block]
set net [$block findNet $::env(WIRING_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "wire removed: no routed net $::env(WIRING_NET)" }
odb::dbWire_destroy [$net getWire]
puts "wire removed: $::env(WIRING_NET)"
write_db $::env(WIRING_OUT)
