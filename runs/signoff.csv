name,figure,value
body_demod,bench_body_cycles,9566
body_demod,bench_body_interval,9568
body_demod,bench_lanes,2
body_demod,body_latency_slack_cycles,204
body_demod,cell_area_um2,13428.8
body_demod,core_area_um2,30793
body_demod,die_area_um2,32360.6
body_demod,excepted_endpoints,407
body_demod,exceptions,14
body_demod,hold_slack_ns,0.002866
body_demod,max_delays_ns,0.8
body_demod,period_ns,0.91858
body_demod,power_mw,44.2208
body_demod,setup_slack_ns,0.025072
body_demod,sram_workload_power_mw,6.30334
body_demod,standard_cell_power_mw,20.1414
body_demod,synth_cells,64631
body_demod,timed_endpoints,72438
body_demod,wire_length_um,726490
body_demod_128x64,bench_body_cycles,9566
body_demod_128x64,bench_body_interval,9568
body_demod_128x64,bench_lanes,2
body_demod_128x64,body_latency_slack_cycles,204
body_demod_128x64,cell_area_um2,13621.5
body_demod_128x64,core_area_um2,30793
body_demod_128x64,die_area_um2,32360.6
body_demod_128x64,excepted_endpoints,407
body_demod_128x64,exceptions,14
body_demod_128x64,hold_slack_ns,0.004692
body_demod_128x64,max_delays_ns,0.8
body_demod_128x64,period_ns,0.91858
body_demod_128x64,power_mw,68.7533
body_demod_128x64,setup_slack_ns,0.029449
body_demod_128x64,sram_workload_power_mw,7.32556
body_demod_128x64,standard_cell_power_mw,20.2437
body_demod_128x64,synth_cells,64935
body_demod_128x64,timed_endpoints,73630
body_demod_128x64,wire_length_um,741997
body_demod_fast_grade,bench_body_cycles,9566
body_demod_fast_grade,bench_body_interval,9568
body_demod_fast_grade,bench_lanes,2
body_demod_fast_grade,body_latency_slack_cycles,204
body_demod_fast_grade,cell_area_um2,13428.8
body_demod_fast_grade,core_area_um2,30793
body_demod_fast_grade,die_area_um2,32360.6
body_demod_fast_grade,excepted_endpoints,407
body_demod_fast_grade,exceptions,14
body_demod_fast_grade,hold_slack_ns,0.002866
body_demod_fast_grade,max_delays_ns,0.8
body_demod_fast_grade,period_ns,0.82672
body_demod_fast_grade,power_mw,46.9795
body_demod_fast_grade,setup_slack_ns,0.015148
body_demod_fast_grade,synth_cells,64631
body_demod_fast_grade,timed_endpoints,72438
body_demod_fast_grade,wire_length_um,726490
body_demod_square,bench_body_cycles,9566
body_demod_square,bench_body_interval,9568
body_demod_square,bench_lanes,2
body_demod_square,body_latency_slack_cycles,204
body_demod_square,cell_area_um2,13475.9
body_demod_square,core_area_um2,30611
body_demod_square,die_area_um2,32141.3
body_demod_square,excepted_endpoints,407
body_demod_square,exceptions,14
body_demod_square,hold_slack_ns,0.004394
body_demod_square,max_delays_ns,0.8
body_demod_square,period_ns,0.91858
body_demod_square,power_mw,44.5359
body_demod_square,setup_slack_ns,0.030884
body_demod_square,sram_workload_power_mw,6.30408
body_demod_square,standard_cell_power_mw,20.4558
body_demod_square,synth_cells,64631
body_demod_square,timed_endpoints,72442
body_demod_square,wire_length_um,731266
