==================================================
s15 to s18: clean build of commit 855be59
==================================================

1. Runs
=======

Commit 855be59, the last change of the layout flow for release 1.1, was
cloned into an empty folder with an empty build folder, and the
following commands were run in it one after the other.

=====================================  ==========  =====================================================
Command                                Time        Result
=====================================  ==========  =====================================================
make signoff                           63 min      s15 slice SIGNOFF PASS; s16 top SIGNOFF FAIL on record
signoff run --record, slice and top    55 min      s17 slice, s18 top: SIGNOFF PASS; runs/signoff.csv
=====================================  ==========  =====================================================

``make signoff`` rebuilt both levels from the RTL to GDS, with the
clock landing step, the timing repair after it and the top's ECO, ran
the whole sign-off of the slice (s15) and of the top (s16), and then the
project's own checks. The two ``--record`` runs ran side by side with 7
cores each, each with its own output folder.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS nbldpc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults                 (s15)
   FAIL  record       17 of 18 items passed, 0 s                                                        (s16)
           fail setup_slack_ns: 0.14409, recorded as 0.31879 (within 0.147)
   SIGNOFF FAIL nbldpc_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS nbldpc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record         (s17)
   SIGNOFF PASS nbldpc_top: 30 passed; not applicable: frozen, rebuilt, faults, record                   (s18)

The top failed only the record check: commit 855be59 still held the
figures of release 1.0 in runs/signoff.csv, and the top's setup slack
had moved by more than 2% of the period (run c03). The ``--record``
runs repeated every other check on the same layouts with the same
verdicts and wrote the new figures, which the next commit holds.

=====================================  ==================  ==================
Figure                                 Slice (s15)         Top (s16)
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

``make signoff`` ended with 20 of 22 steps passed: the top's sign-off
(record, above) and the comparison of the README's table with the
reports, since the README of 855be59 still gave the figures of release
1.0. Both clock-layer reports passed.

.. code-block:: text

   PASS flat timing func aged_slow_1p08V_125C: setup 0.143 ns, hold 0.246 ns, boundary 1.003 ns, tns max 0.000, 384 drivers without wire (384 unconnected output), 0 routed drivers unannotated, 0 of 948 boundary nets unstitched
   PASS flat timing func fast_1p32V_m40C: setup 3.107 ns, hold 0.076 ns, boundary 0.275 ns, tns max 0.000, 384 drivers without wire (384 unconnected output), 0 routed drivers unannotated, 0 of 948 boundary nets unstitched
   PASS clock skew: boundary registers within the bound of the mean in 6 modes, corners and clocks
   PASS ir sum: worst rail 0.629% of 2.5% over slice and top, each within its share
   PASS clock layers slice: 259 nets, 93275 um at double width on Metal3 and Metal4, 637 um in via stacks, 0.0 um narrow, 0.0 um off the layers
   PASS clock layers top: 506 nets, 116983 um at double width on Metal4 and Metal5, 2280 um in via stacks, 0.0 um narrow, 0.0 um off the layers
   PASS scan shift: 30 chains of 745 to 957 flops shifted, captured and unloaded
   PASS x check: no unknown control output after reset, first frame of 33 words known
   FAIL readme figures: Setup slack, aged slow corner, func, Slice: the README gives 0.272, the run measured 0.158891; ...
   PASS flat-timing-fails, flat-annotation-fails, clock-skew-fails, ir-sum-fails, clock-layers-fails

The clock slew at the slow corner was 0.279 ns in the slice and 0.362 ns
at the top, and the floorplan targets passed at both levels.

4. Flat timing across the boundary
==================================

Flat timing of the top with its four routed slices annotates every
driver that has wire at either level: the only drivers without
parasitics are the 384 unloaded B_DOUT outputs of the slices' edge
SRAMs (4 slices x 3 SRAMs x 32 bits), which have no wire, and each of
the 948 boundary nets has its top and slice parts joined. The boundary
paths' worst slacks, over the four slices and both directions, are given
in the following table (``build/own_checks/flat/MODE_CORNER/boundary.tsv``).

=====================  ==================  ==================
Mode, corner           Setup               Hold
=====================  ==================  ==================
func, aged slow        +2.620 ns           +1.003 ns
func, typical          +4.600 ns           +0.536 ns
func, fast             +5.558 ns           +0.275 ns
shift, aged slow       +35.270 ns          +1.003 ns
shift, typical         +37.250 ns          +0.536 ns
shift, fast            +38.208 ns          +0.275 ns
=====================  ==================  ==================

The worst setup across the boundary is slice 2 outward at the aged slow
corner, and the worst hold slice 3 inward at the fast corner.
