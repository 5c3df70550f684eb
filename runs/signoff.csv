name,figure,value
opn,bench_moves_per_cycle,26
opn,bench_window_end_ns,277515
opn,bench_window_start_ns,277003
opn,cell_area_um2,6196.59
opn,core_area_um2,24456.7
opn,die_area_um2,25142.8
opn,excepted_endpoints,740
opn,exceptions,13
opn,hold_slack_ns,0.007001
opn,max_delays_ns,11
opn,period_ns,1
opn,power_mw,92.7395
opn,setup_slack_ns,0.093823
opn,synth_cells,29093
opn,throughput_gbps,832
opn,timed_endpoints,40889
opn,wire_length_um,422395
opn-eco-scan_exit,bench_moves_per_cycle,26
opn-eco-scan_exit,bench_window_end_ns,277465
opn-eco-scan_exit,bench_window_start_ns,276953
opn-eco-scan_exit,cell_area_um2,6193.13
opn-eco-scan_exit,core_area_um2,24456.7
opn-eco-scan_exit,die_area_um2,25142.8
opn-eco-scan_exit,excepted_endpoints,546
opn-eco-scan_exit,exceptions,15
opn-eco-scan_exit,hold_slack_ns,0.000717
opn-eco-scan_exit,max_delays_ns,1
opn-eco-scan_exit,period_ns,1
opn-eco-scan_exit,power_mw,92.4808
opn-eco-scan_exit,setup_slack_ns,0.097407
opn-eco-scan_exit,synth_cells,29596
opn-eco-scan_exit,throughput_gbps,832
opn-eco-scan_exit,timed_endpoints,33174
opn-eco-scan_exit,wire_length_um,419971
opn_1200,bench_moves_per_cycle,26
opn_1200,bench_window_end_ns,277385
opn_1200,bench_window_start_ns,276958
opn_1200,cell_area_um2,6206.82
opn_1200,core_area_um2,24456.7
opn_1200,die_area_um2,25142.8
opn_1200,excepted_endpoints,750
opn_1200,exceptions,14
opn_1200,hold_slack_ns,0.006242
opn_1200,max_delays_ns,10.833
opn_1200,period_ns,0.833
opn_1200,power_mw,110.968
opn_1200,setup_slack_ns,0.035576
opn_1200,synth_cells,29265
opn_1200,throughput_gbps,998.8
opn_1200,timed_endpoints,40894
opn_1200,wire_length_um,428325
opn_compact,bench_moves_per_cycle,26
opn_compact,bench_window_end_ns,277515
opn_compact,bench_window_start_ns,277003
opn_compact,cell_area_um2,6167.82
opn_compact,core_area_um2,19109
opn_compact,die_area_um2,19716
opn_compact,excepted_endpoints,750
opn_compact,exceptions,14
opn_compact,hold_slack_ns,0.007683
opn_compact,max_delays_ns,11
opn_compact,period_ns,1
opn_compact,power_mw,92.792
opn_compact,setup_slack_ns,0.10985
opn_compact,synth_cells,29219
opn_compact,throughput_gbps,832
opn_compact,timed_endpoints,40894
opn_compact,wire_length_um,454753
