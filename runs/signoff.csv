name,figure,value
osu_xc,bench_egress_frame_cycles,24
osu_xc,bench_lost_frames,0
osu_xc,bench_steady_end_ns,13966.5
osu_xc,bench_steady_start_ns,9966.5
osu_xc,cell_area_um2,12075.3
osu_xc,core_area_um2,58764.5
osu_xc,die_area_um2,60948.2
osu_xc,excepted_endpoints,180
osu_xc,exceptions,8
osu_xc,hold_slack_ns,0.005019
osu_xc,max_delays_ns,1
osu_xc,period_ns,1
osu_xc,power_mw,171.501
osu_xc,setup_slack_ns,0.00027
osu_xc,synth_cells,69464
osu_xc,timed_endpoints,61304
osu_xc,wire_length_um,963451
osu_xc_eco,bench_egress_frame_cycles,24
osu_xc_eco,bench_lost_frames,0
osu_xc_eco,bench_steady_end_ns,13966.5
osu_xc_eco,bench_steady_start_ns,9966.5
osu_xc_eco,cell_area_um2,11301.1
osu_xc_eco,core_area_um2,58764.5
osu_xc_eco,die_area_um2,60948.2
osu_xc_eco,excepted_endpoints,180
osu_xc_eco,exceptions,8
osu_xc_eco,hold_slack_ns,0.003714
osu_xc_eco,max_delays_ns,1
osu_xc_eco,period_ns,1
osu_xc_eco,power_mw,169.226
osu_xc_eco,setup_slack_ns,0.002035
osu_xc_eco,synth_cells,64613
osu_xc_eco,timed_endpoints,58164
osu_xc_eco,wire_length_um,907545
