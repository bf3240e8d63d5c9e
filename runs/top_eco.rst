###################################
Top ECO on the routed database
###################################

1. Cause
========

The routed top (``6_final.odb`` of the base variant) failed two layout findings. At the aged slow
corner 30 pins in func and shift were over the 1.0 ns transition limit, at worst ``_28010_/B1`` and
``_28008_/B1`` at 1.337 ns. The nets are driven by the input unit's staging flops
(``u_input.gen_stage[*].data[*]``, ``sg13g2_sdfrbpq_1``), whose Q drives both the next stage's
scan input and logic some way off, so a weak driver sees a long routed wire.

The clock-layer check found one trunk net, ``clknet_10_0__f_clk_core``, with a 10.2 um Metal5
segment at the minimum width of 0.2 um. The net carries the double-width rule, and the router
drew that stretch narrow.

.. code-block:: text

   clknet_10_0__f_clk_core   clock_double_m4m5   415.6   427.3   7.6   1.3   10.2  OFF
   FAIL: 1 clock trunk nets leave their layers or width

2. Fix
======

``make top-eco`` adds a stage between the stock finish and the final DEF and GDS. It checks the
trunk rule on the routed database, then runs ``flow/top_eco.tcl`` on it with both corners loaded
and sign-off's SPEF of each, which is read only when it is newer than the database (else the
platform's extraction rules are used). The script removes the fill, opens an incremental global
route, and runs ``repair_design`` with 5% of the slew and load limits in hand. The cells that the
repair did not add or resize are locked around ``detailed_placement``. Every net whose pins
changed or moved, and every trunk net that the check listed, loses its wire and is routed again,
the trunk held to the layers of its rule. Fill and the supply connections are then restored. The
result is the ``6_1_fill.odb`` of the flow variant ``eco``, from which the stock report and GDS
steps make ``6_final.odb``, ``final.def`` and ``final.gds``.

The repair found 17 nets over the limit with the margin. It added 14 buffers (11 ``sg13g2_buf_2``,
one ``sg13g2_buf_4`` and two ``sg13g2_buf_8``) and changed ``rebuffer12633`` from
``sg13g2_buf_8`` to ``sg13g2_buf_1``. Legalization moved no cell, 30 nets were routed again, and
detailed routing ended without violations after two iterations. The ECO took 6 s, and ``make
top-gds`` from the routed database 26 s on 8 threads.

.. code-block:: text

   ECO: 15 new or changed cells, 30 nets to reroute (2 with wire), clock trunks clknet_10_0__f_clk_core
   Routing layers Metal4-Metal5 on clock trunk clknet_10_0__f_clk_core
   [INFO DRT-0199]   Number of violations = 0.
   PASS: every clock trunk net on Metal4 and Metal5 at double width

3. Results
==========

The figures before and after the ECO are given in the following table. The ECO's own figures are
timed with the flow's constraints (scan pins free) on sign-off's parasitics before and on its own
extraction after. The sign-off figures come from ``make top-signoff-layout``, which took 3 minutes.

====================================  ======================  ======================
Figure                                Before                  After
====================================  ======================  ======================
Pins over 1.0 ns, aged slow           30                      0
Worst transition, aged slow           1.337 ns (_28010_/B1)   0.941 ns (_28167_/B)
Trunk wire off the rule               10.2 um (1 net)         0
Setup WNS, ECO, aged slow             +0.494 ns               +0.729 ns
Hold WNS, ECO, fast                   -0.003 ns               +0.009 ns
Setup WNS, sign-off, func aged slow   not read                +0.495 ns
Hold WNS, sign-off, fast              not read                +0.011 ns
Router violations, sign-off           0                       0
Placed cells (sign-off)               31,343                  31,357
Wire length                           not read                3,823,765 um
====================================  ======================  ======================

The sign-off run passed slack, electrical, clocks, placement, macros, grid, routing and antenna.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 93 s
   PASS  slack        45 of 45 items passed, 93 s
   PASS  routing      6 of 6 items passed, 158 s
   PASS  clocks       16 of 16 items passed, 184 s
   slew/func/aged_slow_1p08V_125C: 0 pins over; worst _28167_/B 0.941 ns (at most 1)
   hold/func/fast_1p32V_m40C: 0.011316 ns (at least 0), scan_in[1] to
        u_syndrome.gen_bank[1].gen_check[23].value[0]$_DFF_P_/SCD

4. Open points
==============

The worst hold end at the fast corner (``scan_in[1]``, +0.011 ns) was not changed by the ECO, and
its slack is small. The sign-off slack of the layout before the ECO was not read, since the whole
run's report of it was not kept. The whole sign-off run, with DRC and LVS of the new GDS, was not
run here. The ECO's clock check of the routed database still ends with FAIL by design, since it
only lists the nets to route again.
