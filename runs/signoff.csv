name,figure,value
daf_assoc,bench_frame_cycles,3921
daf_assoc,cell_area_um2,7621.3
daf_assoc,core_area_um2,14010.8
daf_assoc,die_area_um2,14526.8
daf_assoc,excepted_endpoints,0
daf_assoc,exceptions,2
daf_assoc,hold_slack_ns,0.004378
daf_assoc,period_ns,1.0718
daf_assoc,power_mw,43.6245
daf_assoc,setup_slack_ns,0.002672
daf_assoc,synth_cells,37185
daf_assoc,timed_endpoints,42172
daf_assoc,wire_length_um,411338
daf_lane,bench_frame_cycles,3914
daf_lane,cell_area_um2,3236.31
daf_lane,core_area_um2,10842.9
daf_lane,die_area_um2,11320.6
daf_lane,excepted_endpoints,0
daf_lane,exceptions,2
daf_lane,hold_slack_ns,0.009391
daf_lane,period_ns,1.0718
daf_lane,power_mw,35.1195
daf_lane,setup_slack_ns,0.016694
daf_lane,synth_cells,23282
daf_lane,timed_endpoints,10520
daf_lane,wire_length_um,140694
daf_top,bench_frame_cycles,3921
daf_top,cell_area_um2,4435.67
daf_top,core_area_um2,132212
daf_top,die_area_um2,133809
daf_top,excepted_endpoints,597
daf_top,exceptions,21
daf_top,hold_slack_ns,0.003383
daf_top,max_delays_ns,13.5718
daf_top,period_ns,1.0718
daf_top,power_mw,211.161
daf_top,setup_slack_ns,0.014172
daf_top,synth_cells,23286
daf_top,timed_endpoints,24968
daf_top,wire_length_um,514770
