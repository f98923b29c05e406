name,figure,value
fdn_core,bench_slot_cycles,144
fdn_core,cell_area_um2,1.23939e+06
fdn_core,core_area_um2,1.01934e+07
fdn_core,die_area_um2,1.02264e+07
fdn_core,excepted_endpoints,6448
fdn_core,exceptions,18
fdn_core,hold_slack_ns,0.031674
fdn_core,max_delays_ns,11.6
fdn_core,multicycles,3
fdn_core,period_ns,11.625
fdn_core,power_mw,50.478
fdn_core,setup_slack_ns,0.110352
fdn_core,synth_cells,112566
fdn_core,timed_endpoints,64908
fdn_core,wire_length_um,5.14438e+06
