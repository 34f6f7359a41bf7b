name,figure,value
wcb_bank,bench_cycles,28443
wcb_bank,bench_merges_per_kcycle,957
wcb_bank,bench_retire_cycles_per_line,7.68
wcb_bank,bench_verify_entries,8
wcb_bank,cell_area_um2,7721.93
wcb_bank,core_area_um2,27310.8
wcb_bank,die_area_um2,27415.1
wcb_bank,excepted_endpoints,0
wcb_bank,exceptions,7
wcb_bank,hold_slack_ns,0.00316
wcb_bank,period_ns,0.8889
wcb_bank,power_mw,48.4633
wcb_bank,setup_slack_ns,0.011951
wcb_bank,synth_cells,42329
wcb_bank,timed_endpoints,66661
wcb_bank,wire_length_um,413982
wcb_top,bench_cycles,28443
wcb_top,bench_merges_per_kcycle,957
wcb_top,bench_retire_cycles_per_line,7.68
wcb_top,bench_verify_entries,8
wcb_top,cell_area_um2,6762.15
wcb_top,core_area_um2,177419
wcb_top,die_area_um2,177695
wcb_top,excepted_endpoints,15014
wcb_top,exceptions,15
wcb_top,hold_slack_ns,0.002346
wcb_top,max_delays_ns,10.8889
wcb_top,period_ns,0.8889
wcb_top,power_mw,224.872
wcb_top,retire_entry_cycles,61.44
wcb_top,setup_slack_ns,-0.034045
wcb_top,synth_cells,29445
wcb_top,timed_endpoints,60331
wcb_top,wire_length_um,1.03178e+06
