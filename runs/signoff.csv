name,figure,value
nbldpc_slice,aspect_ratio,1.39879
nbldpc_slice,bench_frame_cycles,3100
nbldpc_slice,cell_area_um2,600624
nbldpc_slice,core_area_um2,1.52188e+06
nbldpc_slice,die_area_um2,1.54664e+06
nbldpc_slice,excepted_endpoints,108
nbldpc_slice,exceptions,8
nbldpc_slice,hold_slack_ns,0.100384
nbldpc_slice,max_delays_ns,12.3
nbldpc_slice,period_ns,7.35
nbldpc_slice,power_mw,39.2007
nbldpc_slice,setup_slack_ns,0.192823
nbldpc_slice,synth_cells,31102
nbldpc_slice,timed_endpoints,23023
nbldpc_slice,wire_length_um,1.99443e+06
nbldpc_top,aspect_ratio,1.99973
nbldpc_top,bench_frame_cycles,3100
nbldpc_top,cell_area_um2,633688
nbldpc_top,coded_mbps,44.9418
nbldpc_top,core_area_um2,9.2559e+06
nbldpc_top,die_area_um2,9.53473e+06
nbldpc_top,excepted_endpoints,624
nbldpc_top,exceptions,11
nbldpc_top,hold_slack_ns,0.094153
nbldpc_top,max_delays_ns,7.35
nbldpc_top,period_ns,7.35
nbldpc_top,power_mw,201.873
nbldpc_top,setup_slack_ns,0.130423
nbldpc_top,synth_cells,21153
nbldpc_top,timed_endpoints,31697
nbldpc_top,wire_length_um,4.21971e+06
