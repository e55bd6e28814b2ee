name,figure,value
vrx-base,bench_cycles,17017
vrx-base,bench_first_write_latency_cycles,10
vrx-base,bench_ingress_beats_per_100_cycles,100
vrx-base,bench_many_queues_small_packets_per_100_cycles,32.1
vrx-base,bench_many_queues_write_beats_per_100_cycles,93.2
vrx-base,bench_one_queue_small_packets_per_100_cycles,5.6
vrx-base,bench_small_packets_per_100_cycles,38.18
vrx-base,bench_write_beats_per_100_cycles,100
vrx-base,cell_area_um2,18146.3
vrx-base,core_area_um2,47430.5
vrx-base,die_area_um2,49683
vrx-base,excepted_endpoints,0
vrx-base,exceptions,2
vrx-base,hold_slack_ns,-0.001499
vrx-base,period_ns,0.888889
vrx-base,power_mw,158.418
vrx-base,setup_slack_ns,-0.038691
vrx-base,synth_cells,108194
vrx-base,timed_endpoints,108313
vrx-base,wire_length_um,1.0045e+06
vrx-eco,bench_cycles,17017
vrx-eco,bench_first_write_latency_cycles,10
vrx-eco,bench_ingress_beats_per_100_cycles,100
vrx-eco,bench_many_queues_small_packets_per_100_cycles,32.1
vrx-eco,bench_many_queues_write_beats_per_100_cycles,93.2
vrx-eco,bench_one_queue_small_packets_per_100_cycles,5.6
vrx-eco,bench_small_packets_per_100_cycles,38.18
vrx-eco,bench_write_beats_per_100_cycles,100
vrx-eco,cell_area_um2,17879.9
vrx-eco,core_area_um2,47430.5
vrx-eco,die_area_um2,49683
vrx-eco,eco_changed_cells_percent,1.96693
vrx-eco,excepted_endpoints,0
vrx-eco,exceptions,3
vrx-eco,hold_slack_ns,-0.002009
vrx-eco,period_ns,0.888889
vrx-eco,power_mw,158.151
vrx-eco,setup_slack_ns,-0.120796
vrx-eco,synth_cells,107755
vrx-eco,timed_endpoints,87130
vrx-eco,wire_length_um,1.03255e+06
