name,figure,value
daf_lane,bench_frame_cycles,3925
daf_lane,cell_area_um2,3221.73
daf_lane,core_area_um2,10842.9
daf_lane,die_area_um2,11320.6
daf_lane,excepted_endpoints,0
daf_lane,exceptions,2
daf_lane,hold_slack_ns,0.007748
daf_lane,period_ns,1.0718
daf_lane,power_mw,35.7541
daf_lane,setup_slack_ns,0.010418
daf_lane,synth_cells,23282
daf_lane,timed_endpoints,10520
daf_lane,wire_length_um,140077
