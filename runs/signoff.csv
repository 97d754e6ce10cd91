name,figure,value
osu_xc,bench_egress_frame_cycles,24
osu_xc,bench_lost_frames,0
osu_xc,bench_steady_end_ns,14084.5
osu_xc,bench_steady_start_ns,10084.5
osu_xc,cell_area_um2,10826.9
osu_xc,core_area_um2,58764.5
osu_xc,die_area_um2,60948.2
osu_xc,excepted_endpoints,172
osu_xc,exceptions,8
osu_xc,hold_slack_ns,0.001525
osu_xc,max_delays_ns,1
osu_xc,period_ns,1
osu_xc,power_mw,167.538
osu_xc,setup_slack_ns,-0.013896
osu_xc,synth_cells,63632
osu_xc,timed_endpoints,57347
osu_xc,wire_length_um,910539
