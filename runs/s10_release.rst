=============================================
s10 to s13: release 1.0 from a clean checkout
=============================================

1. Runs
=======

Commit 1852df3 was cloned into an empty folder with an empty build folder, and the following
commands were run in it one after the other. ``make signoff`` rebuilt both levels from the RTL to
GDS, with the clock landing step and the top's ECO, ran the whole sign-off of the slice (s10) and
of the top (s11), and then the project's own checks. ``make handoff`` then wrote and read back the
views of both levels on the same build. s12 and s13 are ``signoff run --release`` of each level on
that build.

=========================  ==========  ===================================================
Command                    Time        Result
=========================  ==========  ===================================================
make signoff               35 min      s10 SIGNOFF PASS, s11 SIGNOFF PASS, own checks below
make handoff               17 s        59 of 59 read-back items PASS at each level
signoff run --release      see below   s12 (slice), s13 (top)
=========================  ==========  ===================================================

The layouts came out identical to those of the working build: the final DEFs of both levels
compared equal byte for byte, and the clock landing step kept the router's wire on the same trunks.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS nbldpc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nbldpc_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  lvs          11 of 11 items passed, 632 s
   PASS  drc          3 of 3 items passed, 726 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

The main figures are given in the following table.

=====================================  ==================  ==================
Figure                                 Slice (s10)         Top (s11)
=====================================  ==================  ==================
Setup slack, aged slow corner          +0.272 ns           +0.319 ns
Hold slack, slow corner                +0.197 ns           +0.173 ns
Hold slack, fast corner                +0.013 ns           +0.053 ns
Static IR drop                         0.083%              0.581%
Power on the workload                  38.7 mW             198.0 mW
Synthesized cells                      31,102              21,141 own
Placed cells                           36,994              31,891 own
Coded rate                             n/a                 44.9 Mb/s
=====================================  ==================  ==================

3. Own checks
=============

``make signoff`` ended with 14 of 17 steps passed. The two clock-layer reports fail, as listed in
signoff/pending, and the README comparison failed because the README of 1852df3 gave the top's IR
drop of a partial run (s09, 0.537%), which had no workload activity. The README now gives 0.581%,
and the comparison of it with the reports of s10 and s11 passes.

.. code-block:: text

   PASS flat timing func fast_1p32V_m40C: setup 3.151 ns, hold 0.026 ns, boundary 0.076 ns, tns max 0.000, 384 unannotated drivers
   PASS clock skew: boundary registers within the bound of the mean in 6 modes, corners and clocks
   PASS ir sum: worst rail 0.635% of 2.5% over slice and top, each within its share
   FAIL clock layers slice: 2 of 259 nets, 92842 um at double width on Metal3 and Metal4, 645 um in via stacks, 12.1 um narrow, 4.6 um off the layers
   FAIL clock layers top: 1 of 504 nets, 110917 um at double width on Metal4 and Metal5, 2334 um in via stacks, 0.0 um narrow, 0.7 um off the layers
   PASS scan shift: 30 chains of 745 to 957 flops shifted, captured and unloaded
   PASS x check: no unknown control output after reset, first frame of 33 words known
   FAIL readme figures: Static IR drop, Top: the README gives 0.537, the run measured 0.5805000000000023
   PASS readme figures: 8 figures agree with the README   (the README after this run)

The clock slew (0.279 ns slice, 0.439 ns top at the slow corner), floorplan targets and the
integration datasheet's figures (regenerated from s10 and s11) passed as well.

4. Release runs
===============

``signoff run --release`` of both levels, on the build of ``make signoff``, printed SIGNOFF PASS
at both levels. The command judges its own checks only, and it ran without the kit's extra DRC
rules, which it leaves out of a release of over 10,000 cells.

.. code-block:: text

   SIGNOFF PASS nbldpc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults      (s12, 6 min)
   SIGNOFF PASS nbldpc_top: 31 passed; not applicable: frozen, rebuilt, faults               (s13, 14 min)
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: black boxes, not checked inside: nbldpc_slice (passed in .../signoff/nbldpc_slice/report.json)

The release is nevertheless not signed off as a whole: exit criterion 2 is an own check, which the
command does not run, and its two rows stay in signoff/pending (run c02). A whole run of the top
with ``--record`` (s14) then wrote the top's figures of the release layout into
``runs/signoff.csv``.
