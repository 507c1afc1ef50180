name,figure,value
vdec,bench_cycles,49220
vdec,bench_frame_cycles,1304
vdec,bench_lanes,2
vdec,cell_area_um2,594985
vdec,core_area_um2,4.08763e+06
vdec,die_area_um2,4.18177e+06
vdec,excepted_endpoints,1342
vdec,exceptions,7
vdec,hold_slack_ns,0.072141
vdec,lane_cycles,2608
vdec,max_delays_ns,28
vdec,period_ns,8.333
vdec,power_mw,23.5929
vdec,setup_slack_ns,0.383682
vdec,synth_cells,20437
vdec,timed_endpoints,33378
vdec,wire_length_um,2.97057e+06
vdec_130,bench_cycles,49220
vdec_130,bench_frame_cycles,1304
vdec_130,bench_lanes,2
vdec_130,cell_area_um2,597319
vdec_130,core_area_um2,4.08763e+06
vdec_130,die_area_um2,4.18177e+06
vdec_130,excepted_endpoints,1342
vdec_130,exceptions,7
vdec_130,hold_slack_ns,0.07342
vdec_130,lane_cycles,2608
vdec_130,max_delays_ns,28
vdec_130,period_ns,7.692
vdec_130,power_mw,26.0408
vdec_130,setup_slack_ns,0.123245
vdec_130,synth_cells,20487
vdec_130,timed_endpoints,33378
vdec_130,wire_length_um,3.0118e+06
vdec_b,bench_cycles,49220
vdec_b,bench_frame_cycles,1304
vdec_b,bench_lanes,2
vdec_b,cell_area_um2,594985
vdec_b,core_area_um2,4.08763e+06
vdec_b,die_area_um2,4.18177e+06
vdec_b,excepted_endpoints,1342
vdec_b,exceptions,7
vdec_b,hold_slack_ns,0.052141
vdec_b,lane_cycles,2608
vdec_b,max_delays_ns,28
vdec_b,period_ns,8.333
vdec_b,power_mw,23.5929
vdec_b,setup_slack_ns,0.383682
vdec_b,synth_cells,20437
vdec_b,timed_endpoints,33378
vdec_b,wire_length_um,2.97057e+06
vdec_square,bench_cycles,49220
vdec_square,bench_frame_cycles,1304
vdec_square,bench_lanes,2
vdec_square,cell_area_um2,593409
vdec_square,core_area_um2,4.08472e+06
vdec_square,die_area_um2,4.17176e+06
vdec_square,die_aspect,0.997565
vdec_square,excepted_endpoints,1342
vdec_square,exceptions,7
vdec_square,hold_slack_ns,0.022559
vdec_square,lane_cycles,2608
vdec_square,max_delays_ns,28
vdec_square,period_ns,8.333
vdec_square,power_mw,23.9532
vdec_square,setup_slack_ns,0.786969
vdec_square,synth_cells,20437
vdec_square,timed_endpoints,33378
vdec_square,wire_length_um,3.17608e+06
