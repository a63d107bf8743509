name,figure,value
etching_acd,bench_canceller_bit_errors,1
etching_acd,bench_canceller_off_bit_errors,52
etching_acd,bench_desired_mbps,29.207
etching_acd,bench_limits_bit_errors,24
etching_acd,bench_limits_disabled_bit_errors,24
etching_acd,bench_neighbor_arrives_bit_errors,2
etching_acd,bench_neighbor_arrives_disabled_bit_errors,12
etching_acd,bench_neighbor_leaves_bit_errors,0
etching_acd,bench_neighbor_leaves_disabled_bit_errors,0
etching_acd,cell_area_um2,1.03206e+06
etching_acd,core_area_um2,2.99731e+06
etching_acd,die_area_um2,3.07436e+06
etching_acd,die_aspect,1.49006
etching_acd,excepted_endpoints,10080
etching_acd,exceptions,24
etching_acd,hold_slack_ns,0.064917
etching_acd,max_delays_ns,28.51
etching_acd,period_ns,8.51
etching_acd,power_mw,49.8287
etching_acd,setup_slack_ns,0.422124
etching_acd,synth_cells,116327
etching_acd,timed_endpoints,36382
etching_acd,wire_length_um,3.4497e+06
etching_acd_diodes,bench_canceller_bit_errors,1
etching_acd_diodes,bench_canceller_off_bit_errors,52
etching_acd_diodes,bench_desired_mbps,29.207
etching_acd_diodes,bench_limits_bit_errors,24
etching_acd_diodes,bench_limits_disabled_bit_errors,24
etching_acd_diodes,bench_neighbor_arrives_bit_errors,2
etching_acd_diodes,bench_neighbor_arrives_disabled_bit_errors,12
etching_acd_diodes,bench_neighbor_leaves_bit_errors,0
etching_acd_diodes,bench_neighbor_leaves_disabled_bit_errors,0
etching_acd_diodes,cell_area_um2,1.03256e+06
etching_acd_diodes,core_area_um2,2.99731e+06
etching_acd_diodes,die_area_um2,3.07436e+06
etching_acd_diodes,die_aspect,1.49006
etching_acd_diodes,diodes_disturbed_pct,0
etching_acd_diodes,excepted_endpoints,10086
etching_acd_diodes,exceptions,24
etching_acd_diodes,hold_slack_ns,0.065692
etching_acd_diodes,max_delays_ns,28.51
etching_acd_diodes,period_ns,8.51
etching_acd_diodes,power_mw,49.8855
etching_acd_diodes,setup_slack_ns,0.250887
etching_acd_diodes,synth_cells,115890
etching_acd_diodes,timed_endpoints,36490
etching_acd_diodes,wire_length_um,3.5e+06
etching_acd_replaywords,bench_canceller_bit_errors,1
etching_acd_replaywords,bench_canceller_off_bit_errors,52
etching_acd_replaywords,bench_desired_mbps,29.207
etching_acd_replaywords,bench_limits_bit_errors,24
etching_acd_replaywords,bench_limits_disabled_bit_errors,24
etching_acd_replaywords,bench_neighbor_arrives_bit_errors,2
etching_acd_replaywords,bench_neighbor_arrives_disabled_bit_errors,12
etching_acd_replaywords,bench_neighbor_leaves_bit_errors,0
etching_acd_replaywords,bench_neighbor_leaves_disabled_bit_errors,0
etching_acd_replaywords,cell_area_um2,1.03233e+06
etching_acd_replaywords,core_area_um2,2.99731e+06
etching_acd_replaywords,die_area_um2,3.07436e+06
etching_acd_replaywords,die_aspect,1.49006
etching_acd_replaywords,excepted_endpoints,10086
etching_acd_replaywords,exceptions,24
etching_acd_replaywords,hold_slack_ns,0.06578
etching_acd_replaywords,max_delays_ns,28.51
etching_acd_replaywords,period_ns,8.51
etching_acd_replaywords,power_mw,49.8865
etching_acd_replaywords,replaywords_disturbed_pct,0.323765
etching_acd_replaywords,setup_slack_ns,0.251233
etching_acd_replaywords,synth_cells,115890
etching_acd_replaywords,timed_endpoints,36490
etching_acd_replaywords,wire_length_um,3.4996e+06
etching_acd_revb,bench_canceller_bit_errors,1
etching_acd_revb,bench_canceller_off_bit_errors,52
etching_acd_revb,bench_desired_mbps,29.207
etching_acd_revb,bench_limits_bit_errors,24
etching_acd_revb,bench_limits_disabled_bit_errors,24
etching_acd_revb,bench_neighbor_arrives_bit_errors,2
etching_acd_revb,bench_neighbor_arrives_disabled_bit_errors,12
etching_acd_revb,bench_neighbor_leaves_bit_errors,0
etching_acd_revb,bench_neighbor_leaves_disabled_bit_errors,0
etching_acd_revb,cell_area_um2,1.03251e+06
etching_acd_revb,core_area_um2,2.99731e+06
etching_acd_revb,die_area_um2,3.07436e+06
etching_acd_revb,die_aspect,1.49006
etching_acd_revb,excepted_endpoints,10080
etching_acd_revb,exceptions,24
etching_acd_revb,hold_slack_ns,0.064985
etching_acd_revb,max_delays_ns,28.51
etching_acd_revb,period_ns,8.51
etching_acd_revb,power_mw,49.8342
etching_acd_revb,revb_disturbed_pct,0.0825824
etching_acd_revb,setup_slack_ns,0.286476
etching_acd_revb,synth_cells,116327
etching_acd_revb,timed_endpoints,36382
etching_acd_revb,wire_length_um,3.45327e+06
etching_acd_revb_diodes,bench_canceller_bit_errors,1
etching_acd_revb_diodes,bench_canceller_off_bit_errors,52
etching_acd_revb_diodes,bench_desired_mbps,29.207
etching_acd_revb_diodes,bench_limits_bit_errors,24
etching_acd_revb_diodes,bench_limits_disabled_bit_errors,24
etching_acd_revb_diodes,bench_neighbor_arrives_bit_errors,2
etching_acd_revb_diodes,bench_neighbor_arrives_disabled_bit_errors,12
etching_acd_revb_diodes,bench_neighbor_leaves_bit_errors,0
etching_acd_revb_diodes,bench_neighbor_leaves_disabled_bit_errors,0
etching_acd_revb_diodes,cell_area_um2,1.03253e+06
etching_acd_revb_diodes,core_area_um2,2.99731e+06
etching_acd_revb_diodes,die_area_um2,3.07436e+06
etching_acd_revb_diodes,die_aspect,1.49006
etching_acd_revb_diodes,diodes_disturbed_pct,0
etching_acd_revb_diodes,excepted_endpoints,10086
etching_acd_revb_diodes,exceptions,24
etching_acd_revb_diodes,hold_slack_ns,0.065843
etching_acd_revb_diodes,max_delays_ns,28.51
etching_acd_revb_diodes,period_ns,8.51
etching_acd_revb_diodes,power_mw,49.8849
etching_acd_revb_diodes,setup_slack_ns,0.35205
etching_acd_revb_diodes,synth_cells,115890
etching_acd_revb_diodes,timed_endpoints,36490
etching_acd_revb_diodes,wire_length_um,3.50433e+06
etching_acd_revb_replaywords,bench_canceller_bit_errors,1
etching_acd_revb_replaywords,bench_canceller_off_bit_errors,52
etching_acd_revb_replaywords,bench_desired_mbps,29.207
etching_acd_revb_replaywords,bench_limits_bit_errors,24
etching_acd_revb_replaywords,bench_limits_disabled_bit_errors,24
etching_acd_revb_replaywords,bench_neighbor_arrives_bit_errors,2
etching_acd_revb_replaywords,bench_neighbor_arrives_disabled_bit_errors,12
etching_acd_revb_replaywords,bench_neighbor_leaves_bit_errors,0
etching_acd_revb_replaywords,bench_neighbor_leaves_disabled_bit_errors,0
etching_acd_revb_replaywords,cell_area_um2,1.03231e+06
etching_acd_revb_replaywords,core_area_um2,2.99731e+06
etching_acd_revb_replaywords,die_area_um2,3.07436e+06
etching_acd_revb_replaywords,die_aspect,1.49006
etching_acd_revb_replaywords,excepted_endpoints,10086
etching_acd_revb_replaywords,exceptions,24
etching_acd_revb_replaywords,hold_slack_ns,0.065975
etching_acd_revb_replaywords,max_delays_ns,28.51
etching_acd_revb_replaywords,period_ns,8.51
etching_acd_revb_replaywords,power_mw,49.8857
etching_acd_revb_replaywords,replaywords_disturbed_pct,0.32666
etching_acd_revb_replaywords,setup_slack_ns,0.32514
etching_acd_revb_replaywords,synth_cells,115890
etching_acd_revb_replaywords,timed_endpoints,36490
etching_acd_revb_replaywords,wire_length_um,3.50367e+06
etching_acd_revb_wordflags,bench_canceller_bit_errors,1
etching_acd_revb_wordflags,bench_canceller_off_bit_errors,52
etching_acd_revb_wordflags,bench_desired_mbps,29.207
etching_acd_revb_wordflags,bench_limits_bit_errors,24
etching_acd_revb_wordflags,bench_limits_disabled_bit_errors,24
etching_acd_revb_wordflags,bench_neighbor_arrives_bit_errors,2
etching_acd_revb_wordflags,bench_neighbor_arrives_disabled_bit_errors,12
etching_acd_revb_wordflags,bench_neighbor_leaves_bit_errors,0
etching_acd_revb_wordflags,bench_neighbor_leaves_disabled_bit_errors,0
etching_acd_revb_wordflags,cell_area_um2,1.03525e+06
etching_acd_revb_wordflags,core_area_um2,2.99731e+06
etching_acd_revb_wordflags,die_area_um2,3.07436e+06
etching_acd_revb_wordflags,die_aspect,1.49006
etching_acd_revb_wordflags,excepted_endpoints,10086
etching_acd_revb_wordflags,exceptions,24
etching_acd_revb_wordflags,hold_slack_ns,0.065253
etching_acd_revb_wordflags,max_delays_ns,28.51
etching_acd_revb_wordflags,period_ns,8.51
etching_acd_revb_wordflags,power_mw,49.9218
etching_acd_revb_wordflags,setup_slack_ns,0.285342
etching_acd_revb_wordflags,synth_cells,116650
etching_acd_revb_wordflags,timed_endpoints,36490
etching_acd_revb_wordflags,wire_length_um,3.49291e+06
etching_acd_revb_wordflags,wordflags_disturbed_pct,0.315823
etching_acd_wordflags,bench_canceller_bit_errors,1
etching_acd_wordflags,bench_canceller_off_bit_errors,52
etching_acd_wordflags,bench_desired_mbps,29.207
etching_acd_wordflags,bench_limits_bit_errors,24
etching_acd_wordflags,bench_limits_disabled_bit_errors,24
etching_acd_wordflags,bench_neighbor_arrives_bit_errors,2
etching_acd_wordflags,bench_neighbor_arrives_disabled_bit_errors,12
etching_acd_wordflags,bench_neighbor_leaves_bit_errors,0
etching_acd_wordflags,bench_neighbor_leaves_disabled_bit_errors,0
etching_acd_wordflags,cell_area_um2,1.03482e+06
etching_acd_wordflags,core_area_um2,2.99731e+06
etching_acd_wordflags,die_area_um2,3.07436e+06
etching_acd_wordflags,die_aspect,1.49006
etching_acd_wordflags,excepted_endpoints,10086
etching_acd_wordflags,exceptions,24
etching_acd_wordflags,hold_slack_ns,0.065232
etching_acd_wordflags,max_delays_ns,28.51
etching_acd_wordflags,period_ns,8.51
etching_acd_wordflags,power_mw,49.9186
etching_acd_wordflags,setup_slack_ns,0.308748
etching_acd_wordflags,synth_cells,116650
etching_acd_wordflags,timed_endpoints,36490
etching_acd_wordflags,wire_length_um,3.48924e+06
etching_acd_wordflags,wordflags_disturbed_pct,0.317276
