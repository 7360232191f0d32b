name,figure,value
ouzel_stch,bench_latency_cycles,25
ouzel_stch,bench_pixels_per_kcycle,620
ouzel_stch,bench_pt_latency_cycles,2
ouzel_stch,cell_area_um2,9220.28
ouzel_stch,core_area_um2,25609.5
ouzel_stch,die_area_um2,26315.7
ouzel_stch,die_aspect,1.40434
ouzel_stch,excepted_endpoints,2964
ouzel_stch,exceptions,18
ouzel_stch,hold_slack_ns,0.002722
ouzel_stch,max_delays_ns,5.889
ouzel_stch,period_ns,0.889
ouzel_stch,power_mw,92.1447
ouzel_stch,setup_slack_ns,0.00357
ouzel_stch,synth_cells,58162
ouzel_stch,timed_endpoints,38418
ouzel_stch,wire_length_um,431086
ouzel_top,bench_latency_cycles,25
ouzel_top,bench_pixels_per_kcycle,620
ouzel_top,bench_pt_latency_cycles,2
ouzel_top,cell_area_um2,76.72
ouzel_top,core_area_um2,29692.6
ouzel_top,die_area_um2,29835.6
ouzel_top,excepted_endpoints,8
ouzel_top,exceptions,18
ouzel_top,hold_slack_ns,0.029496
ouzel_top,max_delays_ns,5.889
ouzel_top,period_ns,0.889
ouzel_top,power_mw,92.682
ouzel_top,setup_slack_ns,0.037026
ouzel_top,synth_cells,0
ouzel_top,timed_endpoints,2022
ouzel_top,wire_length_um,5658.86
