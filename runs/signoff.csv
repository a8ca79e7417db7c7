name,figure,value
body_demod,bench_body_cycles,9541
body_demod,bench_body_interval,9543
body_demod,bench_lanes,2
body_demod,body_latency_slack_cycles,229
body_demod,cell_area_um2,15681.9
body_demod,core_area_um2,36615.6
body_demod,die_area_um2,38323.2
body_demod,excepted_endpoints,384
body_demod,exceptions,12
body_demod,hold_slack_ns,0.009309
body_demod,max_delays_ns,0.9
body_demod,period_ns,0.91858
body_demod,power_mw,55.4911
body_demod,setup_slack_ns,0.018274
body_demod,synth_cells,88482
body_demod,timed_endpoints,79144
body_demod,wire_length_um,762401
