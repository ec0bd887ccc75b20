name,figure,value
tcb,bench_read_latency_cycles,9
tcb,bench_read_rate,16
tcb,bench_steady_end_ns,2139
tcb,bench_steady_start_ns,680
tcb,cell_area_um2,13839.1
tcb,core_area_um2,276054
tcb,die_area_um2,278467
tcb,excepted_endpoints,458
tcb,exceptions,16
tcb,hold_slack_ns,0.0032
tcb,max_delays_ns,7
tcb,period_ns,1
tcb,power_mw,188.843
tcb,setup_slack_ns,-0.014811
tcb,synth_cells,70594
tcb,timed_endpoints,79562
tcb,wire_length_um,1.79469e+06
tcb_bank,bench_read_latency_cycles,9
tcb_bank,bench_read_rate,16
tcb_bank,bench_steady_end_ns,2139
tcb_bank,bench_steady_start_ns,680
tcb_bank,cell_area_um2,1658.01
tcb_bank,core_area_um2,12982
tcb_bank,die_area_um2,13354.1
tcb_bank,excepted_endpoints,0
tcb_bank,exceptions,2
tcb_bank,hold_slack_ns,0.005283
tcb_bank,period_ns,1
tcb_bank,power_mw,33.8732
tcb_bank,setup_slack_ns,0.057807
tcb_bank,synth_cells,8332
tcb_bank,timed_endpoints,10160
tcb_bank,wire_length_um,135626
