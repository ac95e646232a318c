name,figure,value
dmc,bench_alternating_write_cycles,160
dmc,bench_crit_rd_latency_cycles,5
dmc,bench_crit_wr_latency_cycles,5
dmc,bench_cycles,5562
dmc,bench_stream_col_cmds,3200
dmc,bench_stream_col_gap_cycles,4
dmc,bench_turnaround_wait_cycles,95
dmc,bench_write_col_gap_cycles,2
dmc,cell_area_um2,17127.1
dmc,core_area_um2,56036.5
dmc,die_area_um2,57092.2
dmc,hold_slack_ns,0.001457
dmc,period_ns,0.833
dmc,power_mw,174.314
dmc,setup_slack_ns,0.000614
dmc,synth_cells,96309
dmc,wire_length_um,1.01387e+06
