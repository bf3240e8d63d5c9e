name,figure,value
nbldpc_slice,aspect_ratio,1.39951
nbldpc_slice,bench_frame_cycles,3100
nbldpc_slice,cell_area_um2,556417
nbldpc_slice,core_area_um2,1.49754e+06
nbldpc_slice,die_area_um2,1.5221e+06
nbldpc_slice,excepted_endpoints,72
nbldpc_slice,exceptions,7
nbldpc_slice,hold_slack_ns,0.075392
nbldpc_slice,max_delays_ns,12.3
nbldpc_slice,period_ns,7.35
nbldpc_slice,power_mw,37.6466
nbldpc_slice,setup_slack_ns,0.428469
nbldpc_slice,synth_cells,30011
nbldpc_slice,timed_endpoints,20662
nbldpc_slice,wire_length_um,1.83816e+06
nbldpc_top,aspect_ratio,2.00122
nbldpc_top,bench_frame_cycles,3100
nbldpc_top,cell_area_um2,635751
nbldpc_top,coded_mbps,44.9418
nbldpc_top,core_area_um2,9.10085e+06
nbldpc_top,die_area_um2,9.37739e+06
nbldpc_top,excepted_endpoints,624
nbldpc_top,exceptions,11
nbldpc_top,hold_slack_ns,0.093804
nbldpc_top,max_delays_ns,7.35
nbldpc_top,period_ns,7.35
nbldpc_top,power_mw,195.344
nbldpc_top,setup_slack_ns,0.18088
nbldpc_top,synth_cells,21190
nbldpc_top,timed_endpoints,31697
nbldpc_top,wire_length_um,4.14268e+06
