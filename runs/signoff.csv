name,figure,value
panpipe_acq,bench_acquisition_to_ns,2.6307e+07
panpipe_acq,bench_bins_per_core_cycle,1
panpipe_acq,bench_samples_per_core_cycle,1
panpipe_acq,bench_standby_from_ns,280275
panpipe_acq,bench_standby_to_ns,1.28828e+06
panpipe_acq,bench_tmcc_latency_cycles,208
panpipe_acq,cell_area_um2,680598
panpipe_acq,core_area_um2,5.70654e+06
panpipe_acq,die_area_um2,5.75931e+06
panpipe_acq,excepted_endpoints,541
panpipe_acq,exceptions,36
panpipe_acq,hold_slack_ns,0.100248
panpipe_acq,max_delays_ns,75.712
panpipe_acq,period_ns,13.333
panpipe_acq,power_mw,104.532
panpipe_acq,setup_slack_ns,3.39889
panpipe_acq,synth_cells,35894
panpipe_acq,timed_endpoints,117513
panpipe_acq,wire_length_um,2.14347e+06
panpipe_acq_fast,bench_acquisition_to_ns,2.63061e+07
panpipe_acq_fast,bench_bins_per_core_cycle,1
panpipe_acq_fast,bench_samples_per_core_cycle,1
panpipe_acq_fast,bench_standby_from_ns,274442
panpipe_acq_fast,bench_standby_to_ns,1.28244e+06
panpipe_acq_fast,bench_tmcc_latency_cycles,208
panpipe_acq_fast,cell_area_um2,680598
panpipe_acq_fast,core_area_um2,5.70654e+06
panpipe_acq_fast,die_area_um2,5.75931e+06
panpipe_acq_fast,excepted_endpoints,541
panpipe_acq_fast,exceptions,36
panpipe_acq_fast,hold_slack_ns,0.100248
panpipe_acq_fast,max_delays_ns,76.729
panpipe_acq_fast,period_ns,10.254
panpipe_acq_fast,power_mw,133.398
panpipe_acq_fast,setup_slack_ns,0.409894
panpipe_acq_fast,synth_cells,35894
panpipe_acq_fast,timed_endpoints,117513
panpipe_acq_fast,wire_length_um,2.14347e+06
panpipe_acq_standby,bench_acquisition_to_ns,2.6307e+07
panpipe_acq_standby,bench_bins_per_core_cycle,1
panpipe_acq_standby,bench_samples_per_core_cycle,1
panpipe_acq_standby,bench_standby_from_ns,280275
panpipe_acq_standby,bench_standby_to_ns,1.28828e+06
panpipe_acq_standby,bench_tmcc_latency_cycles,208
panpipe_acq_standby,cell_area_um2,680598
panpipe_acq_standby,core_area_um2,5.70654e+06
panpipe_acq_standby,die_area_um2,5.75931e+06
panpipe_acq_standby,excepted_endpoints,541
panpipe_acq_standby,exceptions,36
panpipe_acq_standby,hold_slack_ns,0.100248
panpipe_acq_standby,max_delays_ns,75.712
panpipe_acq_standby,period_ns,13.333
panpipe_acq_standby,power_mw,6.30701
panpipe_acq_standby,setup_slack_ns,3.39889
panpipe_acq_standby,synth_cells,35894
panpipe_acq_standby,timed_endpoints,117513
panpipe_acq_standby,wire_length_um,2.14347e+06
