name,figure,value
gharial_mas,bench_cycles,122112
gharial_mas,bench_frame_cycles,25714
gharial_mas,cell_area_um2,11329.9
gharial_mas,core_area_um2,188884
gharial_mas,die_area_um2,190767
gharial_mas,excepted_endpoints,15287
gharial_mas,exceptions,7
gharial_mas,hold_slack_ns,0.011212
gharial_mas,max_delays_ns,21.4814
gharial_mas,period_ns,0.7407
gharial_mas,power_mw,533.651
gharial_mas,setup_slack_ns,0.004181
gharial_mas,synth_cells,55286
gharial_mas,timed_endpoints,50329
gharial_mas,wire_length_um,744490
gharial_mas-b0,bench_cycles,122112
gharial_mas-b0,bench_frame_cycles,25714
gharial_mas-b0,cell_area_um2,11495.8
gharial_mas-b0,core_area_um2,188884
gharial_mas-b0,die_area_um2,190767
gharial_mas-b0,eco_changed_pct,3.32163
gharial_mas-b0,excepted_endpoints,15287
gharial_mas-b0,exceptions,7
gharial_mas-b0,hold_slack_ns,0.013789
gharial_mas-b0,max_delays_ns,21.4814
gharial_mas-b0,period_ns,0.7407
gharial_mas-b0,power_mw,533.841
gharial_mas-b0,setup_slack_ns,0.009539
gharial_mas-b0,synth_cells,55286
gharial_mas-b0,timed_endpoints,50329
gharial_mas-b0,wire_length_um,746945
gharial_mas_g145,bench_cycles,122112
gharial_mas_g145,bench_frame_cycles,25714
gharial_mas_g145,cell_area_um2,11673.6
gharial_mas_g145,core_area_um2,188884
gharial_mas_g145,die_area_um2,190767
gharial_mas_g145,excepted_endpoints,15052
gharial_mas_g145,exceptions,7
gharial_mas_g145,frames_per_second,56389.5
gharial_mas_g145,hold_slack_ns,0.011569
gharial_mas_g145,max_delays_ns,21.3792
gharial_mas_g145,period_ns,0.6896
gharial_mas_g145,power_mw,574.492
gharial_mas_g145,setup_slack_ns,0.004932
gharial_mas_g145,synth_cells,55592
gharial_mas_g145,timed_endpoints,49388
gharial_mas_g145,wire_length_um,704565
gharial_mas_g145-eco1,bench_cycles,122112
gharial_mas_g145-eco1,bench_frame_cycles,25714
gharial_mas_g145-eco1,cell_area_um2,11936.6
gharial_mas_g145-eco1,core_area_um2,188884
gharial_mas_g145-eco1,die_area_um2,190767
gharial_mas_g145-eco1,eco_cells_changed,0
gharial_mas_g145-eco1,excepted_endpoints,15052
gharial_mas_g145-eco1,exceptions,7
gharial_mas_g145-eco1,frames_per_second,56389.5
gharial_mas_g145-eco1,hold_slack_ns,0.010756
gharial_mas_g145-eco1,max_delays_ns,21.3792
gharial_mas_g145-eco1,period_ns,0.6896
gharial_mas_g145-eco1,power_mw,575.425
gharial_mas_g145-eco1,setup_slack_ns,0.019589
gharial_mas_g145-eco1,synth_cells,55681
gharial_mas_g145-eco1,timed_endpoints,49382
gharial_mas_g145-eco1,wire_length_um,695098
gharial_mas_g145-spares,bench_cycles,122112
gharial_mas_g145-spares,bench_frame_cycles,25714
gharial_mas_g145-spares,cell_area_um2,11936.6
gharial_mas_g145-spares,core_area_um2,188884
gharial_mas_g145-spares,die_area_um2,190767
gharial_mas_g145-spares,excepted_endpoints,15052
gharial_mas_g145-spares,exceptions,7
gharial_mas_g145-spares,frames_per_second,56389.5
gharial_mas_g145-spares,hold_slack_ns,0.011065
gharial_mas_g145-spares,max_delays_ns,21.3792
gharial_mas_g145-spares,period_ns,0.6896
gharial_mas_g145-spares,power_mw,575.417
gharial_mas_g145-spares,setup_slack_ns,0.019584
gharial_mas_g145-spares,synth_cells,55464
gharial_mas_g145-spares,timed_endpoints,49382
gharial_mas_g145-spares,wire_length_um,695041
gharial_mas_lp,bench_cycles,122112
gharial_mas_lp,bench_frame_cycles,25714
gharial_mas_lp,cell_area_um2,11260.8
gharial_mas_lp,core_area_um2,188884
gharial_mas_lp,die_area_um2,190767
gharial_mas_lp,excepted_endpoints,15052
gharial_mas_lp,exceptions,7
gharial_mas_lp,hold_slack_ns,0.006731
gharial_mas_lp,max_delays_ns,21.4814
gharial_mas_lp,period_ns,0.7407
gharial_mas_lp,power_mw,473.775
gharial_mas_lp,setup_slack_ns,0.017997
gharial_mas_lp,synth_cells,45015
gharial_mas_lp,timed_endpoints,50508
gharial_mas_lp,wire_length_um,672334
gharial_part,bench_cycles,67197
gharial_part,cell_area_um2,6801.98
gharial_part,core_area_um2,12218.6
gharial_part,die_area_um2,12994.9
gharial_part,excepted_endpoints,8257
gharial_part,exceptions,4
gharial_part,hold_slack_ns,0.013589
gharial_part,period_ns,0.7407
gharial_part,power_mw,60.2111
gharial_part,setup_slack_ns,0.009098
gharial_part,synth_cells,38084
gharial_part,timed_endpoints,26669
gharial_part,wire_length_um,276564
gharial_part-b0,bench_cycles,67197
gharial_part-b0,cell_area_um2,6821.91
gharial_part-b0,core_area_um2,12218.6
gharial_part-b0,die_area_um2,12994.9
gharial_part-b0,eco_changed_pct,0.821552
gharial_part-b0,excepted_endpoints,8257
gharial_part-b0,exceptions,4
gharial_part-b0,hold_slack_ns,0.010283
gharial_part-b0,period_ns,0.7407
gharial_part-b0,power_mw,60.2239
gharial_part-b0,setup_slack_ns,0.008878
gharial_part-b0,synth_cells,38084
gharial_part-b0,timed_endpoints,26669
gharial_part-b0,wire_length_um,276786
gharial_part_g145,bench_cycles,67197
gharial_part_g145,cell_area_um2,7309.19
gharial_part_g145,core_area_um2,12218.6
gharial_part_g145,die_area_um2,12994.9
gharial_part_g145,excepted_endpoints,8226
gharial_part_g145,exceptions,4
gharial_part_g145,hold_slack_ns,0.011562
gharial_part_g145,period_ns,0.6896
gharial_part_g145,power_mw,64.6771
gharial_part_g145,setup_slack_ns,0.010016
gharial_part_g145,synth_cells,39927
gharial_part_g145,timed_endpoints,26546
gharial_part_g145,wire_length_um,279864
gharial_part_g145-eco1,bench_cycles,65210
gharial_part_g145-eco1,cell_area_um2,7349.05
gharial_part_g145-eco1,core_area_um2,12218.6
gharial_part_g145-eco1,die_area_um2,12994.9
gharial_part_g145-eco1,eco_cells_changed,0
gharial_part_g145-eco1,excepted_endpoints,8226
gharial_part_g145-eco1,exceptions,4
gharial_part_g145-eco1,hold_slack_ns,0.011124
gharial_part_g145-eco1,period_ns,0.6896
gharial_part_g145-eco1,power_mw,64.7582
gharial_part_g145-eco1,setup_slack_ns,0.0093
gharial_part_g145-eco1,synth_cells,39716
gharial_part_g145-eco1,timed_endpoints,26546
gharial_part_g145-eco1,wire_length_um,280379
gharial_part_g145-spares,bench_cycles,67197
gharial_part_g145-spares,cell_area_um2,7349.05
gharial_part_g145-spares,core_area_um2,12218.6
gharial_part_g145-spares,die_area_um2,12994.9
gharial_part_g145-spares,excepted_endpoints,8226
gharial_part_g145-spares,exceptions,4
gharial_part_g145-spares,hold_slack_ns,0.011124
gharial_part_g145-spares,period_ns,0.6896
gharial_part_g145-spares,power_mw,64.7573
gharial_part_g145-spares,setup_slack_ns,0.009684
gharial_part_g145-spares,synth_cells,39927
gharial_part_g145-spares,timed_endpoints,26546
gharial_part_g145-spares,wire_length_um,280237
gharial_part_lp,bench_cycles,67197
gharial_part_lp,cell_area_um2,7058.24
gharial_part_lp,core_area_um2,12218.6
gharial_part_lp,die_area_um2,12994.9
gharial_part_lp,excepted_endpoints,8226
gharial_part_lp,exceptions,4
gharial_part_lp,hold_slack_ns,0.010204
gharial_part_lp,period_ns,0.7407
gharial_part_lp,power_mw,53.9524
gharial_part_lp,setup_slack_ns,0.004564
gharial_part_lp,synth_cells,32510
gharial_part_lp,timed_endpoints,26986
gharial_part_lp,wire_length_um,265501
