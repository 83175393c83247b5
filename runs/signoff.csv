name,figure,value
thp_tributary,bench_symbols_per_cycle,32
thp_tributary,cell_area_um2,22509.8
thp_tributary,core_area_um2,45853.5
thp_tributary,die_area_um2,47775.7
thp_tributary,excepted_endpoints,1134
thp_tributary,exceptions,16
thp_tributary,hold_slack_ns,0.009809
thp_tributary,max_delays_ns,26.7605
thp_tributary,period_ns,0.7042
thp_tributary,power_mw,227.594
thp_tributary,setup_slack_ns,0.03105
thp_tributary,symbol_rate_gbd,45.4416
thp_tributary,synth_cells,123922
thp_tributary,timed_endpoints,75218
thp_tributary,wire_length_um,1.32099e+06
thp_tributary-eco,bench_symbols_per_cycle,32
thp_tributary-eco,cell_area_um2,22509.8
thp_tributary-eco,core_area_um2,45853.5
thp_tributary-eco,die_area_um2,47775.7
thp_tributary-eco,eco_cells_changed,9
thp_tributary-eco,eco_symbol_rate_gbd,47.3653
thp_tributary-eco,excepted_endpoints,1134
thp_tributary-eco,exceptions,16
thp_tributary-eco,hold_slack_ns,0.009509
thp_tributary-eco,max_delays_ns,26.689
thp_tributary-eco,period_ns,0.6756
thp_tributary-eco,power_mw,235.819
thp_tributary-eco,setup_slack_ns,0.005935
thp_tributary-eco,symbol_rate_gbd,47.3653
thp_tributary-eco,synth_cells,123922
thp_tributary-eco,timed_endpoints,75218
thp_tributary-eco,wire_length_um,1.32099e+06
thp_tributary-eco-r11,bench_symbols_per_cycle,32
thp_tributary-eco-r11,cell_area_um2,22559
thp_tributary-eco-r11,core_area_um2,45853.5
thp_tributary-eco-r11,die_area_um2,47775.7
thp_tributary-eco-r11,eco_cells_changed,591
thp_tributary-eco-r11,eco_symbol_rate_gbd,47.3653
thp_tributary-eco-r11,excepted_endpoints,1134
thp_tributary-eco-r11,exceptions,16
thp_tributary-eco-r11,hold_slack_ns,0.009509
thp_tributary-eco-r11,max_delays_ns,26.689
thp_tributary-eco-r11,period_ns,0.6756
thp_tributary-eco-r11,power_mw,248.006
thp_tributary-eco-r11,setup_slack_ns,0.005935
thp_tributary-eco-r11,symbol_rate_gbd,47.3653
thp_tributary-eco-r11,synth_cells,124256
thp_tributary-eco-r11,timed_endpoints,75218
thp_tributary-eco-r11,wire_length_um,1.32406e+06
thp_tributary-eco-r111,bench_symbols_per_cycle,32
thp_tributary-eco-r111,cell_area_um2,22559.1
thp_tributary-eco-r111,core_area_um2,45853.5
thp_tributary-eco-r111,die_area_um2,47775.7
thp_tributary-eco-r111,eco_cells_changed,592
thp_tributary-eco-r111,eco_symbol_rate_gbd,47.3653
thp_tributary-eco-r111,excepted_endpoints,1134
thp_tributary-eco-r111,exceptions,16
thp_tributary-eco-r111,hold_slack_ns,0.009509
thp_tributary-eco-r111,max_delays_ns,26.689
thp_tributary-eco-r111,period_ns,0.6756
thp_tributary-eco-r111,power_mw,248.025
thp_tributary-eco-r111,setup_slack_ns,0.005935
thp_tributary-eco-r111,symbol_rate_gbd,47.3653
thp_tributary-eco-r111,synth_cells,124628
thp_tributary-eco-r111,timed_endpoints,75218
thp_tributary-eco-r111,wire_length_um,1.32409e+06
thp_tributary-eco-r112,bench_symbols_per_cycle,32
thp_tributary-eco-r112,cell_area_um2,22562.9
thp_tributary-eco-r112,core_area_um2,45853.5
thp_tributary-eco-r112,die_area_um2,47775.7
thp_tributary-eco-r112,eco_cells_changed,634
thp_tributary-eco-r112,eco_symbol_rate_gbd,47.3653
thp_tributary-eco-r112,excepted_endpoints,1197
thp_tributary-eco-r112,exceptions,17
thp_tributary-eco-r112,hold_slack_ns,0.009509
thp_tributary-eco-r112,max_delays_ns,27.3146
thp_tributary-eco-r112,period_ns,0.6756
thp_tributary-eco-r112,power_mw,248.027
thp_tributary-eco-r112,setup_slack_ns,0.005935
thp_tributary-eco-r112,symbol_rate_gbd,47.3653
thp_tributary-eco-r112,synth_cells,125690
thp_tributary-eco-r112,timed_endpoints,75218
thp_tributary-eco-r112,wire_length_um,1.32456e+06
thp_tributary-r11,base_symbol_rate_gbd,45.4416
thp_tributary-r11,bench_symbols_per_cycle,32
thp_tributary-r11,cell_area_um2,22559
thp_tributary-r11,core_area_um2,45853.5
thp_tributary-r11,die_area_um2,47775.7
thp_tributary-r11,eco_cells_changed,520
thp_tributary-r11,excepted_endpoints,1134
thp_tributary-r11,exceptions,16
thp_tributary-r11,hold_slack_ns,0.009809
thp_tributary-r11,max_delays_ns,26.7605
thp_tributary-r11,period_ns,0.7042
thp_tributary-r11,power_mw,239.367
thp_tributary-r11,setup_slack_ns,0.018216
thp_tributary-r11,symbol_rate_gbd,45.4416
thp_tributary-r11,synth_cells,124256
thp_tributary-r11,timed_endpoints,75218
thp_tributary-r11,wire_length_um,1.32407e+06
thp_tributary-r111,base_symbol_rate_gbd,45.4416
thp_tributary-r111,bench_symbols_per_cycle,32
thp_tributary-r111,cell_area_um2,22559.1
thp_tributary-r111,core_area_um2,45853.5
thp_tributary-r111,die_area_um2,47775.7
thp_tributary-r111,eco_cells_changed,521
thp_tributary-r111,excepted_endpoints,1134
thp_tributary-r111,exceptions,16
thp_tributary-r111,hold_slack_ns,0.009809
thp_tributary-r111,max_delays_ns,26.7605
thp_tributary-r111,period_ns,0.7042
thp_tributary-r111,power_mw,239.207
thp_tributary-r111,setup_slack_ns,0.018191
thp_tributary-r111,symbol_rate_gbd,45.4416
thp_tributary-r111,synth_cells,124628
thp_tributary-r111,timed_endpoints,75218
thp_tributary-r111,wire_length_um,1.3241e+06
thp_tributary-r112,base_symbol_rate_gbd,45.4416
thp_tributary-r112,bench_symbols_per_cycle,32
thp_tributary-r112,cell_area_um2,22562.9
thp_tributary-r112,core_area_um2,45853.5
thp_tributary-r112,die_area_um2,47775.7
thp_tributary-r112,eco_cells_changed,563
thp_tributary-r112,excepted_endpoints,1197
thp_tributary-r112,exceptions,17
thp_tributary-r112,hold_slack_ns,0.009809
thp_tributary-r112,max_delays_ns,27.4147
thp_tributary-r112,period_ns,0.7042
thp_tributary-r112,power_mw,239.209
thp_tributary-r112,setup_slack_ns,0.018153
thp_tributary-r112,symbol_rate_gbd,45.4416
thp_tributary-r112,synth_cells,125690
thp_tributary-r112,timed_endpoints,75218
thp_tributary-r112,wire_length_um,1.32455e+06
