name,figure,value
grk,bench_mbist_cycles,5150
grk,bench_update_cycles,15169
grk,cell_area_um2,1.23637e+06
grk,core_area_um2,4.07592e+06
grk,die_area_um2,4.16818e+06
grk,excepted_endpoints,16976
grk,exceptions,17
grk,hold_slack_ns,0.063473
grk,max_delays_ns,7.14
grk,multicycles,9
grk,period_ns,7.14
grk,power_mw,56.0036
grk,setup_slack_ns,0.308758
grk,synth_cells,64931
grk,timed_endpoints,100005
grk,wire_length_um,4.76164e+06
grk_supply_eco,bench_mbist_cycles,5150
grk_supply_eco,bench_update_cycles,15169
grk_supply_eco,cell_area_um2,1.22387e+06
grk_supply_eco,core_area_um2,4.11044e+06
grk_supply_eco,die_area_um2,4.20308e+06
grk_supply_eco,excepted_endpoints,16996
grk_supply_eco,exceptions,17
grk_supply_eco,hold_slack_ns,0.018006
grk_supply_eco,max_delays_ns,7.14
grk_supply_eco,multicycles,9
grk_supply_eco,period_ns,7.14
grk_supply_eco,power_mw,64.4423
grk_supply_eco,setup_slack_ns,0.322051
grk_supply_eco,synth_cells,66861
grk_supply_eco,timed_endpoints,99108
grk_supply_eco,wire_length_um,4.78085e+06
