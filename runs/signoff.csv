name,figure,value
body_demod,bench_body_cycles,9566
body_demod,bench_body_interval,9568
body_demod,bench_lanes,2
body_demod,body_latency_slack_cycles,204
body_demod,cell_area_um2,12968.2
body_demod,core_area_um2,30793
body_demod,die_area_um2,32360.6
body_demod,excepted_endpoints,429
body_demod,exceptions,14
body_demod,hold_slack_ns,0.00327
body_demod,max_delays_ns,0.9
body_demod,period_ns,0.91858
body_demod,power_mw,44.8205
body_demod,setup_slack_ns,0.016621
body_demod,standard_cell_power_mw,20.4831
body_demod,synth_cells,63260
body_demod,timed_endpoints,72406
body_demod,wire_length_um,736144
