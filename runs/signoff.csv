name,figure,value
vrx-base,bench_cycles,16981
vrx-base,bench_first_write_latency_cycles,10
vrx-base,bench_ingress_beats_per_100_cycles,100
vrx-base,bench_many_queues_small_packets_per_100_cycles,23.2
vrx-base,bench_many_queues_write_beats_per_100_cycles,69.6
vrx-base,bench_one_queue_small_packets_per_100_cycles,6.1
vrx-base,bench_small_packets_per_100_cycles,21.45
vrx-base,bench_write_beats_per_100_cycles,100
vrx-base,cell_area_um2,15225.1
vrx-base,core_area_um2,47430.5
vrx-base,die_area_um2,49683
vrx-base,hold_slack_ns,-0.024973
vrx-base,period_ns,0.888889
vrx-base,power_mw,147.962
vrx-base,setup_slack_ns,-0.155544
vrx-base,synth_cells,91137
vrx-base,wire_length_um,925640
