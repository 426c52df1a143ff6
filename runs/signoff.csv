name,figure,value
chest,bench_lanes,2
chest,bench_slot_cycles,60832
chest,cell_area_um2,8060.67
chest,core_area_um2,37927.9
chest,die_area_um2,38809
chest,excepted_endpoints,418
chest,exceptions,11
chest,hold_slack_ns,0.012602
chest,max_delays_ns,7.917
chest,period_ns,0.889
chest,power_mw,38.5844
chest,setup_slack_ns,0.021315
chest,slot_lane_cycles,121664
chest,synth_cells,47726
chest,timed_endpoints,36973
chest,wire_length_um,375342
chest_compact,bench_lanes,2
chest_compact,bench_slot_cycles,60832
chest_compact,cell_area_um2,8123.98
chest_compact,core_area_um2,33412.2
chest_compact,die_area_um2,34225
chest_compact,excepted_endpoints,562
chest_compact,exceptions,11
chest_compact,hold_slack_ns,0.012039
chest_compact,max_delays_ns,7.65
chest_compact,period_ns,0.8
chest_compact,power_mw,43.0529
chest_compact,setup_slack_ns,0.020286
chest_compact,slot_lane_cycles,121664
chest_compact,synth_cells,46312
chest_compact,timed_endpoints,37806
chest_compact,wire_length_um,395540
chest_error_irq,bench_lanes,2
chest_error_irq,bench_slot_cycles,60832
chest_error_irq,cell_area_um2,8124.94
chest_error_irq,core_area_um2,37927.9
chest_error_irq,die_area_um2,38809
chest_error_irq,excepted_endpoints,562
chest_error_irq,exceptions,11
chest_error_irq,hold_slack_ns,0.01196
chest_error_irq,max_delays_ns,7.65
chest_error_irq,period_ns,0.8
chest_error_irq,power_mw,42.6509
chest_error_irq,setup_slack_ns,0.020799
chest_error_irq,slot_lane_cycles,121664
chest_error_irq,synth_cells,46312
chest_error_irq,timed_endpoints,37836
chest_error_irq,wire_length_um,365215
chest_fast,bench_lanes,2
chest_fast,bench_slot_cycles,60832
chest_fast,cell_area_um2,8124.94
chest_fast,core_area_um2,37927.9
chest_fast,die_area_um2,38809
chest_fast,excepted_endpoints,562
chest_fast,exceptions,11
chest_fast,hold_slack_ns,0.01196
chest_fast,max_delays_ns,7.65
chest_fast,period_ns,0.8
chest_fast,power_mw,42.6508
chest_fast,setup_slack_ns,0.020798
chest_fast,slot_lane_cycles,121664
chest_fast,synth_cells,46352
chest_fast,timed_endpoints,37834
chest_fast,wire_length_um,365060
chest_mbist,bench_lanes,2
chest_mbist,bench_mbist_cycles,10263
chest_mbist,bench_mbist_end_ns,8263
chest_mbist,bench_mbist_start_ns,53
chest_mbist,bench_slot_cycles,60832
chest_mbist,cell_area_um2,8481.73
chest_mbist,core_area_um2,33412.2
chest_mbist,die_area_um2,34225
chest_mbist,excepted_endpoints,750
chest_mbist,exceptions,11
chest_mbist,hold_slack_ns,0.012024
chest_mbist,max_delays_ns,7.65
chest_mbist,period_ns,0.8
chest_mbist,power_mw,43.3472
chest_mbist,setup_slack_ns,0.024893
chest_mbist,slot_lane_cycles,121664
chest_mbist,synth_cells,48787
chest_mbist,timed_endpoints,39408
chest_mbist,wire_length_um,407514
chest_noise,bench_lanes,2
chest_noise,bench_slot_cycles,60832
chest_noise,cell_area_um2,8184.24
chest_noise,core_area_um2,37927.9
chest_noise,die_area_um2,38809
chest_noise,excepted_endpoints,562
chest_noise,exceptions,11
chest_noise,hold_slack_ns,0.012602
chest_noise,max_delays_ns,7.917
chest_noise,period_ns,0.889
chest_noise,power_mw,38.8447
chest_noise,setup_slack_ns,0.021324
chest_noise,slot_lane_cycles,121664
chest_noise,synth_cells,48595
chest_noise,timed_endpoints,37574
chest_noise,wire_length_um,391089
