name,figure,value
cgh_pair,bench_cycles,1.05349e+06
cgh_pair,bench_subframe_cycles,524288
cgh_pair,cell_area_um2,165.06
cgh_pair,core_area_um2,175235
cgh_pair,die_area_um2,175744
cgh_pair,excepted_endpoints,50
cgh_pair,exceptions,7
cgh_pair,hold_slack_ns,0.022947
cgh_pair,max_delays_ns,0.6896
cgh_pair,period_ns,0.6896
cgh_pair,power_mw,0.419296
cgh_pair,setup_slack_ns,0.014675
cgh_pair,synth_cells,0
cgh_pair,timed_endpoints,3172
cgh_pair,wire_length_um,28238.3
