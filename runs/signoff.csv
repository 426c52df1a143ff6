name,figure,value
chest,bench_lanes,2
chest,bench_slot_cycles,59908
chest,cell_area_um2,7475.79
chest,core_area_um2,37927.9
chest,die_area_um2,38809
chest,excepted_endpoints,414
chest,exceptions,11
chest,hold_slack_ns,0.005714
chest,max_delays_ns,7.917
chest,period_ns,0.889
chest,power_mw,55.8414
chest,setup_slack_ns,0.036049
chest,slot_lane_cycles,119816
chest,synth_cells,43318
chest,timed_endpoints,35785
chest,wire_length_um,331523
