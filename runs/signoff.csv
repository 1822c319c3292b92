name,figure,value
wasaga_demod,bench_cycles_per_estimate,256
wasaga_demod,bench_cycles_per_symbol,2
wasaga_demod,cell_area_um2,20790.9
wasaga_demod,core_area_um2,48403
wasaga_demod,die_area_um2,49384.5
wasaga_demod,excepted_endpoints,9605
wasaga_demod,exceptions,8
wasaga_demod,hold_slack_ns,0.003952
wasaga_demod,max_delays_ns,9.111
wasaga_demod,period_ns,1
wasaga_demod,power_mw,246.449
wasaga_demod,setup_slack_ns,0.02711
wasaga_demod,synth_cells,104060
wasaga_demod,timed_endpoints,91143
wasaga_demod,wire_length_um,899185
wasaga_demod-eco1,bench_cycles_per_estimate,256
wasaga_demod-eco1,bench_cycles_per_symbol,2
wasaga_demod-eco1,cell_area_um2,19856.8
wasaga_demod-eco1,core_area_um2,48403
wasaga_demod-eco1,die_area_um2,49384.5
wasaga_demod-eco1,excepted_endpoints,9462
wasaga_demod-eco1,exceptions,8
wasaga_demod-eco1,hold_slack_ns,0.005729
wasaga_demod-eco1,max_delays_ns,9.111
wasaga_demod-eco1,period_ns,1
wasaga_demod-eco1,power_mw,242.918
wasaga_demod-eco1,setup_slack_ns,0.032844
wasaga_demod-eco1,synth_cells,99796
wasaga_demod-eco1,timed_endpoints,87279
wasaga_demod-eco1,wire_length_um,837123
