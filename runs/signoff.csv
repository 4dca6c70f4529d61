name,figure,value
phase_detector,bench_loop_latency_cycles,5
phase_detector,bench_output_interval_cycles,85.33
phase_detector,cell_area_um2,608051
phase_detector,core_area_um2,6.46653e+06
phase_detector,die_area_um2,6.58366e+06
phase_detector,excepted_endpoints,24
phase_detector,exceptions,9
phase_detector,hold_slack_ns,0.051933
phase_detector,max_delays_ns,7.5
phase_detector,period_ns,7.5
phase_detector,power_mw,162.298
phase_detector,setup_slack_ns,0.224685
phase_detector,synth_cells,31948
phase_detector,timed_endpoints,19052
phase_detector,wire_length_um,2.59713e+06
phase_detector_eco1,bench_loop_latency_cycles,5
phase_detector_eco1,bench_output_interval_cycles,85.33
phase_detector_eco1,cell_area_um2,616103
phase_detector_eco1,core_area_um2,6.46653e+06
phase_detector_eco1,die_area_um2,6.58366e+06
phase_detector_eco1,excepted_endpoints,24
phase_detector_eco1,exceptions,9
phase_detector_eco1,hold_slack_ns,0.052392
phase_detector_eco1,max_delays_ns,7.5
phase_detector_eco1,period_ns,7.5
phase_detector_eco1,power_mw,163.746
phase_detector_eco1,setup_slack_ns,0.18484
phase_detector_eco1,synth_cells,32159
phase_detector_eco1,timed_endpoints,19076
phase_detector_eco1,wire_length_um,2.57625e+06
phase_slice,bench_loop_latency_cycles,5
phase_slice,bench_output_interval_cycles,85.33
phase_slice,cell_area_um2,531888
phase_slice,core_area_um2,1.22041e+06
phase_slice,die_area_um2,1.24717e+06
phase_slice,excepted_endpoints,90
phase_slice,exceptions,15
phase_slice,hold_slack_ns,0.03795
phase_slice,max_delays_ns,7.5
phase_slice,period_ns,7.5
phase_slice,power_mw,32.372
phase_slice,setup_slack_ns,0.326486
phase_slice,synth_cells,36695
phase_slice,timed_endpoints,14371
phase_slice,wire_length_um,1.49371e+06
