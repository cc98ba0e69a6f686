name,figure,value
dracaena_acq,bench_step_cycles,11701
dracaena_acq,cell_area_um2,793402
dracaena_acq,core_area_um2,7.84023e+06
dracaena_acq,die_area_um2,7.96254e+06
dracaena_acq,excepted_endpoints,316
dracaena_acq,exceptions,16
dracaena_acq,hold_slack_ns,0.079944
dracaena_acq,max_delays_ns,12.218
dracaena_acq,period_ns,12.218
dracaena_acq,power_mw,184.935
dracaena_acq,setup_slack_ns,0.158035
dracaena_acq,synth_cells,75301
dracaena_acq,timed_endpoints,46446
dracaena_acq,wire_length_um,4.70491e+06
dracaena_acq-eco1,bench_step_cycles,11701
dracaena_acq-eco1,cell_area_um2,793630
dracaena_acq-eco1,core_area_um2,7.84023e+06
dracaena_acq-eco1,die_area_um2,7.96254e+06
dracaena_acq-eco1,excepted_endpoints,316
dracaena_acq-eco1,exceptions,16
dracaena_acq-eco1,hold_slack_ns,0.079944
dracaena_acq-eco1,max_delays_ns,12.218
dracaena_acq-eco1,period_ns,12.218
dracaena_acq-eco1,power_mw,184.942
dracaena_acq-eco1,setup_slack_ns,0.150206
dracaena_acq-eco1,synth_cells,75638
dracaena_acq-eco1,timed_endpoints,46451
dracaena_acq-eco1,wire_length_um,4.70783e+06
