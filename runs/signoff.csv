name,figure,value
tcb_bank,bench_read_latency_cycles,9
tcb_bank,bench_read_rate,16
tcb_bank,bench_steady_end_ns,2135
tcb_bank,bench_steady_start_ns,676
tcb_bank,cell_area_um2,1688.7
tcb_bank,core_area_um2,12982
tcb_bank,die_area_um2,13354.1
tcb_bank,excepted_endpoints,0
tcb_bank,exceptions,2
tcb_bank,hold_slack_ns,0.006599
tcb_bank,period_ns,1
tcb_bank,power_mw,34.2136
tcb_bank,setup_slack_ns,0.054636
tcb_bank,synth_cells,8332
tcb_bank,timed_endpoints,10110
tcb_bank,wire_length_um,138162
