run,level,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,route_overflow_tracks,drc,cell_area_um2,utilization_pct,record
r01,grade,aged libraries,,,,,,,,r01_grade.rst
r02,nbldpc_slice,power grid (PDN-0179),,,,,,,,r02_grid_channels.rst
r03,nbldpc_slice,placed,0.259,0.00,-0.611,,,574584,49.1,r03_outline.rst
r04,nbldpc_slice,placed,0.279,0.00,-0.630,,,572432,46.4,r03_outline.rst
r05,nbldpc_slice,placed,0.065,0.00,-0.617,,,569852,46.2,r05_capture_bands.rst
r06,nbldpc_slice,placed,0.375,0.00,-0.496,107010,,570172,46.2,r05_capture_bands.rst
r07,nbldpc_slice,placed,0.530,0.00,-0.594,86683,,569123,46.2,r07_via_walls.rst
r08,nbldpc_slice,placed,-4.841,-119.33,-0.600,101809,,570006,46.2,r07_via_walls.rst
r09,nbldpc_slice,placed,0.328,0.00,-0.567,87047,,568548,46.1,r07_via_walls.rst
r10,nbldpc_slice,placed,0.356,0.00,-0.591,86505,,567965,46.1,r07_via_walls.rst
r11,nbldpc_slice,placed,-0.068,-0.63,-0.608,13,,568998,46.1,r07_via_walls.rst
r12,nbldpc_slice,placed,0.335,0.00,-0.561,1,,568613,46.1,r12_slice_placed.rst
r13,nbldpc_slice,global route,0.297,0.00,0.102,2012,,604045,49.0,r13_slice_routed.rst
r14,nbldpc_slice,global route,0.362,0.00,0.090,748,,600194,48.7,r13_slice_routed.rst
r15,nbldpc_slice,global route,0.299,0.00,0.033,51,,,,r13_slice_routed.rst
r16,nbldpc_slice,detailed route,0.366,0.00,0.101,8,0,,,r13_slice_routed.rst
r17,nbldpc_slice,routed and streamed,0.253,0.00,0.062,18,0,595599,48.3,r13_slice_routed.rst
t01,nbldpc_top,routed and streamed,0.123,0.00,-1.752,725,0,614820,21.9,top_routed.rst
t02,nbldpc_top,routed and streamed,0.397,0.00,0.035,781,0,618533,22.0,top_routed.rst
t03,nbldpc_top,ECO routed and streamed,0.495,0.00,0.011,,0,602435,21.6,top_eco.rst
s02,nbldpc_slice,sign-off PASS,0.253,0.00,0.062,,0,595599,48.3,s01_slice_signoff.rst
s03,nbldpc_top,sign-off FAIL (slew),,,,,0,,,s03_top_signoff.rst
s04,nbldpc_top,sign-off PASS,0.495,0.00,0.011,,0,607666,22.0,s03_top_signoff.rst
s05,both,make signoff from clean: both PASS; clock-layer reports FAIL,0.253,0.00,0.011,,0,,,s05_make_signoff.rst
c01,nbldpc_slice,clock pin-access trials (scratch),,,,,0,,,c01_clock_access.rst
m01,both,mutant survivors answered (bench),,,,,,,,m01_mutants.rst
h01,both,hand-off views read back: all PASS,,,,,0,,,h01_handoff.rst
t04,nbldpc_top,routed before ECO (layout groups PASS),0.549,0.00,0.050,,0,,,t04_top_slew_scan_hold.rst
c02,both,clock landing step: slice 2 of 259 and top 1 of 504 nets off the rule,,,,,0,,,c02_clock_landing.rst
s06,nbldpc_slice,sign-off PASS,0.272,0.00,0.013,,0,595599,,s06_signoff.rst
s07,nbldpc_top,sign-off PASS (skew check failed after it),0.313,0.00,0.041,,0,616180,,s06_signoff.rst
s08,nbldpc_top,sign-off FAIL (slew; lvs of a restreamed slice GDS),,,,,,,,s06_signoff.rst
s09,nbldpc_top,parasitics slack IR power PASS,0.319,0.00,0.053,,,,,s06_signoff.rst
s10,nbldpc_slice,sign-off PASS (release build of 1852df3),0.272,0.00,0.013,,0,595599,,s10_release.rst
s11,nbldpc_top,sign-off PASS (release build of 1852df3),0.319,0.00,0.053,,0,617611,,s10_release.rst
s12,nbldpc_slice,sign-off PASS (--release on the release build),0.272,0.00,0.013,,0,595599,,s10_release.rst
s13,nbldpc_top,sign-off PASS (--release on the release build),0.319,0.00,0.053,,0,617611,,s10_release.rst
s14,nbldpc_top,sign-off PASS (--record on the release build),0.319,0.00,0.053,,0,617611,,s10_release.rst
c03,both,clock cells moved to free landings: slice 0 of 259 and top 0 of 506 nets off the rule,,,,,0,,,c03_clock_landing_moves.rst
s15,nbldpc_slice,sign-off PASS (clean build of 855be59),0.159,0.00,0.096,,0,600372,,s15_release11.rst
s16,nbldpc_top,sign-off FAIL on record only (clean build of 855be59),0.144,0.00,0.101,,0,620585,,s15_release11.rst
s17,nbldpc_slice,sign-off PASS (--record on the same build),0.159,0.00,0.096,,0,600372,,s15_release11.rst
s18,nbldpc_top,sign-off PASS (--record on the same build),0.144,0.00,0.101,,0,620585,,s15_release11.rst
s19,nbldpc_slice,sign-off PASS (release 1.1 build of 8f49ff4),0.159,0.00,0.096,,0,600372,,s19_release11.rst
s20,nbldpc_top,sign-off PASS (release 1.1 build of 8f49ff4),0.144,0.00,0.101,,0,620585,,s19_release11.rst
s21,nbldpc_slice,sign-off PASS (--release on the release 1.1 build),0.159,0.00,0.096,,0,600372,,s19_release11.rst
s22,nbldpc_top,sign-off PASS (--release on the release 1.1 build),0.144,0.00,0.101,,0,620585,,s19_release11.rst
s23,nbldpc_slice,sign-off PASS (--record on the layouts of 7bd30c5 with spares),0.286,0.00,0.100,,0,600624,,e01_spare_cells.rst
s24,nbldpc_top,sign-off PASS (--record on the top of 7bd30c5; flat timing failed in shift),0.117,0.00,0.100,,0,634592,,e01_spare_cells.rst
e02,both,setup paths traced from release 1.0 to 1.2,,,,,,,,e02_setup_trace.rst
s25,nbldpc_top,sign-off PASS (--record on the top of f831cc6 with spares),0.132,0.00,0.094,,0,633688,,e01_spare_cells.rst
s26,nbldpc_slice,sign-off PASS (release 1.2 build of cec5a17),0.286,0.00,0.100,,0,600624,,s26_release12.rst
s27,nbldpc_top,sign-off PASS (release 1.2 build of cec5a17),0.132,0.00,0.094,,0,633688,,s26_release12.rst
s28,nbldpc_slice,sign-off PASS (--release on the release 1.2 build),0.286,0.00,0.100,,0,600624,,s26_release12.rst
s29,nbldpc_top,sign-off PASS (--release on the release 1.2 build),0.132,0.00,0.094,,0,633688,,s26_release12.rst
s30,nbldpc_slice,sign-off FAIL on record alone (release 1.2 layout with the shift reset share; figures renewed),0.193,0.00,0.100,,0,600624,,e03_frame_lost.rst
s31,nbldpc_top,sign-off FAIL on levels alone (--record on the metal-only change of release 1.3),0.130,0.00,0.094,,0,633688,,e03_frame_lost.rst
s32,nbldpc_slice,sign-off PASS (--release on the first release 1.3 build of 94eb739),0.193,0.00,0.100,,0,600624,,s34_release13.rst
s33,nbldpc_top,sign-off FAIL on size equiv gatesim record (--release of 94eb739; changed netlist not built),0.130,0.00,0.094,,0,633688,,s34_release13.rst
s34,nbldpc_slice,sign-off PASS (release 1.3 build of e96b504),0.193,0.00,0.100,,0,600624,,s34_release13.rst
s35,nbldpc_top,sign-off PASS (release 1.3 build of e96b504),0.130,0.00,0.094,,0,633688,,s34_release13.rst
s36,nbldpc_slice,sign-off PASS (--release on the release 1.3 build),0.193,0.00,0.100,,0,600624,,s34_release13.rst
s37,nbldpc_top,sign-off PASS (--release on the release 1.3 build),0.130,0.00,0.094,,0,633688,,s34_release13.rst
a01-1,nbldpc_slice,placed (area attempt 1: combiner as total less own),0.549,0.00,-0.561,,,550910,,a01_area_breakdown.rst
a01-2s1,nbldpc_slice,clock tree (area attempt 2 seed 1),0.482,0.00,0.100,,,558345,,a01_area_breakdown.rst
a01-2s2,nbldpc_slice,clock tree (area attempt 2 seed 2),0.365,0.00,0.101,,,560713,,a01_area_breakdown.rst
a01-2s3,nbldpc_slice,clock tree (area attempt 2 seed 3),0.410,0.00,0.101,,,562117,,a01_area_breakdown.rst
a01-3s1,nbldpc_slice,final database (area attempt 3 seed 1; outline by release 1.3's rule),0.462,0.00,0.053,,,559187,48.4,a01_area_breakdown.rst
a01-3s2,nbldpc_slice,clock tree (area attempt 3 seed 2),0.365,0.00,0.101,,,560506,,a01_area_breakdown.rst
a01-3s3,nbldpc_slice,clock tree (area attempt 3 seed 3),0.410,0.00,0.101,,,561787,,a01_area_breakdown.rst
s38,nbldpc_top,extra DRC rules on release 1.3's top GDS (862 rules; drc only),,,,,0,,,s34_release13.rst
a02-t1,nbldpc_slice,final database (release 2.0 outline trial 1: 559200 um2 at 46%),0.388,0.00,0.086,,,567524,46.92,a02_new_base.rst
a02-t2,nbldpc_slice,final database (trial 1 with inverters named for the tree; identical to trial 1),0.388,0.00,0.086,,,567524,46.92,a02_new_base.rst
a02-t3,nbldpc_slice,final database (outline trial 3: release 1.3's outline),0.384,0.00,0.054,,,556852,45.16,a02_new_base.rst
a02-t4,nbldpc_slice,final database (outline trial 4: from trial 3's area),0.432,0.00,0.090,,,563569,46.68,a02_new_base.rst
a02-t5,nbldpc_slice,final database (outline trial 5: from trial 4's area),0.391,0.00,0.041,,,568914,46.55,a02_new_base.rst
a02-t6,nbldpc_slice,route stopped by the trunk check (outline trial 6: mean of four trials; 1 trunk net 3.8 um off),0.337,0.00,0.110,,,558472,45.67,a02_new_base.rst
a02-t7,nbldpc_slice,final database (outline trial 7: from trial 6's area; release outline),0.445,0.00,0.081,,,555753,45.98,a02_new_base.rst
a02-top1,nbldpc_top,route stopped by the trunk check (2 trunk nets 2.2 um off at pins joined below the trunk layers),,,,,,,,a02_new_base.rst
s39,nbldpc_slice,sign-off PASS (layouts of release 2.0; development build),0.428,0.00,0.075,,0,556417,45.98,a02_new_base.rst
s40,nbldpc_top,sign-off FAIL on lvs levels and record only (the slice's run had been replaced by a partial one),0.181,0.00,0.094,,0,635751,,a02_new_base.rst
s40b,nbldpc_top,levels power ir PASS after s39 (195.3 mW; IR 0.582%),,,,,,,,a02_new_base.rst
s41,nbldpc_slice,sign-off PASS (release 2.0 build of 6c37a9f),0.428,0.00,0.075,,0,556417,45.98,a02_new_base.rst
s42,nbldpc_top,sign-off PASS (release 2.0 build of 6c37a9f),0.181,0.00,0.094,,0,635751,,a02_new_base.rst
s43,nbldpc_slice,sign-off PASS (--release on the release 2.0 build),0.428,0.00,0.075,,0,556417,45.98,a02_new_base.rst
s44,nbldpc_top,sign-off PASS (--release on the release 2.0 build),0.181,0.00,0.094,,0,635751,,a02_new_base.rst
s45,nbldpc_top,extra DRC rules on release 2.0's top GDS (862 rules; drc only),,,,,0,,,a02_new_base.rst
g01,nbldpc_slice,release 2.0's final database timed at 6.666 ns (grade configuration; timing only),-0.256,-24.05,0.075,,,556417,45.98,g01_speed_grade.rst
g01,nbldpc_top,release 2.0's final database timed at 6.666 ns (grade configuration; timing only),-0.503,-8.49,0.094,,,635751,,g01_speed_grade.rst
g01-a1,nbldpc_slice,layout at 6.666 ns; SRAM pins' latency built by the tree builder; timing only at 6.666 ns,0.205,0.00,0.076,,,590542,48.9,g01_speed_grade.rst
g01-a2,nbldpc_slice,layout; synthesis at 6.666 ns as well (flow's report),0.298,0.00,0.044,,,579420,47.9,g01_speed_grade.rst
g01-a3,nbldpc_slice,layout; SRAM read ports hung on an earlier tree net; timing only at 6.666 ns,0.232,0.00,0.051,,,574769,47.6,g01_speed_grade.rst
g01-a4,nbldpc_top,layout with the a3 slice; timing only at 6.666 ns (port_buffers failed),0.158,0.00,0.082,,,628650,,g01_speed_grade.rst
g01-a5,nbldpc_slice,layout; repair gives slack back as area (flow's report),0.199,0.00,0.099,,,571520,47.3,g01_speed_grade.rst
g01-t1,nbldpc_slice,layout on the derived outline; timing only at 6.666 ns,0.149,0.00,0.096,,,568609,46.19,g01_speed_grade.rst
g01-t1,nbldpc_top,layout with the t1 slice; timing only at 6.666 ns,0.068,0.00,0.051,,,624511,,g01_speed_grade.rst
g01-t2,nbldpc_slice,layout with the tree builder's skew limit off (flow's report; SRAM clock check failed 2 ports at 0.22 ns),0.151,0.00,0.095,,,568974,46.22,g01_speed_grade.rst
g01-t2,nbldpc_top,layout with the t2 slice; timing only at 6.666 ns,0.203,0.00,0.002,,,629551,,g01_speed_grade.rst
s46,nbldpc_slice,sign-off PASS (development build of cbfc6e4; mission configuration),0.848,0.00,0.077,,0,571919,46.4,g01_speed_grade.rst
s47,nbldpc_slice_150,sign-off PASS (development build of cbfc6e4; 150 MHz grade),0.183,0.00,0.077,,0,571919,46.4,g01_speed_grade.rst
s48,nbldpc_top,sign-off PASS (development build of cbfc6e4; mission configuration),0.549,0.00,0.088,,0,636320,,g01_speed_grade.rst
s49,nbldpc_top_150,sign-off PASS (development build of cbfc6e4; 150 MHz grade),0.077,0.00,0.088,,0,636320,,g01_speed_grade.rst
s50,nbldpc_slice,strict antenna deck on the development build's GDS (bound 180 missed: 6 markers; highest 196.131),,,,,,,,g01_speed_grade.rst
s51,nbldpc_top,strict antenna deck on the development build's GDS (bound 180 missed: 6 markers; highest 196.131),,,,,,,,g01_speed_grade.rst
c04-a1,nbldpc_top,trunk rule on the slice clock entry nets; router jogs on Metal3 at the slice clock pins (4 nets 2.5 to 3.4 um off the rule; flow's trunk check failed),,,,,,,,c04_slice_clock_entry.rst
c04-a2,nbldpc_top,Metal3 blocked beside the slice clock pins with a 0.8 um window; stacks placed above the blockage (4 nets 2.9 to 3.7 um off the rule),,,,,,,,c04_slice_clock_entry.rst
c04-a3,nbldpc_top,Metal3 window widened to 1.6 um; stacks still about 2 um in front of the edge (4 nets 2.3 to 2.5 um off the rule),,,,,,,,c04_slice_clock_entry.rst
c04,nbldpc_top,stacks moved down to 0.62 um in front of the slice edge: 446 of 446 trunk nets on the rule; IR feeds at the strap ends,,,,,0,,,c04_slice_clock_entry.rst
s52,nbldpc_slice,sign-off PASS (development build of 7cff9f5; mission configuration),0.848,0.00,0.077,,0,571924,46.4,c04_slice_clock_entry.rst
s53,nbldpc_slice_150,sign-off PASS (development build of 7cff9f5; 150 MHz grade),0.183,0.00,0.077,,0,571924,46.4,c04_slice_clock_entry.rst
s54,nbldpc_top,sign-off PASS (development build of 7cff9f5; mission configuration),0.520,0.00,0.077,,0,637058,,c04_slice_clock_entry.rst
s55,nbldpc_top_150,sign-off PASS (development build of 7cff9f5; 150 MHz grade),0.110,0.00,0.077,,0,637058,,c04_slice_clock_entry.rst
s56,nbldpc_top,kit's extra DRC rules on the GDS of the development build of 7cff9f5 (862 rules; 0 markers; 54 min),,,,,0,,,c04_slice_clock_entry.rst
s57,nbldpc_top,strict antenna deck on the GDS of the development build of 7cff9f5 (bound 180 missed: 6 markers; highest 196.131; 30 min),,,,,,,,c04_slice_clock_entry.rst
