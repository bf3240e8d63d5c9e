=============================================
e01: spare cells in the base of both levels
=============================================

1. Change
=========

Both levels now carry spare cell clusters in their base layers, so that
a fault found after the base layers are made can be mended by a change
of the metal and via masks alone (commits 7bd30c5 to 50854d0). Each
cluster holds 19 cells: two scan flops of the design's register kind
(``sg13g2_sdfrbpq_1``), two each of NAND2, NOR2 and the inverter, one
each of XOR2, XNOR2, MUX2, AOI21 and OAI21, one buffer of drive 4, four
tie-low cells and one tie-high cell. The cluster has no clock gate. Every
data, select, scan and reset input is held at its inactive value by a
tie cell of its own cluster, with at most 8 inputs on a tie cell, and
every output is open. The spare flops' clock pins join ``clk_core``
before the tree is built, so they are sinks of the tree on leaf nets.

The clusters are placed by ``flow/spare_cells.tcl`` after global
placement, on a regular grid of the boxes that each level's make file
lists, at the nearest place where three rows are free of macros, halos,
blockages and regions. They are held by fixed placement (FIRM), and
their cells other than the flops, and the tie nets, are dont_touch. The
placement record (``layout/spare_places.txt``) is checked against each
final database.

2. Measurement
==============

The figures below come from the layouts of this change, built with 8
threads: the spare check of ``make slice-spares`` and ``make
top-spares``, the floorplan checks, and the sign-off runs s23 (slice)
and s25 (top) with ``--record``.

=================================  ======================  ======================
Figure                             Slice                   Top
=================================  ======================  ======================
Clusters, full                     36 of 36                43 of 43
Spare cells                        684                     817
Spare cell area                    10,190 um2              12,171 um2
Share of placed cells              1.82% of 37,519         2.46% of 33,185
Grid                               5 x 5 pipeline area,    14 x 2 below the
                                   5 south channel,        channel SRAMs, 7 above
                                   3 + 3 beside the SRAMs  them, 4 + 4 beside them
Farthest row position              140.6 um (limit 150)    193.6 um (limit 200)
Spare flops left out of chains     72                      86
Scan chains                        6 x 745                 6 x 957
Spares moved since placement       0                       0
=================================  ======================  ======================

The share at the top is above the plan's 1 to 2%, because the north
band needs three lines of clusters to bring every row position within
200 um. Counted against all the placed cells of the decoder (the top
and four slices), the spares are 0.87% (3,553 of 183,261 cells).

3. Sign-off of the new layouts
==============================

The whole sign-off of each level passed: s23 on the slice of commit
7bd30c5, and s25 on the top of commit f831cc6, whose layout constraints
bound the top's share of the shift-mode reset into the slices (run s24,
on the earlier top, passed sign-off but failed flat timing in shift by
1.754 ns). The structure,
equivalence and RTL checks, run first with ``--only`` on the placed
slice with spares, passed with no [[allow]] or [[inserted]] entry for the
spares: the unloaded spare cells are neither a structure fault nor a
difference from the RTL. The constrained and clocks checks need routed
nets and were judged in the whole runs.

The table compares the figures of release 1.1 (runs s19 and s20) with
those of the layouts with spares (s23 and s25).

=====================================  ===========  ===========  ===========  ===========
Figure                                 Slice 1.1    Slice 1.2    Top 1.1      Top 1.2
=====================================  ===========  ===========  ===========  ===========
Setup slack, aged slow / typ / fast    +0.159 /     +0.286 /     +0.144 /     +0.132 /
                                       +1.948 /     +1.740 /     +2.780 /     +2.759 /
                                       +2.401 ns    +2.246 ns    +3.143 ns    +3.122 ns
Hold slack, aged slow / typ / fast     +0.327 /     +0.268 /     +0.246 /     +0.261 /
                                       +0.210 /     +0.190 /     +0.196 /     +0.186 /
                                       +0.096 ns    +0.100 ns    +0.101 ns    +0.094 ns
Fanout, worst pin (limit 8)            8            8            8            8
Clock pin slew, slow corner (own)      0.279 ns     0.274 ns     0.362 ns     0.385 ns
Clock-layer report (own)               259 of 259   253 of 253   506 of 506   527 of 527
Placed cells                           37,469       37,519       32,129       33,185
Cell area                              600,372 um2  600,624 um2  620,585 um2  633,688 um2
Utilization, placed (own floorplan)    46.1%        46.9%        n/a          n/a
Wire length                            1.992 m      1.994 m      4.073 m      4.217 m
Power on the workload                  38.85 mW     39.20 mW     199.5 mW     201.9 mW
Leakage power                          8.09 uW      7.96 uW      8.67 uW      8.80 uW
IR drop, static                        0.087%       0.044%       0.574%       0.583%
=====================================  ===========  ===========  ===========  ===========

The spares' own leakage, summed from the library, is 3.4 nW a cluster at
the typical corner and 14.1 nW at the aged slow corner (125 C), so 0.5
uW in the slice and 0.6 uW at the top at 125 C. Their dynamic power is
the clock of the spare flops, which the workload figures include. The
slice's placed utilization rose by 0.8 points, to 46.9%, inside the
floorplan check's range at the locked outline. The top's floorplan check
has no utilization rule.

4. Clock tree and landing
=========================

The spare flops added 104 clock pins in the slice (6,348 against
6,244) and 196 at the top (8,662 against 8,466) with their leaf buffers.
The clock-layer report passes at both levels with 0.0 um narrow and 0.0
um off the layers.

With the spares in place, the router jogged the trunk
``clknet_leaf_1_clk_core`` round the north-east corner of SRAM 0 at
minimum width, and each landing round found the full-width wire against
the SRAM (Metal3 and Metal4, 0.17 um gaps at x 877, y 522.5). The
landing took the trunk back after 20 rounds in both passes, and the
flow's trunk check stopped the build. A global-route capacity cut
beside the SRAM corners did not move the route, since the router used
tracks beyond the cut. The landing step now routes such a trunk again
with the fault's place held by a temporary obstruction 1.5 um larger
(CLOCK_LANDING_MACRO_CLEAR), which it removes after the round. The
slice's log then reads:

.. code-block:: text

   Clock landing round 2: 130 nets routed again, 2 macro faults held clear
   Clock landing round 11: 13 tapers widened, 2 patch sides widened, 2 jogs stacked, 1 left, 0 router violations
   Clock landing: 0 trunks keep the router's wire (), no router violation left
   Route closure pass 1: setup 0.203 ns, hold -0.019 ns
   Timing repair: 189 new or changed cells, 351 nets routed again
   Clock landing round 2: 8 tapers widened, 0 patch sides widened, 1 jogs stacked, 1 left, 0 router violations
   Clock landing: 0 trunks keep the router's wire (), no router violation left
   Route closure pass 2: setup 0.203 ns, hold 0.076 ns

and the top's:

.. code-block:: text

   Clock landing round 14: 37 tapers widened, 22 patch sides widened, 133 jogs stacked, 2 left, 0 router violations
   Clock landing: 0 trunks keep the router's wire (), no router violation left
   Route closure pass 1: setup -0.055 ns, hold 0.075 ns
   Timing repair: 157 new or changed cells, 297 nets routed again
   Clock landing round 2: 36 tapers widened, 24 patch sides widened, 135 jogs stacked, 2 left, 0 router violations
   Clock landing: 0 trunks keep the router's wire (), no router violation left
   Route closure pass 2: setup 0.133 ns, hold 0.104 ns
   ECO: 6 new or changed cells, 10 nets to reroute (4 with wire), clock trunks
   Clock landing: 0 trunks keep the router's wire (), no router violation left

The first landing pass now settles every trunk at both levels. In
release 1.1 the slice's ``clknet_leaf_9_clk_core`` needed the second
pass. The first pass moved 16 slice cells (35 moves, largest 18.18 um)
and 13 top cells (26 moves, largest 14.82 um). No spare moved: the
landing step takes every placed cell other than fill as an obstacle,
and the spare check finds every spare at its recorded place.

5. Pictures
===========

The clusters, grown by 8 um (slice) and 15 um (top) so that they show,
are marked in red on the hand-off GDS (``make spare-pictures``).

.. image:: ../doc/images/spares_nbldpc_slice.png

.. image:: ../doc/images/spares_nbldpc_top.png

6. Checks and their failing cases
=================================

* ``make slice-spares`` and ``make top-spares`` (in ``make signoff``)
  pass. ``make spares-fails`` removes the cluster spare_05 from a copy
  of the final slice, and the check fails on the 19 missing cells and on
  the reach (215.8 um).
* The floorplan checks count 4,470 of 4,470 (slice) and 5,742 of 5,742
  (top) scan flops in chains and leave out 72 and 86 spare flops. The
  bad floorplan now holds an unchained flop beside a spare one, and
  ``make check-floorplan-fails`` finds ``0 of 1 scan flops in chains, 1
  spare flops left out``.
* ``make handoff`` writes ``LEVEL.spares.tsv`` and reads it back against
  the hand-off netlist: 66 items at each level. ``make handoff-fails``
  refuses a map that lacks ``spare_00_dff0``.

The top's floorplan check has no failing case of its own. The failing
case runs the slice's check, whose chain rule is written the same way.
