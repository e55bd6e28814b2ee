name,figure,value
vrx-base,bench_cycles,16985
vrx-base,bench_first_write_latency_cycles,10
vrx-base,bench_ingress_beats_per_100_cycles,95.91
vrx-base,bench_many_queues_small_packets_per_100_cycles,24.9
vrx-base,bench_many_queues_write_beats_per_100_cycles,74.4
vrx-base,bench_one_queue_small_packets_per_100_cycles,3.2
vrx-base,bench_small_packets_per_100_cycles,13.95
vrx-base,bench_write_beats_per_100_cycles,100
vrx-base,cell_area_um2,12709.6
vrx-base,core_area_um2,48309.5
vrx-base,die_area_um2,50582.6
vrx-base,excepted_endpoints,0
vrx-base,exceptions,3
vrx-base,hold_slack_ns,-0.082307
vrx-base,period_ns,0.888889
vrx-base,power_mw,142.472
vrx-base,setup_slack_ns,-0.160936
vrx-base,synth_cells,72646
vrx-base,timed_endpoints,63828
vrx-base,wire_length_um,930267
