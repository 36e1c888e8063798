name,figure,value
msc,bench_exposure_cycles,22764
msc,cell_area_um2,543036
msc,core_area_um2,5.44709e+06
msc,die_area_um2,5.54956e+06
msc,excepted_endpoints,19090
msc,exceptions,11
msc,hold_slack_ns,0.050564
msc,max_delays_ns,52
msc,period_ns,12
msc,power_mw,134.738
msc,setup_slack_ns,0.008912
msc,synth_cells,40215
msc,timed_endpoints,31614
msc,wire_length_um,2.89959e+06
