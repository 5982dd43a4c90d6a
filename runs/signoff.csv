name,figure,value
panpipe_acq,bench_bins_per_core_cycle,1
panpipe_acq,bench_samples_per_core_cycle,1
panpipe_acq,bench_tmcc_latency_cycles,207
panpipe_acq,cell_area_um2,677930
panpipe_acq,core_area_um2,5.70654e+06
panpipe_acq,die_area_um2,5.75931e+06
panpipe_acq,excepted_endpoints,558
panpipe_acq,exceptions,35
panpipe_acq,hold_slack_ns,0.099957
panpipe_acq,max_delays_ns,55.379
panpipe_acq,period_ns,13.333
panpipe_acq,power_mw,117.722
panpipe_acq,setup_slack_ns,1.27939
panpipe_acq,synth_cells,35840
panpipe_acq,timed_endpoints,118702
panpipe_acq,wire_length_um,2.13415e+06
