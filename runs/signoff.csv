name,figure,value
body_demod,bench_body_cycles,9566
body_demod,bench_body_interval,9568
body_demod,bench_lanes,2
body_demod,body_latency_slack_cycles,204
body_demod,cell_area_um2,13536.7
body_demod,core_area_um2,31728.4
body_demod,die_area_um2,33319.4
body_demod,excepted_endpoints,384
body_demod,exceptions,12
body_demod,hold_slack_ns,0.009232
body_demod,max_delays_ns,0.9
body_demod,period_ns,0.91858
body_demod,power_mw,49.9228
body_demod,setup_slack_ns,0.020539
body_demod,synth_cells,72930
body_demod,timed_endpoints,69160
body_demod,wire_length_um,803655
