name,figure,value
nunki_clv,bench_cycles_per_site,4284
nunki_clv,bench_link_read_cycles,4
nunki_clv,bench_link_read_cycles_bank0,4
nunki_clv,bench_link_read_cycles_bank1,4
nunki_clv,bench_multipliers,2
nunki_clv,bench_pivot_loop_cycles,14
nunki_clv,bench_pivot_loop_cycles_row0,14
nunki_clv,bench_pivot_loop_cycles_row1,14
nunki_clv,bench_pivot_loop_cycles_row2,14
nunki_clv,bench_pivot_loop_cycles_row3,14
nunki_clv,bench_pivot_loop_cycles_row4,14
nunki_clv,bench_pivot_loop_cycles_row5,9
nunki_clv,bench_steady_from_ns,22389
nunki_clv,bench_steady_to_ns,60466
nunki_clv,cell_area_um2,12559.8
nunki_clv,core_area_um2,45827
nunki_clv,die_area_um2,47745.7
nunki_clv,excepted_endpoints,1444
nunki_clv,exceptions,15
nunki_clv,hold_slack_ns,0.007093
nunki_clv,max_delays_ns,13.333
nunki_clv,period_ns,1.111
nunki_clv,power_mw,63.8061
nunki_clv,setup_slack_ns,0.046552
nunki_clv,site_multiplier_cycles,8568
nunki_clv,synth_cells,68429
nunki_clv,timed_endpoints,87490
nunki_clv,wire_length_um,825095
nunki_clv_m4,bench_cycles_per_site,2457
nunki_clv_m4,bench_link_read_cycles,4
nunki_clv_m4,bench_link_read_cycles_bank0,4
nunki_clv_m4,bench_link_read_cycles_bank1,4
nunki_clv_m4,bench_multipliers,4
nunki_clv_m4,bench_pivot_loop_cycles,14
nunki_clv_m4,bench_pivot_loop_cycles_row0,14
nunki_clv_m4,bench_pivot_loop_cycles_row1,14
nunki_clv_m4,bench_pivot_loop_cycles_row2,14
nunki_clv_m4,bench_pivot_loop_cycles_row3,14
nunki_clv_m4,bench_pivot_loop_cycles_row4,14
nunki_clv_m4,bench_pivot_loop_cycles_row5,9
nunki_clv_m4,bench_steady_from_ns,14137
nunki_clv_m4,bench_steady_to_ns,35970
nunki_clv_m4,cell_area_um2,13826.5
nunki_clv_m4,core_area_um2,48130.7
nunki_clv_m4,die_area_um2,50096.3
nunki_clv_m4,excepted_endpoints,1444
nunki_clv_m4,exceptions,15
nunki_clv_m4,hold_slack_ns,0.007142
nunki_clv_m4,max_delays_ns,13.333
nunki_clv_m4,period_ns,1.111
nunki_clv_m4,power_mw,72.1668
nunki_clv_m4,setup_slack_ns,0.031338
nunki_clv_m4,site_multiplier_cycles,9828
nunki_clv_m4,synth_cells,76308
nunki_clv_m4,timed_endpoints,94410
nunki_clv_m4,wire_length_um,916060
nunki_clv_m4_1ghz,bench_cycles_per_site,2457
nunki_clv_m4_1ghz,bench_link_read_cycles,4
nunki_clv_m4_1ghz,bench_link_read_cycles_bank0,4
nunki_clv_m4_1ghz,bench_link_read_cycles_bank1,4
nunki_clv_m4_1ghz,bench_multipliers,4
nunki_clv_m4_1ghz,bench_pivot_loop_cycles,14
nunki_clv_m4_1ghz,bench_pivot_loop_cycles_row0,14
nunki_clv_m4_1ghz,bench_pivot_loop_cycles_row1,14
nunki_clv_m4_1ghz,bench_pivot_loop_cycles_row2,14
nunki_clv_m4_1ghz,bench_pivot_loop_cycles_row3,14
nunki_clv_m4_1ghz,bench_pivot_loop_cycles_row4,14
nunki_clv_m4_1ghz,bench_pivot_loop_cycles_row5,9
nunki_clv_m4_1ghz,bench_steady_from_ns,12735
nunki_clv_m4_1ghz,bench_steady_to_ns,32387
nunki_clv_m4_1ghz,cell_area_um2,13905.3
nunki_clv_m4_1ghz,core_area_um2,48130.7
nunki_clv_m4_1ghz,die_area_um2,50096.3
nunki_clv_m4_1ghz,excepted_endpoints,1448
nunki_clv_m4_1ghz,exceptions,15
nunki_clv_m4_1ghz,hold_slack_ns,0.009282
nunki_clv_m4_1ghz,max_delays_ns,13.222
nunki_clv_m4_1ghz,period_ns,1
nunki_clv_m4_1ghz,power_mw,75.294
nunki_clv_m4_1ghz,setup_slack_ns,0.02429
nunki_clv_m4_1ghz,site_multiplier_cycles,9828
nunki_clv_m4_1ghz,site_time_ns,2457
nunki_clv_m4_1ghz,synth_cells,80288
nunki_clv_m4_1ghz,timed_endpoints,94420
nunki_clv_m4_1ghz,wire_length_um,837356
nunki_clv_m4_eco,bench_cycles_per_site,2457
nunki_clv_m4_eco,bench_link_read_cycles,4
nunki_clv_m4_eco,bench_link_read_cycles_bank0,4
nunki_clv_m4_eco,bench_link_read_cycles_bank1,4
nunki_clv_m4_eco,bench_multipliers,4
nunki_clv_m4_eco,bench_pivot_loop_cycles,14
nunki_clv_m4_eco,bench_pivot_loop_cycles_row0,14
nunki_clv_m4_eco,bench_pivot_loop_cycles_row1,14
nunki_clv_m4_eco,bench_pivot_loop_cycles_row2,14
nunki_clv_m4_eco,bench_pivot_loop_cycles_row3,14
nunki_clv_m4_eco,bench_pivot_loop_cycles_row4,14
nunki_clv_m4_eco,bench_pivot_loop_cycles_row5,9
nunki_clv_m4_eco,bench_steady_from_ns,14137
nunki_clv_m4_eco,bench_steady_to_ns,35970
nunki_clv_m4_eco,cell_area_um2,13826.5
nunki_clv_m4_eco,core_area_um2,48130.7
nunki_clv_m4_eco,die_area_um2,50096.3
nunki_clv_m4_eco,excepted_endpoints,1444
nunki_clv_m4_eco,exceptions,15
nunki_clv_m4_eco,hold_slack_ns,0.007142
nunki_clv_m4_eco,max_delays_ns,13.333
nunki_clv_m4_eco,period_ns,1.111
nunki_clv_m4_eco,power_mw,72.1669
nunki_clv_m4_eco,setup_slack_ns,0.031338
nunki_clv_m4_eco,site_multiplier_cycles,9828
nunki_clv_m4_eco,synth_cells,76519
nunki_clv_m4_eco,timed_endpoints,94414
nunki_clv_m4_eco,wire_length_um,916137
