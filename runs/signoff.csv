name,figure,value
tcb,bench_read_latency_cycles,9
tcb,bench_read_rate,16
tcb,bench_steady_end_ns,2135
tcb,bench_steady_start_ns,676
tcb,cell_area_um2,12531.6
tcb,core_area_um2,276054
tcb,die_area_um2,278467
tcb,excepted_endpoints,368
tcb,exceptions,16
tcb,hold_slack_ns,-0.083352
tcb,max_delays_ns,7
tcb,period_ns,1
tcb,power_mw,190.753
tcb,setup_slack_ns,-0.10288
tcb,synth_cells,65186
tcb,timed_endpoints,70148
tcb,wire_length_um,1.52695e+06
tcb_bank,bench_read_latency_cycles,9
tcb_bank,bench_read_rate,16
tcb_bank,bench_steady_end_ns,2139
tcb_bank,bench_steady_start_ns,680
tcb_bank,cell_area_um2,1651.39
tcb_bank,core_area_um2,12982
tcb_bank,die_area_um2,13354.1
tcb_bank,excepted_endpoints,0
tcb_bank,exceptions,2
tcb_bank,hold_slack_ns,0.006932
tcb_bank,period_ns,1
tcb_bank,power_mw,33.8654
tcb_bank,setup_slack_ns,0.068104
tcb_bank,synth_cells,8332
tcb_bank,timed_endpoints,10160
tcb_bank,wire_length_um,135667
