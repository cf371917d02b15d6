# ============================================================================
# route.tcl  Global routes, repair on them, detailed routes
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/clock_tree.tcl
source $flow_dir/settings/route.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_INPUT)
set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)

# ----------------------------------------------------------------------------
# Global routes and repair on them
# ----------------------------------------------------------------------------

global_route -verbose
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $settings(setup_margin) -skip_pin_swap
unset_dont_use $settings(hold_buffers)
repair_timing -hold -hold_margin $settings(hold_margin)
set_dont_use $settings(dont_use)
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Detailed routes
# ----------------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer $settings(route_bottom) \
    -top_routing_layer $settings(route_top) \
    -droute_end_iter $settings(route_effort) \
    -output_drc $::env(FLOW_BUILD)/reports/route_drc.rpt

# A route that did not close stops here, with its count, rather than at the
# extraction of a later stage
set violations [route_violations $::env(FLOW_BUILD)/reports/route_drc.rpt]
puts "route: $violations violations left after detailed routing"
if {$violations > 0} {
    error "route: $violations violations left after detailed routing, listed in $::env(FLOW_BUILD)/reports/route_drc.rpt"
}

save_stage 5_1_route
