name,figure,value
gharial_part,bench_cycles,63566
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
