name,figure,value
vdec,bench_cycles,66714
vdec,bench_frame_cycles,2433
vdec,bench_lanes,1
vdec,cell_area_um2,550669
vdec,core_area_um2,3.70747e+06
vdec,die_area_um2,3.79715e+06
vdec,excepted_endpoints,1260
vdec,exceptions,7
vdec,hold_slack_ns,0.036607
vdec,lane_cycles,2433
vdec,max_delays_ns,28
vdec,period_ns,8.333
vdec,power_mw,27.8662
vdec,setup_slack_ns,0.273026
vdec,synth_cells,22026
vdec,timed_endpoints,27022
vdec,wire_length_um,2.64399e+06
vdec_b,bench_cycles,66714
vdec_b,bench_frame_cycles,2433
vdec_b,bench_lanes,1
vdec_b,cell_area_um2,551189
vdec_b,core_area_um2,3.70747e+06
vdec_b,die_area_um2,3.79715e+06
vdec_b,excepted_endpoints,1260
vdec_b,exceptions,7
vdec_b,hold_slack_ns,0.065443
vdec_b,lane_cycles,2433
vdec_b,max_delays_ns,28
vdec_b,period_ns,8.333
vdec_b,power_mw,27.8691
vdec_b,setup_slack_ns,0.285242
vdec_b,synth_cells,22026
vdec_b,timed_endpoints,27022
vdec_b,wire_length_um,2.64476e+06
