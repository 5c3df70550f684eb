name,figure,value
opn,bench_moves_per_cycle,26
opn,bench_window_end_ns,277465
opn,bench_window_start_ns,276953
opn,cell_area_um2,6193.13
opn,core_area_um2,24456.7
opn,die_area_um2,25142.8
opn,excepted_endpoints,538
opn,exceptions,14
opn,hold_slack_ns,0.000898
opn,max_delays_ns,1
opn,period_ns,1
opn,power_mw,92.479
opn,setup_slack_ns,0.097403
opn,synth_cells,29771
opn,throughput_gbps,832
opn,timed_endpoints,33170
opn,wire_length_um,418056
