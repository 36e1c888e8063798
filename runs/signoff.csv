name,figure,value
msc,bench_exposure_cycles,22764
msc,cell_area_um2,525089
msc,core_area_um2,5.51834e+06
msc,die_area_um2,5.62147e+06
msc,excepted_endpoints,19124
msc,exceptions,11
msc,hold_slack_ns,-0.020384
msc,max_delays_ns,52
msc,period_ns,12
msc,power_mw,130.228
msc,setup_slack_ns,0.002142
msc,synth_cells,48215
msc,timed_endpoints,31446
msc,wire_length_um,3.08523e+06
