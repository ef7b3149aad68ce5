name,figure,value
velvetleaf,bench_lms_cycles,10038
velvetleaf,bench_lms_pass_end_ns,3.06608e+06
velvetleaf,bench_lms_pass_start_ns,2.95136e+06
velvetleaf,bench_max_trigger_latency_cycles,20
velvetleaf,bench_playback_end_ns,1.36839e+06
velvetleaf,bench_playback_start_ns,1.26315e+06
velvetleaf,bench_trigger_latency_cycles,20
velvetleaf,bench_vector_cycles,64
velvetleaf,cell_area_um2,720618
velvetleaf,core_area_um2,6.02381e+06
velvetleaf,die_area_um2,1.03603e+07
velvetleaf,excepted_endpoints,6452
velvetleaf,exceptions,15
velvetleaf,hold_slack_ns,0.033921
velvetleaf,max_delays_ns,61.428
velvetleaf,period_ns,11.428
velvetleaf,power_mw,56.3718
velvetleaf,setup_slack_ns,0.078457
velvetleaf,synth_cells,43162
velvetleaf,timed_endpoints,39413
velvetleaf,wire_length_um,4.07958e+06
