name,figure,value
chest,bench_lanes,2
chest,bench_slot_cycles,60832
chest,cell_area_um2,8011.61
chest,core_area_um2,37927.9
chest,die_area_um2,38809
chest,excepted_endpoints,414
chest,exceptions,11
chest,hold_slack_ns,0.009898
chest,max_delays_ns,7.917
chest,period_ns,0.889
chest,power_mw,38.6371
chest,setup_slack_ns,0.026178
chest,slot_lane_cycles,121664
chest,synth_cells,47845
chest,timed_endpoints,36973
chest,wire_length_um,378425
