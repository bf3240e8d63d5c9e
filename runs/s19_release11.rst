=============================================
s19 to s22: release 1.1 from a clean checkout
=============================================

1. Runs
=======

Commit 8f49ff4 was cloned into an empty folder with an empty build
folder, and the following commands were run in it one after the other.
The commit holds the layout flow of 855be59 (runs c03, s15 to s18) with
the figures that s17 and s18 recorded, and the README's table of that
build.

=========================  ==========  ===================================================
Command                    Time        Result
=========================  ==========  ===================================================
make signoff               66 min      s19 SIGNOFF PASS, s20 SIGNOFF PASS, 22 of 22 steps
make handoff               44 s        59 of 59 read-back items PASS at each level
signoff run --release      18, 27 min  s21 (slice), s22 (top): SIGNOFF PASS
=========================  ==========  ===================================================

The final DEFs of both levels are equal byte for byte to those of the
clean build of 855be59 (s15, s16). The GDS files differ in their header
dates.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS nbldpc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults    (s19)
   SIGNOFF PASS nbldpc_top: 31 passed; not applicable: frozen, rebuilt, faults             (s20)

The figures are those of s15 and s16, given in runs/s15_release11.rst
and in the README's table:

=====================================  ==================  ==================
Figure                                 Slice (s19)         Top (s20)
=====================================  ==================  ==================
Setup slack, aged slow corner          +0.159 ns           +0.144 ns
Hold slack, slow corner                +0.327 ns           +0.246 ns
Hold slack, typical corner             +0.210 ns           +0.196 ns
Hold slack, fast corner                +0.096 ns           +0.101 ns
Static IR drop                         0.087%              0.574%
Power on the workload                  38.9 mW             199.5 mW
Placed cells                           37,469              32,129 own
Router violations, DRC, LVS            0, pass, pass       0, pass, pass
Coded rate                             n/a                 44.9 Mb/s
=====================================  ==================  ==================

3. Own checks
=============

``make signoff`` ended with all 22 steps passed:

.. code-block:: text

   PASS flat timing func fast_1p32V_m40C: setup 3.107 ns, hold 0.076 ns, boundary 0.275 ns, tns max 0.000, 384 drivers without wire (384 unconnected output), 0 routed drivers unannotated, 0 of 948 boundary nets unstitched
   PASS clock skew: boundary registers within the bound of the mean in 6 modes, corners and clocks
   PASS ir sum: worst rail 0.629% of 2.5% over slice and top, each within its share
   PASS clock layers slice: 259 nets, 93275 um at double width on Metal3 and Metal4, 637 um in via stacks, 0.0 um narrow, 0.0 um off the layers
   PASS clock layers top: 506 nets, 116983 um at double width on Metal4 and Metal5, 2280 um in via stacks, 0.0 um narrow, 0.0 um off the layers
   PASS scan shift: 30 chains of 745 to 957 flops shifted, captured and unloaded
   PASS x check: no unknown control output after reset, first frame of 33 words known
   PASS readme figures: 8 figures agree with the README
   PASS flat-timing-fails, flat-annotation-fails, clock-skew-fails, ir-sum-fails, clock-layers-fails

The clock slew (0.279 ns slice, 0.362 ns top at the slow corner), the
floorplan targets of both levels and the flat timing of all six modes
and corners passed; the boundary paths' slacks are given in
runs/s15_release11.rst, section 4. The integration datasheet's figures
and the layout pictures were regenerated from this build.

4. Release runs
===============

``signoff run --release`` of both levels, on the build of ``make signoff``, each with its own
output folder and 7 cores, side by side, printed SIGNOFF PASS at both levels. The command judges
its own checks only, and it ran without the kit's extra DRC rules, which it leaves out of a release
of over 10,000 cells.

.. code-block:: text

   SIGNOFF PASS nbldpc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults      (s21, 18 min)
   SIGNOFF PASS nbldpc_top: 31 passed; not applicable: frozen, rebuilt, faults               (s22, 27 min)
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: black boxes, not checked inside: nbldpc_slice (passed in .../signoff/nbldpc_slice/report.json)
   note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)

signoff/pending is empty, so no item stayed open in either release run. The clock-layer criterion
is an own check, which the command does not run; it passed in ``make signoff`` above.
