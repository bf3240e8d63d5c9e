=====================================================
s06 to s09: sign-off of the landed clock routes
=====================================================

1. Runs
=======

The runs below were made on the layouts with the clock landing step (run c02), the top's staging
band and scan input delay cells (run t04) and the slice specification fixes, on 12 threads. s06
and s07 ran with ``--record`` and wrote ``runs/signoff.csv``.

=====  ============  ====================================  ==========================================
Run    Level         Scope                                 Verdict
=====  ============  ====================================  ==========================================
s06    nbldpc_slice  whole run, 21 minutes                 SIGNOFF PASS, 29 checks
s07    nbldpc_top    whole run, 18 minutes                 SIGNOFF PASS, 30 checks
s08    nbldpc_top    whole run, stopped in DRC             electrical and lvs failed (see below)
s09    nbldpc_top    parasitics, slack, IR, power          all passed
=====  ============  ====================================  ==========================================

2. What s07 and s08 found
=========================

After s07 the project's clock skew check failed on the top of s07: seven crossbar registers of
slice 2 stood 0.508 ns after the boundary's mean at the aged slow corner, against the 0.5 ns
bound, because the larger top tree of run t04 left the slices' port registers about 0.4 ns ahead
of the top's. A delay cell ahead of each slice clock pin (commit a42b499) brought
the worst to 0.290 ns off the mean.

s08 ran on that top and failed two items. Electrical found two pins over the 1.0 ns transition
limit at the aged slow corner, which the ECO had seen inside its 5% margin on the platform's
extraction:

.. code-block:: text

   fail slew/func/aged_slow_1p08V_125C: 2 pins over; worst rebuffer6965/A 1.031 ns (at most 1), _27143_/Y 1.029 ns (at most 1)

The ECO now keeps 12% of the limit in hand, resizes one cell, and the electrical check passes on
the result. LVS failed because the slice's GDS had been streamed again after s06, so the top could
not show that the slice inside it was the one signed off:

.. code-block:: text

   error inside/nbldpc_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The content was the same, but the file was newer. s08 was stopped during DRC. The release run
from a clean checkout signs off the slice and then the top on the slice's own files.

3. Figures
==========

The main figures of the runs on the final layouts are given in the following table.

=====================================  ==================  ==================
Figure                                 Slice (s06)         Top (s09)
=====================================  ==================  ==================
Setup slack, aged slow corner          +0.272 ns           +0.319 ns
Hold slack, slow corner                +0.197 ns           +0.173 ns
Hold slack, fast corner                +0.013 ns           +0.053 ns
Static IR drop                         0.083%              0.537%
Placed cells                           36,994              not read
=====================================  ==================  ==================

The project's own checks on these layouts, with the parasitics of s06 and of a parasitics run of
the final top, gave flat timing setup +0.270 ns and hold +0.026 ns (worst of both modes and three
corners), boundary hold +0.076 ns at the fast corner, the worst boundary register 0.290 ns off the
mean, IR drop summed 0.591%, clock slew 0.279 ns (slice) and 0.439 ns (top) at the slow corner, and
the clock-layer reports of run c02. The slice's bench and slice configuration were changed while
s06 ran, so its bench, coverage and mutant figures are superseded by the release run.
