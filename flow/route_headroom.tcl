# ==============================================================================
# route_headroom.tcl
# Saved overflow markers and routing resources per layer
# ==============================================================================

source flow/settings.tcl

set stage   $::env(HEADROOM_STAGE)
set markers $::env(HEADROOM_MARKERS)

set ::clock_tree_built 1
load_stage $stage {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Overflow markers of the last global route
# ------------------------------------------------------------------------------

# The congestion report of the route stage is written again by each later
# incremental route, so the overflow of a saved stage is read back from the
# markers that its database holds.
set block    [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
if {$category eq "NULL"} {
    error "route_headroom: $stage holds no global route markers"
}

set out [open $markers w]
puts $out "direction\tx0\ty0\tx1\ty1\tcapacity\tusage\tcongestion"
foreach group [$category getMarkerCategories] {
    set direction [lindex [$group getName] 0]
    foreach marker [$group getMarkers] {
        if {![regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} [$marker getComment] -> capacity usage over]} {
            error "route_headroom: marker comment [$marker getComment]"
        }
        set box [$marker getBBox]
        puts $out [join [list $direction [$box xMin] [$box yMin] [$box xMax] [$box yMax] $capacity $usage $over] "\t"]
    }
}
close $out

# ------------------------------------------------------------------------------
# Resources and demand per layer
# ------------------------------------------------------------------------------

# A verbose global route prints capacity and demand per layer, which the
# route stage leaves out. Nets that are routed in detail are not routed
# again, and their wires take their tracks out of the resources.
set_global_routing_layer_adjustment $pin_access_layers $pin_access_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_adjustment
global_route -verbose -allow_congestion
