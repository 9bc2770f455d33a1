name,figure,value
jfe,bench_ack_latency_cycles,5
jfe,bench_flush_beat_interval_close_cycles,2.127
jfe,bench_flush_beat_interval_cycles,2
jfe,bench_retire_per_cycle_max,4
jfe,bench_update_interval_close_cycles,2.325
jfe,bench_update_interval_cycles,2
jfe,cell_area_um2,6319.34
jfe,core_area_um2,37987.8
jfe,die_area_um2,39726.5
jfe,excepted_endpoints,700
jfe,exceptions,14
jfe,hold_slack_ns,0.005317
jfe,max_delays_ns,11.25
jfe,period_ns,1.25
jfe,power_mw,86.4483
jfe,setup_slack_ns,0.142279
jfe,synth_cells,31804
jfe,timed_endpoints,36686
jfe,wire_length_um,746993
