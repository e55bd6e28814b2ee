name,figure,value
vrx-base,bench_cycles,17017
vrx-base,bench_first_write_latency_cycles,10
vrx-base,bench_ingress_beats_per_100_cycles,100
vrx-base,bench_many_queues_small_packets_per_100_cycles,32.1
vrx-base,bench_many_queues_write_beats_per_100_cycles,93.2
vrx-base,bench_one_queue_small_packets_per_100_cycles,5.6
vrx-base,bench_small_packets_per_100_cycles,38.18
vrx-base,bench_write_beats_per_100_cycles,100
vrx-base,cell_area_um2,17846.7
vrx-base,core_area_um2,47430.5
vrx-base,die_area_um2,49683
vrx-base,excepted_endpoints,0
vrx-base,exceptions,3
vrx-base,hold_slack_ns,-0.004596
vrx-base,period_ns,0.888889
vrx-base,power_mw,158.023
vrx-base,setup_slack_ns,-0.073399
vrx-base,synth_cells,107755
vrx-base,timed_endpoints,87130
vrx-base,wire_length_um,997456
