name,figure,value
nbldpc_slice,aspect_ratio,1.40071
nbldpc_slice,bench_frame_cycles,3100
nbldpc_slice,cell_area_um2,571924
nbldpc_slice,core_area_um2,1.51978e+06
nbldpc_slice,die_area_um2,1.54452e+06
nbldpc_slice,excepted_endpoints,72
nbldpc_slice,exceptions,7
nbldpc_slice,hold_slack_ns,0.076991
nbldpc_slice,max_delays_ns,11.266
nbldpc_slice,period_ns,7.35
nbldpc_slice,power_mw,38.7925
nbldpc_slice,setup_slack_ns,0.848463
nbldpc_slice,synth_cells,30507
nbldpc_slice,timed_endpoints,20662
nbldpc_slice,wire_length_um,1.9321e+06
nbldpc_slice_150,aspect_ratio,1.40071
nbldpc_slice_150,bench_frame_cycles,3100
nbldpc_slice_150,cell_area_um2,571924
nbldpc_slice_150,core_area_um2,1.51978e+06
nbldpc_slice_150,die_area_um2,1.54452e+06
nbldpc_slice_150,excepted_endpoints,72
nbldpc_slice_150,exceptions,7
nbldpc_slice_150,hold_slack_ns,0.076991
nbldpc_slice_150,max_delays_ns,11.266
nbldpc_slice_150,period_ns,6.666
nbldpc_slice_150,power_mw,42.3947
nbldpc_slice_150,setup_slack_ns,0.183404
nbldpc_slice_150,synth_cells,30507
nbldpc_slice_150,timed_endpoints,20662
nbldpc_slice_150,wire_length_um,1.9321e+06
nbldpc_top,aspect_ratio,2.00055
nbldpc_top,bench_frame_cycles,3100
nbldpc_top,cell_area_um2,637058
nbldpc_top,coded_mbps,44.9418
nbldpc_top,core_area_um2,9.22725e+06
nbldpc_top,die_area_um2,9.50567e+06
nbldpc_top,excepted_endpoints,624
nbldpc_top,exceptions,11
nbldpc_top,hold_slack_ns,0.077463
nbldpc_top,max_delays_ns,6.666
nbldpc_top,period_ns,7.35
nbldpc_top,power_mw,199.943
nbldpc_top,setup_slack_ns,0.520303
nbldpc_top,synth_cells,21218
nbldpc_top,timed_endpoints,31697
nbldpc_top,wire_length_um,4.22555e+06
nbldpc_top_150,aspect_ratio,2.00055
nbldpc_top_150,bench_frame_cycles,3100
nbldpc_top_150,cell_area_um2,637058
nbldpc_top_150,coded_mbps,49.5533
nbldpc_top_150,core_area_um2,9.22725e+06
nbldpc_top_150,die_area_um2,9.50567e+06
nbldpc_top_150,excepted_endpoints,624
nbldpc_top_150,exceptions,11
nbldpc_top_150,hold_slack_ns,0.077463
nbldpc_top_150,max_delays_ns,6.666
nbldpc_top_150,period_ns,6.666
nbldpc_top_150,power_mw,218.662
nbldpc_top_150,setup_slack_ns,0.109571
nbldpc_top_150,synth_cells,21218
nbldpc_top_150,timed_endpoints,31697
nbldpc_top_150,wire_length_um,4.22555e+06
