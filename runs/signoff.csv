name,figure,value
berthoudpass,bench_idle_cycles,0
berthoudpass,bench_release_latency,9
berthoudpass,bench_tuple_cycles,1280
berthoudpass,cell_area_um2,301597
berthoudpass,core_area_um2,7.24428e+06
berthoudpass,die_area_um2,1.15756e+07
berthoudpass,excepted_endpoints,1666
berthoudpass,exceptions,20
berthoudpass,hold_slack_ns,0.095677
berthoudpass,max_delays_ns,80
berthoudpass,period_ns,10
berthoudpass,power_mw,144.792
berthoudpass,setup_slack_ns,0.510417
berthoudpass,synth_cells,9700
berthoudpass,timed_endpoints,12144
berthoudpass,wire_length_um,1.02461e+06
bp_core,cell_area_um2,954322
bp_core,core_area_um2,4.4669e+06
bp_core,die_area_um2,4.47048e+06
bp_core,excepted_endpoints,0
bp_core,exceptions,5
bp_core,hold_slack_ns,0.123744
bp_core,period_ns,10
bp_core,power_mw,63.1439
bp_core,setup_slack_ns,0.096125
bp_core,synth_cells,44892
bp_core,timed_endpoints,27472
bp_core,wire_length_um,5.22627e+06
