name,figure,value
troyes_dpll,bench_channels,8
troyes_dpll,bench_update_cycles,1024
troyes_dpll,cell_area_um2,1.12809e+06
troyes_dpll,core_area_um2,3.37984e+06
troyes_dpll,die_area_um2,3.39535e+06
troyes_dpll,excepted_endpoints,9525
troyes_dpll,exceptions,17
troyes_dpll,hold_slack_ns,0.075409
troyes_dpll,max_delays_ns,15.5
troyes_dpll,period_ns,7.5
troyes_dpll,power_mw,50.54
troyes_dpll,setup_slack_ns,0.068727
troyes_dpll,synth_cells,54756
troyes_dpll,timed_endpoints,34977
troyes_dpll,update_slack_cycles,0
troyes_dpll,wire_length_um,7.28989e+06
troyes_dpll_1v1,bench_channels,8
troyes_dpll_1v1,bench_update_cycles,1024
troyes_dpll_1v1,cell_area_um2,1.1469e+06
troyes_dpll_1v1,core_area_um2,3.37984e+06
troyes_dpll_1v1,die_area_um2,3.39535e+06
troyes_dpll_1v1,excepted_endpoints,9532
troyes_dpll_1v1,exceptions,17
troyes_dpll_1v1,hold_slack_ns,0.121894
troyes_dpll_1v1,max_delays_ns,15.5
troyes_dpll_1v1,period_ns,7.5
troyes_dpll_1v1,power_mw,56.2193
troyes_dpll_1v1,setup_slack_ns,0.117791
troyes_dpll_1v1,synth_cells,52455
troyes_dpll_1v1,timed_endpoints,35157
troyes_dpll_1v1,update_slack_cycles,0
troyes_dpll_1v1,wire_length_um,7.90659e+06
troyes_dpll_1v2,bench_channels,8
troyes_dpll_1v2,bench_update_cycles,1024
troyes_dpll_1v2,cell_area_um2,1.16654e+06
troyes_dpll_1v2,core_area_um2,3.37984e+06
troyes_dpll_1v2,die_area_um2,3.39535e+06
troyes_dpll_1v2,excepted_endpoints,9598
troyes_dpll_1v2,exceptions,17
troyes_dpll_1v2,hold_slack_ns,0.117671
troyes_dpll_1v2,max_delays_ns,15.5
troyes_dpll_1v2,period_ns,7.5
troyes_dpll_1v2,power_mw,57.8283
troyes_dpll_1v2,setup_slack_ns,0.112069
troyes_dpll_1v2,synth_cells,54326
troyes_dpll_1v2,timed_endpoints,35477
troyes_dpll_1v2,update_slack_cycles,0
troyes_dpll_1v2,wire_length_um,8.05753e+06
troyes_dpll_1v3,bench_channels,8
troyes_dpll_1v3,bench_update_cycles,1024
troyes_dpll_1v3,cell_area_um2,1.12281e+06
troyes_dpll_1v3,core_area_um2,3.37984e+06
troyes_dpll_1v3,die_area_um2,3.39535e+06
troyes_dpll_1v3,excepted_endpoints,17810
troyes_dpll_1v3,exceptions,18
troyes_dpll_1v3,hold_slack_ns,0.082361
troyes_dpll_1v3,max_delays_ns,15.5
troyes_dpll_1v3,period_ns,7.5
troyes_dpll_1v3,power_mw,37.0803
troyes_dpll_1v3,setup_slack_ns,0.124408
troyes_dpll_1v3,synth_cells,52436
troyes_dpll_1v3,timed_endpoints,35537
troyes_dpll_1v3,update_slack_cycles,0
troyes_dpll_1v3,wire_length_um,5.68879e+06
troyes_dpll_1v4,bench_channels,8
troyes_dpll_1v4,bench_update_cycles,1024
troyes_dpll_1v4,cell_area_um2,1.29876e+06
troyes_dpll_1v4,core_area_um2,3.37984e+06
troyes_dpll_1v4,die_area_um2,3.39535e+06
troyes_dpll_1v4,excepted_endpoints,18569
troyes_dpll_1v4,exceptions,18
troyes_dpll_1v4,hold_slack_ns,0.058715
troyes_dpll_1v4,max_delays_ns,15.5
troyes_dpll_1v4,period_ns,7.5
troyes_dpll_1v4,power_mw,33.9544
troyes_dpll_1v4,setup_slack_ns,0.134275
troyes_dpll_1v4,synth_cells,58227
troyes_dpll_1v4,timed_endpoints,37184
troyes_dpll_1v4,update_slack_cycles,0
troyes_dpll_1v4,wire_length_um,8.15609e+06
troyes_dpll_1v5,bench_channels,8
troyes_dpll_1v5,bench_update_cycles,1024
troyes_dpll_1v5,cell_area_um2,1.29133e+06
troyes_dpll_1v5,core_area_um2,3.37984e+06
troyes_dpll_1v5,die_area_um2,3.39535e+06
troyes_dpll_1v5,excepted_endpoints,19756
troyes_dpll_1v5,exceptions,18
troyes_dpll_1v5,hold_slack_ns,0.080307
troyes_dpll_1v5,max_delays_ns,15.5
troyes_dpll_1v5,period_ns,7.5
troyes_dpll_1v5,power_mw,36.6527
troyes_dpll_1v5,setup_slack_ns,0.065632
troyes_dpll_1v5,synth_cells,58569
troyes_dpll_1v5,timed_endpoints,38103
troyes_dpll_1v5,update_slack_cycles,0
troyes_dpll_1v5,wire_length_um,7.78108e+06
