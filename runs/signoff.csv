name,figure,value
bjp,apply_cycles_times_lanes,64
bjp,bench_apply_block_cycles,16
bjp,bench_idle_from_ns,2049
bjp,bench_idle_to_ns,13809
bjp,bench_invert_block_cycles,326
bjp,bench_lanes,4
bjp,bench_load_from_ns,16476
bjp,bench_load_to_ns,58281
bjp,bench_quarter_block_cycles,4432
bjp,bench_quarter_from_ns,23445
bjp,bench_quarter_full_load_block_cycles,1108
bjp,bench_quarter_to_ns,54718
bjp,bench_setup_block_cycles,1108
bjp,cell_area_um2,7940.49
bjp,core_area_um2,25118.8
bjp,die_area_um2,25227.3
bjp,excepted_endpoints,314
bjp,exceptions,16
bjp,hold_slack_ns,0.010402
bjp,max_delays_ns,11.176
bjp,period_ns,1.176
bjp,power_mw,43.2125
bjp,setup_slack_ns,0.157148
bjp,synth_cells,42969
bjp,timed_endpoints,53406
bjp,wire_length_um,569385
bjp-eco,apply_cycles_times_lanes,64
bjp-eco,bench_apply_block_cycles,16
bjp-eco,bench_idle_from_ns,2049
bjp-eco,bench_idle_to_ns,13809
bjp-eco,bench_invert_block_cycles,326
bjp-eco,bench_lanes,4
bjp-eco,bench_load_from_ns,16471
bjp-eco,bench_load_to_ns,58276
bjp-eco,bench_quarter_block_cycles,4432
bjp-eco,bench_quarter_from_ns,23445
bjp-eco,bench_quarter_full_load_block_cycles,1108
bjp-eco,bench_quarter_to_ns,54718
bjp-eco,bench_setup_block_cycles,1108
bjp-eco,cell_area_um2,7904.61
bjp-eco,core_area_um2,25227.3
bjp-eco,die_area_um2,25227.3
bjp-eco,excepted_endpoints,314
bjp-eco,exceptions,16
bjp-eco,hold_slack_ns,0.00514
bjp-eco,max_delays_ns,11.176
bjp-eco,period_ns,1.176
bjp-eco,power_mw,50.9591
bjp-eco,setup_slack_ns,0.075769
bjp-eco,synth_cells,42460
bjp-eco,timed_endpoints,53386
bjp-eco,wire_length_um,580701
bjp_1ghz,apply_cycles_times_lanes,64
bjp_1ghz,bench_apply_block_cycles,16
bjp_1ghz,bench_idle_from_ns,1775
bjp_1ghz,bench_idle_to_ns,11775
bjp_1ghz,bench_invert_block_cycles,326
bjp_1ghz,bench_lanes,4
bjp_1ghz,bench_load_from_ns,14071
bjp_1ghz,bench_load_to_ns,49636
bjp_1ghz,bench_quarter_block_cycles,4432
bjp_1ghz,bench_quarter_from_ns,19990
bjp_1ghz,bench_quarter_full_load_block_cycles,1108
bjp_1ghz,bench_quarter_to_ns,46583
bjp_1ghz,bench_setup_block_cycles,1108
bjp_1ghz,cell_area_um2,7940.49
bjp_1ghz,core_area_um2,25118.8
bjp_1ghz,die_area_um2,25227.3
bjp_1ghz,excepted_endpoints,314
bjp_1ghz,exceptions,16
bjp_1ghz,hold_slack_ns,0.010402
bjp_1ghz,max_delays_ns,11
bjp_1ghz,period_ns,1
bjp_1ghz,power_mw,50.6459
bjp_1ghz,setup_slack_ns,0.04583
bjp_1ghz,synth_cells,42969
bjp_1ghz,timed_endpoints,53406
bjp_1ghz,wire_length_um,569385
