name,figure,value
rdi,bench_frame_cycles,24736
rdi,bench_process_end_ns,25694.3
rdi,bench_process_start_ns,3728.71
rdi,cell_area_um2,5959.88
rdi,core_area_um2,22404.2
rdi,die_area_um2,23794.6
rdi,excepted_endpoints,236
rdi,exceptions,9
rdi,hold_slack_ns,0.008741
rdi,max_delays_ns,0.889
rdi,period_ns,0.88889
rdi,power_mw,56.7022
rdi,setup_slack_ns,0.032536
rdi,synth_cells,34268
rdi,timed_endpoints,34280
rdi,wire_length_um,273522
rdi_1250,bench_frame_cycles,24736
rdi_1250,bench_process_end_ns,23157.6
rdi_1250,bench_process_start_ns,3368.8
rdi_1250,cell_area_um2,6128.19
rdi_1250,core_area_um2,22404.2
rdi_1250,die_area_um2,23794.6
rdi_1250,excepted_endpoints,236
rdi_1250,exceptions,9
rdi_1250,hold_slack_ns,0.008489
rdi_1250,max_delays_ns,0.8
rdi_1250,period_ns,0.8
rdi_1250,power_mw,64.4494
rdi_1250,setup_slack_ns,0.027559
rdi_1250,synth_cells,35293
rdi_1250,timed_endpoints,34280
rdi_1250,wire_length_um,278968
rdi_1250_eco1,bench_frame_cycles,24736
rdi_1250_eco1,bench_process_end_ns,23157.6
rdi_1250_eco1,bench_process_start_ns,3368.8
rdi_1250_eco1,cell_area_um2,6134.52
rdi_1250_eco1,core_area_um2,22404.2
rdi_1250_eco1,die_area_um2,23794.6
rdi_1250_eco1,excepted_endpoints,252
rdi_1250_eco1,exceptions,9
rdi_1250_eco1,hold_slack_ns,0.006165
rdi_1250_eco1,max_delays_ns,0.8
rdi_1250_eco1,period_ns,0.8
rdi_1250_eco1,power_mw,64.466
rdi_1250_eco1,setup_slack_ns,0.027552
rdi_1250_eco1,synth_cells,35255
rdi_1250_eco1,timed_endpoints,34336
rdi_1250_eco1,wire_length_um,279696
rdi_compact,bench_frame_cycles,24736
rdi_compact,bench_process_end_ns,25694.3
rdi_compact,bench_process_start_ns,3728.71
rdi_compact,cell_area_um2,6045.47
rdi_compact,core_area_um2,17598.6
rdi_compact,die_area_um2,18811.7
rdi_compact,excepted_endpoints,252
rdi_compact,exceptions,9
rdi_compact,hold_slack_ns,0.008805
rdi_compact,max_delays_ns,0.889
rdi_compact,period_ns,0.88889
rdi_compact,power_mw,57.4745
rdi_compact,setup_slack_ns,0.034265
rdi_compact,synth_cells,34364
rdi_compact,timed_endpoints,34336
rdi_compact,wire_length_um,276013
rdi_compact_eco2,bench_frame_cycles,24736
rdi_compact_eco2,bench_process_end_ns,25694.3
rdi_compact_eco2,bench_process_start_ns,3728.71
rdi_compact_eco2,cell_area_um2,6045.47
rdi_compact_eco2,core_area_um2,17598.6
rdi_compact_eco2,die_area_um2,18811.7
rdi_compact_eco2,excepted_endpoints,252
rdi_compact_eco2,exceptions,9
rdi_compact_eco2,hold_slack_ns,0.008807
rdi_compact_eco2,max_delays_ns,0.889
rdi_compact_eco2,period_ns,0.88889
rdi_compact_eco2,power_mw,57.477
rdi_compact_eco2,setup_slack_ns,0.034265
rdi_compact_eco2,synth_cells,34308
rdi_compact_eco2,timed_endpoints,34343
rdi_compact_eco2,wire_length_um,276253
rdi_compact_lp,bench_frame_cycles,24736
rdi_compact_lp,bench_process_end_ns,25694.3
rdi_compact_lp,bench_process_start_ns,3728.71
rdi_compact_lp,cell_area_um2,5941.48
rdi_compact_lp,core_area_um2,17598.6
rdi_compact_lp,die_area_um2,18811.7
rdi_compact_lp,excepted_endpoints,252
rdi_compact_lp,exceptions,9
rdi_compact_lp,hold_slack_ns,0.007603
rdi_compact_lp,max_delays_ns,0.889
rdi_compact_lp,period_ns,0.88889
rdi_compact_lp,power_mw,53.0607
rdi_compact_lp,setup_slack_ns,0.036697
rdi_compact_lp,synth_cells,33428
rdi_compact_lp,timed_endpoints,34630
rdi_compact_lp,wire_length_um,270022
rdi_eco1,bench_frame_cycles,24736
rdi_eco1,bench_process_end_ns,25694.3
rdi_eco1,bench_process_start_ns,3728.71
rdi_eco1,cell_area_um2,5966.38
rdi_eco1,core_area_um2,22404.2
rdi_eco1,die_area_um2,23794.6
rdi_eco1,excepted_endpoints,252
rdi_eco1,exceptions,9
rdi_eco1,hold_slack_ns,0.008211
rdi_eco1,max_delays_ns,0.889
rdi_eco1,period_ns,0.88889
rdi_eco1,power_mw,56.7218
rdi_eco1,setup_slack_ns,0.032563
rdi_eco1,synth_cells,34364
rdi_eco1,timed_endpoints,34336
rdi_eco1,wire_length_um,275686
