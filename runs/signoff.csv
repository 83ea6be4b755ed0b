name,figure,value
duckweed_opa,bench_cycles_per_update,2
duckweed_opa,cell_area_um2,5810.17
duckweed_opa,core_area_um2,73658.2
duckweed_opa,die_area_um2,76124
duckweed_opa,excepted_endpoints,6
duckweed_opa,exceptions,5
duckweed_opa,hold_slack_ns,0.000815
duckweed_opa,max_delays_ns,0.904
duckweed_opa,period_ns,0.904
duckweed_opa,power_mw,161.061
duckweed_opa,setup_slack_ns,0.042195
duckweed_opa,synth_cells,30601
duckweed_opa,timed_endpoints,35924
duckweed_opa,wire_length_um,350147
duckweed_opa_eco1,bench_cycles_per_update,2
duckweed_opa_eco1,cell_area_um2,5812.91
duckweed_opa_eco1,core_area_um2,73658.2
duckweed_opa_eco1,die_area_um2,76124
duckweed_opa_eco1,excepted_endpoints,6
duckweed_opa_eco1,exceptions,5
duckweed_opa_eco1,hold_slack_ns,0.000956
duckweed_opa_eco1,max_delays_ns,0.904
duckweed_opa_eco1,period_ns,0.904
duckweed_opa_eco1,power_mw,161.062
duckweed_opa_eco1,setup_slack_ns,0.042195
duckweed_opa_eco1,synth_cells,29721
duckweed_opa_eco1,timed_endpoints,35928
duckweed_opa_eco1,wire_length_um,350282
duckweed_opa_grade2,bench_cycles_per_update,2
duckweed_opa_grade2,cell_area_um2,5854.32
duckweed_opa_grade2,core_area_um2,73658.2
duckweed_opa_grade2,die_area_um2,76124
duckweed_opa_grade2,excepted_endpoints,6
duckweed_opa_grade2,exceptions,5
duckweed_opa_grade2,hold_slack_ns,0.004391
duckweed_opa_grade2,max_delays_ns,0.8138
duckweed_opa_grade2,period_ns,0.8138
duckweed_opa_grade2,power_mw,180.71
duckweed_opa_grade2,setup_slack_ns,0.032284
duckweed_opa_grade2,synth_cells,30921
duckweed_opa_grade2,timed_endpoints,35990
duckweed_opa_grade2,wire_length_um,351330
duckweed_opa_grade2_eco2,bench_cycles_per_update,2
duckweed_opa_grade2_eco2,cell_area_um2,5854.32
duckweed_opa_grade2_eco2,core_area_um2,73658.2
duckweed_opa_grade2_eco2,die_area_um2,76124
duckweed_opa_grade2_eco2,excepted_endpoints,6
duckweed_opa_grade2_eco2,exceptions,5
duckweed_opa_grade2_eco2,hold_slack_ns,0.004882
duckweed_opa_grade2_eco2,max_delays_ns,0.8138
duckweed_opa_grade2_eco2,period_ns,0.8138
duckweed_opa_grade2_eco2,power_mw,180.711
duckweed_opa_grade2_eco2,setup_slack_ns,0.032284
duckweed_opa_grade2_eco2,synth_cells,30433
duckweed_opa_grade2_eco2,timed_endpoints,35992
duckweed_opa_grade2_eco2,wire_length_um,351530
duckweed_opa_lp,bench_cycles_per_update,2
duckweed_opa_lp,cell_area_um2,5897.74
duckweed_opa_lp,core_area_um2,73658.2
duckweed_opa_lp,die_area_um2,76124
duckweed_opa_lp,excepted_endpoints,6
duckweed_opa_lp,exceptions,5
duckweed_opa_lp,hold_slack_ns,0.00192
duckweed_opa_lp,max_delays_ns,0.904
duckweed_opa_lp,period_ns,0.904
duckweed_opa_lp,power_mw,148.552
duckweed_opa_lp,setup_slack_ns,0.013097
duckweed_opa_lp,synth_cells,29619
duckweed_opa_lp,timed_endpoints,35950
duckweed_opa_lp,wire_length_um,351033
opa_tile,bench_cycles_per_update,2
opa_tile,cell_area_um2,2372.11
opa_tile,core_area_um2,3734.35
opa_tile,die_area_um2,4031.08
opa_tile,excepted_endpoints,0
opa_tile,exceptions,2
opa_tile,hold_slack_ns,0.008555
opa_tile,period_ns,0.904
opa_tile,power_mw,10.1533
opa_tile,setup_slack_ns,0.013446
opa_tile,synth_cells,14856
opa_tile,timed_endpoints,8598
opa_tile,wire_length_um,83147.8
opa_tile_grade2,bench_cycles_per_update,2
opa_tile_grade2,cell_area_um2,2375.64
opa_tile_grade2,core_area_um2,3734.35
opa_tile_grade2,die_area_um2,4031.08
opa_tile_grade2,excepted_endpoints,0
opa_tile_grade2,exceptions,2
opa_tile_grade2,hold_slack_ns,0.008667
opa_tile_grade2,period_ns,0.8138
opa_tile_grade2,power_mw,11.4659
opa_tile_grade2,setup_slack_ns,0.022258
opa_tile_grade2,synth_cells,14972
opa_tile_grade2,timed_endpoints,8630
opa_tile_grade2,wire_length_um,82624
opa_tile_lp,bench_cycles_per_update,2
opa_tile_lp,cell_area_um2,2360.82
opa_tile_lp,core_area_um2,3734.35
opa_tile_lp,die_area_um2,4031.08
opa_tile_lp,excepted_endpoints,0
opa_tile_lp,exceptions,2
opa_tile_lp,hold_slack_ns,0.005788
opa_tile_lp,period_ns,0.904
opa_tile_lp,power_mw,8.9005
opa_tile_lp,setup_slack_ns,0.013334
opa_tile_lp,synth_cells,14808
opa_tile_lp,timed_endpoints,8608
opa_tile_lp,wire_length_um,84377
