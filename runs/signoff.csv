name,figure,value
bp_core,bench_idle_cycles,0
bp_core,bench_release_latency,9
bp_core,bench_tuple_cycles,1280
bp_core,cell_area_um2,931321
bp_core,core_area_um2,4.4669e+06
bp_core,die_area_um2,4.47048e+06
bp_core,excepted_endpoints,0
bp_core,exceptions,5
bp_core,hold_slack_ns,-0.057044
bp_core,period_ns,10
bp_core,power_mw,62.6354
bp_core,setup_slack_ns,-0.461426
bp_core,synth_cells,44892
bp_core,timed_endpoints,27472
bp_core,wire_length_um,5.21487e+06
