name,figure,value
rsu,bench_samples_per_lane_cycle,1
rsu,cell_area_um2,8593.5
rsu,core_area_um2,27534.7
rsu,die_area_um2,30535.6
rsu,excepted_endpoints,8
rsu,exceptions,14
rsu,hold_slack_ns,0.004876
rsu,max_delays_ns,3
rsu,period_ns,1
rsu,power_mw,69.9777
rsu,setup_slack_ns,0.023666
rsu,synth_cells,49083
rsu,timed_endpoints,60245
rsu,wire_length_um,413200
rsu_eco1,bench_samples_per_lane_cycle,1
rsu_eco1,cell_area_um2,8603.03
rsu_eco1,core_area_um2,27534.7
rsu_eco1,die_area_um2,30535.6
rsu_eco1,excepted_endpoints,8
rsu_eco1,exceptions,14
rsu_eco1,hold_slack_ns,0.001502
rsu_eco1,max_delays_ns,3
rsu_eco1,period_ns,1
rsu_eco1,power_mw,69.9902
rsu_eco1,setup_slack_ns,0.023666
rsu_eco1,synth_cells,50047
rsu_eco1,timed_endpoints,60305
rsu_eco1,wire_length_um,414099
rsu_eco2,bench_samples_per_lane_cycle,1
rsu_eco2,cell_area_um2,8728.62
rsu_eco2,core_area_um2,27534.7
rsu_eco2,die_area_um2,30535.6
rsu_eco2,excepted_endpoints,8
rsu_eco2,exceptions,14
rsu_eco2,hold_slack_ns,0.001465
rsu_eco2,max_delays_ns,3
rsu_eco2,period_ns,1
rsu_eco2,power_mw,69.9979
rsu_eco2,setup_slack_ns,0.023666
rsu_eco2,synth_cells,49094
rsu_eco2,timed_endpoints,60329
rsu_eco2,wire_length_um,414917
rsu_g12,bench_samples_per_lane_cycle,1
rsu_g12,cell_area_um2,8637.05
rsu_g12,core_area_um2,27534.7
rsu_g12,die_area_um2,30535.6
rsu_g12,excepted_endpoints,8
rsu_g12,exceptions,14
rsu_g12,hold_slack_ns,0.00622
rsu_g12,max_delays_ns,2.499
rsu_g12,period_ns,0.833
rsu_g12,power_mw,84.588
rsu_g12,setup_slack_ns,0.01616
rsu_g12,synth_cells,50266
rsu_g12,timed_endpoints,60329
rsu_g12,wire_length_um,421504
rsu_lp,bench_samples_per_lane_cycle,1
rsu_lp,cell_area_um2,8906.15
rsu_lp,core_area_um2,27534.7
rsu_lp,die_area_um2,30535.6
rsu_lp,excepted_endpoints,8
rsu_lp,exceptions,14
rsu_lp,hold_slack_ns,0.007313
rsu_lp,max_delays_ns,3
rsu_lp,period_ns,1
rsu_lp,power_mw,48.8119
rsu_lp,setup_slack_ns,0.025911
rsu_lp,synth_cells,49792
rsu_lp,timed_endpoints,60476
rsu_lp,wire_length_um,426943
rsu_r3,bench_samples_per_lane_cycle,1
rsu_r3,cell_area_um2,8738.04
rsu_r3,core_area_um2,27534.7
rsu_r3,die_area_um2,30535.6
rsu_r3,excepted_endpoints,8
rsu_r3,exceptions,14
rsu_r3,hold_slack_ns,0.00624
rsu_r3,max_delays_ns,3
rsu_r3,period_ns,1
rsu_r3,power_mw,70.064
rsu_r3,setup_slack_ns,0.030134
rsu_r3,synth_cells,49457
rsu_r3,timed_endpoints,60329
rsu_r3,wire_length_um,412967
rsu_spare,bench_samples_per_lane_cycle,1
rsu_spare,cell_area_um2,8728.62
rsu_spare,core_area_um2,27534.7
rsu_spare,die_area_um2,30535.6
rsu_spare,excepted_endpoints,8
rsu_spare,exceptions,14
rsu_spare,hold_slack_ns,0.001502
rsu_spare,max_delays_ns,3
rsu_spare,period_ns,1
rsu_spare,power_mw,69.9926
rsu_spare,setup_slack_ns,0.023666
rsu_spare,synth_cells,50047
rsu_spare,timed_endpoints,60305
rsu_spare,wire_length_um,414809
