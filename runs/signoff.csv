name,figure,value
gharial_mas,bench_cycles,122112
gharial_mas,bench_frame_cycles,25714
gharial_mas,cell_area_um2,11020
gharial_mas,core_area_um2,188884
gharial_mas,die_area_um2,190767
gharial_mas,excepted_endpoints,15052
gharial_mas,exceptions,7
gharial_mas,hold_slack_ns,0.009773
gharial_mas,max_delays_ns,21.4814
gharial_mas,period_ns,0.7407
gharial_mas,power_mw,529.458
gharial_mas,setup_slack_ns,0.016901
gharial_mas,synth_cells,54730
gharial_mas,timed_endpoints,49386
gharial_mas,wire_length_um,696592
gharial_mas-b0,bench_cycles,122112
gharial_mas-b0,bench_frame_cycles,25714
gharial_mas-b0,cell_area_um2,11197.7
gharial_mas-b0,core_area_um2,188884
gharial_mas-b0,die_area_um2,190767
gharial_mas-b0,eco_changed_pct,3.67181
gharial_mas-b0,excepted_endpoints,15052
gharial_mas-b0,exceptions,7
gharial_mas-b0,hold_slack_ns,0.016815
gharial_mas-b0,max_delays_ns,21.4814
gharial_mas-b0,period_ns,0.7407
gharial_mas-b0,power_mw,529.672
gharial_mas-b0,setup_slack_ns,0.014395
gharial_mas-b0,synth_cells,54730
gharial_mas-b0,timed_endpoints,49386
gharial_mas-b0,wire_length_um,699233
gharial_part,bench_cycles,67197
gharial_part,cell_area_um2,6820.83
gharial_part,core_area_um2,12218.6
gharial_part,die_area_um2,12994.9
gharial_part,excepted_endpoints,8226
gharial_part,exceptions,4
gharial_part,hold_slack_ns,0.014785
gharial_part,period_ns,0.7407
gharial_part,power_mw,59.9475
gharial_part,setup_slack_ns,0.008213
gharial_part,synth_cells,38810
gharial_part,timed_endpoints,26546
gharial_part,wire_length_um,270738
gharial_part-b0,bench_cycles,67197
gharial_part-b0,cell_area_um2,6836.1
gharial_part-b0,core_area_um2,12218.6
gharial_part-b0,die_area_um2,12994.9
gharial_part-b0,eco_changed_pct,0.655247
gharial_part-b0,excepted_endpoints,8226
gharial_part-b0,exceptions,4
gharial_part-b0,hold_slack_ns,0.011864
gharial_part-b0,period_ns,0.7407
gharial_part-b0,power_mw,59.9585
gharial_part-b0,setup_slack_ns,0.007015
gharial_part-b0,synth_cells,38810
gharial_part-b0,timed_endpoints,26546
gharial_part-b0,wire_length_um,270910
