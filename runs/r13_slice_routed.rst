=========================================
r13 to r17: slice clock tree and routing
=========================================

1. Runs
=======

Each run started from the placed slice of r12 and went through
``make slice-cts slice-grt`` (clock tree, repair at the slow and fast
corners, global route). r16 and r17 went on through detailed route,
and r17 through ``make slice-route slice-gds slice-views
slice-picture`` to the final database, GDS and views. On 8 threads the
clock tree step took 10 s, global route 8 to 10 s, detailed route with
antenna repair 4 s, the GDS merge 31 s and the three timing views 52 s.

The tree has 852 buffers on 11 levels for 4,476 sinks, leaves of at
most 8 sinks (``-sink_clustering_size 8``), a slew aim of 0.25 ns and a
skew bound of 0.15 ns. Timing repair after the tree read the layout
constraints of ``constraints/nbldpc_slice.flow.sdc`` at a hold margin of
0.1 ns and inserted 443 hold buffers.

2. Findings
===========

Scan enable. With scan_en left free in the layout constraints, at the
port share of the functional ports, the placed slice missed setup by
3.08 ns. The path was the scan enable tree that placement had built as
a chain of 16 buffers and inverters (6 ns), because case analysis had
held scan_en at 0 until then. Sign-off times scan_en only in shift,
where it has 24 ns, so the layout constraints give it no outside delay
against the core period. The placed slack then read +0.335 ns as before.

Layer adjustments. With 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4, global route (r13) ended 2,012 tracks over the adjusted
capacity, 1,299 of them on Metal3, which is the slice's only layer
along x. Metal3 at 0.15 (r14) left 748 tracks, mostly on Metal2.
Metal2 at 0.5 (r15) and at 0.4 (r16) left 51 and 8. Every edge over
the adjusted capacity still had free tracks.

.. code-block:: text

   r13  Metal2  97599   60143  61.62%   0 / 6 / 255
        Metal3 193897  109791  56.62%   6 / 0 / 1299
   r16  Metal2 173630   71378  41.11%   0 / 1 / 5
        Metal3 329569  119683  36.32%   1 / 0 / 4

Clock trunks on Metal2. In r16 the global router's clock layer range
(``set_routing_layers -clock Metal3-Metal4``) did not hold the trunk
nets that feed clock gates, and the trunk check found wire on Metal2,
272 um of it on ``clknet_0__00193_``. From r17 each trunk net is held to
Metal3 and Metal4 by the router's own net layer setting, in a hook in
``tools/``. The check then found no trunk wire off the rule.

3. Results
==========

The table gives the figures of the routed slice (r17). Slack is from
the sign-off layout checks, which extract the layout afresh.

==================================  ===========================
Figure                              r17
==================================  ===========================
Setup WNS, aged slow, func          +0.253 ns (TNS 0)
Setup WNS, aged slow, shift         +3.185 ns
Hold WNS, aged slow                 +0.255 ns
Hold WNS, typical                   +0.152 ns
Hold WNS, fast                      +0.062 ns
Clock latency (mean, aged slow)     1.735 ns
Clock latency, typical and fast     1.060 ns, 0.736 ns
Clock skew                          0.198 ns
Port skew                           0.126 ns
Clock pin slew, typical             138 ps
Clock tree slew, worst pin          0.280 ns (aged slow)
Global route overflow               18 tracks, all with free tracks
Router violations                   0
Placed cells, cell area             36,994, 595,599 um2
Utilization (cells over free core)  48.3%
Wire length                         1,984,009 um
Clock trunks                        259 nets, 42,013 um Metal3, 48,096 um Metal4
==================================  ===========================

The clock trunk check counts 764 um of Metal2 landings under 2 um
between the vias to Metal1 cell pins, and 897 um of tapers at minimum
width, each at most 6 um long, where the router could not keep the
double spacing beside a pin.

``signoff run --only slack,electrical,clocks,placement,macros,grid,routing,antenna``
passed all eight checks.

4. Whole sign-off run
=====================

The whole run on r17 passed lock, design, size, placement, structure,
grid, antenna, macros, equiv, parasitics, electrical, slack, corners,
rtl, clocks, constrained, exceptions, sdc, routing, goals, DRC (944 s)
and LVS. It took 15 min 48 s.

The testbench did not build, because the channel store's SRAM, which
the top's testbench instantiates, had no ``[[macro]]`` entry in the
slice's configuration, so bench, coverage, mutants, gatesim, power and
ir ended in errors. Crossings failed on ``rst_core_n`` with no
``[[crossing]]`` entry (2 crossings in func, 34 in shift). Both entries
were added after the run. Runs of crossings alone and of bench alone
then passed, and the rest of the whole run was not repeated. The check
record failed because ``runs/signoff.csv`` has no row for the slice yet.

.. code-block:: text

   FAIL  crossings    2 of 4 items passed, 56 s
         fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_reset_sync.second_stage (clk_core).
   ERROR bench        0 of 1 items passed, 1 s
         error run: the bench does not build: %Error-MODMISSING: rtl/nbldpc_channel_ram.sv:57:5: Cannot find file containing module: 'RM_IHPSG13_1P_256x48_c2_bm_bist'
