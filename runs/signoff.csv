name,figure,value
meerkat_trr,bench_cycles,20339
meerkat_trr,bench_sample_rate_pct,100
meerkat_trr,cell_area_um2,2.56638e+06
meerkat_trr,core_area_um2,5.84371e+06
meerkat_trr,die_area_um2,5.95112e+06
meerkat_trr,energy_pj_per_cycle,724.784
meerkat_trr,excepted_endpoints,46130
meerkat_trr,exceptions,8
meerkat_trr,hold_slack_ns,0.094657
meerkat_trr,max_delays_ns,6.6
meerkat_trr,period_ns,6.6
meerkat_trr,power_mw,109.816
meerkat_trr,setup_slack_ns,0.227889
meerkat_trr,synth_cells,105456
meerkat_trr,timed_endpoints,141671
meerkat_trr,wire_length_um,7.18548e+06
