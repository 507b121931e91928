name,figure,value
rob_bank,bench_cycles,17239
rob_bank,bench_max_idle_latency_cycles,11
rob_bank,bench_random_records_per_cycle,2.613
rob_bank,bench_records_per_cycle,4
rob_bank,bench_single_records_per_cycle,0.998
rob_bank,bench_steady_end_ns,9303
rob_bank,bench_steady_start_ns,4303
rob_bank,cell_area_um2,3778.03
rob_bank,core_area_um2,7925.16
rob_bank,die_area_um2,9466.09
rob_bank,excepted_endpoints,0
rob_bank,exceptions,4
rob_bank,hold_slack_ns,0.01284
rob_bank,period_ns,1.25
rob_bank,power_mw,27.6281
rob_bank,setup_slack_ns,0.029705
rob_bank,synth_cells,20148
rob_bank,timed_endpoints,23460
rob_bank,wire_length_um,174526
rob_bank_compact,bench_cycles,17239
rob_bank_compact,bench_max_idle_latency_cycles,11
rob_bank_compact,bench_random_records_per_cycle,2.613
rob_bank_compact,bench_records_per_cycle,4
rob_bank_compact,bench_single_records_per_cycle,0.998
rob_bank_compact,bench_steady_end_ns,9303
rob_bank_compact,bench_steady_start_ns,4303
rob_bank_compact,cell_area_um2,3870.86
rob_bank_compact,core_area_um2,6867.01
rob_bank_compact,die_area_um2,8385.54
rob_bank_compact,excepted_endpoints,0
rob_bank_compact,exceptions,4
rob_bank_compact,hold_slack_ns,0.013901
rob_bank_compact,period_ns,1.25
rob_bank_compact,power_mw,27.7449
rob_bank_compact,setup_slack_ns,0.075026
rob_bank_compact,synth_cells,20698
rob_bank_compact,timed_endpoints,24046
rob_bank_compact,wire_length_um,166441
rob_bank_counters48,bench_cycles,17239
rob_bank_counters48,bench_max_idle_latency_cycles,11
rob_bank_counters48,bench_random_records_per_cycle,2.613
rob_bank_counters48,bench_records_per_cycle,4
rob_bank_counters48,bench_single_records_per_cycle,0.998
rob_bank_counters48,bench_steady_end_ns,9303
rob_bank_counters48,bench_steady_start_ns,4303
rob_bank_counters48,cell_area_um2,3880.66
rob_bank_counters48,core_area_um2,7925.16
rob_bank_counters48,die_area_um2,9466.09
rob_bank_counters48,excepted_endpoints,0
rob_bank_counters48,exceptions,4
rob_bank_counters48,hold_slack_ns,0.009075
rob_bank_counters48,period_ns,1.25
rob_bank_counters48,power_mw,27.7465
rob_bank_counters48,setup_slack_ns,0.028844
rob_bank_counters48,synth_cells,20698
rob_bank_counters48,timed_endpoints,23972
rob_bank_counters48,wire_length_um,182052
rob_bank_deep,bench_cycles,19543
rob_bank_deep,bench_max_idle_latency_cycles,11
rob_bank_deep,bench_random_records_per_cycle,2.613
rob_bank_deep,bench_records_per_cycle,4
rob_bank_deep,bench_single_records_per_cycle,0.998
rob_bank_deep,bench_steady_end_ns,9303
rob_bank_deep,bench_steady_start_ns,4303
rob_bank_deep,cell_area_um2,5830.51
rob_bank_deep,core_area_um2,12330.5
rob_bank_deep,die_area_um2,14347.7
rob_bank_deep,excepted_endpoints,0
rob_bank_deep,exceptions,4
rob_bank_deep,hold_slack_ns,0.013942
rob_bank_deep,period_ns,1.25
rob_bank_deep,power_mw,42.6967
rob_bank_deep,setup_slack_ns,0.081935
rob_bank_deep,synth_cells,31416
rob_bank_deep,timed_endpoints,34008
rob_bank_deep,wire_length_um,299198
rob_bank_duplicate_ack,bench_cycles,17239
rob_bank_duplicate_ack,bench_max_idle_latency_cycles,11
rob_bank_duplicate_ack,bench_random_records_per_cycle,2.613
rob_bank_duplicate_ack,bench_records_per_cycle,4
rob_bank_duplicate_ack,bench_single_records_per_cycle,0.998
rob_bank_duplicate_ack,bench_steady_end_ns,9303
rob_bank_duplicate_ack,bench_steady_start_ns,4303
rob_bank_duplicate_ack,cell_area_um2,3945.86
rob_bank_duplicate_ack,core_area_um2,7925.16
rob_bank_duplicate_ack,die_area_um2,9466.09
rob_bank_duplicate_ack,excepted_endpoints,0
rob_bank_duplicate_ack,exceptions,4
rob_bank_duplicate_ack,hold_slack_ns,0.014665
rob_bank_duplicate_ack,period_ns,1.25
rob_bank_duplicate_ack,power_mw,27.9219
rob_bank_duplicate_ack,setup_slack_ns,0.104081
rob_bank_duplicate_ack,synth_cells,20915
rob_bank_duplicate_ack,timed_endpoints,24108
rob_bank_duplicate_ack,wire_length_um,189045
rob_bank_full,bench_cycles,17239
rob_bank_full,bench_max_idle_latency_cycles,11
rob_bank_full,bench_random_records_per_cycle,2.613
rob_bank_full,bench_records_per_cycle,4
rob_bank_full,bench_single_records_per_cycle,0.998
rob_bank_full,bench_steady_end_ns,9303
rob_bank_full,bench_steady_start_ns,4303
rob_bank_full,cell_area_um2,3930.49
rob_bank_full,core_area_um2,7925.16
rob_bank_full,die_area_um2,9466.09
rob_bank_full,excepted_endpoints,0
rob_bank_full,exceptions,4
rob_bank_full,hold_slack_ns,0.014211
rob_bank_full,period_ns,1.25
rob_bank_full,power_mw,27.8234
rob_bank_full,setup_slack_ns,0.110503
rob_bank_full,synth_cells,20698
rob_bank_full,timed_endpoints,24114
rob_bank_full,wire_length_um,182992
rob_bank_full_metal_trial,bench_cycles,17239
rob_bank_full_metal_trial,bench_max_idle_latency_cycles,11
rob_bank_full_metal_trial,bench_random_records_per_cycle,2.613
rob_bank_full_metal_trial,bench_records_per_cycle,4
rob_bank_full_metal_trial,bench_single_records_per_cycle,0.998
rob_bank_full_metal_trial,bench_steady_end_ns,9303
rob_bank_full_metal_trial,bench_steady_start_ns,4303
rob_bank_full_metal_trial,cell_area_um2,3930.49
rob_bank_full_metal_trial,core_area_um2,7925.16
rob_bank_full_metal_trial,die_area_um2,9466.09
rob_bank_full_metal_trial,excepted_endpoints,0
rob_bank_full_metal_trial,exceptions,4
rob_bank_full_metal_trial,hold_slack_ns,0.014211
rob_bank_full_metal_trial,period_ns,1.25
rob_bank_full_metal_trial,power_mw,27.8234
rob_bank_full_metal_trial,setup_slack_ns,0.110679
rob_bank_full_metal_trial,synth_cells,20804
rob_bank_full_metal_trial,timed_endpoints,24116
rob_bank_full_metal_trial,wire_length_um,183063
rob_bank_low_power,bench_cycles,17239
rob_bank_low_power,bench_max_idle_latency_cycles,11
rob_bank_low_power,bench_random_records_per_cycle,2.613
rob_bank_low_power,bench_records_per_cycle,4
rob_bank_low_power,bench_single_records_per_cycle,0.998
rob_bank_low_power,bench_steady_end_ns,9303
rob_bank_low_power,bench_steady_start_ns,4303
rob_bank_low_power,cell_area_um2,3966.43
rob_bank_low_power,controlled_power_mw,19.8621
rob_bank_low_power,controlled_power_without_skip_mw,28.5121
rob_bank_low_power,core_area_um2,7925.16
rob_bank_low_power,die_area_um2,9466.09
rob_bank_low_power,excepted_endpoints,0
rob_bank_low_power,exceptions,4
rob_bank_low_power,hold_slack_ns,0.014145
rob_bank_low_power,period_ns,1.25
rob_bank_low_power,power_mw,33.8621
rob_bank_low_power,setup_slack_ns,0.100409
rob_bank_low_power,synth_cells,21199
rob_bank_low_power,timed_endpoints,24128
rob_bank_low_power,wire_length_um,187631
rob_bank_metal_trial,bench_cycles,17239
rob_bank_metal_trial,bench_max_idle_latency_cycles,11
rob_bank_metal_trial,bench_random_records_per_cycle,2.613
rob_bank_metal_trial,bench_records_per_cycle,4
rob_bank_metal_trial,bench_single_records_per_cycle,0.998
rob_bank_metal_trial,bench_steady_end_ns,9303
rob_bank_metal_trial,bench_steady_start_ns,4303
rob_bank_metal_trial,cell_area_um2,3916.3
rob_bank_metal_trial,core_area_um2,6867.01
rob_bank_metal_trial,die_area_um2,8385.54
rob_bank_metal_trial,excepted_endpoints,0
rob_bank_metal_trial,exceptions,4
rob_bank_metal_trial,hold_slack_ns,0.013494
rob_bank_metal_trial,period_ns,1.25
rob_bank_metal_trial,power_mw,27.7687
rob_bank_metal_trial,setup_slack_ns,0.027608
rob_bank_metal_trial,synth_cells,20804
rob_bank_metal_trial,timed_endpoints,24112
rob_bank_metal_trial,wire_length_um,166998
rob_bank_spares,bench_cycles,17239
rob_bank_spares,bench_max_idle_latency_cycles,11
rob_bank_spares,bench_random_records_per_cycle,2.613
rob_bank_spares,bench_records_per_cycle,4
rob_bank_spares,bench_single_records_per_cycle,0.998
rob_bank_spares,bench_steady_end_ns,9303
rob_bank_spares,bench_steady_start_ns,4303
rob_bank_spares,cell_area_um2,3916.3
rob_bank_spares,core_area_um2,6867.01
rob_bank_spares,die_area_um2,8385.54
rob_bank_spares,excepted_endpoints,0
rob_bank_spares,exceptions,4
rob_bank_spares,hold_slack_ns,0.013494
rob_bank_spares,period_ns,1.25
rob_bank_spares,power_mw,27.7686
rob_bank_spares,setup_slack_ns,0.030168
rob_bank_spares,synth_cells,20698
rob_bank_spares,timed_endpoints,24110
rob_bank_spares,wire_length_um,166931
rob_top,bench_cycles,17239
rob_top,bench_max_idle_latency_cycles,11
rob_top,bench_random_records_per_cycle,2.613
rob_top,bench_records_per_cycle,4
rob_top,bench_single_records_per_cycle,0.998
rob_top,bench_steady_end_ns,9303
rob_top,bench_steady_start_ns,4303
rob_top,cell_area_um2,1645.97
rob_top,core_area_um2,61389.4
rob_top,die_area_um2,62492.6
rob_top,excepted_endpoints,689
rob_top,exceptions,14
rob_top,hold_slack_ns,0.013471
rob_top,max_delays_ns,1.25
rob_top,period_ns,10
rob_top,power_mw,127.035
rob_top,setup_slack_ns,0.067345
rob_top,synth_cells,7293
rob_top,timed_endpoints,10001
rob_top,wire_length_um,208802
rob_top_compact,bench_cycles,17239
rob_top_compact,bench_max_idle_latency_cycles,11
rob_top_compact,bench_random_records_per_cycle,2.613
rob_top_compact,bench_records_per_cycle,4
rob_top_compact,bench_single_records_per_cycle,0.998
rob_top_compact,bench_steady_end_ns,9303
rob_top_compact,bench_steady_start_ns,4303
rob_top_compact,cell_area_um2,1671.1
rob_top_compact,core_area_um2,56367.3
rob_top_compact,die_area_um2,57410.7
rob_top_compact,excepted_endpoints,689
rob_top_compact,exceptions,14
rob_top_compact,hold_slack_ns,0.013463
rob_top_compact,max_delays_ns,1.25
rob_top_compact,period_ns,10
rob_top_compact,power_mw,127.548
rob_top_compact,setup_slack_ns,0.095501
rob_top_compact,synth_cells,7171
rob_top_compact,timed_endpoints,10001
rob_top_compact,wire_length_um,205748
rob_top_counters48,bench_cycles,17239
rob_top_counters48,bench_max_idle_latency_cycles,11
rob_top_counters48,bench_random_records_per_cycle,2.613
rob_top_counters48,bench_records_per_cycle,4
rob_top_counters48,bench_single_records_per_cycle,0.998
rob_top_counters48,bench_steady_end_ns,9303
rob_top_counters48,bench_steady_start_ns,4303
rob_top_counters48,cell_area_um2,1646.65
rob_top_counters48,core_area_um2,61389.4
rob_top_counters48,die_area_um2,62492.6
rob_top_counters48,excepted_endpoints,689
rob_top_counters48,exceptions,14
rob_top_counters48,hold_slack_ns,0.013471
rob_top_counters48,max_delays_ns,1.25
rob_top_counters48,period_ns,10
rob_top_counters48,power_mw,127.508
rob_top_counters48,setup_slack_ns,0.067366
rob_top_counters48,synth_cells,7311
rob_top_counters48,timed_endpoints,10001
rob_top_counters48,wire_length_um,208985
rob_top_deep,bench_cycles,19543
rob_top_deep,bench_max_idle_latency_cycles,11
rob_top_deep,bench_random_records_per_cycle,2.613
rob_top_deep,bench_records_per_cycle,4
rob_top_deep,bench_single_records_per_cycle,0.998
rob_top_deep,bench_steady_end_ns,9303
rob_top_deep,bench_steady_start_ns,4303
rob_top_deep,cell_area_um2,1797.39
rob_top_deep,core_area_um2,86677
rob_top_deep,die_area_um2,87974.6
rob_top_deep,excepted_endpoints,689
rob_top_deep,exceptions,14
rob_top_deep,hold_slack_ns,0.012786
rob_top_deep,max_delays_ns,1.25
rob_top_deep,period_ns,10
rob_top_deep,power_mw,187.37
rob_top_deep,setup_slack_ns,0.075883
rob_top_deep,synth_cells,7183
rob_top_deep,timed_endpoints,10217
rob_top_deep,wire_length_um,241250
rob_top_duplicate_ack,bench_cycles,17239
rob_top_duplicate_ack,bench_max_idle_latency_cycles,11
rob_top_duplicate_ack,bench_random_records_per_cycle,2.613
rob_top_duplicate_ack,bench_records_per_cycle,4
rob_top_duplicate_ack,bench_single_records_per_cycle,0.998
rob_top_duplicate_ack,bench_steady_end_ns,9303
rob_top_duplicate_ack,bench_steady_start_ns,4303
rob_top_duplicate_ack,cell_area_um2,1760.11
rob_top_duplicate_ack,core_area_um2,61389.4
rob_top_duplicate_ack,die_area_um2,62477.2
rob_top_duplicate_ack,excepted_endpoints,689
rob_top_duplicate_ack,exceptions,14
rob_top_duplicate_ack,hold_slack_ns,0.013417
rob_top_duplicate_ack,max_delays_ns,1.25
rob_top_duplicate_ack,period_ns,10
rob_top_duplicate_ack,power_mw,128.405
rob_top_duplicate_ack,setup_slack_ns,0.10882
rob_top_duplicate_ack,synth_cells,7282
rob_top_duplicate_ack,timed_endpoints,10117
rob_top_duplicate_ack,wire_length_um,214887
rob_top_full,bench_cycles,17239
rob_top_full,bench_max_idle_latency_cycles,11
rob_top_full,bench_random_records_per_cycle,2.613
rob_top_full,bench_records_per_cycle,4
rob_top_full,bench_single_records_per_cycle,0.998
rob_top_full,bench_steady_end_ns,9303
rob_top_full,bench_steady_start_ns,4303
rob_top_full,cell_area_um2,1750.3
rob_top_full,core_area_um2,61389.4
rob_top_full,die_area_um2,62477.2
rob_top_full,excepted_endpoints,689
rob_top_full,exceptions,14
rob_top_full,hold_slack_ns,0.014293
rob_top_full,max_delays_ns,1.25
rob_top_full,period_ns,10
rob_top_full,power_mw,127.995
rob_top_full,setup_slack_ns,0.062403
rob_top_full,synth_cells,7186
rob_top_full,timed_endpoints,10117
rob_top_full,wire_length_um,213426
rob_top_full_metal_trial,bench_cycles,17239
rob_top_full_metal_trial,bench_max_idle_latency_cycles,11
rob_top_full_metal_trial,bench_random_records_per_cycle,2.613
rob_top_full_metal_trial,bench_records_per_cycle,4
rob_top_full_metal_trial,bench_single_records_per_cycle,0.998
rob_top_full_metal_trial,bench_steady_end_ns,9303
rob_top_full_metal_trial,bench_steady_start_ns,4303
rob_top_full_metal_trial,cell_area_um2,1750.3
rob_top_full_metal_trial,core_area_um2,61389.4
rob_top_full_metal_trial,die_area_um2,62477.2
rob_top_full_metal_trial,excepted_endpoints,689
rob_top_full_metal_trial,exceptions,14
rob_top_full_metal_trial,hold_slack_ns,0.014293
rob_top_full_metal_trial,max_delays_ns,1.25
rob_top_full_metal_trial,period_ns,10
rob_top_full_metal_trial,power_mw,127.995
rob_top_full_metal_trial,setup_slack_ns,0.062403
rob_top_full_metal_trial,synth_cells,7236
rob_top_full_metal_trial,timed_endpoints,10119
rob_top_full_metal_trial,wire_length_um,213471
rob_top_low_power,bench_cycles,17239
rob_top_low_power,bench_max_idle_latency_cycles,11
rob_top_low_power,bench_random_records_per_cycle,2.613
rob_top_low_power,bench_records_per_cycle,4
rob_top_low_power,bench_single_records_per_cycle,0.998
rob_top_low_power,bench_steady_end_ns,9303
rob_top_low_power,bench_steady_start_ns,4303
rob_top_low_power,cell_area_um2,1729.84
rob_top_low_power,controlled_power_mw,89.8385
rob_top_low_power,controlled_power_without_skip_mw,124.439
rob_top_low_power,core_area_um2,61389.4
rob_top_low_power,die_area_um2,62477.2
rob_top_low_power,excepted_endpoints,689
rob_top_low_power,exceptions,14
rob_top_low_power,hold_slack_ns,0.013479
rob_top_low_power,max_delays_ns,1.25
rob_top_low_power,period_ns,10
rob_top_low_power,power_mw,156.839
rob_top_low_power,setup_slack_ns,0.073398
rob_top_low_power,synth_cells,7269
rob_top_low_power,timed_endpoints,10117
rob_top_low_power,wire_length_um,212751
rob_top_metal_trial,bench_cycles,17239
rob_top_metal_trial,bench_max_idle_latency_cycles,11
rob_top_metal_trial,bench_random_records_per_cycle,2.613
rob_top_metal_trial,bench_records_per_cycle,4
rob_top_metal_trial,bench_single_records_per_cycle,0.998
rob_top_metal_trial,bench_steady_end_ns,9303
rob_top_metal_trial,bench_steady_start_ns,4303
rob_top_metal_trial,cell_area_um2,1816.68
rob_top_metal_trial,core_area_um2,56367.3
rob_top_metal_trial,die_area_um2,57410.7
rob_top_metal_trial,excepted_endpoints,689
rob_top_metal_trial,exceptions,14
rob_top_metal_trial,hold_slack_ns,0.010219
rob_top_metal_trial,max_delays_ns,1.25
rob_top_metal_trial,period_ns,10
rob_top_metal_trial,power_mw,128.198
rob_top_metal_trial,setup_slack_ns,0.094167
rob_top_metal_trial,synth_cells,7279
rob_top_metal_trial,timed_endpoints,10251
rob_top_metal_trial,wire_length_um,218058
rob_top_spares,bench_cycles,17239
rob_top_spares,bench_max_idle_latency_cycles,11
rob_top_spares,bench_random_records_per_cycle,2.613
rob_top_spares,bench_records_per_cycle,4
rob_top_spares,bench_single_records_per_cycle,0.998
rob_top_spares,bench_steady_end_ns,9303
rob_top_spares,bench_steady_start_ns,4303
rob_top_spares,cell_area_um2,1816.68
rob_top_spares,core_area_um2,56367.3
rob_top_spares,die_area_um2,57410.7
rob_top_spares,excepted_endpoints,689
rob_top_spares,exceptions,14
rob_top_spares,hold_slack_ns,0.010219
rob_top_spares,max_delays_ns,1.25
rob_top_spares,period_ns,10
rob_top_spares,power_mw,128.198
rob_top_spares,setup_slack_ns,0.094159
rob_top_spares,synth_cells,7273
rob_top_spares,timed_endpoints,10249
rob_top_spares,wire_length_um,218052
