# ============================================================================
# repair.tcl  Release 1.1, stages 7_3 and 7_4: repair on extracted wires
# ============================================================================
#
# Stage 7_3 repairs setup and hold with the slow and the fast corner loaded,
# as 1.0's stage 5_2 did; stage 7_4 repairs hold again with the fast corner
# alone, whose port budgets follow its own tree (in 1.0, both corners loaded
# hid a hold miss at a scan input). Every cell of 1.0 stays locked and as it
# is: the repair adds cells in the free sites that the edit stage opened,
# and sizes or moves only the ECO's own cells.

source [file join [file dirname [info script]] common.tcl]

set stage $::env(E11_STAGE)
set ::clock_tree_built 1
load_stage $::env(FLOW_INPUT)
set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)

unset_dont_use $settings(hold_buffers)
set rules $platform/rcx_patterns.rules
set build $::env(FLOW_BUILD)

set saved [hold_start]
if {[info procs repair_on_routes] ne ""} {
    repair_on_routes $settings(hold_margin) $rules
} else {
    extract_wires $build/$stage.spef
    global_route -start_incremental
    repair_timing -hold -hold_margin $settings(hold_margin)
    detailed_placement
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $settings(route_bottom) \
        -top_routing_layer $settings(route_top) \
        -droute_end_iter $settings(route_effort)
}
release_start $saved
set_dont_use $settings(dont_use)

write_clock_wiring $build/clock_wiring_$stage.txt
compare_clock_wiring $build/clock_wiring_start.txt $build/clock_wiring_$stage.txt $build/reports/clock_wiring_$stage.rpt

check_placement -verbose
global_connect
save_stage $stage
