name,figure,value
meerkat_trr,bench_cycles,19874
meerkat_trr,bench_sample_rate_pct,100
meerkat_trr,cell_area_um2,2.56507e+06
meerkat_trr,core_area_um2,5.84371e+06
meerkat_trr,die_area_um2,5.95112e+06
meerkat_trr,excepted_endpoints,45020
meerkat_trr,exceptions,8
meerkat_trr,hold_slack_ns,0.063015
meerkat_trr,max_delays_ns,8
meerkat_trr,period_ns,8
meerkat_trr,power_mw,129.473
meerkat_trr,setup_slack_ns,1.01245
meerkat_trr,synth_cells,104771
meerkat_trr,timed_endpoints,136305
meerkat_trr,wire_length_um,6.59779e+06
meerkat_trr_eco1,bench_cycles,19874
meerkat_trr_eco1,bench_sample_rate_pct,100
meerkat_trr_eco1,cell_area_um2,2.56497e+06
meerkat_trr_eco1,core_area_um2,5.84371e+06
meerkat_trr_eco1,die_area_um2,5.95112e+06
meerkat_trr_eco1,excepted_endpoints,45022
meerkat_trr_eco1,exceptions,8
meerkat_trr_eco1,hold_slack_ns,0.063593
meerkat_trr_eco1,max_delays_ns,8
meerkat_trr_eco1,period_ns,8
meerkat_trr_eco1,power_mw,129.473
meerkat_trr_eco1,setup_slack_ns,1.01425
meerkat_trr_eco1,synth_cells,104582
meerkat_trr_eco1,timed_endpoints,136311
meerkat_trr_eco1,wire_length_um,6.59889e+06
