name,figure,value
fieldfare,bench_pass_cycles,1030
fieldfare,bench_search_end_ns,935296
fieldfare,bench_search_start_ns,716550
fieldfare,cell_area_um2,1.50798e+06
fieldfare,core_area_um2,5.70713e+06
fieldfare,die_area_um2,9.70148e+06
fieldfare,excepted_endpoints,14404
fieldfare,exceptions,30
fieldfare,hold_slack_ns,0.042733
fieldfare,max_delays_ns,178.333
fieldfare,multicycles,15
fieldfare,period_ns,8.333
fieldfare,power_mw,59.4077
fieldfare,setup_slack_ns,0.026772
fieldfare,synth_cells,150570
fieldfare,timed_endpoints,117247
fieldfare,wire_length_um,6.50246e+06
