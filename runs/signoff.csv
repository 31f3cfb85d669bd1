name,figure,value
gemlik_lane,cell_area_um2,4743.6
gemlik_lane,core_area_um2,12215.1
gemlik_lane,die_area_um2,12718.9
gemlik_lane,excepted_endpoints,0
gemlik_lane,exceptions,4
gemlik_lane,hold_slack_ns,0.011603
gemlik_lane,period_ns,1
gemlik_lane,power_mw,38.4124
gemlik_lane,setup_slack_ns,0.080133
gemlik_lane,synth_cells,22850
gemlik_lane,timed_endpoints,29644
gemlik_lane,wire_length_um,159213
gemlik_lane-revb,cell_area_um2,4743.6
gemlik_lane-revb,core_area_um2,12215.1
gemlik_lane-revb,die_area_um2,12718.9
gemlik_lane-revb,excepted_endpoints,0
gemlik_lane-revb,exceptions,4
gemlik_lane-revb,hold_slack_ns,0.011732
gemlik_lane-revb,period_ns,1
gemlik_lane-revb,power_mw,38.3935
gemlik_lane-revb,setup_slack_ns,0.080133
gemlik_lane-revb,synth_cells,22872
gemlik_lane-revb,timed_endpoints,29644
gemlik_lane-revb,wire_length_um,159707
gemlik_lane_8533,cell_area_um2,4750.95
gemlik_lane_8533,core_area_um2,12215.1
gemlik_lane_8533,die_area_um2,12718.9
gemlik_lane_8533,excepted_endpoints,0
gemlik_lane_8533,exceptions,4
gemlik_lane_8533,hold_slack_ns,0.011279
gemlik_lane_8533,period_ns,0.9375
gemlik_lane_8533,power_mw,40.8257
gemlik_lane_8533,setup_slack_ns,0.074674
gemlik_lane_8533,synth_cells,22766
gemlik_lane_8533,timed_endpoints,29644
gemlik_lane_8533,wire_length_um,161857
gemlik_vms,bench_merge_entries_per_kcycle,951
gemlik_vms,bench_pass0_beats_per_kcycle,1000
gemlik_vms,bench_pass1_entries_per_kcycle_1100,983
gemlik_vms,bench_pass1_entries_per_kcycle_2000,986
gemlik_vms,bench_pass1_entries_per_kcycle_9000,980
gemlik_vms,bench_voxels_per_kcycle,632
gemlik_vms,cell_area_um2,2469.27
gemlik_vms,core_area_um2,81748.6
gemlik_vms,die_area_um2,83077.5
gemlik_vms,excepted_endpoints,808
gemlik_vms,exceptions,16
gemlik_vms,hold_slack_ns,0.00334
gemlik_vms,max_delays_ns,3.8
gemlik_vms,period_ns,1
gemlik_vms,power_mw,172.856
gemlik_vms,setup_slack_ns,0.031644
gemlik_vms,synth_cells,7379
gemlik_vms,timed_endpoints,13861
gemlik_vms,wire_length_um,187495
gemlik_vms-revb,bench_merge_entries_per_kcycle,951
gemlik_vms-revb,bench_pass0_beats_per_kcycle,1000
gemlik_vms-revb,bench_pass1_entries_per_kcycle_1100,983
gemlik_vms-revb,bench_pass1_entries_per_kcycle_2000,986
gemlik_vms-revb,bench_pass1_entries_per_kcycle_9000,980
gemlik_vms-revb,bench_voxels_per_kcycle,632
gemlik_vms-revb,cell_area_um2,2469.27
gemlik_vms-revb,core_area_um2,81748.6
gemlik_vms-revb,die_area_um2,83077.5
gemlik_vms-revb,excepted_endpoints,808
gemlik_vms-revb,exceptions,16
gemlik_vms-revb,hold_slack_ns,0.00334
gemlik_vms-revb,max_delays_ns,3.8
gemlik_vms-revb,period_ns,1
gemlik_vms-revb,power_mw,172.784
gemlik_vms-revb,setup_slack_ns,0.032685
gemlik_vms-revb,synth_cells,7371
gemlik_vms-revb,timed_endpoints,13861
gemlik_vms-revb,wire_length_um,189004
gemlik_vms-revc,bench_merge_entries_per_kcycle,951
gemlik_vms-revc,bench_pass0_beats_per_kcycle,1000
gemlik_vms-revc,bench_voxels_per_kcycle,632
gemlik_vms-revc,cell_area_um2,2430.82
gemlik_vms-revc,core_area_um2,81748.6
gemlik_vms-revc,die_area_um2,83077.5
gemlik_vms-revc,excepted_endpoints,808
gemlik_vms-revc,exceptions,16
gemlik_vms-revc,hold_slack_ns,0.004735
gemlik_vms-revc,max_delays_ns,5.6
gemlik_vms-revc,period_ns,1
gemlik_vms-revc,power_mw,168.736
gemlik_vms-revc,setup_slack_ns,0.048328
gemlik_vms-revc,synth_cells,7297
gemlik_vms-revc,timed_endpoints,13825
gemlik_vms-revc,wire_length_um,183033
gemlik_vms_8533,bench_merge_entries_per_kcycle,951
gemlik_vms_8533,bench_pass0_beats_per_kcycle,1000
gemlik_vms_8533,bench_pass1_entries_per_kcycle_1100,983
gemlik_vms_8533,bench_pass1_entries_per_kcycle_2000,986
gemlik_vms_8533,bench_pass1_entries_per_kcycle_9000,980
gemlik_vms_8533,bench_voxels_per_kcycle,632
gemlik_vms_8533,cell_area_um2,2437.69
gemlik_vms_8533,core_area_um2,81748.6
gemlik_vms_8533,die_area_um2,83077.5
gemlik_vms_8533,excepted_endpoints,808
gemlik_vms_8533,exceptions,16
gemlik_vms_8533,hold_slack_ns,0.004936
gemlik_vms_8533,max_delays_ns,3.7375
gemlik_vms_8533,period_ns,0.9375
gemlik_vms_8533,power_mw,184.604
gemlik_vms_8533,setup_slack_ns,0.012392
gemlik_vms_8533,synth_cells,7330
gemlik_vms_8533,timed_endpoints,13861
gemlik_vms_8533,wire_length_um,180279
gemlik_voxel,bench_merge_entries_per_kcycle,951
gemlik_voxel,bench_pass0_beats_per_kcycle,1000
gemlik_voxel,bench_pass1_entries_per_kcycle_1100,983
gemlik_voxel,bench_pass1_entries_per_kcycle_2000,986
gemlik_voxel,bench_pass1_entries_per_kcycle_9000,980
gemlik_voxel,bench_voxels_per_kcycle,632
gemlik_voxel,cell_area_um2,9606.79
gemlik_voxel,core_area_um2,13666.4
gemlik_voxel,die_area_um2,14196.3
gemlik_voxel,excepted_endpoints,0
gemlik_voxel,exceptions,4
gemlik_voxel,hold_slack_ns,0.011497
gemlik_voxel,period_ns,1
gemlik_voxel,power_mw,13.0698
gemlik_voxel,setup_slack_ns,0.033327
gemlik_voxel,synth_cells,38419
gemlik_voxel,timed_endpoints,65444
gemlik_voxel,wire_length_um,355884
gemlik_voxel-revc,bench_merge_entries_per_kcycle,951
gemlik_voxel-revc,bench_pass0_beats_per_kcycle,1000
gemlik_voxel-revc,bench_voxels_per_kcycle,632
gemlik_voxel-revc,cell_area_um2,9523.12
gemlik_voxel-revc,core_area_um2,13666.4
gemlik_voxel-revc,die_area_um2,14196.3
gemlik_voxel-revc,excepted_endpoints,0
gemlik_voxel-revc,exceptions,4
gemlik_voxel-revc,hold_slack_ns,0.011931
gemlik_voxel-revc,period_ns,1
gemlik_voxel-revc,power_mw,10.2097
gemlik_voxel-revc,setup_slack_ns,0.029695
gemlik_voxel-revc,synth_cells,38439
gemlik_voxel-revc,timed_endpoints,65224
gemlik_voxel-revc,wire_length_um,349213
gemlik_voxel_8533,bench_merge_entries_per_kcycle,951
gemlik_voxel_8533,bench_pass0_beats_per_kcycle,1000
gemlik_voxel_8533,bench_pass1_entries_per_kcycle_1100,983
gemlik_voxel_8533,bench_pass1_entries_per_kcycle_2000,986
gemlik_voxel_8533,bench_pass1_entries_per_kcycle_9000,980
gemlik_voxel_8533,bench_voxels_per_kcycle,632
gemlik_voxel_8533,cell_area_um2,9667.23
gemlik_voxel_8533,core_area_um2,13666.4
gemlik_voxel_8533,die_area_um2,14196.3
gemlik_voxel_8533,excepted_endpoints,0
gemlik_voxel_8533,exceptions,4
gemlik_voxel_8533,hold_slack_ns,0.009576
gemlik_voxel_8533,period_ns,0.9375
gemlik_voxel_8533,power_mw,14.2709
gemlik_voxel_8533,setup_slack_ns,0.009196
gemlik_voxel_8533,synth_cells,39927
gemlik_voxel_8533,timed_endpoints,65444
gemlik_voxel_8533,wire_length_um,354705
