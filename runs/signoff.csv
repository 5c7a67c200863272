name,figure,value
cgh,bench_cycles,1.58497e+06
cgh,bench_subframe_cycles,524288
cgh,cell_area_um2,23469.5
cgh,cell_power_mw,95.0937
cgh,core_area_um2,74095.6
cgh,die_area_um2,75328
cgh,excepted_endpoints,366
cgh,exceptions,16
cgh,hold_slack_ns,0.003022
cgh,max_delays_ns,0.6896
cgh,period_ns,0.6896
cgh,power_mw,173.577
cgh,setup_slack_ns,0.050435
cgh,synth_cells,110352
cgh,timed_endpoints,167804
cgh,wire_length_um,764285
cgh_pair,bench_cycles,1.05349e+06
cgh_pair,bench_subframe_cycles,524288
cgh_pair,cell_area_um2,165.06
cgh_pair,core_area_um2,175235
cgh_pair,die_area_um2,175744
cgh_pair,excepted_endpoints,50
cgh_pair,exceptions,7
cgh_pair,hold_slack_ns,0.024618
cgh_pair,max_delays_ns,0.6896
cgh_pair,period_ns,0.6896
cgh_pair,power_mw,525.615
cgh_pair,setup_slack_ns,0.037225
cgh_pair,synth_cells,0
cgh_pair,timed_endpoints,3172
cgh_pair,wire_length_um,27900.6
