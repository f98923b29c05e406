name,figure,value
fdn_core,bench_slot_cycles,144
fdn_core,cell_area_um2,1.2871e+06
fdn_core,core_area_um2,1.01934e+07
fdn_core,die_area_um2,1.02264e+07
fdn_core,excepted_endpoints,6444
fdn_core,exceptions,18
fdn_core,hold_slack_ns,0.060816
fdn_core,max_delays_ns,11.6
fdn_core,multicycles,3
fdn_core,period_ns,11.625
fdn_core,power_mw,30.5558
fdn_core,setup_slack_ns,-0.008758
fdn_core,synth_cells,113448
fdn_core,timed_endpoints,65903
fdn_core,wire_length_um,5.25268e+06
fdn_core_eco1,bench_slot_cycles,144
fdn_core_eco1,cell_area_um2,1.2416e+06
fdn_core_eco1,core_area_um2,1.01934e+07
fdn_core_eco1,die_area_um2,1.02264e+07
fdn_core_eco1,excepted_endpoints,6480
fdn_core_eco1,exceptions,18
fdn_core_eco1,hold_slack_ns,0.031673
fdn_core_eco1,max_delays_ns,11.6
fdn_core_eco1,multicycles,3
fdn_core_eco1,period_ns,11.625
fdn_core_eco1,power_mw,50.5266
fdn_core_eco1,setup_slack_ns,0.110352
fdn_core_eco1,synth_cells,112549
fdn_core_eco1,timed_endpoints,65004
fdn_core_eco1,wire_length_um,5.16283e+06
