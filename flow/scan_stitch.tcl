# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ==============================================================================

source flow/settings.tcl

read_views SS
read_db $build/3_2_global.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Flops and ports
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}

# First stages of synchronizers: flops whose D comes straight from a port
set first_stages {}
foreach record $flops {
    set inst [lindex $record 0]
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} { lappend first_stages $inst }
}

set scan_inputs  {}
set scan_outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_inputs  [$block findBTerm "scan_in\[$chain\]"]
    lappend scan_outputs [$block findBTerm "scan_out\[$chain\]"]
}
if {"NULL" in [concat $scan_inputs $scan_outputs]} {
    error "scan stitch: expected ports scan_in and scan_out 0 to [expr {$scan_chains - 1}]"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# The flops are cut into vertical stripes of equal count, west to east, and
# stripe i becomes chain i, whose ports lie in the i-th stretch of the south
# edge. Each chain climbs the west half of its stripe and comes down the east
# half, so that it starts and ends at the south edge near its ports.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set stripe [lrange $flops $first $last]
    set half   [expr {[llength $stripe] / 2}]
    set up     [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down   [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order  [lmap record [concat $up $down] { lindex $record 0 }]

    # A chain never ends on a synchronizer's first stage.
    if {[lindex $order end] in $first_stages} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    lappend chains $order
}

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

set buffer [$db findMaster BUFx2_ASAP7_75t_L]

# Frees the net of an output port from the constant that the RTL put there.
proc free_output {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach out [$driver getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $driver }
    }
}

set lengths {}
foreach order $chains port_in $scan_inputs port_out $scan_outputs {
    set previous [$port_in getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    # The last flop reaches its scan output through a buffer of its own.
    set out_net [$port_out getNet]
    free_output $out_net
    set name "scan_out_buffer_[lsearch $scan_outputs $port_out]"
    set cell [odb::dbInst_create $block $buffer $name]
    [$cell findITerm A] connect $previous
    [$cell findITerm Y] connect $out_net
    lappend lengths [llength $order]
}

puts "scan stitch: $scan_chains chains, lengths [lsort -integer -unique $lengths]"
set report [open $build/scan_chains.tsv w]
puts $report "chain\tlength\tfirst\tlast"
foreach order $chains length $lengths chain [lsearch -all $chains *] {
    puts $report "$chain\t$length\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
}
close $report

write_db $build/3_3_scan.odb
