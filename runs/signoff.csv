name,figure,value
dmc,bench_alternating_write_cycles,160
dmc,bench_crit_rd_latency_cycles,5
dmc,bench_crit_wr_latency_cycles,5
dmc,bench_cycles,5562
dmc,bench_stream_col_cmds,3200
dmc,bench_stream_col_gap_all_cycles,6
dmc,bench_stream_col_gap_cycles,2
dmc,bench_turnaround_wait_cycles,95
dmc,bench_write_col_gap_cycles,2
dmc,cell_area_um2,17003.8
dmc,core_area_um2,56036.5
dmc,die_area_um2,57092.2
dmc,excepted_endpoints,2784
dmc,exceptions,13
dmc,hold_slack_ns,0.000905
dmc,max_delays_ns,0.833
dmc,multicycles,-1
dmc,period_ns,0.833
dmc,power_mw,174.068
dmc,setup_slack_ns,0.000433
dmc,synth_cells,96917
dmc,timed_endpoints,99718
dmc,wire_length_um,987821
