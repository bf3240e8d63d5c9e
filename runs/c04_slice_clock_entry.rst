==============================================================
c04: slice clock entries, top IR feeds and a crossing reason
==============================================================

1. Cause
========

Three faults of the top's flow and sign-off configuration left targets
measured on less than they claimed. None of them changes RTL.

* The walk that lists the clock tree (``clock_tree_nets`` in
  flow/slice_clock_trunks.tcl) followed a clock net only through
  buffers, inverters and clock gates. After the tree is built the top
  puts an ``sg13g2_dlygate4sd1_1`` ahead of each ``u_sliceN/clk_core``.
  The walk stopped at each delay cell's input, so the four nets from the
  delay cells into the slice clock pins were in no list. They were
  routed as signal nets, with no trunk rule and no layer limit, and the
  clock-layer report ("443 of 443 nets"), the trunk and landing checks
  and the clock-slew check did not read them. The clock-slew checks of
  either level had no failing case.
* The 35 east feeds of VDD and VSS in the top's power sources stood at
  x = 4331.0 um, the east edge of release 2.0's die. The top die of main
  is 4,360.80 um wide, so each east feed sat 29.8 um inside the edge,
  nearer the cells than the block's supply pins.
* The waiver of the crossing from the hard-decision buffer and status
  register to ``u_output.out_data`` said that the output unit reads them
  only while its synchronized req is high. It reads them in any cycle
  with ack high, also after a core reset has dropped req in step 3 of the
  output handshake.

2. Measure
==========

* The walk goes on through every cell whose output drives further clock
  pins and drops nets that reach none. Register, latch and SRAM clock
  pins make a leaf net. A hardened block other than an SRAM ends the walk
  without one, because its own tree lies behind the pin. The slice's
  list is unchanged (784 nets on its routed database, old and new walk
  equal). At the top the four slice entry nets become trunk nets, and
  ``clknet_leaf_0_clk_framer``, which drives the scan lockup latch, is a
  leaf net, so the top has 446 trunk nets.
* A slice clock pin lies on Metal2 under the slice's obstruction on
  every layer above it. Three layouts came before the one signed off:

  =======  ===============================================  =============
  Layout   Change and result                                Off the rule
  =======  ===============================================  =============
  c04-a1   trunk rule alone: a 3 um Metal3 jog along the    2.5 to 3.4 um
           slice edge to each stack
  c04-a2   Metal3 blocked beside each pin, 0.8 um window:   2.9 to 3.7 um
           the stack went above the blockage
  c04-a3   1.6 um window (Via2's Metal3 pad is 0.69 um      2.3 to 2.5 um
           wide): a straight Metal2 stub, stack 2.1 um out
  c04      the ECO moves that stack down its column         0.0 um
  =======  ===============================================  =============

  In c04-a1 the landing step's own stack at the pin broke the Metal4
  spacing to the slice's obstruction by 0.01 um and was taken back.

  The router keeps wide Metal4 0.42 um from the slice's obstruction, so
  it did not stack lower by itself. The ECO now moves each stack down
  the column to 0.62 um in front of the edge, the lowest point at which
  the wide Metal4 keeps that spacing, and joins it to the trunk by Metal4
  at the rule's width (flow/top_slice_clock_entry.tcl). The router's
  check runs after each move and would undo a move that adds a
  violation; it found none. The blockages are removed before fill.
* The trunk checks let the via stack at a block's pin reach 0.5 um
  further (1.0 um), since it must stand in front of the block's edge.
* The top's clock-slew check prints the slew at each slice clock pin and
  fails where one is off the walked tree.
* scripts/power_sources.py writes the top's feeds into
  signoff/nbldpc_top.power.toml from the TopMetal2 strap ends of the
  final DEF, and ``make top-power-sources`` checks the committed list
  against the DEF that is signed off.
* The crossing's reason names the core's write condition: the buffer
  and status are written only while req is low and the synchronized
  copies of ack and done are both low, and both copies reset to 1.

3. Failing cases
================

Each new case was run against the checks as they stood before the
change, on a build of commit 681f7ee (same RTL and slice, old walk):

================================  =============================================  ==============================
Case                              Before the change                              After
================================  =============================================  ==============================
Net into ``u_slice0/clk_core``    ``PASS clock layers top: 443 nets``, 0.0 um    FAIL, ``off Metal2 20.2``
on 20 um of Metal2                off; flow trunk check PASS                     in both checks
2 pF on ``u_slice0/clk_core``     ``PASS``, worst clock slew 0.385 ns            FAIL, 13.309 ns at the pin
2 pF on ``u_edge_ram0/A_CLK``     (no failing case of the slice's check)         FAIL, 2.220 ns at the pin
Power sources of the top          (no check)                                     FAIL, 70 faults (35 feeds off
                                                                                 the strap ends, 35 unfed)
One east feed moved 29.8 um       (no check)                                     FAIL, 2 faults
================================  =============================================  ==============================

4. Result
=========

Development build of commit 7cff9f5, whole runs s52 to s55. The slice
is unchanged: its final DEF gives the same figures as runs s46 and s47.
A second build of commit ed0c499 (comments of the entry script only) in
an empty build folder gave final DEFs of both levels byte for byte equal
to those signed off.

=====================================  ===================  ===================
Figure (top)                           s48 / s49 (before)   s54 / s55 (after)
=====================================  ===================  ===================
Trunk nets on the rule                 443 of 443           446 of 446
Slice clock entry nets on the rule     not read             4 of 4, 0.0 um off
Clock slew, slowest pin                0.385 ns             0.373 ns
Clock slew at the slice clock pins     not read             0.191 to 0.197 ns
Setup slack, 7.35 / 6.666 ns           +0.549 / +0.077 ns   +0.520 / +0.110 ns
Hold slack, slow / fast                +0.252 / +0.088 ns   +0.244 / +0.077 ns
Static IR drop, 7.35 / 6.666 ns        0.576 / 0.632%       0.588 / 0.644%
Placed cells of the top                33,585               33,388
Power, 7.35 / 6.666 ns                 199.9 / 218.6 mW     199.9 / 218.7 mW
=====================================  ===================  ===================

The clock-slew figures are those of the flow's extraction at the aged
slow corner. The slew at the slice clock pins is 0.116 to 0.118 ns at
the typical corner and 0.076 to 0.079 ns at the fast corner. The IR
drop of the top is read with the feeds at the strap ends; the worst
VDD point is ``clkbuf_1_0__f_clk_core``.

5. Not checked, and the decks
=============================

* The slice was signed off with ``sg13g2_buf_4`` driving its clock pin,
  while the top drives it from a drive-1 delay cell. The top's timing
  reads the slice's timing views with the slew that the delay cell
  gives, and flat timing reads the routed slices, but no run judges the
  slice alone at the top's input slew.
* The kit's extra DRC rules ran on the top's GDS of this build alone
  (run s56): 862 rules, no marker, 54 min. The strict antenna deck on the
  same GDS (run s57) gives what it gave on commit cbfc6e4 (run s51): 6
  markers from 180 to below 200, the highest 196.131, so the bound of 180
  stays missed and no marker reaches 200. The slice's GDS is unchanged.
