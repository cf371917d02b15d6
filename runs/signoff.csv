name,figure,value
masirah_bpd,bench_full_load_end_ns,43567
masirah_bpd,bench_full_load_start_ns,33567
masirah_bpd,bench_idle_end_ns,47767
masirah_bpd,bench_idle_start_ns,43767
masirah_bpd,bench_window_cycles,1082
masirah_bpd,cell_area_um2,15930.8
masirah_bpd,core_area_um2,36858.9
masirah_bpd,die_area_um2,38559.8
masirah_bpd,excepted_endpoints,8
masirah_bpd,exceptions,7
masirah_bpd,hold_slack_ns,0.010776
masirah_bpd,max_delays_ns,6
masirah_bpd,period_ns,1
masirah_bpd,power_mw,77.4498
masirah_bpd,setup_slack_ns,0.088143
masirah_bpd,synth_cells,90509
masirah_bpd,timed_endpoints,90866
masirah_bpd,wire_length_um,807127
masirah_bpd_1200mhz,bench_full_load_end_ns,36334.9
masirah_bpd_1200mhz,bench_full_load_start_ns,27994.9
masirah_bpd_1200mhz,bench_idle_end_ns,39833.5
masirah_bpd_1200mhz,bench_idle_start_ns,36501.5
masirah_bpd_1200mhz,bench_window_cycles,1082
masirah_bpd_1200mhz,cell_area_um2,16141.4
masirah_bpd_1200mhz,core_area_um2,36858.9
masirah_bpd_1200mhz,die_area_um2,38559.8
masirah_bpd_1200mhz,excepted_endpoints,8
masirah_bpd_1200mhz,exceptions,6
masirah_bpd_1200mhz,hold_slack_ns,0.010883
masirah_bpd_1200mhz,max_delays_ns,4.998
masirah_bpd_1200mhz,period_ns,0.833
masirah_bpd_1200mhz,power_mw,92.9277
masirah_bpd_1200mhz,setup_slack_ns,0.032829
masirah_bpd_1200mhz,synth_cells,91134
masirah_bpd_1200mhz,timed_endpoints,113116
masirah_bpd_1200mhz,wire_length_um,827767
masirah_bpd_1_1,bench_full_load_end_ns,43567
masirah_bpd_1_1,bench_full_load_start_ns,33567
masirah_bpd_1_1,bench_idle_end_ns,47767
masirah_bpd_1_1,bench_idle_start_ns,43767
masirah_bpd_1_1,bench_window_cycles,1082
masirah_bpd_1_1,cell_area_um2,15982.8
masirah_bpd_1_1,core_area_um2,36858.9
masirah_bpd_1_1,die_area_um2,38559.8
masirah_bpd_1_1,excepted_endpoints,8
masirah_bpd_1_1,exceptions,7
masirah_bpd_1_1,hold_slack_ns,0.010538
masirah_bpd_1_1,max_delays_ns,6
masirah_bpd_1_1,period_ns,1
masirah_bpd_1_1,power_mw,77.4508
masirah_bpd_1_1,setup_slack_ns,0.088143
masirah_bpd_1_1,synth_cells,90495
masirah_bpd_1_1,timed_endpoints,90930
masirah_bpd_1_1,wire_length_um,808638
masirah_bpd_1_2,bench_full_load_end_ns,43567
masirah_bpd_1_2,bench_full_load_start_ns,33567
masirah_bpd_1_2,bench_idle_end_ns,47767
masirah_bpd_1_2,bench_idle_start_ns,43767
masirah_bpd_1_2,bench_window_cycles,1082
masirah_bpd_1_2,cell_area_um2,15982.8
masirah_bpd_1_2,core_area_um2,36858.9
masirah_bpd_1_2,die_area_um2,38559.8
masirah_bpd_1_2,excepted_endpoints,8
masirah_bpd_1_2,exceptions,7
masirah_bpd_1_2,hold_slack_ns,0.010358
masirah_bpd_1_2,max_delays_ns,6
masirah_bpd_1_2,period_ns,1
masirah_bpd_1_2,power_mw,77.4512
masirah_bpd_1_2,setup_slack_ns,0.02938
masirah_bpd_1_2,synth_cells,90537
masirah_bpd_1_2,timed_endpoints,90930
masirah_bpd_1_2,wire_length_um,808866
masirah_bpd_1_3,bench_full_load_end_ns,43567
masirah_bpd_1_3,bench_full_load_start_ns,33567
masirah_bpd_1_3,bench_idle_end_ns,47767
masirah_bpd_1_3,bench_idle_start_ns,43767
masirah_bpd_1_3,bench_window_cycles,1082
masirah_bpd_1_3,cell_area_um2,15466.9
masirah_bpd_1_3,core_area_um2,36858.9
masirah_bpd_1_3,die_area_um2,38559.8
masirah_bpd_1_3,excepted_endpoints,8
masirah_bpd_1_3,exceptions,6
masirah_bpd_1_3,hold_slack_ns,0.01081
masirah_bpd_1_3,max_delays_ns,6
masirah_bpd_1_3,period_ns,1
masirah_bpd_1_3,power_mw,62.8871
masirah_bpd_1_3,setup_slack_ns,0.107498
masirah_bpd_1_3,standard_cell_power_mw,21.419
masirah_bpd_1_3,synth_cells,76198
masirah_bpd_1_3,timed_endpoints,113215
masirah_bpd_1_3,wire_length_um,767005
