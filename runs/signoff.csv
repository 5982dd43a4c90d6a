name,figure,value
panpipe_acq,bench_acquisition_to_ns,2.63058e+07
panpipe_acq,bench_bins_per_core_cycle,1
panpipe_acq,bench_samples_per_core_cycle,1
panpipe_acq,bench_standby_from_ns,278983
panpipe_acq,bench_standby_to_ns,1.28698e+06
panpipe_acq,bench_tmcc_latency_cycles,207
panpipe_acq,cell_area_um2,675062
panpipe_acq,core_area_um2,5.70654e+06
panpipe_acq,die_area_um2,5.75931e+06
panpipe_acq,excepted_endpoints,576
panpipe_acq,exceptions,35
panpipe_acq,hold_slack_ns,0.098792
panpipe_acq,max_delays_ns,55.379
panpipe_acq,period_ns,13.333
panpipe_acq,power_mw,104.216
panpipe_acq,setup_slack_ns,1.26285
panpipe_acq,synth_cells,35918
panpipe_acq,timed_endpoints,117482
panpipe_acq,wire_length_um,2.1432e+06
panpipe_acq_standby,bench_acquisition_to_ns,2.63058e+07
panpipe_acq_standby,bench_bins_per_core_cycle,1
panpipe_acq_standby,bench_samples_per_core_cycle,1
panpipe_acq_standby,bench_standby_from_ns,278983
panpipe_acq_standby,bench_standby_to_ns,1.28698e+06
panpipe_acq_standby,bench_tmcc_latency_cycles,207
panpipe_acq_standby,cell_area_um2,675062
panpipe_acq_standby,core_area_um2,5.70654e+06
panpipe_acq_standby,die_area_um2,5.75931e+06
panpipe_acq_standby,excepted_endpoints,576
panpipe_acq_standby,exceptions,35
panpipe_acq_standby,hold_slack_ns,0.098792
panpipe_acq_standby,max_delays_ns,55.379
panpipe_acq_standby,period_ns,13.333
panpipe_acq_standby,power_mw,6.18887
panpipe_acq_standby,setup_slack_ns,1.26285
panpipe_acq_standby,synth_cells,35918
panpipe_acq_standby,timed_endpoints,117482
panpipe_acq_standby,wire_length_um,2.1432e+06
