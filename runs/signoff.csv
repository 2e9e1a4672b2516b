name,figure,value
pastel_ppf,bench_full_slot_cycles,285
pastel_ppf,bench_lanes,2
pastel_ppf,bench_row_slot_cycles,45
pastel_ppf,bench_sustained_full_cycles,292
pastel_ppf,bench_sustained_row_cycles,52
pastel_ppf,cell_area_um2,1.43852e+06
pastel_ppf,core_area_um2,6.70635e+06
pastel_ppf,die_area_um2,6.81561e+06
pastel_ppf,die_aspect,1.0229
pastel_ppf,excepted_endpoints,3982
pastel_ppf,exceptions,16
pastel_ppf,full_slot_bound,568
pastel_ppf,hold_slack_ns,0.03494
pastel_ppf,max_delays_ns,9.259
pastel_ppf,period_ns,9.259
pastel_ppf,power_mw,226.064
pastel_ppf,setup_slack_ns,0.026128
pastel_ppf,synth_cells,88131
pastel_ppf,timed_endpoints,100462
pastel_ppf,wire_length_um,1.02087e+07
