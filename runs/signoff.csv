name,figure,value
jfe,bench_ack_latency_cycles,5
jfe,bench_flush_beat_interval_close_cycles,2.127
jfe,bench_flush_beat_interval_cycles,2
jfe,bench_retire_per_cycle_max,4
jfe,bench_update_interval_close_cycles,2.325
jfe,bench_update_interval_cycles,2
jfe,cell_area_um2,6415.17
jfe,core_area_um2,37987.8
jfe,die_area_um2,39726.5
jfe,excepted_endpoints,698
jfe,exceptions,14
jfe,hold_slack_ns,0.011558
jfe,max_delays_ns,11.25
jfe,period_ns,1.25
jfe,power_mw,86.4111
jfe,setup_slack_ns,0.186192
jfe,synth_cells,31804
jfe,timed_endpoints,36686
jfe,wire_length_um,744602
jfe_1g,bench_ack_latency_cycles,5
jfe_1g,bench_flush_beat_interval_close_cycles,2.155
jfe_1g,bench_flush_beat_interval_cycles,2
jfe_1g,bench_retire_per_cycle_max,4
jfe_1g,bench_update_interval_close_cycles,2.432
jfe_1g,bench_update_interval_cycles,2
jfe_1g,cell_area_um2,6667.33
jfe_1g,core_area_um2,37987.8
jfe_1g,die_area_um2,39726.5
jfe_1g,excepted_endpoints,706
jfe_1g,exceptions,14
jfe_1g,hold_slack_ns,0.011306
jfe_1g,max_delays_ns,12.25
jfe_1g,period_ns,1
jfe_1g,power_mw,108.509
jfe_1g,setup_slack_ns,0.052506
jfe_1g,synth_cells,32617
jfe_1g,timed_endpoints,36814
jfe_1g,wire_length_um,769928
jfe_eco,bench_ack_latency_cycles,5
jfe_eco,bench_flush_beat_interval_close_cycles,2.127
jfe_eco,bench_flush_beat_interval_cycles,2
jfe_eco,bench_retire_per_cycle_max,4
jfe_eco,bench_update_interval_close_cycles,2.325
jfe_eco,bench_update_interval_cycles,2
jfe_eco,cell_area_um2,6755.56
jfe_eco,core_area_um2,37987.8
jfe_eco,die_area_um2,39726.5
jfe_eco,eco_cells_changed,14854
jfe_eco,excepted_endpoints,698
jfe_eco,exceptions,14
jfe_eco,hold_slack_ns,0.003676
jfe_eco,max_delays_ns,11.25
jfe_eco,period_ns,1.25
jfe_eco,power_mw,86.9957
jfe_eco,setup_slack_ns,0.1862
jfe_eco,synth_cells,31804
jfe_eco,timed_endpoints,36686
jfe_eco,wire_length_um,754453
jfe_eco2,bench_ack_latency_cycles,5
jfe_eco2,bench_flush_beat_interval_close_cycles,2.127
jfe_eco2,bench_flush_beat_interval_cycles,2
jfe_eco2,bench_retire_per_cycle_max,4
jfe_eco2,bench_update_interval_close_cycles,2.325
jfe_eco2,bench_update_interval_cycles,2
jfe_eco2,cell_area_um2,6773.81
jfe_eco2,core_area_um2,37987.8
jfe_eco2,die_area_um2,39726.5
jfe_eco2,eco_cells_changed,311
jfe_eco2,excepted_endpoints,698
jfe_eco2,exceptions,14
jfe_eco2,hold_slack_ns,0.003676
jfe_eco2,max_delays_ns,11.25
jfe_eco2,period_ns,1.25
jfe_eco2,power_mw,87.0214
jfe_eco2,setup_slack_ns,0.18358
jfe_eco2,synth_cells,31400
jfe_eco2,timed_endpoints,36750
jfe_eco2,wire_length_um,755974
jfe_eco3,bench_ack_latency_cycles,5
jfe_eco3,bench_flush_beat_interval_close_cycles,2.127
jfe_eco3,bench_flush_beat_interval_cycles,2
jfe_eco3,bench_retire_per_cycle_max,4
jfe_eco3,bench_update_interval_close_cycles,2.325
jfe_eco3,bench_update_interval_cycles,2
jfe_eco3,cell_area_um2,6784.38
jfe_eco3,core_area_um2,37987.8
jfe_eco3,die_area_um2,39726.5
jfe_eco3,eco_cells_changed,86
jfe_eco3,excepted_endpoints,706
jfe_eco3,exceptions,14
jfe_eco3,hold_slack_ns,0.003676
jfe_eco3,max_delays_ns,11.25
jfe_eco3,period_ns,1.25
jfe_eco3,power_mw,87.0463
jfe_eco3,setup_slack_ns,0.184296
jfe_eco3,synth_cells,31503
jfe_eco3,timed_endpoints,36814
jfe_eco3,wire_length_um,757352
jfe_lp,bench_ack_latency_cycles,5
jfe_lp,bench_flush_beat_interval_close_cycles,2.127
jfe_lp,bench_flush_beat_interval_cycles,2
jfe_lp,bench_retire_per_cycle_max,4
jfe_lp,bench_update_interval_close_cycles,2.325
jfe_lp,bench_update_interval_cycles,2
jfe_lp,cell_area_um2,6784.38
jfe_lp,core_area_um2,37987.8
jfe_lp,die_area_um2,39726.5
jfe_lp,excepted_endpoints,706
jfe_lp,exceptions,14
jfe_lp,hold_slack_ns,0.014054
jfe_lp,max_delays_ns,11.25
jfe_lp,period_ns,1.25
jfe_lp,power_mw,86.5654
jfe_lp,setup_slack_ns,0.054502
jfe_lp,synth_cells,31503
jfe_lp,timed_endpoints,36814
jfe_lp,wire_length_um,757352
jfe_slots6,bench_ack_latency_cycles,5
jfe_slots6,bench_flush_beat_interval_close_cycles,2.088
jfe_slots6,bench_flush_beat_interval_cycles,2
jfe_slots6,bench_retire_per_cycle_max,4
jfe_slots6,bench_update_interval_close_cycles,2.846
jfe_slots6,bench_update_interval_cycles,2
jfe_slots6,cell_area_um2,5990.22
jfe_slots6,core_area_um2,31767.3
jfe_slots6,die_area_um2,33358.3
jfe_slots6,excepted_endpoints,706
jfe_slots6,exceptions,14
jfe_slots6,hold_slack_ns,0.008861
jfe_slots6,max_delays_ns,11.25
jfe_slots6,period_ns,1.25
jfe_slots6,power_mw,73.7069
jfe_slots6,setup_slack_ns,0.157157
jfe_slots6,synth_cells,27490
jfe_slots6,timed_endpoints,32686
jfe_slots6,wire_length_um,648721
jfe_slots6_meco,bench_ack_latency_cycles,5
jfe_slots6_meco,bench_flush_beat_interval_close_cycles,2.088
jfe_slots6_meco,bench_flush_beat_interval_cycles,2
jfe_slots6_meco,bench_retire_per_cycle_max,4
jfe_slots6_meco,bench_update_interval_close_cycles,2.846
jfe_slots6_meco,bench_update_interval_cycles,2
jfe_slots6_meco,cell_area_um2,5990.22
jfe_slots6_meco,core_area_um2,31767.3
jfe_slots6_meco,die_area_um2,33358.3
jfe_slots6_meco,excepted_endpoints,706
jfe_slots6_meco,exceptions,14
jfe_slots6_meco,hold_slack_ns,0.008861
jfe_slots6_meco,max_delays_ns,11.25
jfe_slots6_meco,period_ns,1.25
jfe_slots6_meco,power_mw,73.7069
jfe_slots6_meco,setup_slack_ns,0.157157
jfe_slots6_meco,synth_cells,27369
jfe_slots6_meco,timed_endpoints,32686
jfe_slots6_meco,wire_length_um,648848
