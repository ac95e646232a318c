name,figure,value
dmc,bench_alternating_write_cycles,160
dmc,bench_crit_rd_latency_cycles,5
dmc,bench_crit_wr_latency_cycles,5
dmc,bench_cycles,5504
dmc,bench_stream_col_cmds,3200
dmc,bench_stream_col_gap_all_cycles,4
dmc,bench_stream_col_gap_cycles,2
dmc,bench_turnaround_wait_cycles,95
dmc,bench_write_col_gap_cycles,2
dmc,cell_area_um2,19066.8
dmc,core_area_um2,56036.5
dmc,die_area_um2,57092.2
dmc,excepted_endpoints,2784
dmc,exceptions,13
dmc,hold_slack_ns,0.000801
dmc,max_delays_ns,0.833
dmc,multicycles,-1
dmc,period_ns,0.833
dmc,power_mw,178.831
dmc,setup_slack_ns,0.000758
dmc,synth_cells,109759
dmc,timed_endpoints,107190
dmc,wire_length_um,1.06483e+06
dmc_1_1,bench_alternating_write_cycles,160
dmc_1_1,bench_crit_rd_latency_cycles,5
dmc_1_1,bench_crit_wr_latency_cycles,5
dmc_1_1,bench_cycles,5562
dmc_1_1,bench_stream_col_cmds,3200
dmc_1_1,bench_stream_col_gap_all_cycles,6
dmc_1_1,bench_stream_col_gap_cycles,2
dmc_1_1,bench_turnaround_wait_cycles,95
dmc_1_1,bench_write_col_gap_cycles,2
dmc_1_1,cell_area_um2,17047.9
dmc_1_1,core_area_um2,56036.5
dmc_1_1,die_area_um2,57092.2
dmc_1_1,excepted_endpoints,2784
dmc_1_1,exceptions,13
dmc_1_1,hold_slack_ns,0.000906
dmc_1_1,max_delays_ns,0.833
dmc_1_1,multicycles,-1
dmc_1_1,period_ns,0.833
dmc_1_1,power_mw,174.205
dmc_1_1,setup_slack_ns,0.000433
dmc_1_1,synth_cells,97441
dmc_1_1,timed_endpoints,99798
dmc_1_1,wire_length_um,996988
dmc_1_2,bench_alternating_write_cycles,160
dmc_1_2,bench_crit_rd_latency_cycles,5
dmc_1_2,bench_crit_wr_latency_cycles,5
dmc_1_2,bench_cycles,5562
dmc_1_2,bench_stream_col_cmds,3200
dmc_1_2,bench_stream_col_gap_all_cycles,6
dmc_1_2,bench_stream_col_gap_cycles,2
dmc_1_2,bench_turnaround_wait_cycles,95
dmc_1_2,bench_write_col_gap_cycles,2
dmc_1_2,cell_area_um2,17061.1
dmc_1_2,core_area_um2,56036.5
dmc_1_2,die_area_um2,57092.2
dmc_1_2,excepted_endpoints,2784
dmc_1_2,exceptions,13
dmc_1_2,hold_slack_ns,0.000905
dmc_1_2,max_delays_ns,0.833
dmc_1_2,multicycles,-1
dmc_1_2,period_ns,0.833
dmc_1_2,power_mw,174.255
dmc_1_2,setup_slack_ns,0.000433
dmc_1_2,synth_cells,96766
dmc_1_2,timed_endpoints,99894
dmc_1_2,wire_length_um,1.01227e+06
