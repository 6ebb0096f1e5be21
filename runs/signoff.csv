name,figure,value
grk,bench_mbist_cycles,5150
grk,bench_update_cycles,15169
grk,cell_area_um2,1.22426e+06
grk,core_area_um2,4.11126e+06
grk,die_area_um2,4.20391e+06
grk,hold_slack_ns,0.050073
grk,period_ns,7.14
grk,power_mw,64.0307
grk,setup_slack_ns,0.405465
grk,synth_cells,67082
grk,wire_length_um,4.88384e+06
