name,figure,value
kaersutite_ha,bench_ack_to_completion_cycles,4
kaersutite_ha,bench_cycles,7143
kaersutite_ha,bench_cycles_per_line,2
kaersutite_ha,bench_header_to_data_cycles,9
kaersutite_ha,bench_same_line_cycles_per_line,2
kaersutite_ha,bench_window_end_ns,6262.6
kaersutite_ha,bench_window_start_ns,1502.6
kaersutite_ha,cell_area_um2,20188.2
kaersutite_ha,core_area_um2,41575.7
kaersutite_ha,die_area_um2,43463
kaersutite_ha,hold_slack_ns,0.009464
kaersutite_ha,period_ns,0.952
kaersutite_ha,power_mw,97.4872
kaersutite_ha,setup_slack_ns,0.0171
kaersutite_ha,synth_cells,95039
kaersutite_ha,wire_length_um,1.03587e+06
kaersutite_ha_clock,bench_ack_to_completion_cycles,4
kaersutite_ha_clock,bench_cycles,7143
kaersutite_ha_clock,bench_cycles_per_line,2
kaersutite_ha_clock,bench_header_to_data_cycles,9
kaersutite_ha_clock,bench_same_line_cycles_per_line,2
kaersutite_ha_clock,bench_window_end_ns,6262.6
kaersutite_ha_clock,bench_window_start_ns,1502.6
kaersutite_ha_clock,cell_area_um2,20299.4
kaersutite_ha_clock,core_area_um2,41575.7
kaersutite_ha_clock,die_area_um2,43463
kaersutite_ha_clock,hold_slack_ns,0.009441
kaersutite_ha_clock,period_ns,0.952
kaersutite_ha_clock,power_mw,96.9788
kaersutite_ha_clock,setup_slack_ns,0.015298
kaersutite_ha_clock,standard_cell_leakage_mw,0.102975
kaersutite_ha_clock,synth_cells,95039
kaersutite_ha_clock,wire_length_um,1.04469e+06
kaersutite_ha_compact,bench_ack_to_completion_cycles,4
kaersutite_ha_compact,bench_cycles,7143
kaersutite_ha_compact,bench_cycles_per_line,2
kaersutite_ha_compact,bench_header_to_data_cycles,9
kaersutite_ha_compact,bench_same_line_cycles_per_line,2
kaersutite_ha_compact,bench_window_end_ns,6262.6
kaersutite_ha_compact,bench_window_start_ns,1502.6
kaersutite_ha_compact,cell_area_um2,20046.1
kaersutite_ha_compact,core_area_um2,37035.5
kaersutite_ha_compact,die_area_um2,38817.8
kaersutite_ha_compact,hold_slack_ns,0.006514
kaersutite_ha_compact,period_ns,0.952
kaersutite_ha_compact,power_mw,96.2014
kaersutite_ha_compact,setup_slack_ns,0.012364
kaersutite_ha_compact,standard_cell_leakage_mw,0.103078
kaersutite_ha_compact,synth_cells,95039
kaersutite_ha_compact,wire_length_um,931036
kaersutite_ha_eco,bench_ack_to_completion_cycles,4
kaersutite_ha_eco,bench_cycles,7143
kaersutite_ha_eco,bench_cycles_per_line,2
kaersutite_ha_eco,bench_header_to_data_cycles,9
kaersutite_ha_eco,bench_same_line_cycles_per_line,2
kaersutite_ha_eco,bench_window_end_ns,6262.6
kaersutite_ha_eco,bench_window_start_ns,1502.6
kaersutite_ha_eco,cell_area_um2,20299.4
kaersutite_ha_eco,core_area_um2,41575.7
kaersutite_ha_eco,die_area_um2,43463
kaersutite_ha_eco,hold_slack_ns,0.009441
kaersutite_ha_eco,period_ns,0.952
kaersutite_ha_eco,power_mw,96.9727
kaersutite_ha_eco,setup_slack_ns,0.015235
kaersutite_ha_eco,standard_cell_leakage_mw,0.102846
kaersutite_ha_eco,synth_cells,95039
kaersutite_ha_eco,wire_length_um,1.04469e+06
kaersutite_ha_limit,bench_ack_to_completion_cycles,4
kaersutite_ha_limit,bench_cycles,7143
kaersutite_ha_limit,bench_cycles_per_line,2
kaersutite_ha_limit,bench_header_to_data_cycles,9
kaersutite_ha_limit,bench_same_line_cycles_per_line,2
kaersutite_ha_limit,bench_window_end_ns,6262.6
kaersutite_ha_limit,bench_window_start_ns,1502.6
kaersutite_ha_limit,cell_area_um2,20300.3
kaersutite_ha_limit,core_area_um2,41575.7
kaersutite_ha_limit,die_area_um2,43463
kaersutite_ha_limit,hold_slack_ns,0.009441
kaersutite_ha_limit,period_ns,0.952
kaersutite_ha_limit,power_mw,96.9816
kaersutite_ha_limit,setup_slack_ns,0.014664
kaersutite_ha_limit,standard_cell_leakage_mw,0.102983
kaersutite_ha_limit,synth_cells,95083
kaersutite_ha_limit,wire_length_um,1.04494e+06
kaersutite_ha_repair,bench_ack_to_completion_cycles,4
kaersutite_ha_repair,bench_cycles,7143
kaersutite_ha_repair,bench_cycles_per_line,2
kaersutite_ha_repair,bench_header_to_data_cycles,9
kaersutite_ha_repair,bench_same_line_cycles_per_line,2
kaersutite_ha_repair,bench_window_end_ns,6262.6
kaersutite_ha_repair,bench_window_start_ns,1502.6
kaersutite_ha_repair,cell_area_um2,20495.7
kaersutite_ha_repair,core_area_um2,41575.7
kaersutite_ha_repair,die_area_um2,43463
kaersutite_ha_repair,hold_slack_ns,0.007849
kaersutite_ha_repair,period_ns,0.952
kaersutite_ha_repair,power_mw,97.2211
kaersutite_ha_repair,setup_slack_ns,0.013669
kaersutite_ha_repair,standard_cell_leakage_mw,0.10378
kaersutite_ha_repair,synth_cells,95438
kaersutite_ha_repair,wire_length_um,1.06842e+06
