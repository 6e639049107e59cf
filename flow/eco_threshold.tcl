# ==============================================================================
# eco_threshold.tcl
# LVT twins of the release 1.1 SLVT cells
# ==============================================================================

source flow/settings.tcl

set ::clock_tree_built 1
load_stage 7_3_spares {SS FF}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set block [ord::get_db_block]
set db    [ord::get_db]

set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$extract_args
write_spef $build/7_4_threshold.spef
foreach corner {SS FF} { read_spef -corner $corner $build/7_4_threshold.spef }

# ------------------------------------------------------------------------------
# SLVT cells that release 1.1 added
# ------------------------------------------------------------------------------

# The cells of release 1.0 are those that the 1.1 stages recorded as their
# start. Spares are LVT or RVT already.
set start_cells [dict create]
foreach line [split [string trim [read [open $::env(START_CELLS)]]] "\n"] {
    dict set start_cells [lindex [split $line "\t"] 0] 1
}
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $start_cells $name] || [string match "${spare_prefix}*" $name]
        || [string match "${spare_tie_prefix}*" $name] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {[string match *_ASAP7_75t_SL $master]} { lappend candidates $inst }
}
set candidates [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $candidates]
puts "threshold: [llength $candidates] SLVT cells of release 1.1"

# ------------------------------------------------------------------------------
# What-if timing of each twin
# ------------------------------------------------------------------------------

# The worst setup path through the cell's output is timed with the SLVT cell
# and with its LVT twin. The twin stays where that path keeps the repair's
# setup margin, and hold only gains from a slower cell. Swaps are tried one
# at a time in name order, so each sees the swaps before it.
proc output_slack {inst} {
    set worst inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

set report [open $build/threshold_swaps.tsv w]
puts $report "cell\tslvt_master\tslack_slvt_ps\tslack_lvt_ps\tkept"
set swapped 0
foreach inst $candidates {
    set master [[$inst getMaster] getName]
    regsub {_SL$} $master {_L} twin
    set before [output_slack $inst]
    set cell [sta::find_instance [$inst getName]]
    replace_cell $cell $twin
    set after [output_slack $inst]
    set kept [expr {$after >= $eco_setup_margin}]
    if {$kept} {
        incr swapped
    } else {
        replace_cell $cell $master
    }
    puts $report [join [list [$inst getName] $master [format %.2f $before] [format %.2f $after] [expr {$kept ? "LVT" : "SLVT"}]] "\t"]
}
close $report
puts "threshold: $swapped of [llength $candidates] cells take their LVT twin"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/7_4_threshold.odb
