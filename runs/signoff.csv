name,figure,value
msc,bench_exposure_cycles,22764
msc,cell_area_um2,543085
msc,core_area_um2,5.44709e+06
msc,die_area_um2,5.54956e+06
msc,excepted_endpoints,19090
msc,exceptions,11
msc,hold_slack_ns,0.050456
msc,max_delays_ns,52
msc,period_ns,12
msc,power_mw,134.758
msc,setup_slack_ns,0.00805
msc,synth_cells,40215
msc,timed_endpoints,31614
msc,wire_length_um,2.90197e+06
