name,figure,value
body_demod,bench_body_cycles,9566
body_demod,bench_body_interval,9568
body_demod,bench_lanes,2
body_demod,body_latency_slack_cycles,204
body_demod,cell_area_um2,13616.6
body_demod,core_area_um2,31728.4
body_demod,die_area_um2,33319.4
body_demod,excepted_endpoints,384
body_demod,exceptions,12
body_demod,hold_slack_ns,0.003441
body_demod,max_delays_ns,0.9
body_demod,period_ns,0.91858
body_demod,power_mw,50.5015
body_demod,setup_slack_ns,0.023219
body_demod,synth_cells,72930
body_demod,timed_endpoints,69528
body_demod,wire_length_um,784573
body_demod_eco,bench_body_cycles,9566
body_demod_eco,bench_body_interval,9568
body_demod_eco,bench_lanes,2
body_demod_eco,body_latency_slack_cycles,204
body_demod_eco,cell_area_um2,13616.6
body_demod_eco,core_area_um2,31728.4
body_demod_eco,die_area_um2,33319.4
body_demod_eco,excepted_endpoints,643
body_demod_eco,exceptions,18
body_demod_eco,hold_slack_ns,0.00346
body_demod_eco,max_delays_ns,0.9
body_demod_eco,period_ns,0.91858
body_demod_eco,power_mw,50.5017
body_demod_eco,setup_slack_ns,0.02321
body_demod_eco,synth_cells,72971
body_demod_eco,timed_endpoints,69535
body_demod_eco,wire_length_um,784668
