# ==============================================================================
# pdn.tcl
# Power grid from rails to the M9 supply pins
# ==============================================================================

source flow/settings.tcl

read_views SS
read_db $build/2_2_scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
# The macro halos cut the M5 straps beside the macros, which left the flop
# columns in the bank channels 8 um from one at a 10.8 um pitch, hence 5.4.
# The M6 offset keeps the top and bottom rows within 7 um of a strap.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 4.113
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.000

# Mesh
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.8 -offset 2.000

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays of these two pairs break the cut spacing of the kit,
# so the cuts are spread to the pitches that pass.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The SRAM supply pins are horizontal M4 stripes across the whole macro, so
# M5 straps over each macro tie them to the straps above.
set small_masters {fakeram7_128x64}
set large_masters [lmap master $macro_masters {
    if {$master in $small_masters} continue
    set master
}]

# Small macros
# These draw as much as the large ones on a sixth of the area, so they get
# their own M6 and M7 straps down to the M8 mesh.
define_pdn_grid -name small_macros -macro -cells $small_masters -voltage_domains CORE \
    -halo [expr {$halo / 2}]
add_pdn_stripe -grid small_macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.500
add_pdn_stripe -grid small_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.500
add_pdn_stripe -grid small_macros -layer M7 -width 0.544 -spacing 0.160 -pitch 5.4  -offset 1.000
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}
add_pdn_connect -grid small_macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid small_macros -layers {M7 M8}

# Large macros
define_pdn_grid -name large_macros -macro -cells $large_masters -voltage_domains CORE \
    -halo [expr {$halo / 2}]
add_pdn_stripe -grid large_macros -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 1.000
add_pdn_connect -grid large_macros -layers {M4 M5}
add_pdn_connect -grid large_macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_3_pdn.odb
