name,figure,value
gldpc_core,bench_frame_cycles,1183
gldpc_core,cell_area_um2,1.18222e+06
gldpc_core,core_area_um2,4.56668e+06
gldpc_core,die_area_um2,4.66808e+06
gldpc_core,excepted_endpoints,0
gldpc_core,exceptions,2
gldpc_core,hold_slack_ns,0.072732
gldpc_core,period_ns,7.518
gldpc_core,power_mw,175.073
gldpc_core,setup_slack_ns,1.00972
gldpc_core,synth_cells,49055
gldpc_core,timed_endpoints,56772
gldpc_core,wire_length_um,5.17824e+06
