name,figure,value
msc,bench_exposure_cycles,22764
msc,cell_area_um2,543226
msc,core_area_um2,5.44709e+06
msc,die_area_um2,5.54956e+06
msc,excepted_endpoints,19090
msc,exceptions,11
msc,hold_slack_ns,0.051658
msc,max_delays_ns,52
msc,period_ns,12
msc,power_mw,134.746
msc,setup_slack_ns,0.003539
msc,synth_cells,40215
msc,timed_endpoints,31614
msc,wire_length_um,2.89986e+06
msc_eco,bench_exposure_cycles,22746
msc_eco,cell_area_um2,545160
msc_eco,core_area_um2,5.44709e+06
msc_eco,die_area_um2,5.54956e+06
msc_eco,excepted_endpoints,19126
msc_eco,exceptions,11
msc_eco,hold_slack_ns,0.043447
msc_eco,max_delays_ns,52
msc_eco,period_ns,12
msc_eco,power_mw,135.244
msc_eco,setup_slack_ns,-0.211374
msc_eco,synth_cells,40293
msc_eco,timed_endpoints,31734
msc_eco,wire_length_um,2.96525e+06
