name,figure,value
sagaing_pre,bench_busy_from_ns,51604
sagaing_pre,bench_busy_to_ns,520352
sagaing_pre,bench_cycles_per_position,16
sagaing_pre,bench_frame_gap_cycles,147
sagaing_pre,bench_idle_from_ns,521616
sagaing_pre,bench_idle_to_ns,542616
sagaing_pre,cell_area_um2,663631
sagaing_pre,core_area_um2,2.3901e+06
sagaing_pre,die_area_um2,2.45895e+06
sagaing_pre,excepted_endpoints,1116
sagaing_pre,exceptions,20
sagaing_pre,hold_slack_ns,0.062482
sagaing_pre,max_delays_ns,7
sagaing_pre,period_ns,7.1428
sagaing_pre,power_mw,29.1563
sagaing_pre,setup_slack_ns,0.939697
sagaing_pre,synth_cells,28870
sagaing_pre,timed_endpoints,26312
sagaing_pre,wire_length_um,3.05037e+06
sagaing_pre_160,bench_busy_from_ns,44787
sagaing_pre_160,bench_busy_to_ns,455762
sagaing_pre_160,bench_cycles_per_position,16
sagaing_pre_160,bench_frame_gap_cycles,147
sagaing_pre_160,bench_idle_from_ns,456870
sagaing_pre_160,bench_idle_to_ns,477870
sagaing_pre_160,cell_area_um2,674842
sagaing_pre_160,core_area_um2,2.3901e+06
sagaing_pre_160,die_area_um2,2.45895e+06
sagaing_pre_160,excepted_endpoints,1114
sagaing_pre_160,exceptions,20
sagaing_pre_160,hold_slack_ns,0.055581
sagaing_pre_160,max_delays_ns,6.1
sagaing_pre_160,period_ns,6.25
sagaing_pre_160,power_mw,33.1478
sagaing_pre_160,setup_slack_ns,0.45027
sagaing_pre_160,synth_cells,29194
sagaing_pre_160,timed_endpoints,26311
sagaing_pre_160,wire_length_um,3.16233e+06
sagaing_pre_160_sync,bench_busy_from_ns,44787
sagaing_pre_160_sync,bench_busy_to_ns,455762
sagaing_pre_160_sync,bench_cycles_per_position,16
sagaing_pre_160_sync,bench_frame_gap_cycles,147
sagaing_pre_160_sync,bench_idle_from_ns,456870
sagaing_pre_160_sync,bench_idle_to_ns,477870
sagaing_pre_160_sync,cell_area_um2,674842
sagaing_pre_160_sync,core_area_um2,2.3901e+06
sagaing_pre_160_sync,die_area_um2,2.45895e+06
sagaing_pre_160_sync,excepted_endpoints,1088
sagaing_pre_160_sync,exceptions,20
sagaing_pre_160_sync,hold_slack_ns,0.055581
sagaing_pre_160_sync,max_delays_ns,6.1
sagaing_pre_160_sync,period_ns,6.25
sagaing_pre_160_sync,power_mw,33.1473
sagaing_pre_160_sync,setup_slack_ns,0.450532
sagaing_pre_160_sync,synth_cells,38531
sagaing_pre_160_sync,timed_endpoints,26280
sagaing_pre_160_sync,wire_length_um,3.16152e+06
sagaing_pre_eco,bench_busy_from_ns,51604
sagaing_pre_eco,bench_busy_to_ns,520352
sagaing_pre_eco,bench_cycles_per_position,16
sagaing_pre_eco,bench_frame_gap_cycles,147
sagaing_pre_eco,bench_idle_from_ns,521616
sagaing_pre_eco,bench_idle_to_ns,542616
sagaing_pre_eco,cell_area_um2,664528
sagaing_pre_eco,core_area_um2,2.3901e+06
sagaing_pre_eco,die_area_um2,2.45895e+06
sagaing_pre_eco,excepted_endpoints,1116
sagaing_pre_eco,exceptions,20
sagaing_pre_eco,hold_slack_ns,0.062482
sagaing_pre_eco,max_delays_ns,7
sagaing_pre_eco,period_ns,7.1428
sagaing_pre_eco,power_mw,29.1739
sagaing_pre_eco,setup_slack_ns,0.939598
sagaing_pre_eco,synth_cells,28817
sagaing_pre_eco,timed_endpoints,26312
sagaing_pre_eco,wire_length_um,3.05736e+06
sagaing_pre_lp,bench_busy_from_ns,51604
sagaing_pre_lp,bench_busy_to_ns,520352
sagaing_pre_lp,bench_cycles_per_position,16
sagaing_pre_lp,bench_frame_gap_cycles,147
sagaing_pre_lp,bench_idle_from_ns,521616
sagaing_pre_lp,bench_idle_to_ns,542616
sagaing_pre_lp,cell_area_um2,711245
sagaing_pre_lp,core_area_um2,2.3901e+06
sagaing_pre_lp,die_area_um2,2.45895e+06
sagaing_pre_lp,excepted_endpoints,1160
sagaing_pre_lp,exceptions,20
sagaing_pre_lp,hold_slack_ns,0.056194
sagaing_pre_lp,max_delays_ns,7
sagaing_pre_lp,period_ns,7.1428
sagaing_pre_lp,power_mw,25.3121
sagaing_pre_lp,setup_slack_ns,0.882872
sagaing_pre_lp,synth_cells,29955
sagaing_pre_lp,timed_endpoints,28743
sagaing_pre_lp,wire_length_um,3.15806e+06
sagaing_pre_metal,bench_busy_from_ns,51604
sagaing_pre_metal,bench_busy_to_ns,520352
sagaing_pre_metal,bench_cycles_per_position,16
sagaing_pre_metal,bench_frame_gap_cycles,147
sagaing_pre_metal,bench_idle_from_ns,521616
sagaing_pre_metal,bench_idle_to_ns,542616
sagaing_pre_metal,cell_area_um2,731091
sagaing_pre_metal,core_area_um2,2.3901e+06
sagaing_pre_metal,die_area_um2,2.45895e+06
sagaing_pre_metal,excepted_endpoints,1164
sagaing_pre_metal,exceptions,20
sagaing_pre_metal,hold_slack_ns,0.056352
sagaing_pre_metal,max_delays_ns,7
sagaing_pre_metal,period_ns,7.1428
sagaing_pre_metal,power_mw,25.3277
sagaing_pre_metal,setup_slack_ns,0.879717
sagaing_pre_metal,synth_cells,41859
sagaing_pre_metal,timed_endpoints,28755
sagaing_pre_metal,wire_length_um,3.17458e+06
sagaing_pre_sized,bench_busy_from_ns,51604
sagaing_pre_sized,bench_busy_to_ns,520352
sagaing_pre_sized,bench_cycles_per_position,16
sagaing_pre_sized,bench_frame_gap_cycles,147
sagaing_pre_sized,bench_idle_from_ns,521616
sagaing_pre_sized,bench_idle_to_ns,542616
sagaing_pre_sized,cell_area_um2,726502
sagaing_pre_sized,core_area_um2,3.24598e+06
sagaing_pre_sized,die_area_um2,3.32615e+06
sagaing_pre_sized,excepted_endpoints,1176
sagaing_pre_sized,exceptions,20
sagaing_pre_sized,hold_slack_ns,0.060094
sagaing_pre_sized,max_delays_ns,7
sagaing_pre_sized,period_ns,7.1428
sagaing_pre_sized,power_mw,25.8022
sagaing_pre_sized,setup_slack_ns,0.440208
sagaing_pre_sized,synth_cells,40794
sagaing_pre_sized,timed_endpoints,28889
sagaing_pre_sized,wire_length_um,3.33546e+06
sagaing_pre_spare,bench_busy_from_ns,51604
sagaing_pre_spare,bench_busy_to_ns,520352
sagaing_pre_spare,bench_cycles_per_position,16
sagaing_pre_spare,bench_frame_gap_cycles,147
sagaing_pre_spare,bench_idle_from_ns,521616
sagaing_pre_spare,bench_idle_to_ns,542616
sagaing_pre_spare,cell_area_um2,731091
sagaing_pre_spare,core_area_um2,2.3901e+06
sagaing_pre_spare,die_area_um2,2.45895e+06
sagaing_pre_spare,excepted_endpoints,1160
sagaing_pre_spare,exceptions,20
sagaing_pre_spare,hold_slack_ns,0.056411
sagaing_pre_spare,max_delays_ns,7
sagaing_pre_spare,period_ns,7.1428
sagaing_pre_spare,power_mw,25.3162
sagaing_pre_spare,setup_slack_ns,0.879718
sagaing_pre_spare,synth_cells,29955
sagaing_pre_spare,timed_endpoints,28743
sagaing_pre_spare,wire_length_um,3.17022e+06
sagaing_pre_sync,bench_busy_from_ns,51604
sagaing_pre_sync,bench_busy_to_ns,520352
sagaing_pre_sync,bench_cycles_per_position,16
sagaing_pre_sync,bench_frame_gap_cycles,147
sagaing_pre_sync,bench_idle_from_ns,521616
sagaing_pre_sync,bench_idle_to_ns,542616
sagaing_pre_sync,cell_area_um2,731091
sagaing_pre_sync,core_area_um2,2.3901e+06
sagaing_pre_sync,die_area_um2,2.45895e+06
sagaing_pre_sync,excepted_endpoints,1136
sagaing_pre_sync,exceptions,20
sagaing_pre_sync,hold_slack_ns,0.056352
sagaing_pre_sync,max_delays_ns,7
sagaing_pre_sync,period_ns,7.1428
sagaing_pre_sync,power_mw,25.3276
sagaing_pre_sync,setup_slack_ns,0.879717
sagaing_pre_sync,synth_cells,41859
sagaing_pre_sync,timed_endpoints,28723
sagaing_pre_sync,wire_length_um,3.17422e+06
sagaing_pre_wide,bench_busy_from_ns,51604
sagaing_pre_wide,bench_busy_to_ns,520352
sagaing_pre_wide,bench_cycles_per_position,16
sagaing_pre_wide,bench_frame_gap_cycles,147
sagaing_pre_wide,bench_idle_from_ns,521616
sagaing_pre_wide,bench_idle_to_ns,542616
sagaing_pre_wide,cell_area_um2,726413
sagaing_pre_wide,core_area_um2,3.24598e+06
sagaing_pre_wide,die_area_um2,3.32615e+06
sagaing_pre_wide,excepted_endpoints,1176
sagaing_pre_wide,exceptions,20
sagaing_pre_wide,hold_slack_ns,0.059049
sagaing_pre_wide,max_delays_ns,7
sagaing_pre_wide,period_ns,7.1428
sagaing_pre_wide,power_mw,25.8003
sagaing_pre_wide,setup_slack_ns,0.420235
sagaing_pre_wide,synth_cells,30144
sagaing_pre_wide,timed_endpoints,28889
sagaing_pre_wide,wire_length_um,3.33481e+06
sagaing_pre_wide_sync,bench_busy_from_ns,51604
sagaing_pre_wide_sync,bench_busy_to_ns,520352
sagaing_pre_wide_sync,bench_cycles_per_position,16
sagaing_pre_wide_sync,bench_frame_gap_cycles,147
sagaing_pre_wide_sync,bench_idle_from_ns,521616
sagaing_pre_wide_sync,bench_idle_to_ns,542616
sagaing_pre_wide_sync,cell_area_um2,726502
sagaing_pre_wide_sync,core_area_um2,3.24598e+06
sagaing_pre_wide_sync,die_area_um2,3.32615e+06
sagaing_pre_wide_sync,excepted_endpoints,1148
sagaing_pre_wide_sync,exceptions,20
sagaing_pre_wide_sync,hold_slack_ns,0.060085
sagaing_pre_wide_sync,max_delays_ns,7
sagaing_pre_wide_sync,period_ns,7.1428
sagaing_pre_wide_sync,power_mw,25.8021
sagaing_pre_wide_sync,setup_slack_ns,0.437429
sagaing_pre_wide_sync,synth_cells,40794
sagaing_pre_wide_sync,timed_endpoints,28857
sagaing_pre_wide_sync,wire_length_um,3.33463e+06
