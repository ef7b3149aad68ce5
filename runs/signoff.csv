name,figure,value
velvetleaf,bench_lms_cycles,10038
velvetleaf,bench_lms_pass_end_ns,3.06608e+06
velvetleaf,bench_lms_pass_start_ns,2.95136e+06
velvetleaf,bench_max_trigger_latency_cycles,20
velvetleaf,bench_playback_end_ns,1.36839e+06
velvetleaf,bench_playback_start_ns,1.26315e+06
velvetleaf,bench_trigger_latency_cycles,20
velvetleaf,bench_vector_cycles,64
velvetleaf,cell_area_um2,723663
velvetleaf,core_area_um2,6.02381e+06
velvetleaf,die_area_um2,1.03603e+07
velvetleaf,excepted_endpoints,6402
velvetleaf,exceptions,16
velvetleaf,hold_slack_ns,0.041297
velvetleaf,max_delays_ns,61.428
velvetleaf,period_ns,11.428
velvetleaf,power_mw,56.6453
velvetleaf,setup_slack_ns,0.255277
velvetleaf,synth_cells,43479
velvetleaf,timed_endpoints,40137
velvetleaf,wire_length_um,4.14749e+06
velvetleaf_100,bench_lms_cycles,10038
velvetleaf_100,bench_lms_pass_end_ns,3.03929e+06
velvetleaf_100,bench_lms_pass_start_ns,2.93891e+06
velvetleaf_100,bench_max_trigger_latency_cycles,20
velvetleaf_100,bench_playback_end_ns,1.35521e+06
velvetleaf_100,bench_playback_start_ns,1.26312e+06
velvetleaf_100,bench_trigger_latency_cycles,20
velvetleaf_100,bench_vector_cycles,64
velvetleaf_100,cell_area_um2,723663
velvetleaf_100,core_area_um2,6.02381e+06
velvetleaf_100,die_area_um2,1.03603e+07
velvetleaf_100,excepted_endpoints,6418
velvetleaf_100,exceptions,18
velvetleaf_100,hold_slack_ns,0.041297
velvetleaf_100,max_delays_ns,60
velvetleaf_100,multicycles,3
velvetleaf_100,period_ns,10
velvetleaf_100,power_mw,64.6917
velvetleaf_100,setup_slack_ns,-0.201808
velvetleaf_100,synth_cells,43479
velvetleaf_100,timed_endpoints,40137
velvetleaf_100,wire_length_um,4.14749e+06
velvetleaf_1k,bench_lms_cycles,10038
velvetleaf_1k,bench_lms_pass_end_ns,3.06608e+06
velvetleaf_1k,bench_lms_pass_start_ns,2.95136e+06
velvetleaf_1k,bench_max_trigger_latency_cycles,20
velvetleaf_1k,bench_playback_end_ns,1.36839e+06
velvetleaf_1k,bench_playback_start_ns,1.26315e+06
velvetleaf_1k,bench_trigger_latency_cycles,20
velvetleaf_1k,bench_vector_cycles,64
velvetleaf_1k,cell_area_um2,709095
velvetleaf_1k,core_area_um2,4.30823e+06
velvetleaf_1k,die_area_um2,8.1095e+06
velvetleaf_1k,excepted_endpoints,6518
velvetleaf_1k,exceptions,16
velvetleaf_1k,hold_slack_ns,0.03681
velvetleaf_1k,max_delays_ns,61.428
velvetleaf_1k,period_ns,11.428
velvetleaf_1k,power_mw,56.0689
velvetleaf_1k,setup_slack_ns,0.183243
velvetleaf_1k,synth_cells,43631
velvetleaf_1k,timed_endpoints,40017
velvetleaf_1k,wire_length_um,4.03873e+06
