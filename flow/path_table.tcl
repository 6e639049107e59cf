# ==============================================================================
# path_table.tcl
# Worst setup path to every failing endpoint of a layout at one corner
# ==============================================================================
# Reads a final DEF with the parasitics that sign-off extracted from it, and
# writes the worst path to each endpoint whose setup slack is below
# PATH_SLACK_MAX (ps), with input pins, for flow/path_table.py to group.
#
#   PATH_DEF      final DEF of the layout
#   PATH_SPEF     parasitics of that layout at the corner
#   PATH_CORNER   SS, TT or FF
#   PATH_REPORT   output report
#   PATH_SLACK_MAX  optional, in ps (default 0)

source flow/settings.tcl

foreach name {PATH_DEF PATH_SPEF PATH_CORNER PATH_REPORT} {
    if {![info exists ::env($name)]} {
        error "path_table: $name is not set"
    }
}
set slack_max [expr {[info exists ::env(PATH_SLACK_MAX)] ? $::env(PATH_SLACK_MAX) : 0}]

read_views [list $::env(PATH_CORNER)]
read_def $::env(PATH_DEF)
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::sdc_func

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack_max -fields {input_pin} -digits 2 > $::env(PATH_REPORT)
report_tns > $::env(PATH_REPORT).tns
report_worst_slack -max >> $::env(PATH_REPORT).tns
