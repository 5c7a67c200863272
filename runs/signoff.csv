name,figure,value
cgh,bench_cycles,1.58497e+06
cgh,bench_subframe_cycles,524288
cgh,cell_area_um2,23382
cgh,cell_power_mw,93.972
cgh,core_area_um2,74095.6
cgh,die_area_um2,75328
cgh,excepted_endpoints,366
cgh,exceptions,16
cgh,hold_slack_ns,0.003427
cgh,max_delays_ns,0.6896
cgh,period_ns,0.6896
cgh,power_mw,172.449
cgh,setup_slack_ns,0.019725
cgh,synth_cells,110523
cgh,timed_endpoints,168370
cgh,wire_length_um,770441
cgh_pair,bench_cycles,1.05349e+06
cgh_pair,bench_subframe_cycles,524288
cgh_pair,cell_area_um2,165.06
cgh_pair,core_area_um2,175235
cgh_pair,die_area_um2,175744
cgh_pair,excepted_endpoints,50
cgh_pair,exceptions,7
cgh_pair,hold_slack_ns,0.023722
cgh_pair,max_delays_ns,0.6896
cgh_pair,period_ns,0.6896
cgh_pair,power_mw,525.614
cgh_pair,setup_slack_ns,0.015807
cgh_pair,synth_cells,0
cgh_pair,timed_endpoints,3172
cgh_pair,wire_length_um,27900.4
