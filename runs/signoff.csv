name,figure,value
mangabey,bench_cycles_per_event,128
mangabey,bench_load_end_ns,1.9857e+06
mangabey,cell_area_um2,881385
mangabey,core_area_um2,3.62948e+06
mangabey,die_area_um2,6.92153e+06
mangabey,excepted_endpoints,2903
mangabey,exceptions,23
mangabey,hold_slack_ns,0.048147
mangabey,max_delays_ns,35.53
mangabey,multicycles,3
mangabey,period_ns,8.51
mangabey,power_mw,64.0252
mangabey,setup_slack_ns,0.287802
mangabey,synth_cells,45574
mangabey,timed_endpoints,53610
mangabey,wire_length_um,3.11341e+06
