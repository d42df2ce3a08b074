name,figure,value
sic_demod,bench_pass_cycles,1808
sic_demod,bench_window_cycles,43624
sic_demod,cell_area_um2,1.08469e+06
sic_demod,core_area_um2,1.40666e+07
sic_demod,die_area_um2,1.43027e+07
sic_demod,die_aspect,5.00234
sic_demod,excepted_endpoints,13948
sic_demod,exceptions,17
sic_demod,hold_slack_ns,0.05553
sic_demod,max_delays_ns,12.8
sic_demod,period_ns,8.4771
sic_demod,power_mw,159.444
sic_demod,setup_slack_ns,0.155901
sic_demod,synth_cells,24041
sic_demod,timed_endpoints,44250
sic_demod,wire_length_um,6.91539e+06
sic_demod_eco,bench_pass_cycles,1808
sic_demod_eco,bench_window_cycles,43624
sic_demod_eco,cell_area_um2,1.08469e+06
sic_demod_eco,core_area_um2,1.40666e+07
sic_demod_eco,die_area_um2,1.43027e+07
sic_demod_eco,die_aspect,5.00234
sic_demod_eco,excepted_endpoints,13948
sic_demod_eco,exceptions,17
sic_demod_eco,hold_slack_ns,0.05553
sic_demod_eco,max_delays_ns,12.8
sic_demod_eco,period_ns,8.4771
sic_demod_eco,power_mw,159.467
sic_demod_eco,setup_slack_ns,0.156069
sic_demod_eco,synth_cells,24041
sic_demod_eco,timed_endpoints,44250
sic_demod_eco,wire_length_um,6.91539e+06
user_demod,bench_pass_cycles,1808
user_demod,bench_window_cycles,43624
user_demod,cell_area_um2,1.30432e+06
user_demod,core_area_um2,2.18454e+06
user_demod,die_area_um2,2.23249e+06
user_demod,excepted_endpoints,13210
user_demod,exceptions,8
user_demod,hold_slack_ns,0.071877
user_demod,max_delays_ns,8
user_demod,period_ns,8.4771
user_demod,power_mw,30.121
user_demod,setup_slack_ns,0.124099
user_demod,synth_cells,61326
user_demod,timed_endpoints,52899
user_demod,wire_length_um,3.69372e+06
user_demod_eco,bench_pass_cycles,1808
user_demod_eco,bench_window_cycles,43624
user_demod_eco,cell_area_um2,1.30633e+06
user_demod_eco,core_area_um2,2.18454e+06
user_demod_eco,die_area_um2,2.23249e+06
user_demod_eco,excepted_endpoints,13210
user_demod_eco,exceptions,8
user_demod_eco,hold_slack_ns,0.073812
user_demod_eco,max_delays_ns,8
user_demod_eco,period_ns,8.4771
user_demod_eco,power_mw,30.1267
user_demod_eco,setup_slack_ns,0.041937
user_demod_eco,synth_cells,61258
user_demod_eco,timed_endpoints,52899
user_demod_eco,wire_length_um,3.70838e+06
