name,figure,value
siskin_acq,bench_bin_lane_cycles,50752
siskin_acq,bench_corr_latency_cycles,13
siskin_acq,cell_area_um2,16102.4
siskin_acq,core_area_um2,85517.6
siskin_acq,die_area_um2,88686.1
siskin_acq,excepted_endpoints,1112
siskin_acq,exceptions,12
siskin_acq,hold_slack_ns,0.01168
siskin_acq,max_delays_ns,0.943
siskin_acq,period_ns,0.943
siskin_acq,power_mw,82.2633
siskin_acq,setup_slack_ns,0.036661
siskin_acq,synth_cells,96794
siskin_acq,timed_endpoints,69319
siskin_acq,wire_length_um,1.33916e+06
siskin_acq_eco,bench_bin_lane_cycles,50752
siskin_acq_eco,bench_corr_latency_cycles,13
siskin_acq_eco,cell_area_um2,16102.9
siskin_acq_eco,core_area_um2,85517.6
siskin_acq_eco,die_area_um2,88686.1
siskin_acq_eco,eco_cells_changed,6
siskin_acq_eco,excepted_endpoints,1112
siskin_acq_eco,exceptions,12
siskin_acq_eco,hold_slack_ns,0.01193
siskin_acq_eco,max_delays_ns,0.943
siskin_acq_eco,period_ns,0.943
siskin_acq_eco,power_mw,82.7383
siskin_acq_eco,setup_slack_ns,0.031374
siskin_acq_eco,synth_cells,96794
siskin_acq_eco,timed_endpoints,69319
siskin_acq_eco,wire_length_um,1.33906e+06
siskin_acq_eco2,bench_bin_lane_cycles,50752
siskin_acq_eco2,bench_corr_latency_cycles,13
siskin_acq_eco2,cell_area_um2,16102.9
siskin_acq_eco2,core_area_um2,85517.6
siskin_acq_eco2,die_area_um2,88686.1
siskin_acq_eco2,eco2_cells_added,0
siskin_acq_eco2,eco2_cells_moved,0
siskin_acq_eco2,eco2_cells_removed,0
siskin_acq_eco2,excepted_endpoints,1112
siskin_acq_eco2,exceptions,12
siskin_acq_eco2,hold_slack_ns,0.01193
siskin_acq_eco2,max_delays_ns,0.943
siskin_acq_eco2,period_ns,0.943
siskin_acq_eco2,power_mw,82.7398
siskin_acq_eco2,setup_slack_ns,0.030273
siskin_acq_eco2,synth_cells,96301
siskin_acq_eco2,timed_endpoints,69319
siskin_acq_eco2,wire_length_um,1.3403e+06
siskin_acq_eco3,bench_bin_lane_cycles,50752
siskin_acq_eco3,bench_corr_latency_cycles,13
siskin_acq_eco3,cell_area_um2,16195.5
siskin_acq_eco3,core_area_um2,85517.6
siskin_acq_eco3,die_area_um2,88686.1
siskin_acq_eco3,eco3_cells_changed,946
siskin_acq_eco3,excepted_endpoints,1112
siskin_acq_eco3,exceptions,12
siskin_acq_eco3,hold_slack_ns,0.01193
siskin_acq_eco3,max_delays_ns,0.943
siskin_acq_eco3,period_ns,0.943
siskin_acq_eco3,power_mw,82.7857
siskin_acq_eco3,setup_slack_ns,0.006877
siskin_acq_eco3,synth_cells,101820
siskin_acq_eco3,timed_endpoints,69323
siskin_acq_eco3,wire_length_um,1.376e+06
siskin_acq_revb,bench_bin_lane_cycles,50752
siskin_acq_revb,bench_corr_latency_cycles,13
siskin_acq_revb,cell_area_um2,16790.7
siskin_acq_revb,core_area_um2,85517.6
siskin_acq_revb,die_area_um2,88686.1
siskin_acq_revb,excepted_endpoints,1114
siskin_acq_revb,exceptions,12
siskin_acq_revb,hold_slack_ns,0.013434
siskin_acq_revb,max_delays_ns,0.943
siskin_acq_revb,period_ns,0.943
siskin_acq_revb,power_mw,83.0658
siskin_acq_revb,setup_slack_ns,0.021563
siskin_acq_revb,synth_cells,99716
siskin_acq_revb,timed_endpoints,69324
siskin_acq_revb,wire_length_um,1.40003e+06
