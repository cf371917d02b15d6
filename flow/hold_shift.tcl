# ============================================================================
# hold_shift.tcl  Mode shift: hold repair at the fast corner
# ============================================================================

# The hold stage repairs mode func alone. In mode shift the port budgets of
# the reset pins follow the mean clock arrival, while each reset
# synchronizer's first stage hangs on a late leaf of its clock, so the path
# from rst_n and from axi_rst_n through the port buffer misses hold there by
# some 10 ps at every corner (run 59). This stage repairs the hold paths of
# mode shift on extracted wires with the fast corner alone, after the hold
# stage of mode func, as the flows of 1.3 and the 1.2 GHz grade do

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/clock_tree.tcl
source $flow_dir/settings/route.tcl

# The fast corner alone, since with both loaded its port budgets follow the
# slow tree (hold.tcl)
set ::clock_tree_built 1
load_stage $::env(FLOW_INPUT)
set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)

unset_dont_use $settings(hold_buffers)
set rules $platform/rcx_patterns.rules

if {[info procs repair_on_routes] ne ""} {
    repair_on_routes $settings(hold_margin) $rules
} else {
    extract_wires $::env(FLOW_BUILD)/5_3_hold_shift.spef
    global_route -start_incremental
    repair_timing -hold -hold_margin $settings(hold_margin)
    detailed_placement
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $settings(route_bottom) \
        -top_routing_layer $settings(route_top) \
        -droute_end_iter $settings(route_effort)
}

set_dont_use $settings(dont_use)
check_placement -verbose
global_connect

save_stage 5_3_hold_shift
