# ============================================================================
# eco.tcl  Timing repair on extracted wires, routes mended
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/clock_tree.tcl
source $flow_dir/settings/route.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_INPUT)
set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)

unset_dont_use $settings(hold_buffers)
set rules $platform/rcx_patterns.rules

# The layout tool may bring its own repair on extracted wires. OpenROAD
# repairs on the extracted wires read back and mends the routes incrementally
if {[info procs repair_on_routes] ne ""} {
    repair_on_routes $settings(hold_margin) $rules
} else {
    extract_wires $::env(FLOW_BUILD)/5_2_eco.spef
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

save_stage 5_2_eco
