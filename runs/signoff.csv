name,figure,value
mangabey,bench_cycles_per_event,128
mangabey,bench_load_end_ns,1.9857e+06
mangabey,cell_area_um2,888058
mangabey,core_area_um2,3.62948e+06
mangabey,die_area_um2,6.92153e+06
mangabey,excepted_endpoints,2920
mangabey,exceptions,23
mangabey,hold_slack_ns,0.044689
mangabey,max_delays_ns,35.53
mangabey,multicycles,3
mangabey,period_ns,8.51
mangabey,power_mw,64.4749
mangabey,setup_slack_ns,0.57953
mangabey,synth_cells,45548
mangabey,timed_endpoints,53604
mangabey,wire_length_um,3.29024e+06
mangabey-130,bench_cycles_per_event,128
mangabey-130,bench_load_end_ns,1.9857e+06
mangabey-130,cell_area_um2,888058
mangabey-130,core_area_um2,3.62948e+06
mangabey-130,die_area_um2,6.92153e+06
mangabey-130,excepted_endpoints,2920
mangabey-130,exceptions,23
mangabey-130,hold_slack_ns,0.044689
mangabey-130,max_delays_ns,33.07
mangabey-130,multicycles,3
mangabey-130,period_ns,7.69
mangabey-130,power_mw,68.9568
mangabey-130,setup_slack_ns,-0.154294
mangabey-130,synth_cells,45548
mangabey-130,timed_endpoints,53604
mangabey-130,wire_length_um,3.29024e+06
