==========================================================
c03: clock cells moved to free landings, timing repaired
==========================================================

1. Cause
========

After run c02, release 1.0 (commit 1852df3) kept the router's wire on
three trunk nets. The strict clock-layer report of the release build
(runs s10 and s11) found:

* slice: ``clknet_leaf_5_clk_core`` and ``clknet_leaf_8_clk_core``, 2 of
  259 nets, 12.1 um at minimum width and 4.6 um on Metal2. Both drive
  the clock gates ``u_from_log.u_stage.u_clock_gate.u_gate`` and
  ``u_to_linear.u_stage.u_clock_gate.u_gate``, which stand in a dense
  row of signal pins and, for the second, beside an edge SRAM;
* top: one net, 0.7 um off the layers. The release 1.0 report of the top
  read the database from before the ECO, not the ECO's database that was
  signed. Read on the signed ECO database, the top fails on 2 of 504
  nets: ``clknet_leaf_37_clk_core`` (1.0 um at minimum width on Metal4)
  and ``clknet_5_7__f__00723_`` (0.7 um on Metal3, into
  ``clkbuf_leaf_47__00723_``).

The landing step's log of those builds gives the cause at each pin: the
full-width landing collides with a signal wire whose pin lies under it
and that cannot leave, with a notch of the same trunk, or with an edge
SRAM's obstruction, and after ten rounds the step takes back its landing
and keeps the router's wire.

2. Measure
==========

The cells are moved where their landings are blocked; no wire rule and
no router setting changed (commit 20bee98).

* From the fifth landing round on, a clock buffer or clock gate with a
  pin at a fault that the rounds have not settled moves to the nearest
  row position within 20 um that has two free sites on each side and
  lies 2 um or more from any macro, and is turned about its axis from
  its second move on. Fill cells under the new position are removed and
  the gap is filled again. Its nets are routed again. A cell moves at
  most four times a pass, in up to 20 rounds. The cells are taken from
  the step's own list of faults, not from net names.
* A full-width trunk segment that passes a macro closer than the rule's
  spacing is shifted away from it.
* Moving a clock cell routes whole trunks again and shifts the latency
  of their branches. Each routed level, and the top's ECO, therefore
  runs up to three passes of: landing, extraction at each corner with
  the kit's extraction rules and its via resistance of 20 ohm per cut,
  and setup and hold repair below 0.05 ns with unchanged cells held in
  place and the touched nets routed again.
* The flow's own trunk check now uses the report's rule (0.5 um reach,
  no taper or landing tolerance) and stops the flow on a layout that
  breaks it (commit 692b2a1). ``make clock-layers-fails`` shows it
  failing on a 20 um Metal2 trunk and on a 3 um Metal3 taper.

Crop pictures of the four pins, 10 x 8 um around each with signal and
supply wires hidden, are in doc/images/landing/: ``before_*.png`` from
the release 1.0 layouts and ``after_*.png`` from the layouts of commit
855be59 (``make landing-crops``, scripts/landing_crops.tcl). In the
pictures after the change, the Metal3 and Metal4 trunks reach each pin
at full width over a via stack.

.. list-table:: Clock landings before (release 1.0) and after (commit 855be59)
   :header-rows: 1

   * - Pin
     - Before
     - After
   * - slice, ``u_from_log.u_stage.u_clock_gate.u_gate/CLK``
     - .. image:: ../doc/images/landing/before_slice_from_log.png
     - .. image:: ../doc/images/landing/after_slice_from_log.png
   * - slice, ``u_to_linear.u_stage.u_clock_gate.u_gate/CLK``
     - .. image:: ../doc/images/landing/before_slice_to_linear.png
     - .. image:: ../doc/images/landing/after_slice_to_linear.png
   * - top, ``clkbuf_leaf_47__00723_/A``
     - .. image:: ../doc/images/landing/before_top_leaf_47.png
     - .. image:: ../doc/images/landing/after_top_leaf_47.png
   * - top, ``u_syndrome.gen_bank[3].gen_check[24].u_gate.u_gate/CLK``
     - .. image:: ../doc/images/landing/before_top_check_24.png
     - .. image:: ../doc/images/landing/after_top_check_24.png

3. Trial that was not kept
==========================

Placement padding of two sites on each of the 884 clock buffers and
clock gates, set before the clock tree was legalized, was tried first on
the slice. It left 5 trunks with the router's wire, more than before,
since the padded cells pushed signal cells into other landings. It was
not kept. The cell moves alone, without the timing passes, left the
slice's hold at -0.055 ns (from ``wr_data`` into ``u_wr_port``, on a
trunk that had been routed again, ``clkbuf_leaf_10_clk_core`` +0.076
ns) and the top's setup at -0.124 ns. A hold margin of 0.2 ns in the
tree step (2,014 more cells) still left -0.035 ns, which led to the
repair after the landing.

4. The step on the release 1.1 build
====================================

Figures from the logs of the clean build of commit 855be59 (run s15).

Slice, detailed route:

.. code-block:: text

   Clock landing round 20: landing taken back on 1 trunks (clknet_leaf_9_clk_core), 0 router violations
   Route closure pass 1: setup 0.156 ns, hold -0.097 ns
   Timing repair: 650 new or changed cells, 1103 nets routed again
   Clock landing round 11: 28 tapers widened, 3 patch sides widened, 3 jogs stacked, 1 left, 0 router violations
   Route closure pass 2: setup 0.179 ns, hold 0.101 ns

Top, detailed route and ECO:

.. code-block:: text

   Clock landing round 10: 30 tapers widened, 24 patch sides widened, 119 jogs stacked, 2 left, 0 router violations
   Route closure pass 1: setup -0.132 ns, hold 0.093 ns
   Timing repair: 188 new or changed cells, 372 nets routed again
   Route closure pass 2: setup 0.162 ns, hold 0.106 ns
   ECO: 4 new or changed cells, 8 nets to reroute (4 with wire), clock trunks
   Route closure pass 1: setup 0.162 ns, hold 0.106 ns

In the slice's first pass, ``clkbuf_leaf_9_clk_core`` kept the router's
wire after 20 rounds; in the second pass, after the repair had changed
its neighbourhood, four more moves gave it a free landing. The slice
therefore reaches the rule only in the second pass, and a layout change
near that buffer could leave it at router width again; the flow's check
would then stop the build. "1 left" and "2 left" count jogs whose shape
the step does not rewrite; the report, which judges the result, finds
no failing net at either level.

Cells moved:

============  ==========================================  ======  ============  ===========
Level         Cells                                       Moves   Largest move  Total
============  ==========================================  ======  ============  ===========
Slice         7 clock gates and buffers                   26      24.84 um      112.92 um
Top           3 clock gates of ``u_hd_buffer``            7       1.44 um       10.08 um
============  ==========================================  ======  ============  ===========

The slice's cells are the clock gates of ``u_to_linear``,
``u_log_magnitude``, ``u_from_log``, ``u_combiner.g_slot[5]``,
``u_combiner.u_wait_first`` and ``u_edge_store.u_write_launch``, and
the buffer ``clkbuf_leaf_9_clk_core``; the moves are listed in
``layout/clock_landing/pass_*/moved.txt`` of each level's build.

5. Results
==========

The clock-layer report's figures before (release 1.0) and after (release
1.1) are given in the following table. Every row ended with no router
violation.

=========================  ================  ==========  ===================
Layout                     Failing nets      Narrow um   Off the layers um
=========================  ================  ==========  ===================
Slice, release 1.0         2 of 259          12.1        4.6
Slice, release 1.1         0 of 259          0.0         0.0
Top, release 1.0 (ECO db)  2 of 504          1.0         0.7
Top, release 1.1 (ECO db)  0 of 506          0.0         0.0
=========================  ================  ==========  ===================

Sign-off figures of the two releases (release 1.0: runs s10 and s11;
release 1.1: runs s15 and s16):

=====================================  =============  =============  =============  =============
Figure                                 Slice 1.0      Slice 1.1      Top 1.0        Top 1.1
=====================================  =============  =============  =============  =============
Setup slack, aged slow corner          +0.272 ns      +0.159 ns      +0.319 ns      +0.144 ns
Hold slack, slow corner                +0.197 ns      +0.327 ns      +0.173 ns      +0.246 ns
Hold slack, typical corner             not recorded   +0.210 ns      not recorded   +0.196 ns
Hold slack, fast corner                +0.013 ns      +0.096 ns      +0.053 ns      +0.101 ns
Clock pin slew, slow corner (own)      0.279 ns       0.279 ns       0.439 ns       0.362 ns
Router violations, DRC, LVS            0, pass, pass  0, pass, pass  0, pass, pass  0, pass, pass
Placed cells                           36,994         37,469         31,891         32,129
Cell area                              595,599 um2    600,372 um2    617,611 um2    620,585 um2
Wire length                            1.986 m        1.992 m        4.085 m        4.073 m
Utilization, placed (own)              46.1%          46.1%          n/a            n/a
Power on the workload                  38.7 mW        38.9 mW        198.0 mW       199.5 mW
=====================================  =============  =============  =============  =============

The utilization is the floorplan check's, taken on the placed layout,
which the moves after routing do not change; the moves and the repair
add 475 placed cells to the slice (1.3%) and 238 to the top. The wire
grew by 0.3% in the slice; the top's fell by 0.3%. Setup slack is
smaller than in release 1.0 at both levels (-0.113 ns slice, -0.175 ns
top). The repair after the landing works only where setup or hold falls
below 0.05 ns under the kit's extraction rules; which of the moves,
rerouted trunks and hold buffers took the slack from each worst path
was not traced. The slice's worst path runs from an edge SRAM's A_DOUT
into the read capture registers.

6. Result
=========

The clock-layer report passes at both levels, on every trunk net above
the leaves, with no router violation, DRC or LVS fault, and hold at the
fast corner rose at both levels. Exit criterion 2 is met. The rows of
the criterion were removed from signoff/pending, and ``make signoff``
runs the report at both levels with the flow's own trunk check now
holding the same rule.

The slice reaches the rule only in the second pass (section 4), so the
result depends on where the repair put its cells; the flow's check stops
a build whose layout breaks the rule.
