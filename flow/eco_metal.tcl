# ==============================================================================
# eco_metal.tcl
# Spare cells joined to the fix nets
# ==============================================================================

source flow/settings.tcl

set ::clock_tree_built 1
read_views {SS FF}
read_db $::env(METAL_START)
read_sdc $sdc_func
source $platform/setRC.tcl

set block [ord::get_db_block]
source $::env(METAL_PATCH)

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

source flow/metal_state.tcl
write_start_state $build/7_5_metal_start.tsv

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "metal eco: no cell $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "metal eco: no net $name" }
    return $net
}

# Only the chosen spares, their tie cells and tie nets lose their mark, and
# only while they are joined.
set lifted   {}
set changed  [dict create]
set links    {}
foreach entry $metal_patch {
    lassign $entry spare master cut_nets wiring output_net loads

    # A move without a spare: the pins leave the cut net for a net of the start.
    if {$spare eq "-"} {
        set target [find_net $output_net]
        foreach load $loads {
            lassign $load name pin
            set iterm [[find_inst $name] findITerm $pin]
            if {[lsearch -exact $cut_nets [[$iterm getNet] getName]] < 0} { error "metal eco: $name/$pin is not on $cut_nets" }
            dict lappend changed [[$iterm getNet] getName] cut
            lappend links [list lost [[$iterm getNet] getName] $name $pin]
            $iterm disconnect
            $iterm connect $target
            dict lappend changed $output_net joined
            lappend links [list gained $output_net $name $pin]
        }
        puts "metal eco: [llength $loads] pins move from $cut_nets to $output_net"
        continue
    }

    set inst [find_inst $spare]
    if {[[$inst getMaster] getName] ne $master} { error "metal eco: $spare is not a $master" }
    if {![$inst isDoNotTouch]} { error "metal eco: $spare carries no dont_touch mark, so it is no spare of the start" }
    $inst setDoNotTouch 0
    lappend lifted $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        if {![string match "${spare_tie_prefix}*" [$net getName]]} { error "metal eco: $spare input [[$iterm getMTerm] getName] is not tied" }
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend lifted $net
            foreach tie_iterm [$net getITerms] {
                set tie [$tie_iterm getInst]
                if {[$tie_iterm isOutputSignal] && [$tie isDoNotTouch]} {
                    $tie setDoNotTouch 0
                    lappend lifted $tie
                }
            }
        }
    }

    set output [$block findNet $output_net]
    if {$output eq "NULL"} { set output [odb::dbNet_create $block $output_net] }
    dict lappend changed $output_net new

    foreach {pin value} $wiring {
        set iterm [$inst findITerm $pin]
        if {$value eq "0"} continue
        dict lappend changed [[$iterm getNet] getName] tie
        lappend links [list lost [[$iterm getNet] getName] $spare $pin]
        $iterm disconnect
        $iterm connect [find_net $value]
        dict lappend changed $value joined
        lappend links [list gained $value $spare $pin]
    }
    [$inst findITerm Y] connect $output
    lappend links [list gained $output_net $spare Y]

    foreach load $loads {
        lassign $load name pin
        set iterm [[find_inst $name] findITerm $pin]
        set cut_net [[$iterm getNet] getName]
        if {[lsearch -exact $cut_nets $cut_net] < 0} { error "metal eco: $name/$pin is not on $cut_nets" }
        $iterm disconnect
        $iterm connect $output
        dict lappend changed $cut_net cut
        lappend links [list lost $cut_net $name $pin] [list gained $output_net $name $pin]
    }
    puts "metal eco: $spare ($master) drives $output_net"
}

foreach object $lifted { $object setDoNotTouch 1 }

# ------------------------------------------------------------------------------
# Marks and cells
# ------------------------------------------------------------------------------

compare_start_state $build/7_5_metal_start.tsv "metal eco"

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

set report [open $build/7_5_metal_nets.tsv w]
puts $report "net\tchange"
foreach net [lsort [dict keys $changed]] {
    puts $report "$net\t[join [lsort -unique [dict get $changed $net]] ,]"
}
close $report
puts "metal eco: [dict size $changed] nets change their connections"

set report [open $build/7_5_metal_links.tsv w]
puts $report "change\tnet\tcell\tpin"
foreach link $links { puts $report [join $link "\t"] }
close $report

write_db  $build/7_5_metal_edit.odb
write_def $build/7_5_metal_edit.def
