name,figure,value
camaqua_irr,bench_first_point_cycles,12
camaqua_irr,bench_profile_cycles,1048
camaqua_irr,cell_area_um2,339598
camaqua_irr,core_area_um2,4.95212e+06
camaqua_irr,die_area_um2,4.99691e+06
camaqua_irr,excepted_endpoints,44
camaqua_irr,exceptions,8
camaqua_irr,hold_slack_ns,0.058879
camaqua_irr,max_delays_ns,18
camaqua_irr,period_ns,12
camaqua_irr,power_mw,110.081
camaqua_irr,setup_slack_ns,0.306152
camaqua_irr,synth_cells,44691
camaqua_irr,timed_endpoints,16257
camaqua_irr,wire_length_um,2.3398e+06
camaqua_irr_b,bench_first_point_cycles,12
camaqua_irr_b,bench_profile_cycles,1048
camaqua_irr_b,cell_area_um2,343523
camaqua_irr_b,core_area_um2,4.95212e+06
camaqua_irr_b,die_area_um2,4.99691e+06
camaqua_irr_b,excepted_endpoints,44
camaqua_irr_b,exceptions,8
camaqua_irr_b,hold_slack_ns,0.029086
camaqua_irr_b,max_delays_ns,18
camaqua_irr_b,period_ns,12
camaqua_irr_b,power_mw,110.197
camaqua_irr_b,setup_slack_ns,0.539946
camaqua_irr_b,synth_cells,44691
camaqua_irr_b,timed_endpoints,16257
camaqua_irr_b,wire_length_um,2.3266e+06
