name,figure,value
etching_acd,bench_canceller_bit_errors,0
etching_acd,bench_canceller_off_bit_errors,53
etching_acd,bench_desired_mbps,29.207
etching_acd,cell_area_um2,1.02999e+06
etching_acd,core_area_um2,2.99731e+06
etching_acd,die_area_um2,3.07436e+06
etching_acd,excepted_endpoints,10082
etching_acd,exceptions,24
etching_acd,hold_slack_ns,0.064453
etching_acd,max_delays_ns,28.51
etching_acd,period_ns,8.51
etching_acd,power_mw,51.062
etching_acd,setup_slack_ns,-1.28547
etching_acd,synth_cells,116511
etching_acd,timed_endpoints,36308
etching_acd,wire_length_um,3.44305e+06
