###################################
Top clock tree, routing and GDS
###################################

1. Runs
=======

Both runs started from the placed top of the top placement record, placed against the slice's
own views (4,366.56 x 2,183.58 um, 5,742 flops, 273 clock gates), and went through ``make top-cts
top-grt top-route top-gds top-picture``. On 4 threads the clock tree step took 10 s, global route
11 s, detailed route with antenna repair 8 s, the final report 3 s and the GDS merge with the four
slices and the four SRAMs 10 s. Slack below is from the sign-off layout checks (``make
top-signoff-layout``), which extract the layout afresh.

2. Clock tree
=============

The tree builder reads each slice's clock insertion from the slice view's ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs and balances the slice clock pins that much ahead of the top's
registers. The boundary registers (the crossbar's ``slice_*`` and ``read_data`` stages) therefore
face the slices' internal registers rather than the slice clock pins. The insertion that the
boundary registers need behind the slice pins is the view's, given in the following table.

=========================  ==============  ==============  ==========================
Corner                     Slice view      Built           Boundary registers after
                           insertion       (mean)          the slice registers
=========================  ==============  ==============  ==========================
Aged slow, late            1.46-1.71 ns    2.17 ns         0.46 to 0.71 ns
Fast, early                0.60-0.68 ns    0.74 ns         0.06 to 0.14 ns
=========================  ==============  ==============  ==========================

The top's tree has more wire than the slice's, so its delay grows less from the fast to the slow
corner, and the offset cannot be zero at both. The boundary registers stay behind the slice
registers at every corner, which is the direction in which the 132 inputs of each slice keep their
hold (design review R8). The slice outputs leave their registers about 3 ns after the slice pin,
so the later capture costs them no hold.

The clock enters at the middle of the north edge. The root buffer stands under the pin, and its
branch to the slices runs south to a buffer at y = 1,534 um, just above the slices' row. From there
two buffers at x = 522 and 2,817 um, each between two slice pins, drive the four slice clock pins
along the slices' north edges. Their arrivals differ by 12 ps.

.. code-block:: text

   pin                  slow_late  fast_early
   u_slice0/clk_core        1.162       0.429
   u_slice1/clk_core        1.169       0.434
   u_slice2/clk_core        1.174       0.433
   u_slice3/clk_core        1.168       0.429

clk_framer has a tree of its own: 12 buffers on 2 levels for 47 sinks, with 0.46 to 0.49 ns of
latency. Every trunk net of both clocks gets the double-width rule on Metal4 and Metal5 in the
global-route hook and is held to those layers by the router's own net layers.

3. Findings
===========

Shift hold across the clocks. The first run repaired hold with the functional constraints only,
in which the core and framer clocks are asynchronous and their crossings have no hold check. In
shift both clocks come from the tester in phase, and the framer's tree (0.5 ns) launched into the
core's synchronizers about 2.8 ns before the core's tree captured there:

.. code-block:: text

   fail hold/shift/aged_slow_1p08V_125C: -1.7519 ns (at least 0),
        u_output.done$_DFFE_PP0P_/Q to u_hd_buffer.u_done_sync.first_stage$_DFF_PP1_/D;
        2 of 18518 endpoints miss, by 2.054 ns in all

From the second run the repair hook reads the shift constraints as a second mode with a scene at
each corner, after the functional repair, and repairs their hold. It put 11 hold buffers on the
``done`` and ``ack`` synchronizer inputs.

Clock pin slew at the typical corner. At a slew aim of 0.25 ns at the aged corner, seven register
clock pins read 154.4 ps at the typical corner (limit 150 ps), at ``u_crossbar.read_data[142]``.
An aim of 0.22 ns brought the worst pin to 120.3 ps for 48 more clock buffers.

Slice antennas. Before global routing the hook puts an ``sg13g2_antennanp`` beside each slice
input pin and beside each gate that a slice output drives (948 diodes), since the slice abstract
has no antenna values. The router's antenna repair then found 6 nets, which it mended with jumpers.
The stricter copy of the kit's antenna deck was run on the GDS (section 5).

Constraint check after placement. ``make top-place`` still stops in the layout check on the
timer's warning STA-3792 for ``chk_addr[6:5]`` and ``rd_addr[1:0]`` of every slice. These pins
have setup and hold arcs in every slice view, and inside the slice each one feeds a port register
(``u_chk_port.q[10:9]``, and ``u_rd_port.q[1:0]`` through two hold buffers). The warning comes from
the top: the timer found that these four pins of each slice carry one signal. The sequencer loads
``check_address`` and the variable-phase item ``items[1]`` from the same counter in every cycle, so
``check_address[6:5]`` and ``items[1].pair`` are equal registers. The crossbar registers the slice's
``chk_addr`` from the first and its ``rd_addr[1:0]`` (the edge position, a fixed function of the
pair) from the second, both unconditionally, so the four pins of a slice switch together. The
cause is in the top's RTL. Loading each slice's check address only with ``check_valid`` and its
read address only with ``read_valid`` would make the registers independent and also stop the idle
address from toggling. The layout stages here started from the placed database.

4. Results
==========

The figures of the two routed runs are given in the following table.

==================================  =====================  =====================
Figure                              First run              Second run
==================================  =====================  =====================
Setup WNS, aged slow, func          +0.123 ns (TNS 0)      +0.397 ns (TNS 0)
Setup WNS, aged slow, shift         not read               +0.477 ns
Hold WNS, aged slow, func           not read               +0.231 ns
Hold WNS, typical                   not read               +0.114 ns
Hold WNS, fast                      not read               +0.035 ns
Hold WNS, shift                     -1.752 ns (slow)       +0.035 ns (fast)
Clock latency (mean, aged slow)     not read               3.351 ns
Clock latency, typical and fast     not read               1.970 ns, 1.308 ns
Clock skew                          not read               0.402 ns
Port skew                           not read               0.225 ns
Clock pin slew, typical             154.4 ps               120.3 ps
Clock tree slew, worst pin          not read               0.445 ns (aged slow)
Global route, over adjusted tracks  725, all with free     781, all with free
Router violations                   0                      0
Clock buffers (core, framer)        1,000, 12              1,048, 12
Hold buffers                        642                    666
Placed cells, cell area             not read               31,733, 618,533 um2
Utilization (cells over free core)  21.9%                  22.0%
Wire length                         3,952,793 um           3,949,775 um
Clock trunks                        436 nets               483 nets
==================================  =====================  =====================

In the second run the trunks have 37,628 um on Metal4 and 82,222 um on Metal5 at double width,
with 2,302 um of pin landings under 2 um on Metal2 and Metal3 and 828 um of tapers of at most
6 um, and nothing off the rule. The worst setup check is the recovery of the core reset from
``u_core_reset_sync.second_stage`` at ``u_crossbar.slice_chk_valid[3]``, above the east slice. ``signoff run --only slack,electrical,clocks,placement,macros,grid,routing,antenna``
passed all eight checks on the second run.

5. Whole sign-off run
=====================

The whole run on the second layout (``signoff run signoff/nbldpc_top.toml``, with ``patience = 3``
and the kit's extra rules left out) took 15 minutes on 8 threads. It passed lock, design, size,
structure, equiv, rtl, parasitics, electrical, slack, corners, macros, coverage, clocks,
exceptions, constrained, sdc, gatesim, power, routing, ir, placement, grid, antenna, lvs, drc and
goals. The bench measured 3,100 cycles a frame (44.9 Mb/s coded) and the workload 43.4 mW. The
following checks failed, and none of them lies in the layout.

.. code-block:: text

   FAIL  crossings    2 of 4 items passed, 114 s
         fail unlisted/func: 1067 crossings with no [[crossing]] entry
         fail unlisted/shift: 1314 crossings with no [[crossing]] entry
   FAIL  mutants      1 of 2 items passed, 887 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   FAIL  levels       0 of 1 items passed, 0 s
         fail nbldpc_slice: build/signoff/nbldpc_slice/report.json says FAIL, but changed since: rtl/nbldpc_crossbar.sv
   ERROR record       0 of 1 items passed, 0 s

The top's configuration lists no clock-domain crossing yet. The drafts name the req, ack and done
synchronizers, both reset synchronizers, the raw core reset into each slice's own synchronizer,
the held decisions and status word read by the output unit, and in shift the resets through the
scan_mode bypass. The slice's own whole run failed on its bench and crossings before the crossbar
RTL last changed, so the levels check holds the top open until the slice passes again.

The stricter copy of the kit's antenna deck from the closing notes ran on the merged GDS in 25
minutes and reported no marker. The kit's extra DRC rules and density were not run, and the top
was not timed flat with the routed slices.
