name,figure,value
body_demod,bench_body_cycles,9566
body_demod,bench_body_interval,9568
body_demod,bench_lanes,2
body_demod,body_latency_slack_cycles,204
body_demod,cell_area_um2,13256.4
body_demod,core_area_um2,30793
body_demod,die_area_um2,32360.6
body_demod,excepted_endpoints,407
body_demod,exceptions,14
body_demod,hold_slack_ns,0.002862
body_demod,max_delays_ns,0.8
body_demod,period_ns,0.91858
body_demod,power_mw,44.6053
body_demod,setup_slack_ns,0.016902
body_demod,sram_workload_power_mw,6.30372
body_demod,standard_cell_power_mw,20.5256
body_demod,synth_cells,64775
body_demod,timed_endpoints,72438
body_demod,wire_length_um,732839
body_demod_128x64,bench_body_cycles,9566
body_demod_128x64,bench_body_interval,9568
body_demod_128x64,bench_lanes,2
body_demod_128x64,body_latency_slack_cycles,204
body_demod_128x64,cell_area_um2,13477.5
body_demod_128x64,core_area_um2,30793
body_demod_128x64,die_area_um2,32360.6
body_demod_128x64,excepted_endpoints,407
body_demod_128x64,exceptions,14
body_demod_128x64,hold_slack_ns,0.003474
body_demod_128x64,max_delays_ns,0.8
body_demod_128x64,period_ns,0.91858
body_demod_128x64,power_mw,68.914
body_demod_128x64,setup_slack_ns,0.022554
body_demod_128x64,sram_workload_power_mw,7.33272
body_demod_128x64,standard_cell_power_mw,20.3973
body_demod_128x64,synth_cells,64080
body_demod_128x64,timed_endpoints,73638
body_demod_128x64,wire_length_um,750295
body_demod_fast_grade,bench_body_cycles,9566
body_demod_fast_grade,bench_body_interval,9568
body_demod_fast_grade,bench_lanes,2
body_demod_fast_grade,body_latency_slack_cycles,204
body_demod_fast_grade,cell_area_um2,13256.4
body_demod_fast_grade,core_area_um2,30793
body_demod_fast_grade,die_area_um2,32360.6
body_demod_fast_grade,excepted_endpoints,407
body_demod_fast_grade,exceptions,14
body_demod_fast_grade,hold_slack_ns,0.002862
body_demod_fast_grade,max_delays_ns,0.8
body_demod_fast_grade,period_ns,0.82672
body_demod_fast_grade,power_mw,47.4142
body_demod_fast_grade,setup_slack_ns,0.011793
body_demod_fast_grade,synth_cells,64775
body_demod_fast_grade,timed_endpoints,72438
body_demod_fast_grade,wire_length_um,732839
body_demod_square,bench_body_cycles,9566
body_demod_square,bench_body_interval,9568
body_demod_square,bench_lanes,2
body_demod_square,body_latency_slack_cycles,204
body_demod_square,cell_area_um2,13401.2
body_demod_square,core_area_um2,30611
body_demod_square,die_area_um2,32141.3
body_demod_square,excepted_endpoints,407
body_demod_square,exceptions,14
body_demod_square,hold_slack_ns,0.006415
body_demod_square,max_delays_ns,0.8
body_demod_square,period_ns,0.91858
body_demod_square,power_mw,44.8238
body_demod_square,setup_slack_ns,0.04134
body_demod_square,sram_workload_power_mw,6.30639
body_demod_square,standard_cell_power_mw,20.7414
body_demod_square,synth_cells,64775
body_demod_square,timed_endpoints,72442
body_demod_square,wire_length_um,743332
