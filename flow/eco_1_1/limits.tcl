# ============================================================================
# limits.tcl  Release 1.1, stage 7_5: slew and load with the test pins freed
# ============================================================================
#
# Both modes hold scan_en and test_mode by case analysis, and the timer then
# leaves their nets out of its limit checks. The new registers add SE loads
# to scan_en's nets, and the change reads test_mode, so this stage frees the
# two ports, as 1.0's stage 5_4 did, and repairs slew and capacitance with
# every cell of 1.0 locked.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_INPUT)
set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)
set build $::env(FLOW_BUILD)

foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
}

proc limit_violations {name} {
    set report $::env(FLOW_BUILD)/reports/limits_$name.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set file [open $report]
    set count [regexp -all {VIOLATED} [read $file]]
    close $file
    puts "limits: $count pins over their slew or capacitance limit $name repair"
    return $count
}

extract_wires $build/7_5_limits.spef
set before [limit_violations before]
if {$before > 0} {
    set saved [hold_start]
    global_route -start_incremental
    repair_design {*}$hook(repair_design) -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)
    detailed_placement
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $settings(route_bottom) \
        -top_routing_layer $settings(route_top) \
        -droute_end_iter $settings(route_effort)
    release_start $saved
    extract_wires $build/7_5_limits.spef
}
set after [limit_violations after]
if {$after > 0} {
    error "limits: $after pins still over their limits"
}

read_sdc $::env(FLOW_SDC)
puts [format "limits: setup slack %.1f ps, hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]

write_clock_wiring $build/clock_wiring_7_5_limits.txt
compare_clock_wiring $build/clock_wiring_start.txt $build/clock_wiring_7_5_limits.txt \
    $build/reports/clock_wiring_7_5_limits.rpt

check_placement -verbose
global_connect
save_stage 7_5_limits
