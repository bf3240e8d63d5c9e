###################################################
t04: top slew at the input stage, scan input hold
###################################################

1. Runs
=======

All runs took the top's synthesized netlist and the slice views of s04 through ``make
top-route`` on 4 threads, in 65 to 80 s each, in a build folder of their own. The layout groups
of sign-off (``--only slack,electrical,clocks``) were run on a DEF written from the base variant's
``6_final.odb``, which is the routed top ahead of its ECO stage. The configuration names the DEF
at ``build/nbldpc_top/final.def`` and has no variable for it, so each run was made from a copy of
the project tree whose ``build/nbldpc_top`` held that DEF. The runs are listed in the following
table.

=====  =============================================================================
Run    Flow
=====  =============================================================================
t04a   the flow as committed before this change
t04b   t04a with the staging band
t04c   t04b with the scan input delay cells (the committed flow)
t04m   t04a with ``repair_design -slew_margin 20`` after the clock tree
t04r   t04c with a plain ``repair_design`` after the clock tree's repairs
t04s   t04c with ``SLEW_MARGIN = 10`` for the flow's own repairs
=====  =============================================================================

2. Slew at the input stage
==========================

2.1 Cause
---------

The four channel-store SRAMs stand in one row 100 um below the core's north edge (x = 945 to
3,421 um), and their obstructions cover Metal1 to Metal4, so both vertical layers are closed over
the row.
The input unit's staging flops (``u_input.gen_stage[*].data[*]``, 336 of 384 of them
``sg13g2_sdfrbpq_1``) were placed in the 100 um band above the row, beside the pin registers that
feed them, while the read multiplexer that each one drives stands at the SRAMs' pin edge below
the row. A staging net therefore crossed the row through one of the three 30 um gaps or around
its ends.

The placement estimate draws these nets straight across the row. At the clock tree of t04a they
read 176 to 318 um and 0.90 to 0.98 ns on 14 nets, within the 1.0 ns limit, so no repair touched
them. No slew margin is set, and neither a don't-touch nor the scan stitching kept the repair off
them (a repair run on the stored global route buffers them at once). On the global route the gaps
are the most crowded part of the die, and the tightest gcell lay in the gap at x = 2,174 um. The
stage's last incremental route, after its own timing repair, led the nets round the congestion,
so they left the stage over the limit. The router's lines are quoted in
``tools/t04_log_excerpts.txt``.

.. code-block:: text

   _28008_/B1                              1.00    1.95   -0.95 (VIOLATED)    (5_1_grt, 20 pins)

After detailed routing the worst of these nets had 1,378 um of wire for 192 um between its pins,
and its wire ran west to x = 917 um, round the end of the row.

2.2 Fix
-------

The hook ``flow/top_stage_region.tcl`` runs before the first global placement and holds the 384
staging flops in an inclusive region 40 um deep directly below the SRAM row, beside their
multiplexer. The row is taken from the placed SRAMs and their halo. Only the pin register's
net of each bit now crosses the row, once instead of four times, and the placer buffers it
like any net with four loads.

.. code-block:: text

   Region input_stage: 384 staging flops in 945..3421 x 1893..1933 um

The staging nets now average 77 um of routed wire (222 um before), and the longest reads
0.698 ns on the flow's extraction. The 96 pin-register nets average 181 um (155 um before) and
read at most 0.463 ns.

3. Hold at the scan inputs
==========================

The hold repair timed ``scan_in[*]`` behind the constraints' ``sg13g2_buf_4`` driver. Timed
without that driver, as the timing views are written, the chain heads near the west edge missed
hold. The hook ``flow/top_scan_in_delay.tcl`` runs before the clock tree and puts one
``sg13g2_dlygate4sd3_1`` at the pin of each of the top's own chain inputs (``scan_in[0]`` to
``scan_in[5]``), marked don't-touch. The port then sees a single 3 fF input, and the cell adds
0.287 ns at the fast corner.

.. code-block:: text

   Scan input delay: 6 x sg13g2_dlygate4sd3_1 (scan_in_delay_0_15466, ..., scan_in_delay_5_15471)
      0.003    0.000    0.000    1.058 v scan_in[1] (in)
      0.034    0.089    0.287    1.345 v scan_in_delay_1_15467/X (sg13g2_dlygate4sd3_1)

The constraints are unchanged. A smaller minimum input delay in the flow's SDC would have the
repair pad the same paths, but its margin would depend on how far each chain head lies from its
pin, and the views would still see a port that drives the whole route.

The hold figures without a driver below were timed by the layout tool with the functional
constraints less their ``set_driving_cell`` lines and with sign-off's parasitics of each layout.
With the driver this method gives 0.014 ns less than sign-off at ``scan_in[1]`` of t04a
(-0.003 ns against +0.011 ns). In t04b the new placement had already moved the chain heads away
from the pins (+0.357 ns at ``scan_in[1]``, fast corner, flow extraction), and the delay cells
raised this to +0.565 ns in t04c.

4. Results
==========

The figures of the routed top before its ECO stage are given in the following table. Rows marked
sign-off come from the layout groups of sign-off (``build/top_dev/signoff_pre_eco_before`` for
t04a, ``build/top_dev/signoff_pre_eco`` for t04c), the others from ``flow/top_report.tcl``.

=======================================  ==========================  ==========================
Figure                                   t04a                        t04c
=======================================  ==========================  ==========================
Pins over 1.0 ns, sign-off               30                          0
Worst transition, sign-off               1.337 ns (``_28010_/B1``)   0.956 ns (``remap16282/B``)
Pins over 1.0 ns, flow extraction        18                          0
Pins over 1.0 ns, global route           20 (worst 1.95 ns)          0
Setup WNS, sign-off, aged slow           +0.495 ns                   +0.549 ns
Hold WNS, sign-off, fast                 +0.011 ns (``scan_in[1]``)  +0.050 ns (SRAM ``A_DIN``)
Setup WNS, flow, aged slow               +0.729 ns                   +0.636 ns
Hold WNS, flow, aged slow / fast         +0.044 / +0.009 ns          +0.225 / +0.077 ns
``scan_in`` hold without driver, slow    -0.114 ns (``scan_in[1]``)  +1.449 ns (``scan_in[1]``)
``scan_in`` hold without driver, fast    -0.041 ns (``scan_in[1]``)  +0.540 ns (``scan_in[1]``)
ECO on sign-off's parasitics             15 cells (s04)              1 cell resized
Placed cells after global route          30,382                      30,969
Clock cells                              966                         1,049
Cell area after global route             602,290 um2                 611,400 um2
=======================================  ==========================  ==========================

The change costs 587 cells (6 of them the delay cells) and 1.5% of cell area, and the clock tree
took 83 more buffers. All clock checks of sign-off passed on both layouts.

5. What the ECO still fixes
===========================

On the flow's own extraction the ECO of t04c found nothing to repair. Given sign-off's parasitics
of t04c, whose worst slew of 0.956 ns is inside the ECO's 5% margin, it resized one cell (the
repair's lines are in ``tools/t04_log_excerpts.txt``):

.. code-block:: text

   ECO: 1 new or changed cells, 2 nets to reroute (2 with wire), clock trunks

The cell is ``remap16281``, from ``sg13g2_inv_1`` to ``sg13g2_inv_2``, which drives 487 um to
``remap16282/B``. It was made by the timing repair after the clock tree. No trunk net was off its
rule in t04c, so the ECO rerouted none, and detailed routing ended with no violations.

6. Alternatives not kept
========================

A repair with margin after the clock tree cleared the slew but rebuffered reset nets that the
timing repair had shaped. Recovery then missed after routing, by 0.608 ns at
``u_output.out_data[18]`` in t04m and by 0.080 ns at ``u_crossbar.slice_chk_valid[0]`` in t04r. A
slew margin of 10% in the flow's own repairs (t04s) lowered the worst flow slew from 0.807 to
0.769 ns but cost 0.104 ns of setup.

7. Open points
==============

No whole sign-off run, DRC or LVS was made on these layouts, and the top's GDS, views and picture
were not rebuilt. The worst sign-off slew of t04c leaves 4% of the limit. The top's own timing views
were not written, so their hold at the scan inputs was timed as described in section 3 and not
read from the views. ``scan_in[0]`` has no hold check in the functional mode, since its chain
starts with framer flops and the core-to-framer crossing has no hold check.
