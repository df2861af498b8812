name,figure,value
abeokuta_bpm-a,bench_rf_khz,3750
abeokuta_bpm-a,bench_steady_end_ns,3.20123e+06
abeokuta_bpm-a,bench_steady_start_ns,3.00943e+06
abeokuta_bpm-a,bench_throughput_msps,200
abeokuta_bpm-a,cell_area_um2,923842
abeokuta_bpm-a,core_area_um2,2.44211e+06
abeokuta_bpm-a,die_area_um2,5.35325e+06
abeokuta_bpm-a,excepted_endpoints,1246
abeokuta_bpm-a,exceptions,16
abeokuta_bpm-a,hold_slack_ns,0.084509
abeokuta_bpm-a,max_delays_ns,8
abeokuta_bpm-a,period_ns,8.695
abeokuta_bpm-a,power_mw,60.31
abeokuta_bpm-a,setup_slack_ns,1.186
abeokuta_bpm-a,synth_cells,41640
abeokuta_bpm-a,timed_endpoints,39986
abeokuta_bpm-a,wire_length_um,2.62522e+06
abeokuta_bpm-b,bench_rf_khz,5000
abeokuta_bpm-b,bench_steady_end_ns,3.15798e+06
abeokuta_bpm-b,bench_steady_start_ns,3.00888e+06
abeokuta_bpm-b,bench_throughput_msps,200
abeokuta_bpm-b,cell_area_um2,923842
abeokuta_bpm-b,core_area_um2,2.44211e+06
abeokuta_bpm-b,die_area_um2,5.35325e+06
abeokuta_bpm-b,eco_instances,0
abeokuta_bpm-b,excepted_endpoints,1246
abeokuta_bpm-b,exceptions,16
abeokuta_bpm-b,hold_slack_ns,0.084509
abeokuta_bpm-b,max_delays_ns,8
abeokuta_bpm-b,period_ns,8.333
abeokuta_bpm-b,power_mw,61.4973
abeokuta_bpm-b,setup_slack_ns,0.824001
abeokuta_bpm-b,synth_cells,41640
abeokuta_bpm-b,timed_endpoints,39986
abeokuta_bpm-b,wire_length_um,2.62522e+06
abeokuta_bpm-gate-test-a,bench_rf_khz,3750
abeokuta_bpm-gate-test-a,bench_steady_end_ns,3.20123e+06
abeokuta_bpm-gate-test-a,bench_steady_start_ns,3.00943e+06
abeokuta_bpm-gate-test-a,bench_throughput_msps,200
abeokuta_bpm-gate-test-a,cell_area_um2,923842
abeokuta_bpm-gate-test-a,core_area_um2,2.44211e+06
abeokuta_bpm-gate-test-a,die_area_um2,5.35325e+06
abeokuta_bpm-gate-test-a,eco_instances,0
abeokuta_bpm-gate-test-a,excepted_endpoints,1246
abeokuta_bpm-gate-test-a,exceptions,16
abeokuta_bpm-gate-test-a,hold_slack_ns,0.08451
abeokuta_bpm-gate-test-a,max_delays_ns,8
abeokuta_bpm-gate-test-a,period_ns,8.695
abeokuta_bpm-gate-test-a,power_mw,60.3105
abeokuta_bpm-gate-test-a,setup_slack_ns,1.18447
abeokuta_bpm-gate-test-a,synth_cells,41666
abeokuta_bpm-gate-test-a,timed_endpoints,63998
abeokuta_bpm-gate-test-a,wire_length_um,2.6252e+06
abeokuta_bpm-gate-test-b,bench_rf_khz,5000
abeokuta_bpm-gate-test-b,bench_steady_end_ns,3.15798e+06
abeokuta_bpm-gate-test-b,bench_steady_start_ns,3.00888e+06
abeokuta_bpm-gate-test-b,bench_throughput_msps,200
abeokuta_bpm-gate-test-b,cell_area_um2,923842
abeokuta_bpm-gate-test-b,core_area_um2,2.44211e+06
abeokuta_bpm-gate-test-b,die_area_um2,5.35325e+06
abeokuta_bpm-gate-test-b,eco_instances,0
abeokuta_bpm-gate-test-b,excepted_endpoints,1246
abeokuta_bpm-gate-test-b,exceptions,16
abeokuta_bpm-gate-test-b,hold_slack_ns,0.08451
abeokuta_bpm-gate-test-b,max_delays_ns,8
abeokuta_bpm-gate-test-b,period_ns,8.333
abeokuta_bpm-gate-test-b,power_mw,61.4979
abeokuta_bpm-gate-test-b,setup_slack_ns,0.82247
abeokuta_bpm-gate-test-b,synth_cells,41666
abeokuta_bpm-gate-test-b,timed_endpoints,63998
abeokuta_bpm-gate-test-b,wire_length_um,2.6252e+06
abeokuta_bpm-release-2-0-a,bench_rf_khz,3750
abeokuta_bpm-release-2-0-a,bench_steady_end_ns,3.20123e+06
abeokuta_bpm-release-2-0-a,bench_steady_start_ns,3.00943e+06
abeokuta_bpm-release-2-0-a,bench_throughput_msps,200
abeokuta_bpm-release-2-0-a,cell_area_um2,946066
abeokuta_bpm-release-2-0-a,core_area_um2,2.44211e+06
abeokuta_bpm-release-2-0-a,die_area_um2,5.35325e+06
abeokuta_bpm-release-2-0-a,excepted_endpoints,1246
abeokuta_bpm-release-2-0-a,exceptions,16
abeokuta_bpm-release-2-0-a,hold_slack_ns,0.079912
abeokuta_bpm-release-2-0-a,max_delays_ns,8
abeokuta_bpm-release-2-0-a,period_ns,8.695
abeokuta_bpm-release-2-0-a,power_mw,60.2641
abeokuta_bpm-release-2-0-a,setup_slack_ns,1.06389
abeokuta_bpm-release-2-0-a,synth_cells,41666
abeokuta_bpm-release-2-0-a,timed_endpoints,63998
abeokuta_bpm-release-2-0-a,wire_length_um,2.65117e+06
abeokuta_bpm-release-2-0-b,bench_rf_khz,5000
abeokuta_bpm-release-2-0-b,bench_steady_end_ns,3.15798e+06
abeokuta_bpm-release-2-0-b,bench_steady_start_ns,3.00888e+06
abeokuta_bpm-release-2-0-b,bench_throughput_msps,200
abeokuta_bpm-release-2-0-b,cell_area_um2,946066
abeokuta_bpm-release-2-0-b,core_area_um2,2.44211e+06
abeokuta_bpm-release-2-0-b,die_area_um2,5.35325e+06
abeokuta_bpm-release-2-0-b,eco_instances,0
abeokuta_bpm-release-2-0-b,excepted_endpoints,1246
abeokuta_bpm-release-2-0-b,exceptions,16
abeokuta_bpm-release-2-0-b,hold_slack_ns,0.079912
abeokuta_bpm-release-2-0-b,max_delays_ns,8
abeokuta_bpm-release-2-0-b,period_ns,8.333
abeokuta_bpm-release-2-0-b,power_mw,61.4297
abeokuta_bpm-release-2-0-b,setup_slack_ns,0.875333
abeokuta_bpm-release-2-0-b,synth_cells,41666
abeokuta_bpm-release-2-0-b,timed_endpoints,63998
abeokuta_bpm-release-2-0-b,wire_length_um,2.65117e+06
abeokuta_bpm-release-2-1-a,bench_rf_khz,3750
abeokuta_bpm-release-2-1-a,bench_steady_end_ns,3.20123e+06
abeokuta_bpm-release-2-1-a,bench_steady_start_ns,3.00943e+06
abeokuta_bpm-release-2-1-a,bench_throughput_msps,200
abeokuta_bpm-release-2-1-a,cell_area_um2,947414
abeokuta_bpm-release-2-1-a,core_area_um2,2.44211e+06
abeokuta_bpm-release-2-1-a,die_area_um2,5.35325e+06
abeokuta_bpm-release-2-1-a,excepted_endpoints,1246
abeokuta_bpm-release-2-1-a,exceptions,16
abeokuta_bpm-release-2-1-a,hold_slack_ns,0.073849
abeokuta_bpm-release-2-1-a,max_delays_ns,8
abeokuta_bpm-release-2-1-a,period_ns,8.695
abeokuta_bpm-release-2-1-a,power_mw,60.2534
abeokuta_bpm-release-2-1-a,setup_slack_ns,1.41471
abeokuta_bpm-release-2-1-a,synth_cells,41666
abeokuta_bpm-release-2-1-a,timed_endpoints,63998
abeokuta_bpm-release-2-1-a,wire_length_um,2.65566e+06
abeokuta_bpm-release-2-1-b,bench_rf_khz,5000
abeokuta_bpm-release-2-1-b,bench_steady_end_ns,3.15798e+06
abeokuta_bpm-release-2-1-b,bench_steady_start_ns,3.00888e+06
abeokuta_bpm-release-2-1-b,bench_throughput_msps,200
abeokuta_bpm-release-2-1-b,cell_area_um2,947414
abeokuta_bpm-release-2-1-b,core_area_um2,2.44211e+06
abeokuta_bpm-release-2-1-b,die_area_um2,5.35325e+06
abeokuta_bpm-release-2-1-b,eco_instances,0
abeokuta_bpm-release-2-1-b,excepted_endpoints,1246
abeokuta_bpm-release-2-1-b,exceptions,16
abeokuta_bpm-release-2-1-b,hold_slack_ns,0.073849
abeokuta_bpm-release-2-1-b,max_delays_ns,8
abeokuta_bpm-release-2-1-b,period_ns,8.333
abeokuta_bpm-release-2-1-b,power_mw,61.4189
abeokuta_bpm-release-2-1-b,setup_slack_ns,1.13988
abeokuta_bpm-release-2-1-b,synth_cells,41666
abeokuta_bpm-release-2-1-b,timed_endpoints,63998
abeokuta_bpm-release-2-1-b,wire_length_um,2.65566e+06
abeokuta_bpm-release-2-2-a,bench_rf_khz,3750
abeokuta_bpm-release-2-2-a,bench_steady_end_ns,3.20123e+06
abeokuta_bpm-release-2-2-a,bench_steady_start_ns,3.00943e+06
abeokuta_bpm-release-2-2-a,bench_throughput_msps,200
abeokuta_bpm-release-2-2-a,cell_area_um2,931136
abeokuta_bpm-release-2-2-a,core_area_um2,2.44211e+06
abeokuta_bpm-release-2-2-a,die_area_um2,5.35325e+06
abeokuta_bpm-release-2-2-a,excepted_endpoints,1246
abeokuta_bpm-release-2-2-a,exceptions,16
abeokuta_bpm-release-2-2-a,hold_slack_ns,0.08849
abeokuta_bpm-release-2-2-a,max_delays_ns,8
abeokuta_bpm-release-2-2-a,period_ns,8.695
abeokuta_bpm-release-2-2-a,power_mw,58.5561
abeokuta_bpm-release-2-2-a,setup_slack_ns,1.47816
abeokuta_bpm-release-2-2-a,synth_cells,41666
abeokuta_bpm-release-2-2-a,timed_endpoints,63998
abeokuta_bpm-release-2-2-a,wire_length_um,2.58924e+06
abeokuta_bpm-release-2-2-b,bench_rf_khz,5000
abeokuta_bpm-release-2-2-b,bench_steady_end_ns,3.15798e+06
abeokuta_bpm-release-2-2-b,bench_steady_start_ns,3.00888e+06
abeokuta_bpm-release-2-2-b,bench_throughput_msps,200
abeokuta_bpm-release-2-2-b,cell_area_um2,931136
abeokuta_bpm-release-2-2-b,core_area_um2,2.44211e+06
abeokuta_bpm-release-2-2-b,die_area_um2,5.35325e+06
abeokuta_bpm-release-2-2-b,eco_instances,0
abeokuta_bpm-release-2-2-b,excepted_endpoints,1246
abeokuta_bpm-release-2-2-b,exceptions,16
abeokuta_bpm-release-2-2-b,hold_slack_ns,0.08849
abeokuta_bpm-release-2-2-b,max_delays_ns,8
abeokuta_bpm-release-2-2-b,period_ns,8.333
abeokuta_bpm-release-2-2-b,power_mw,59.6586
abeokuta_bpm-release-2-2-b,setup_slack_ns,1.22365
abeokuta_bpm-release-2-2-b,synth_cells,41666
abeokuta_bpm-release-2-2-b,timed_endpoints,63998
abeokuta_bpm-release-2-2-b,wire_length_um,2.58924e+06
abeokuta_bpm-release-2-3-a,bench_rf_khz,3750
abeokuta_bpm-release-2-3-a,bench_steady_end_ns,3.20123e+06
abeokuta_bpm-release-2-3-a,bench_steady_start_ns,3.00943e+06
abeokuta_bpm-release-2-3-a,bench_throughput_msps,200
abeokuta_bpm-release-2-3-a,cell_area_um2,946271
abeokuta_bpm-release-2-3-a,core_area_um2,2.44211e+06
abeokuta_bpm-release-2-3-a,die_area_um2,5.35325e+06
abeokuta_bpm-release-2-3-a,excepted_endpoints,1194
abeokuta_bpm-release-2-3-a,exceptions,16
abeokuta_bpm-release-2-3-a,hold_slack_ns,0.062088
abeokuta_bpm-release-2-3-a,max_delays_ns,8
abeokuta_bpm-release-2-3-a,period_ns,8.695
abeokuta_bpm-release-2-3-a,power_mw,59.3084
abeokuta_bpm-release-2-3-a,setup_slack_ns,1.39178
abeokuta_bpm-release-2-3-a,synth_cells,41824
abeokuta_bpm-release-2-3-a,timed_endpoints,64500
abeokuta_bpm-release-2-3-a,wire_length_um,2.67791e+06
abeokuta_bpm-release-2-3-b,bench_rf_khz,5000
abeokuta_bpm-release-2-3-b,bench_steady_end_ns,3.15798e+06
abeokuta_bpm-release-2-3-b,bench_steady_start_ns,3.00888e+06
abeokuta_bpm-release-2-3-b,bench_throughput_msps,200
abeokuta_bpm-release-2-3-b,cell_area_um2,946271
abeokuta_bpm-release-2-3-b,core_area_um2,2.44211e+06
abeokuta_bpm-release-2-3-b,die_area_um2,5.35325e+06
abeokuta_bpm-release-2-3-b,eco_instances,0
abeokuta_bpm-release-2-3-b,excepted_endpoints,1194
abeokuta_bpm-release-2-3-b,exceptions,16
abeokuta_bpm-release-2-3-b,hold_slack_ns,0.062088
abeokuta_bpm-release-2-3-b,max_delays_ns,8
abeokuta_bpm-release-2-3-b,period_ns,8.333
abeokuta_bpm-release-2-3-b,power_mw,60.4295
abeokuta_bpm-release-2-3-b,setup_slack_ns,1.02978
abeokuta_bpm-release-2-3-b,synth_cells,41824
abeokuta_bpm-release-2-3-b,timed_endpoints,64500
abeokuta_bpm-release-2-3-b,wire_length_um,2.67791e+06
abeokuta_bpm-release-2-4-a,bench_rf_khz,3750
abeokuta_bpm-release-2-4-a,bench_steady_end_ns,3.20123e+06
abeokuta_bpm-release-2-4-a,bench_steady_start_ns,3.00943e+06
abeokuta_bpm-release-2-4-a,bench_throughput_msps,200
abeokuta_bpm-release-2-4-a,cell_area_um2,946409
abeokuta_bpm-release-2-4-a,core_area_um2,2.44211e+06
abeokuta_bpm-release-2-4-a,die_area_um2,5.35325e+06
abeokuta_bpm-release-2-4-a,excepted_endpoints,1200
abeokuta_bpm-release-2-4-a,exceptions,16
abeokuta_bpm-release-2-4-a,hold_slack_ns,0.062097
abeokuta_bpm-release-2-4-a,max_delays_ns,8
abeokuta_bpm-release-2-4-a,period_ns,8.695
abeokuta_bpm-release-2-4-a,power_mw,59.3147
abeokuta_bpm-release-2-4-a,setup_slack_ns,1.39178
abeokuta_bpm-release-2-4-a,synth_cells,41864
abeokuta_bpm-release-2-4-a,timed_endpoints,64514
abeokuta_bpm-release-2-4-a,wire_length_um,2.68249e+06
abeokuta_bpm-release-2-4-b,bench_rf_khz,5000
abeokuta_bpm-release-2-4-b,bench_steady_end_ns,3.15798e+06
abeokuta_bpm-release-2-4-b,bench_steady_start_ns,3.00888e+06
abeokuta_bpm-release-2-4-b,bench_throughput_msps,200
abeokuta_bpm-release-2-4-b,cell_area_um2,946409
abeokuta_bpm-release-2-4-b,core_area_um2,2.44211e+06
abeokuta_bpm-release-2-4-b,die_area_um2,5.35325e+06
abeokuta_bpm-release-2-4-b,eco_instances,0
abeokuta_bpm-release-2-4-b,excepted_endpoints,1200
abeokuta_bpm-release-2-4-b,exceptions,16
abeokuta_bpm-release-2-4-b,hold_slack_ns,0.062097
abeokuta_bpm-release-2-4-b,max_delays_ns,8
abeokuta_bpm-release-2-4-b,period_ns,8.333
abeokuta_bpm-release-2-4-b,power_mw,60.436
abeokuta_bpm-release-2-4-b,setup_slack_ns,1.02978
abeokuta_bpm-release-2-4-b,synth_cells,41864
abeokuta_bpm-release-2-4-b,timed_endpoints,64514
abeokuta_bpm-release-2-4-b,wire_length_um,2.68249e+06
abeokuta_bpm-release-2-5-a,bench_rf_khz,3750
abeokuta_bpm-release-2-5-a,bench_steady_end_ns,3.20123e+06
abeokuta_bpm-release-2-5-a,bench_steady_start_ns,3.00943e+06
abeokuta_bpm-release-2-5-a,bench_throughput_msps,200
abeokuta_bpm-release-2-5-a,cell_area_um2,954777
abeokuta_bpm-release-2-5-a,core_area_um2,2.44211e+06
abeokuta_bpm-release-2-5-a,die_area_um2,5.35325e+06
abeokuta_bpm-release-2-5-a,excepted_endpoints,1216
abeokuta_bpm-release-2-5-a,exceptions,16
abeokuta_bpm-release-2-5-a,hold_slack_ns,0.092792
abeokuta_bpm-release-2-5-a,max_delays_ns,8
abeokuta_bpm-release-2-5-a,period_ns,8.695
abeokuta_bpm-release-2-5-a,power_mw,58.8004
abeokuta_bpm-release-2-5-a,setup_slack_ns,1.44708
abeokuta_bpm-release-2-5-a,synth_cells,42018
abeokuta_bpm-release-2-5-a,timed_endpoints,64596
abeokuta_bpm-release-2-5-a,wire_length_um,2.68619e+06
abeokuta_bpm-release-2-5-b,bench_rf_khz,5000
abeokuta_bpm-release-2-5-b,bench_steady_end_ns,3.15798e+06
abeokuta_bpm-release-2-5-b,bench_steady_start_ns,3.00888e+06
abeokuta_bpm-release-2-5-b,bench_throughput_msps,200
abeokuta_bpm-release-2-5-b,cell_area_um2,954777
abeokuta_bpm-release-2-5-b,core_area_um2,2.44211e+06
abeokuta_bpm-release-2-5-b,die_area_um2,5.35325e+06
abeokuta_bpm-release-2-5-b,eco_instances,0
abeokuta_bpm-release-2-5-b,excepted_endpoints,1216
abeokuta_bpm-release-2-5-b,exceptions,16
abeokuta_bpm-release-2-5-b,hold_slack_ns,0.092792
abeokuta_bpm-release-2-5-b,max_delays_ns,8
abeokuta_bpm-release-2-5-b,period_ns,8.333
abeokuta_bpm-release-2-5-b,power_mw,59.9039
abeokuta_bpm-release-2-5-b,setup_slack_ns,1.33408
abeokuta_bpm-release-2-5-b,synth_cells,42018
abeokuta_bpm-release-2-5-b,timed_endpoints,64596
abeokuta_bpm-release-2-5-b,wire_length_um,2.68619e+06
abeokuta_bpm-spare-trial,bench_rf_khz,3750
abeokuta_bpm-spare-trial,bench_steady_end_ns,3.20123e+06
abeokuta_bpm-spare-trial,bench_steady_start_ns,3.00943e+06
abeokuta_bpm-spare-trial,bench_throughput_msps,200
abeokuta_bpm-spare-trial,cell_area_um2,931136
abeokuta_bpm-spare-trial,core_area_um2,2.44211e+06
abeokuta_bpm-spare-trial,die_area_um2,5.35325e+06
abeokuta_bpm-spare-trial,eco_instances,0
abeokuta_bpm-spare-trial,excepted_endpoints,1248
abeokuta_bpm-spare-trial,exceptions,16
abeokuta_bpm-spare-trial,hold_slack_ns,0.074179
abeokuta_bpm-spare-trial,max_delays_ns,8
abeokuta_bpm-spare-trial,period_ns,8.695
abeokuta_bpm-spare-trial,power_mw,58.5721
abeokuta_bpm-spare-trial,setup_slack_ns,0.712552
abeokuta_bpm-spare-trial,synth_cells,41546
abeokuta_bpm-spare-trial,timed_endpoints,64002
abeokuta_bpm-spare-trial,wire_length_um,2.60292e+06
