name,figure,value
blondin_sr,bench_cycles_per_input_pixel,8
blondin_sr,bench_cycles_per_output_pixel,2
blondin_sr,bench_output_line_lag,3.4509
blondin_sr,cell_area_um2,7338.68
blondin_sr,core_area_um2,71530.1
blondin_sr,die_area_um2,73883.5
blondin_sr,excepted_endpoints,388
blondin_sr,exceptions,12
blondin_sr,hold_slack_ns,0.013635
blondin_sr,max_delays_ns,0.84175
blondin_sr,period_ns,0.84175
blondin_sr,power_mw,32.7517
blondin_sr,setup_slack_ns,0.174593
blondin_sr,standard_cell_power_mw,12.3638
blondin_sr,synth_cells,39157
blondin_sr,timed_endpoints,39396
blondin_sr,wire_length_um,291656
blondin_sr_eco,bench_cycles_per_input_pixel,8
blondin_sr_eco,bench_cycles_per_output_pixel,2
blondin_sr_eco,bench_output_line_lag,3.4509
blondin_sr_eco,cell_area_um2,7268.06
blondin_sr_eco,core_area_um2,71530.1
blondin_sr_eco,die_area_um2,73883.5
blondin_sr_eco,excepted_endpoints,388
blondin_sr_eco,exceptions,12
blondin_sr_eco,hold_slack_ns,0.014304
blondin_sr_eco,max_delays_ns,0.84175
blondin_sr_eco,period_ns,0.84175
blondin_sr_eco,power_mw,32.8848
blondin_sr_eco,setup_slack_ns,0.066425
blondin_sr_eco,standard_cell_power_mw,12.5242
blondin_sr_eco,synth_cells,38411
blondin_sr_eco,timed_endpoints,39276
blondin_sr_eco,wire_length_um,301955
blondin_sr_fast,bench_cycles_per_input_pixel,8
blondin_sr_fast,bench_cycles_per_output_pixel,2
blondin_sr_fast,bench_output_line_lag,3.4509
blondin_sr_fast,cell_area_um2,7338.68
blondin_sr_fast,core_area_um2,71530.1
blondin_sr_fast,die_area_um2,73883.5
blondin_sr_fast,excepted_endpoints,388
blondin_sr_fast,exceptions,12
blondin_sr_fast,hold_slack_ns,0.013635
blondin_sr_fast,max_delays_ns,0.70146
blondin_sr_fast,period_ns,0.70146
blondin_sr_fast,power_mw,35.1257
blondin_sr_fast,setup_slack_ns,0.034303
blondin_sr_fast,synth_cells,39157
blondin_sr_fast,timed_endpoints,39396
blondin_sr_fast,wire_length_um,291656
