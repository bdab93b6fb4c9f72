name,figure,value
evb,bench_payload_mbps,39680
evb,bench_steady_end_ns,42865.6
evb,bench_steady_start_ns,17265.6
evb,cell_area_um2,519120
evb,core_area_um2,6.56897e+06
evb,die_area_um2,6.79484e+06
evb,excepted_endpoints,8868
evb,exceptions,15
evb,hold_slack_ns,0.082582
evb,max_delays_ns,71.25
evb,period_ns,6.25
evb,power_mw,440.593
evb,setup_slack_ns,0.260542
evb,synth_cells,19539
evb,timed_endpoints,44981
evb,wire_length_um,3.80866e+06
evb_antenna,bench_payload_mbps,39680
evb_antenna,bench_steady_end_ns,42865.6
evb_antenna,bench_steady_start_ns,17265.6
evb_antenna,cell_area_um2,533767
evb_antenna,core_area_um2,6.56897e+06
evb_antenna,die_area_um2,6.79484e+06
evb_antenna,excepted_endpoints,8872
evb_antenna,exceptions,15
evb_antenna,hold_slack_ns,0.078456
evb_antenna,max_delays_ns,71.25
evb_antenna,period_ns,6.25
evb_antenna,power_mw,441.685
evb_antenna,setup_slack_ns,0.128336
evb_antenna,synth_cells,19620
evb_antenna,timed_endpoints,45001
evb_antenna,wire_length_um,3.89077e+06
evb_eco,bench_payload_mbps,39680
evb_eco,bench_steady_end_ns,42865.6
evb_eco,bench_steady_start_ns,17265.6
evb_eco,cell_area_um2,520542
evb_eco,core_area_um2,6.56897e+06
evb_eco,die_area_um2,6.79484e+06
evb_eco,excepted_endpoints,8872
evb_eco,exceptions,15
evb_eco,hold_slack_ns,0.100949
evb_eco,max_delays_ns,71.25
evb_eco,period_ns,6.25
evb_eco,power_mw,440.684
evb_eco,setup_slack_ns,0.260454
evb_eco,synth_cells,19650
evb_eco,timed_endpoints,45001
evb_eco,wire_length_um,3.85555e+06
evb_metal,bench_payload_mbps,39680
evb_metal,bench_steady_end_ns,42865.6
evb_metal,bench_steady_start_ns,17265.6
evb_metal,cell_area_um2,528598
evb_metal,core_area_um2,6.56897e+06
evb_metal,die_area_um2,6.79484e+06
evb_metal,excepted_endpoints,8872
evb_metal,exceptions,15
evb_metal,hold_slack_ns,0.096671
evb_metal,max_delays_ns,71.25
evb_metal,period_ns,6.25
evb_metal,power_mw,442.251
evb_metal,setup_slack_ns,0.222771
evb_metal,synth_cells,19620
evb_metal,timed_endpoints,45001
evb_metal,wire_length_um,3.87394e+06
evb_rate,bench_payload_mbps,39680
evb_rate,bench_steady_end_ns,42865.6
evb_rate,bench_steady_start_ns,17265.6
evb_rate,cell_area_um2,528598
evb_rate,core_area_um2,6.56897e+06
evb_rate,die_area_um2,6.79484e+06
evb_rate,excepted_endpoints,8872
evb_rate,exceptions,15
evb_rate,hold_slack_ns,0.077988
evb_rate,max_delays_ns,71.25
evb_rate,period_ns,6.25
evb_rate,power_mw,441.645
evb_rate,setup_slack_ns,0.11757
evb_rate,synth_cells,19620
evb_rate,timed_endpoints,45001
evb_rate,wire_length_um,3.87386e+06
evb_region,bench_payload_mbps,39680
evb_region,bench_steady_end_ns,42865.6
evb_region,bench_steady_start_ns,17265.6
evb_region,cell_area_um2,520542
evb_region,core_area_um2,6.56897e+06
evb_region,die_area_um2,6.79484e+06
evb_region,excepted_endpoints,8872
evb_region,exceptions,15
evb_region,hold_slack_ns,0.045779
evb_region,max_delays_ns,71.25
evb_region,period_ns,6.25
evb_region,power_mw,456.329
evb_region,setup_slack_ns,0.094801
evb_region,synth_cells,19650
evb_region,timed_endpoints,45001
evb_region,wire_length_um,3.85555e+06
evb_spare,bench_payload_mbps,39680
evb_spare,bench_steady_end_ns,42865.6
evb_spare,bench_steady_start_ns,17265.6
evb_spare,cell_area_um2,528598
evb_spare,core_area_um2,6.56897e+06
evb_spare,die_area_um2,6.79484e+06
evb_spare,excepted_endpoints,8872
evb_spare,exceptions,15
evb_spare,hold_slack_ns,0.096335
evb_spare,max_delays_ns,71.25
evb_spare,period_ns,6.25
evb_spare,power_mw,442.235
evb_spare,setup_slack_ns,0.260644
evb_spare,synth_cells,19650
evb_spare,timed_endpoints,45001
evb_spare,wire_length_um,3.86438e+06
slice,bench_payload_mbps,39680
slice,bench_steady_end_ns,42865.6
slice,bench_steady_start_ns,17265.6
slice,cell_area_um2,613342
slice,core_area_um2,1.3038e+06
slice,die_area_um2,1.3148e+06
slice,excepted_endpoints,0
slice,exceptions,5
slice,hold_slack_ns,0.142984
slice,period_ns,6.25
slice,power_mw,101.895
slice,setup_slack_ns,0.213731
slice,synth_cells,18542
slice,timed_endpoints,62405
slice,wire_length_um,2.41634e+06
slice_rate,bench_payload_mbps,39680
slice_rate,bench_steady_end_ns,42865.6
slice_rate,bench_steady_start_ns,17265.6
slice_rate,cell_area_um2,613957
slice_rate,core_area_um2,1.3038e+06
slice_rate,die_area_um2,1.3148e+06
slice_rate,excepted_endpoints,0
slice_rate,exceptions,5
slice_rate,hold_slack_ns,0.082146
slice_rate,period_ns,6.25
slice_rate,power_mw,102.019
slice_rate,setup_slack_ns,0.192932
slice_rate,synth_cells,18903
slice_rate,timed_endpoints,62427
slice_rate,wire_length_um,2.51319e+06
slice_region,bench_payload_mbps,39680
slice_region,bench_steady_end_ns,42865.6
slice_region,bench_steady_start_ns,17265.6
slice_region,cell_area_um2,637110
slice_region,core_area_um2,1.3038e+06
slice_region,die_area_um2,1.3148e+06
slice_region,excepted_endpoints,0
slice_region,exceptions,5
slice_region,hold_slack_ns,0.112707
slice_region,period_ns,6.25
slice_region,power_mw,105.806
slice_region,setup_slack_ns,0.0953
slice_region,synth_cells,18542
slice_region,timed_endpoints,62413
slice_region,wire_length_um,2.45337e+06
slice_spare,bench_payload_mbps,39680
slice_spare,bench_steady_end_ns,42865.6
slice_spare,bench_steady_start_ns,17265.6
slice_spare,cell_area_um2,620189
slice_spare,core_area_um2,1.3038e+06
slice_spare,die_area_um2,1.3148e+06
slice_spare,excepted_endpoints,0
slice_spare,exceptions,5
slice_spare,hold_slack_ns,0.1426
slice_spare,period_ns,6.25
slice_spare,power_mw,102.18
slice_spare,setup_slack_ns,0.213455
slice_spare,synth_cells,18542
slice_spare,timed_endpoints,62405
slice_spare,wire_length_um,2.42293e+06
