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
chest_fast,bench_lanes,2
chest_fast,bench_slot_cycles,60832
chest_fast,cell_area_um2,8134.36
chest_fast,core_area_um2,37927.9
chest_fast,die_area_um2,38809
chest_fast,excepted_endpoints,558
chest_fast,exceptions,11
chest_fast,hold_slack_ns,0.012107
chest_fast,max_delays_ns,7.65
chest_fast,period_ns,0.8
chest_fast,power_mw,42.6261
chest_fast,setup_slack_ns,0.024279
chest_fast,slot_lane_cycles,121664
chest_fast,synth_cells,46200
chest_fast,timed_endpoints,37752
chest_fast,wire_length_um,370051
chest_noise,bench_lanes,2
chest_noise,bench_slot_cycles,60832
chest_noise,cell_area_um2,8151.59
chest_noise,core_area_um2,37927.9
chest_noise,die_area_um2,38809
chest_noise,excepted_endpoints,558
chest_noise,exceptions,11
chest_noise,hold_slack_ns,0.009899
chest_noise,max_delays_ns,7.917
chest_noise,period_ns,0.889
chest_noise,power_mw,38.9598
chest_noise,setup_slack_ns,0.023745
chest_noise,slot_lane_cycles,121664
chest_noise,synth_cells,48617
chest_noise,timed_endpoints,37574
chest_noise,wire_length_um,400479
