name,figure,value
fieldfare,bench_pass_cycles,1030
fieldfare,bench_search_end_ns,937037
fieldfare,bench_search_start_ns,718292
fieldfare,cell_area_um2,1.56599e+06
fieldfare,core_area_um2,5.70713e+06
fieldfare,die_area_um2,9.70148e+06
fieldfare,excepted_endpoints,14514
fieldfare,exceptions,30
fieldfare,hold_slack_ns,0.044362
fieldfare,max_delays_ns,178.333
fieldfare,multicycles,15
fieldfare,period_ns,8.333
fieldfare,power_mw,84.643
fieldfare,setup_slack_ns,-1.26029
fieldfare,synth_cells,151000
fieldfare,timed_endpoints,117623
fieldfare,wire_length_um,6.3977e+06
