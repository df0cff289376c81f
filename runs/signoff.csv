name,figure,value
tld,bench_branch_request_cycles,5
tld,bench_indices_per_cycle,3.41
tld,bench_line_bound_records_per_cycle,0.77
tld,bench_slow_indices_per_cycle,2.06
tld,bench_target_record_cycles,5
tld,bench_tile_switch_cycles,0
tld,cell_area_um2,8865.73
tld,core_area_um2,38218.3
tld,die_area_um2,39940.6
tld,excepted_endpoints,0
tld,exceptions,1
tld,hold_slack_ns,0.007359
tld,period_ns,1.25
tld,power_mw,112.978
tld,setup_slack_ns,0.041416
tld,synth_cells,51881
tld,timed_endpoints,55413
tld,wire_length_um,585144
tld_compact,bench_branch_request_cycles,5
tld_compact,bench_indices_per_cycle,3.41
tld_compact,bench_line_bound_records_per_cycle,0.77
tld_compact,bench_slow_indices_per_cycle,2.06
tld_compact,bench_target_record_cycles,5
tld_compact,bench_tile_switch_cycles,0
tld_compact,cell_area_um2,8880.23
tld_compact,core_area_um2,34226.6
tld_compact,die_area_um2,35857.5
tld_compact,excepted_endpoints,0
tld_compact,exceptions,1
tld_compact,hold_slack_ns,0.006701
tld_compact,period_ns,1.25
tld_compact,power_mw,112.83
tld_compact,setup_slack_ns,0.035073
tld_compact,synth_cells,51943
tld_compact,timed_endpoints,55573
tld_compact,wire_length_um,593984
tld_eco,bench_branch_request_cycles,5
tld_eco,bench_indices_per_cycle,3.41
tld_eco,bench_line_bound_records_per_cycle,0.77
tld_eco,bench_slow_indices_per_cycle,2.06
tld_eco,bench_target_record_cycles,5
tld_eco,bench_tile_switch_cycles,0
tld_eco,cell_area_um2,8893.23
tld_eco,core_area_um2,38218.3
tld_eco,die_area_um2,39940.6
tld_eco,excepted_endpoints,0
tld_eco,exceptions,1
tld_eco,hold_slack_ns,0.007359
tld_eco,period_ns,1.25
tld_eco,power_mw,113.012
tld_eco,setup_slack_ns,0.041262
tld_eco,synth_cells,51943
tld_eco,timed_endpoints,55573
tld_eco,wire_length_um,590342
tld_fast,bench_branch_request_cycles,5
tld_fast,bench_indices_per_cycle,3.41
tld_fast,bench_line_bound_records_per_cycle,0.77
tld_fast,bench_slow_indices_per_cycle,2.06
tld_fast,bench_target_record_cycles,5
tld_fast,bench_tile_switch_cycles,0
tld_fast,cell_area_um2,8752.87
tld_fast,core_area_um2,34226.6
tld_fast,die_area_um2,35857.5
tld_fast,excepted_endpoints,0
tld_fast,exceptions,1
tld_fast,hold_slack_ns,0.010712
tld_fast,period_ns,1.066
tld_fast,power_mw,132.055
tld_fast,setup_slack_ns,0.028283
tld_fast,synth_cells,48751
tld_fast,timed_endpoints,55573
tld_fast,wire_length_um,594688
tld_gated,bench_branch_request_cycles,5
tld_gated,bench_indices_per_cycle,3.41
tld_gated,bench_line_bound_records_per_cycle,0.77
tld_gated,bench_slow_indices_per_cycle,2.06
tld_gated,bench_target_record_cycles,5
tld_gated,bench_tile_switch_cycles,0
tld_gated,cell_area_um2,8791.46
tld_gated,core_area_um2,34226.6
tld_gated,die_area_um2,35857.5
tld_gated,excepted_endpoints,0
tld_gated,exceptions,1
tld_gated,hold_slack_ns,0.006773
tld_gated,period_ns,1.066
tld_gated,power_mw,70.0154
tld_gated,setup_slack_ns,0.012005
tld_gated,synth_cells,49228
tld_gated,timed_endpoints,55645
tld_gated,wire_length_um,617749
tld_metal,bench_branch_request_cycles,5
tld_metal,bench_indices_per_cycle,3.41
tld_metal,bench_line_bound_records_per_cycle,0.77
tld_metal,bench_slow_indices_per_cycle,2.06
tld_metal,bench_target_record_cycles,5
tld_metal,bench_tile_switch_cycles,0
tld_metal,cell_area_um2,8992.2
tld_metal,core_area_um2,34226.6
tld_metal,die_area_um2,35857.5
tld_metal,excepted_endpoints,0
tld_metal,exceptions,1
tld_metal,hold_slack_ns,0.008838
tld_metal,period_ns,1.066
tld_metal,power_mw,70.4154
tld_metal,setup_slack_ns,0.012506
tld_metal,synth_cells,48991
tld_metal,timed_endpoints,55645
tld_metal,wire_length_um,614130
tld_repair,bench_branch_request_cycles,5
tld_repair,bench_indices_per_cycle,3.41
tld_repair,bench_line_bound_records_per_cycle,0.77
tld_repair,bench_slow_indices_per_cycle,2.06
tld_repair,bench_target_record_cycles,5
tld_repair,bench_tile_switch_cycles,0
tld_repair,cell_area_um2,8995.83
tld_repair,core_area_um2,34226.6
tld_repair,die_area_um2,35857.5
tld_repair,excepted_endpoints,0
tld_repair,exceptions,1
tld_repair,hold_slack_ns,0.009377
tld_repair,period_ns,1.066
tld_repair,power_mw,70.4442
tld_repair,setup_slack_ns,0.026437
tld_repair,synth_cells,48176
tld_repair,timed_endpoints,55650
tld_repair,wire_length_um,631858
tld_spare,bench_branch_request_cycles,5
tld_spare,bench_indices_per_cycle,3.41
tld_spare,bench_line_bound_records_per_cycle,0.77
tld_spare,bench_slow_indices_per_cycle,2.06
tld_spare,bench_target_record_cycles,5
tld_spare,bench_tile_switch_cycles,0
tld_spare,cell_area_um2,8992.2
tld_spare,core_area_um2,34226.6
tld_spare,die_area_um2,35857.5
tld_spare,excepted_endpoints,0
tld_spare,exceptions,1
tld_spare,hold_slack_ns,0.008835
tld_spare,period_ns,1.066
tld_spare,power_mw,70.4153
tld_spare,setup_slack_ns,0.012506
tld_spare,synth_cells,49228
tld_spare,timed_endpoints,55645
tld_spare,wire_length_um,614045
