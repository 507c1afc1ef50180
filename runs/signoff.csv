name,figure,value
vdec,bench_cycles,66922
vdec,bench_frame_cycles,2531
vdec,bench_lanes,1
vdec,cell_area_um2,584377
vdec,core_area_um2,3.77196e+06
vdec,die_area_um2,3.86242e+06
vdec,excepted_endpoints,1156
vdec,exceptions,7
vdec,hold_slack_ns,0.058141
vdec,lane_cycles,2531
vdec,max_delays_ns,28
vdec,period_ns,8.333
vdec,power_mw,26.4149
vdec,setup_slack_ns,0.654177
vdec,synth_cells,23178
vdec,timed_endpoints,29040
vdec,wire_length_um,2.73197e+06
