# ============================================================================
# hold_shift.tcl  Release 1.3, mode shift: hold repair at the fast corner
# ============================================================================

# Release 1.3's constraints of mode shift leave scan_en live, as the 1.2 GHz
# grade's do, so its paths to every scan flop and clock gate, the new gates
# among them, are timed there and nowhere else. This stage repairs their
# hold, and every other hold path of mode shift, on extracted wires with the
# fast corner alone, after the hold stage of mode func

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/settings/clock_tree.tcl
source $flow_dir/settings/route.tcl

# The port budgets follow the mean clock arrival at the registers. With both
# corners loaded, the fast corner's hold at the ports is judged against the
# slow tree, which hid a miss of 3.5 ps at scan_in[4], so this session loads
# the fast corner alone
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
