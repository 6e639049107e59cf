# ==============================================================================
# correlation_timing.tcl
# A routed database in the flow's timer, one set-up
# ==============================================================================

source flow/settings.tcl

foreach name {CORR_STAGE CORR_CORNERS CORR_PARASITICS CORR_ENDS CORR_OUT} {
    if {![info exists ::env($name)]} {
        error "correlation_timing: $name is not set"
    }
}
set stage       $::env(CORR_STAGE)
set corners     $::env(CORR_CORNERS)
set parasitics  $::env(CORR_PARASITICS)
set out         $::env(CORR_OUT)
set spef_first  [expr {[info exists ::env(CORR_SPEF_FIRST)] && $::env(CORR_SPEF_FIRST)}]
set scan_free   [expr {[info exists ::env(CORR_SCAN_FREE)] && $::env(CORR_SCAN_FREE)}]
set cuts        [expr {[info exists ::env(CORR_CUTS)] && $::env(CORR_CUTS)}]
set extract_options [expr {[info exists ::env(CORR_EXTRACT)] ? $::env(CORR_EXTRACT) : {}}]
file mkdir $out

# Fixed budget reference
# With CORR_REFERENCE the port budgets count from that clock pin instead of
# the register that at_mean_arrival picks, so the constraints are copied with
# the pin written in.
if {[info exists ::env(CORR_REFERENCE)]} {
    set handle [open $sdc_func]
    set text [read $handle]
    close $handle
    set pick {set outside [at_mean_arrival clk]}
    if {[string first $pick $text] < 0} {
        error "correlation_timing: $sdc_func has no line '$pick'"
    }
    set fixed "set outside \[list -clock clk -reference_pin \[get_pins {$::env(CORR_REFERENCE)}\]\]"
    set sdc_func $out/func_reference.sdc
    set handle [open $sdc_func w]
    puts -nonewline $handle [string map [list $pick $fixed] $text]
    close $handle
}

proc bring_parasitics {} {
    switch -- $::parasitics {
        none {}
        extract {
            # Cut resistances in ohms, as sign-off's extraction sets them
            if {$::cuts} {
                foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
                    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
                }
            }
            extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing {*}$::extract_options
        }
        default {
            read_spef $::parasitics
        }
    }
}

# Design
set ::clock_tree_built 1
read_views $corners
read_db $build/$stage.odb
if {$spef_first} { bring_parasitics }
read_sdc $sdc_func
if {$scan_free} { unset_case_analysis [get_ports scan_en] }
source $platform/setRC.tcl
if {!$spef_first} { bring_parasitics }

# ------------------------------------------------------------------------------
# Budget reference
# ------------------------------------------------------------------------------

write_sdc -no_timestamp $out/resolved.sdc
set handle [open $out/resolved.sdc]
set text [read $handle]
close $handle
if {![regexp {set_input_delay [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{s_axis_tdata\[0\]\}\]} \
        $text -> reference]} {
    error "correlation_timing: no reference pin on s_axis_tdata\[0\] in $out/resolved.sdc"
}
puts "reference pin: $reference"

foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
    puts "reference arrival $corner:"
    report_arrival {*}$scene -digits 4 [get_pins $reference]
}

# Mean arrival and the reference's distance from it, as at_mean_arrival
# measures them
if {[info exists ::env(CORR_MEANS)] && $::env(CORR_MEANS)} {
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set mean [::clock_arrival::mean $pins]
        set pin  [get_pins $reference]
        set gap  [expr {[dict exists $pins $pin] ? [format %.3f [expr {[dict get $pins $pin] - $mean}]] : "none"}]
        puts [format "mean arrival %s: %.3f over %d registers, reference midpoint %s from it" \
            $corner $mean [dict size $pins] $gap]
    }
}

# ------------------------------------------------------------------------------
# Worst slacks
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
foreach side {min max} {
    report_checks -path_delay $side -format full_clock_expanded -digits 4
}

# ------------------------------------------------------------------------------
# Listed endpoints
# ------------------------------------------------------------------------------

# Each line of CORR_ENDS is "min|max CORNER PIN". Paths go to paths.rpt,
# each after a line "#### min|max CORNER PIN".
set paths_file $out/paths.rpt
close [open $paths_file w]
set ends [open $::env(CORR_ENDS)]
while {[gets $ends line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign $line side corner pin
    if {$corner ni $corners} continue
    set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
    set handle [open $paths_file a]
    puts $handle "#### $side $corner $pin"
    close $handle
    report_checks -path_delay $side {*}$scene -to [get_pins $pin] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 >> $paths_file
}
close $ends
puts "correlation timing: paths written to $paths_file"
