name,figure,value
gharial_mas,bench_cycles,122112
gharial_mas,bench_frame_cycles,25714
gharial_mas,cell_area_um2,11049.9
gharial_mas,core_area_um2,188884
gharial_mas,die_area_um2,190767
gharial_mas,excepted_endpoints,15052
gharial_mas,exceptions,7
gharial_mas,hold_slack_ns,0.012449
gharial_mas,max_delays_ns,21.4814
gharial_mas,period_ns,0.7407
gharial_mas,power_mw,537.967
gharial_mas,setup_slack_ns,0.011342
gharial_mas,synth_cells,54702
gharial_mas,timed_endpoints,49400
gharial_mas,wire_length_um,704286
gharial_mas-b0,bench_cycles,122112
gharial_mas-b0,bench_frame_cycles,25714
gharial_mas-b0,cell_area_um2,11126.1
gharial_mas-b0,core_area_um2,188884
gharial_mas-b0,die_area_um2,190767
gharial_mas-b0,eco_changed_pct,1.50483
gharial_mas-b0,excepted_endpoints,15052
gharial_mas-b0,exceptions,7
gharial_mas-b0,hold_slack_ns,0.007449
gharial_mas-b0,max_delays_ns,21.4814
gharial_mas-b0,period_ns,0.7407
gharial_mas-b0,power_mw,538.089
gharial_mas-b0,setup_slack_ns,0.010624
gharial_mas-b0,synth_cells,54702
gharial_mas-b0,timed_endpoints,49400
gharial_mas-b0,wire_length_um,705480
gharial_part,bench_cycles,67197
gharial_part,cell_area_um2,6762.63
gharial_part,core_area_um2,12218.6
gharial_part,die_area_um2,12994.9
gharial_part,excepted_endpoints,8226
gharial_part,exceptions,4
gharial_part,hold_slack_ns,0.009699
gharial_part,period_ns,0.7407
gharial_part,power_mw,60.8918
gharial_part,setup_slack_ns,0.007551
gharial_part,synth_cells,38350
gharial_part,timed_endpoints,26546
gharial_part,wire_length_um,277485
gharial_part-b0,bench_cycles,65293
gharial_part-b0,cell_area_um2,6781.9
gharial_part-b0,core_area_um2,12218.6
gharial_part-b0,die_area_um2,12994.9
gharial_part-b0,eco_changed_pct,0.797259
gharial_part-b0,excepted_endpoints,8226
gharial_part-b0,exceptions,4
gharial_part-b0,hold_slack_ns,0.006706
gharial_part-b0,period_ns,0.7407
gharial_part-b0,power_mw,60.9027
gharial_part-b0,setup_slack_ns,0.007803
gharial_part-b0,synth_cells,38350
gharial_part-b0,timed_endpoints,26546
gharial_part-b0,wire_length_um,277678
