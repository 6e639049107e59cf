# ==============================================================================
# scan_swap.tcl
# Replaces every flop by its scan twin
# ==============================================================================

source flow/settings.tcl

read_views SS
read_db $build/2_1_floorplan.odb

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { error "scan swap: no net scan_en" }

# ASAP7 SDFH has QN only, like the DFFHQN that synthesis maps to, so D, CLK
# and QN keep their nets. Every chain therefore inverts at each stage.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}

set left [llength [lmap inst [$block getInsts] {
    expr {[regexp {^DFF|^DHL|^DLL} [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
if {$left} { error "scan swap: $left flops or latches have no scan twin" }
puts "scan swap: $swapped flops replaced"

write_db $build/2_2_scan.odb
