name,figure,value
camaqua_irr,bench_first_point_cycles,13
camaqua_irr,bench_profile_cycles,1048
camaqua_irr,cell_area_um2,378980
camaqua_irr,core_area_um2,4.98204e+06
camaqua_irr,die_area_um2,5.02696e+06
camaqua_irr,excepted_endpoints,50
camaqua_irr,exceptions,8
camaqua_irr,hold_slack_ns,0.064609
camaqua_irr,max_delays_ns,18
camaqua_irr,period_ns,12
camaqua_irr,power_mw,113.714
camaqua_irr,setup_slack_ns,0.180294
camaqua_irr,synth_cells,52725
camaqua_irr,timed_endpoints,16617
camaqua_irr,wire_length_um,2.57875e+06
