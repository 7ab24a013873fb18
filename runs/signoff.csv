name,figure,value
trm_part,bench_clear_cycles,256
trm_part,bench_frame_clocks,65536
trm_part,bench_readout_latency,8
trm_part,bench_stamp_latency,7
trm_part,bench_standby_end_ns,716547
trm_part,bench_standby_start_ns,249971
trm_part,cell_area_um2,235036
trm_part,core_area_um2,1.50267e+06
trm_part,die_area_um2,1.52387e+06
trm_part,excepted_endpoints,0
trm_part,exceptions,2
trm_part,hold_slack_ns,0.038804
trm_part,period_ns,9.708
trm_part,power_mw,9.66155
trm_part,setup_slack_ns,0.7022
trm_part,synth_cells,11623
trm_part,timed_endpoints,11238
trm_part,wire_length_um,1.36998e+06
trm_part_1_3,bench_clear_cycles,256
trm_part_1_3,bench_frame_clocks,65536
trm_part_1_3,bench_readout_latency,8
trm_part_1_3,bench_stamp_latency,7
trm_part_1_3,bench_stamp_wait,9
trm_part_1_3,bench_standby_end_ns,716547
trm_part_1_3,bench_standby_start_ns,249971
trm_part_1_3,cell_area_um2,245744
trm_part_1_3,core_area_um2,1.50267e+06
trm_part_1_3,die_area_um2,1.52387e+06
trm_part_1_3,excepted_endpoints,0
trm_part_1_3,exceptions,2
trm_part_1_3,hold_slack_ns,0.047733
trm_part_1_3,period_ns,9.708
trm_part_1_3,power_mw,9.60447
trm_part_1_3,setup_slack_ns,0.731389
trm_part_1_3,synth_cells,11552
trm_part_1_3,timed_endpoints,11245
trm_part_1_3,wire_length_um,1.57038e+06
trm_part_1_4,bench_clear_cycles,256
trm_part_1_4,bench_frame_clocks,65536
trm_part_1_4,bench_readout_latency,8
trm_part_1_4,bench_stamp_latency,7
trm_part_1_4,bench_stamp_wait,10
trm_part_1_4,bench_standby_end_ns,716547
trm_part_1_4,bench_standby_start_ns,249971
trm_part_1_4,cell_area_um2,258129
trm_part_1_4,core_area_um2,1.50267e+06
trm_part_1_4,die_area_um2,1.52387e+06
trm_part_1_4,excepted_endpoints,0
trm_part_1_4,exceptions,2
trm_part_1_4,hold_slack_ns,0.091232
trm_part_1_4,period_ns,9.708
trm_part_1_4,power_mw,9.65455
trm_part_1_4,setup_slack_ns,0.71779
trm_part_1_4,synth_cells,11552
trm_part_1_4,timed_endpoints,11245
trm_part_1_4,wire_length_um,1.58364e+06
trm_part_eco,bench_clear_cycles,256
trm_part_eco,bench_frame_clocks,65536
trm_part_eco,bench_readout_latency,8
trm_part_eco,bench_stamp_latency,7
trm_part_eco,bench_stamp_wait,9
trm_part_eco,bench_standby_end_ns,716547
trm_part_eco,bench_standby_start_ns,249971
trm_part_eco,cell_area_um2,235135
trm_part_eco,core_area_um2,1.50267e+06
trm_part_eco,die_area_um2,1.52387e+06
trm_part_eco,excepted_endpoints,0
trm_part_eco,exceptions,2
trm_part_eco,hold_slack_ns,0.039143
trm_part_eco,period_ns,9.708
trm_part_eco,power_mw,9.66667
trm_part_eco,setup_slack_ns,0.7022
trm_part_eco,synth_cells,11552
trm_part_eco,timed_endpoints,11245
trm_part_eco,wire_length_um,1.37043e+06
trm_top,bench_clear_cycles,256
trm_top,bench_frame_clocks,65536
trm_top,bench_readout_latency,8
trm_top,bench_stamp_latency,7
trm_top,bench_standby_end_ns,716547
trm_top,bench_standby_start_ns,249971
trm_top,cell_area_um2,369171
trm_top,core_area_um2,7.10705e+06
trm_top,die_area_um2,7.15325e+06
trm_top,excepted_endpoints,7508
trm_top,exceptions,19
trm_top,hold_slack_ns,0.142904
trm_top,max_delays_ns,65.092
trm_top,period_ns,9.708
trm_top,power_mw,46.7901
trm_top,setup_slack_ns,0.410094
trm_top,synth_cells,10829
trm_top,timed_endpoints,22536
trm_top,wire_length_um,1.92417e+06
trm_top_1_2,bench_clear_cycles,256
trm_top_1_2,bench_frame_clocks,65536
trm_top_1_2,bench_readout_latency,8
trm_top_1_2,bench_stamp_latency,7
trm_top_1_2,bench_stamp_wait,9
trm_top_1_2,bench_standby_end_ns,716547
trm_top_1_2,bench_standby_start_ns,249971
trm_top_1_2,cell_area_um2,357520
trm_top_1_2,core_area_um2,7.10705e+06
trm_top_1_2,die_area_um2,7.15325e+06
trm_top_1_2,excepted_endpoints,7508
trm_top_1_2,exceptions,19
trm_top_1_2,hold_slack_ns,0.159334
trm_top_1_2,max_delays_ns,65.092
trm_top_1_2,period_ns,9.708
trm_top_1_2,power_mw,46.6522
trm_top_1_2,setup_slack_ns,1.22447
trm_top_1_2,synth_cells,10829
trm_top_1_2,timed_endpoints,22536
trm_top_1_2,wire_length_um,1.6345e+06
trm_top_1_3,bench_clear_cycles,256
trm_top_1_3,bench_frame_clocks,65536
trm_top_1_3,bench_readout_latency,8
trm_top_1_3,bench_stamp_latency,7
trm_top_1_3,bench_stamp_wait,9
trm_top_1_3,bench_standby_end_ns,716547
trm_top_1_3,bench_standby_start_ns,249971
trm_top_1_3,cell_area_um2,368144
trm_top_1_3,core_area_um2,7.10705e+06
trm_top_1_3,die_area_um2,7.15325e+06
trm_top_1_3,excepted_endpoints,7508
trm_top_1_3,exceptions,19
trm_top_1_3,hold_slack_ns,0.151191
trm_top_1_3,max_delays_ns,65.092
trm_top_1_3,period_ns,9.708
trm_top_1_3,power_mw,45.8224
trm_top_1_3,setup_slack_ns,0.842226
trm_top_1_3,synth_cells,10829
trm_top_1_3,timed_endpoints,22536
trm_top_1_3,wire_length_um,1.65033e+06
trm_top_1_4,bench_clear_cycles,256
trm_top_1_4,bench_frame_clocks,65536
trm_top_1_4,bench_readout_latency,8
trm_top_1_4,bench_stamp_latency,7
trm_top_1_4,bench_stamp_wait,9
trm_top_1_4,bench_standby_end_ns,716547
trm_top_1_4,bench_standby_start_ns,249971
trm_top_1_4,cell_area_um2,368160
trm_top_1_4,core_area_um2,7.10705e+06
trm_top_1_4,die_area_um2,7.15325e+06
trm_top_1_4,excepted_endpoints,7508
trm_top_1_4,exceptions,19
trm_top_1_4,hold_slack_ns,0.151129
trm_top_1_4,max_delays_ns,65.092
trm_top_1_4,period_ns,9.708
trm_top_1_4,power_mw,46.0346
trm_top_1_4,setup_slack_ns,0.842006
trm_top_1_4,synth_cells,10829
trm_top_1_4,timed_endpoints,22536
trm_top_1_4,wire_length_um,1.65035e+06
trm_top_1_5,bench_clear_cycles,256
trm_top_1_5,bench_frame_clocks,65536
trm_top_1_5,bench_readout_latency,8
trm_top_1_5,bench_stamp_latency,7
trm_top_1_5,bench_stamp_wait,9
trm_top_1_5,bench_standby_end_ns,716547
trm_top_1_5,bench_standby_start_ns,249971
trm_top_1_5,cell_area_um2,374528
trm_top_1_5,core_area_um2,7.10705e+06
trm_top_1_5,die_area_um2,7.15325e+06
trm_top_1_5,excepted_endpoints,7566
trm_top_1_5,exceptions,19
trm_top_1_5,hold_slack_ns,0.15366
trm_top_1_5,max_delays_ns,65.092
trm_top_1_5,period_ns,9.708
trm_top_1_5,power_mw,46.2452
trm_top_1_5,setup_slack_ns,1.03717
trm_top_1_5,synth_cells,10843
trm_top_1_5,timed_endpoints,22581
trm_top_1_5,wire_length_um,1.66439e+06
trm_top_1_6,bench_clear_cycles,256
trm_top_1_6,bench_frame_clocks,65536
trm_top_1_6,bench_readout_latency,8
trm_top_1_6,bench_stamp_latency,7
trm_top_1_6,bench_stamp_wait,10
trm_top_1_6,bench_standby_end_ns,716547
trm_top_1_6,bench_standby_start_ns,249971
trm_top_1_6,cell_area_um2,377426
trm_top_1_6,core_area_um2,7.10705e+06
trm_top_1_6,die_area_um2,7.15325e+06
trm_top_1_6,excepted_endpoints,7538
trm_top_1_6,exceptions,19
trm_top_1_6,hold_slack_ns,0.152804
trm_top_1_6,max_delays_ns,65.092
trm_top_1_6,period_ns,9.708
trm_top_1_6,power_mw,46.3199
trm_top_1_6,setup_slack_ns,0.953679
trm_top_1_6,synth_cells,10869
trm_top_1_6,timed_endpoints,22599
trm_top_1_6,wire_length_um,1.68138e+06
trm_top_eco,bench_clear_cycles,256
trm_top_eco,bench_frame_clocks,65536
trm_top_eco,bench_readout_latency,8
trm_top_eco,bench_stamp_latency,7
trm_top_eco,bench_stamp_wait,9
trm_top_eco,bench_standby_end_ns,716547
trm_top_eco,bench_standby_start_ns,249971
trm_top_eco,cell_area_um2,369171
trm_top_eco,core_area_um2,7.10705e+06
trm_top_eco,die_area_um2,7.15325e+06
trm_top_eco,excepted_endpoints,7508
trm_top_eco,exceptions,19
trm_top_eco,hold_slack_ns,0.142904
trm_top_eco,max_delays_ns,65.092
trm_top_eco,period_ns,9.708
trm_top_eco,power_mw,46.8089
trm_top_eco,setup_slack_ns,0.410094
trm_top_eco,synth_cells,10829
trm_top_eco,timed_endpoints,22536
trm_top_eco,wire_length_um,1.92417e+06
