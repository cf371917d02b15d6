# ============================================================================
# route.tcl  Release 1.1, stage 7_2: routing of the touched nets
# ============================================================================
#
# The router loads the sound wires of the database and routes only what is
# open: the change's nets, and the nets that gained or lost pins. It may
# still move neighbours' wires to make way, clock nets included; their
# wiring is compared before and after, and the window check judges the
# clock nets that moved on extracted wires.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $::env(FLOW_INPUT)
set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)

set build $::env(FLOW_BUILD)
write_clock_wiring $build/clock_wiring_start.txt

set saved [hold_start]
global_route -start_incremental
global_route -end_incremental
detailed_route \
    -bottom_routing_layer $settings(route_bottom) \
    -top_routing_layer $settings(route_top) \
    -droute_end_iter $settings(route_effort)
release_start $saved

write_clock_wiring $build/clock_wiring_route.txt
compare_clock_wiring $build/clock_wiring_start.txt $build/clock_wiring_route.txt $build/reports/clock_wiring_route.rpt

check_placement -verbose
global_connect
save_stage 7_2_route
