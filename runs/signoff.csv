name,figure,value
berneray,bench_frame_cycles,200
berneray,cell_area_um2,698907
berneray,core_area_um2,2.27319e+06
berneray,die_area_um2,4.99076e+06
berneray,excepted_endpoints,1288
berneray,exceptions,17
berneray,hold_slack_ns,0.074594
berneray,max_delays_ns,30
berneray,period_ns,10
berneray,power_mw,45.8951
berneray,setup_slack_ns,1.44196
berneray,synth_cells,36427
berneray,timed_endpoints,57124
berneray,wire_length_um,1.83767e+06
berneray_c,bench_frame_cycles,200
berneray_c,cell_area_um2,702793
berneray_c,core_area_um2,2.27319e+06
berneray_c,die_area_um2,4.99076e+06
berneray_c,excepted_endpoints,1308
berneray_c,exceptions,19
berneray_c,hold_slack_ns,0.081782
berneray_c,max_delays_ns,30
berneray_c,period_ns,10
berneray_c,power_mw,45.9145
berneray_c,setup_slack_ns,1.4437
berneray_c,synth_cells,36193
berneray_c,timed_endpoints,57139
berneray_c,wire_length_um,1.86307e+06
berneray_lp,bench_frame_cycles,200
berneray_lp,cell_area_um2,717561
berneray_lp,core_area_um2,2.27319e+06
berneray_lp,core_power_mw,23.3329
berneray_lp,die_area_um2,4.99076e+06
berneray_lp,excepted_endpoints,1292
berneray_lp,exceptions,17
berneray_lp,hold_slack_ns,0.083134
berneray_lp,max_delays_ns,30
berneray_lp,period_ns,10
berneray_lp,power_mw,34.7726
berneray_lp,setup_slack_ns,1.3972
berneray_lp,synth_cells,33729
berneray_lp,timed_endpoints,61804
berneray_lp,wire_length_um,1.8778e+06
