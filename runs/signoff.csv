name,figure,value
gridiron_zse,bench_drain_ns,81920
gridiron_zse,cell_area_um2,963612
gridiron_zse,core_area_um2,3.31939e+06
gridiron_zse,die_area_um2,3.45451e+06
gridiron_zse,excepted_endpoints,3497
gridiron_zse,exceptions,25
gridiron_zse,hold_slack_ns,0.055268
gridiron_zse,max_delays_ns,171.429
gridiron_zse,period_ns,7.143
gridiron_zse,power_mw,58.0416
gridiron_zse,setup_slack_ns,0.649218
gridiron_zse,synth_cells,43367
gridiron_zse,timed_endpoints,45820
gridiron_zse,wire_length_um,3.10415e+06
gridiron_zse_discard_flag,bench_drain_ns,81920
gridiron_zse_discard_flag,cell_area_um2,946184
gridiron_zse_discard_flag,core_area_um2,3.31939e+06
gridiron_zse_discard_flag,die_area_um2,3.45451e+06
gridiron_zse_discard_flag,excepted_endpoints,3497
gridiron_zse_discard_flag,exceptions,25
gridiron_zse_discard_flag,hold_slack_ns,0.060541
gridiron_zse_discard_flag,max_delays_ns,171.429
gridiron_zse_discard_flag,period_ns,7.143
gridiron_zse_discard_flag,power_mw,58.128
gridiron_zse_discard_flag,setup_slack_ns,0.330956
gridiron_zse_discard_flag,synth_cells,43250
gridiron_zse_discard_flag,timed_endpoints,45826
gridiron_zse_discard_flag,wire_length_um,3.05538e+06
gridiron_zse_eco,bench_drain_ns,81920
gridiron_zse_eco,cell_area_um2,948830
gridiron_zse_eco,core_area_um2,3.31939e+06
gridiron_zse_eco,die_area_um2,3.45451e+06
gridiron_zse_eco,excepted_endpoints,3497
gridiron_zse_eco,exceptions,25
gridiron_zse_eco,hold_slack_ns,0.008546
gridiron_zse_eco,max_delays_ns,171.429
gridiron_zse_eco,period_ns,7.143
gridiron_zse_eco,power_mw,57.8834
gridiron_zse_eco,setup_slack_ns,0.554795
gridiron_zse_eco,synth_cells,43332
gridiron_zse_eco,timed_endpoints,45820
gridiron_zse_eco,wire_length_um,3.10421e+06
