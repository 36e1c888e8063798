name,figure,value
msc,bench_exposure_cycles,22764
msc,cell_area_um2,547127
msc,core_area_um2,5.44709e+06
msc,die_area_um2,5.54956e+06
msc,excepted_endpoints,19126
msc,exceptions,11
msc,hold_slack_ns,0.050414
msc,max_delays_ns,52
msc,period_ns,12
msc,power_mw,134.307
msc,setup_slack_ns,0.032259
msc,synth_cells,40334
msc,timed_endpoints,31685
msc,wire_length_um,2.9246e+06
msc_eco,bench_exposure_cycles,22746
msc_eco,cell_area_um2,549118
msc_eco,core_area_um2,5.44709e+06
msc_eco,die_area_um2,5.54956e+06
msc_eco,excepted_endpoints,19167
msc_eco,exceptions,11
msc_eco,hold_slack_ns,0.039841
msc_eco,max_delays_ns,52
msc_eco,period_ns,12
msc_eco,power_mw,134.925
msc_eco,setup_slack_ns,0.004526
msc_eco,synth_cells,40387
msc_eco,timed_endpoints,31812
msc_eco,wire_length_um,3.02034e+06
