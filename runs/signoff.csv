name,figure,value
gldpc_core,bench_frame_cycles,1183
gldpc_core,bench_window_end_ns,55163
gldpc_core,bench_window_start_ns,10694
gldpc_core,cell_area_um2,1.19704e+06
gldpc_core,core_area_um2,4.56668e+06
gldpc_core,die_area_um2,4.66808e+06
gldpc_core,excepted_endpoints,0
gldpc_core,exceptions,2
gldpc_core,frame_energy_uj,1.16032
gldpc_core,hold_slack_ns,0.073766
gldpc_core,period_ns,7.518
gldpc_core,power_mw,130.464
gldpc_core,setup_slack_ns,1.16019
gldpc_core,synth_cells,47887
gldpc_core,timed_endpoints,57162
gldpc_core,wire_length_um,5.54815e+06
gldpc_core_150,bench_frame_cycles,1183
gldpc_core_150,bench_window_end_ns,48912
gldpc_core_150,bench_window_start_ns,9482
gldpc_core_150,cell_area_um2,1.21425e+06
gldpc_core_150,core_area_um2,4.56668e+06
gldpc_core_150,die_area_um2,4.66808e+06
gldpc_core_150,excepted_endpoints,0
gldpc_core_150,exceptions,2
gldpc_core_150,frame_energy_uj,1.17838
gldpc_core_150,hold_slack_ns,0.051396
gldpc_core_150,period_ns,6.666
gldpc_core_150,power_mw,149.429
gldpc_core_150,setup_slack_ns,0.586271
gldpc_core_150,synth_cells,47548
gldpc_core_150,timed_endpoints,58291
gldpc_core_150,wire_length_um,5.61514e+06
gldpc_core_c65,bench_frame_cycles,1183
gldpc_core_c65,bench_window_end_ns,48912
gldpc_core_c65,bench_window_start_ns,9482
gldpc_core_c65,cell_area_um2,1.22174e+06
gldpc_core_c65,core_area_um2,3.38724e+06
gldpc_core_c65,die_area_um2,3.47473e+06
gldpc_core_c65,excepted_endpoints,0
gldpc_core_c65,exceptions,2
gldpc_core_c65,frame_energy_uj,1.15939
gldpc_core_c65,hold_slack_ns,0.051635
gldpc_core_c65,period_ns,6.666
gldpc_core_c65,power_mw,147.02
gldpc_core_c65,setup_slack_ns,0.576803
gldpc_core_c65,synth_cells,47548
gldpc_core_c65,timed_endpoints,58291
gldpc_core_c65,wire_length_um,5.17606e+06
gldpc_slice,bench_frame_cycles,1183
gldpc_slice,bench_window_end_ns,16934
gldpc_slice,bench_window_start_ns,3462
gldpc_slice,cell_area_um2,110388
gldpc_slice,core_area_um2,190338
gldpc_slice,die_area_um2,4.90095e+06
gldpc_slice,excepted_endpoints,2292
gldpc_slice,exceptions,12
gldpc_slice,hold_slack_ns,0.044898
gldpc_slice,max_delays_ns,47.518
gldpc_slice,period_ns,7.518
gldpc_slice,power_mw,139.496
gldpc_slice,setup_slack_ns,1.19062
gldpc_slice,synth_cells,4019
gldpc_slice,timed_endpoints,10546
gldpc_slice,wire_length_um,413980
gldpc_slice-eco,bench_frame_cycles,1183
gldpc_slice-eco,bench_window_end_ns,16934
gldpc_slice-eco,bench_window_start_ns,3462
gldpc_slice-eco,cell_area_um2,110388
gldpc_slice-eco,core_area_um2,190338
gldpc_slice-eco,die_area_um2,4.90095e+06
gldpc_slice-eco,excepted_endpoints,2292
gldpc_slice-eco,exceptions,12
gldpc_slice-eco,hold_slack_ns,0.045127
gldpc_slice-eco,max_delays_ns,47.518
gldpc_slice-eco,period_ns,7.518
gldpc_slice-eco,power_mw,139.5
gldpc_slice-eco,setup_slack_ns,1.18921
gldpc_slice-eco,synth_cells,3996
gldpc_slice-eco,timed_endpoints,10546
gldpc_slice-eco,wire_length_um,415655
gldpc_slice_150,bench_frame_cycles,1183
gldpc_slice_150,bench_window_end_ns,15015
gldpc_slice_150,bench_window_start_ns,3070
gldpc_slice_150,cell_area_um2,129236
gldpc_slice_150,core_area_um2,190338
gldpc_slice_150,die_area_um2,4.90095e+06
gldpc_slice_150,excepted_endpoints,2732
gldpc_slice_150,exceptions,12
gldpc_slice_150,frame_energy_uj,1.26737
gldpc_slice_150,hold_slack_ns,0.057815
gldpc_slice_150,max_delays_ns,46.666
gldpc_slice_150,period_ns,6.666
gldpc_slice_150,power_mw,160.714
gldpc_slice_150,setup_slack_ns,0.41335
gldpc_slice_150,synth_cells,4481
gldpc_slice_150,timed_endpoints,12542
gldpc_slice_150,wire_length_um,454178
gldpc_slice_c65,bench_frame_cycles,1183
gldpc_slice_c65,bench_window_end_ns,15015
gldpc_slice_c65,bench_window_start_ns,3070
gldpc_slice_c65,cell_area_um2,128024
gldpc_slice_c65,core_area_um2,164831
gldpc_slice_c65,die_area_um2,3.67643e+06
gldpc_slice_c65,excepted_endpoints,2738
gldpc_slice_c65,exceptions,12
gldpc_slice_c65,frame_energy_uj,1.24687
gldpc_slice_c65,hold_slack_ns,0.058494
gldpc_slice_c65,max_delays_ns,46.666
gldpc_slice_c65,period_ns,6.666
gldpc_slice_c65,power_mw,158.114
gldpc_slice_c65,setup_slack_ns,0.36728
gldpc_slice_c65,synth_cells,4481
gldpc_slice_c65,timed_endpoints,12545
gldpc_slice_c65,wire_length_um,398546
gldpc_slice_flat-eco,bench_frame_cycles,1183
gldpc_slice_flat-eco,bench_window_end_ns,55163
gldpc_slice_flat-eco,bench_window_start_ns,10694
gldpc_slice_flat-eco,cell_area_um2,1.30742e+06
gldpc_slice_flat-eco,core_area_um2,4.83247e+06
gldpc_slice_flat-eco,die_area_um2,4.90095e+06
gldpc_slice_flat-eco,excepted_endpoints,7386
gldpc_slice_flat-eco,exceptions,12
gldpc_slice_flat-eco,frame_energy_uj,1.23327
gldpc_slice_flat-eco,hold_slack_ns,0.014089
gldpc_slice_flat-eco,max_delays_ns,47.518
gldpc_slice_flat-eco,period_ns,7.518
gldpc_slice_flat-eco,power_mw,138.666
gldpc_slice_flat-eco,setup_slack_ns,1.16016
gldpc_slice_flat-eco,synth_cells,51883
gldpc_slice_flat-eco,timed_endpoints,67337
gldpc_slice_flat-eco,wire_length_um,5.96404e+06
gldpc_slice_flat-eco-streaming,bench_frame_cycles,1183
gldpc_slice_flat-eco-streaming,bench_window_end_ns,16934
gldpc_slice_flat-eco-streaming,bench_window_start_ns,3462
gldpc_slice_flat-eco-streaming,cell_area_um2,1.30742e+06
gldpc_slice_flat-eco-streaming,core_area_um2,4.83247e+06
gldpc_slice_flat-eco-streaming,die_area_um2,4.90095e+06
gldpc_slice_flat-eco-streaming,power_mw,86.7818
gldpc_slice_flat-streaming,bench_frame_cycles,1183
gldpc_slice_flat-streaming,bench_window_end_ns,16934
gldpc_slice_flat-streaming,bench_window_start_ns,3462
gldpc_slice_flat-streaming,cell_area_um2,1.30742e+06
gldpc_slice_flat-streaming,core_area_um2,4.83247e+06
gldpc_slice_flat-streaming,die_area_um2,4.90095e+06
gldpc_slice_flat-streaming,power_mw,86.7788
gldpc_slice_flat-workload,bench_frame_cycles,1183
gldpc_slice_flat-workload,bench_window_end_ns,55163
gldpc_slice_flat-workload,bench_window_start_ns,10694
gldpc_slice_flat-workload,cell_area_um2,1.30742e+06
gldpc_slice_flat-workload,core_area_um2,4.83247e+06
gldpc_slice_flat-workload,die_area_um2,4.90095e+06
gldpc_slice_flat-workload,excepted_endpoints,7386
gldpc_slice_flat-workload,exceptions,12
gldpc_slice_flat-workload,frame_energy_uj,1.23323
gldpc_slice_flat-workload,hold_slack_ns,0.014703
gldpc_slice_flat-workload,max_delays_ns,47.518
gldpc_slice_flat-workload,period_ns,7.518
gldpc_slice_flat-workload,power_mw,138.662
gldpc_slice_flat-workload,setup_slack_ns,1.16016
gldpc_slice_flat-workload,synth_cells,51906
gldpc_slice_flat-workload,timed_endpoints,67337
gldpc_slice_flat-workload,wire_length_um,5.96237e+06
gldpc_slice_flat_150-workload,bench_frame_cycles,1183
gldpc_slice_flat_150-workload,bench_window_end_ns,48912
gldpc_slice_flat_150-workload,bench_window_start_ns,9482
gldpc_slice_flat_150-workload,cell_area_um2,1.34348e+06
gldpc_slice_flat_150-workload,core_area_um2,4.83247e+06
gldpc_slice_flat_150-workload,die_area_um2,4.90095e+06
gldpc_slice_flat_150-workload,excepted_endpoints,7882
gldpc_slice_flat_150-workload,exceptions,12
gldpc_slice_flat_150-workload,frame_energy_uj,1.24772
gldpc_slice_flat_150-workload,hold_slack_ns,0.051395
gldpc_slice_flat_150-workload,max_delays_ns,46.666
gldpc_slice_flat_150-workload,period_ns,6.666
gldpc_slice_flat_150-workload,power_mw,158.222
gldpc_slice_flat_150-workload,setup_slack_ns,0.41335
gldpc_slice_flat_150-workload,synth_cells,52029
gldpc_slice_flat_150-workload,timed_endpoints,70482
gldpc_slice_flat_150-workload,wire_length_um,6.06955e+06
gldpc_slice_flat_c65-streaming,bench_frame_cycles,1183
gldpc_slice_flat_c65-streaming,bench_window_end_ns,15015
gldpc_slice_flat_c65-streaming,bench_window_start_ns,3070
gldpc_slice_flat_c65-streaming,cell_area_um2,1.3318e+06
gldpc_slice_flat_c65-streaming,core_area_um2,3.61712e+06
gldpc_slice_flat_c65-streaming,die_area_um2,3.67643e+06
gldpc_slice_flat_c65-streaming,power_mw,97.8169
gldpc_slice_flat_c65-workload,bench_frame_cycles,1183
gldpc_slice_flat_c65-workload,bench_window_end_ns,48912
gldpc_slice_flat_c65-workload,bench_window_start_ns,9482
gldpc_slice_flat_c65-workload,cell_area_um2,1.34977e+06
gldpc_slice_flat_c65-workload,core_area_um2,3.61712e+06
gldpc_slice_flat_c65-workload,die_area_um2,3.67643e+06
gldpc_slice_flat_c65-workload,excepted_endpoints,7888
gldpc_slice_flat_c65-workload,exceptions,12
gldpc_slice_flat_c65-workload,frame_energy_uj,1.22832
gldpc_slice_flat_c65-workload,hold_slack_ns,0.051636
gldpc_slice_flat_c65-workload,max_delays_ns,46.666
gldpc_slice_flat_c65-workload,period_ns,6.666
gldpc_slice_flat_c65-workload,power_mw,155.762
gldpc_slice_flat_c65-workload,setup_slack_ns,0.36728
gldpc_slice_flat_c65-workload,synth_cells,52029
gldpc_slice_flat_c65-workload,timed_endpoints,70485
gldpc_slice_flat_c65-workload,wire_length_um,5.57484e+06
