================================================
s03, s04: decoder top, sign-off and flat timing
================================================

1. Runs
=======

Both runs were whole runs of ``signoff run signoff/nbldpc_top.toml``
with ``--record``, after the slice's run s02 had passed on the same
slice GDS and RTL. s03 ran on the top rebuilt after the reset-delay
change to the top's constraints (commit a55652e), s04 on the same top
after the ECO stage of t03 (commit 2882a12). Each took about 15 minutes
on 10 to 12 threads, most of it in LVS and DRC.

2. Flat timing before s03
=========================

The project's flat timing of the top with the four routed slices
failed the one-period bound on ``rst_core_n`` at the aged slow corner,
on the layouts of t02 and r17:

.. code-block:: text

   rst_core_n ... u_slice0/u_reset_sync.second_stage/RESET_B
      3.525  input external delay
      7.451  data arrival time
      7.150  data required time
     -0.301  slack (VIOLATED)

The 3.525 ns at the start was the top tree's insertion at the
register that the top's reset input delay used as its reference pin.
The bound ignores clock latency, and the slice counts its own share from
the ideal edge. The top's reset input delays now count from the ideal
edge too.

3. s03: slew after the rebuild
==============================

s03 ended SIGNOFF FAIL with 29 checks passed. Only electrical failed:

.. code-block:: text

   fail slew/func/aged_slow_1p08V_125C: 30 pins over; worst _28010_/B1
        1.337 ns (at most 1)

The rebuilt top placed the input unit's staging flops (drive 1) far
from their loads. The ECO stage of t03 (runs/top_eco.rst) added 14
buffers on the routed database and rerouted the touched nets.

4. s04: result
==============

s04 ended SIGNOFF PASS: 30 checks passed, among them levels on the
slice's passing run, and frozen, rebuilt, faults and record had nothing
to judge. The own checks then ran on the same layouts. The figures
before and after are given in the following table.

======================================  ============  ============
Figure                                  before        after
======================================  ============  ============
Flat setup, aged slow, func             -0.301 ns     +0.253 ns
Flat setup, aged slow, shift            -2.943 ns     +1.229 ns
Flat hold, fast                         not read      +0.012 ns
Pins over 1.0 ns transition (s03, s04)  30            0
Top setup slack, aged slow (s04)                      +0.495 ns
Top hold slack, slow / fast (s04)                     +0.095 / +0.011 ns
Top IR drop (s04), summed with slice                  0.559%, 0.613%
Top clock-tree pin slew, slow (own)                   0.400 ns
Power on the workload (s04)                           196.5 mW
======================================  ============  ============

The strict clock-layer report still fails at both levels, on pin-access
tapers and short jogs (signoff/pending). The top's timing views show
hold down to -0.074 ns at ``scan_in[1]`` when written without a driving
cell, as the views must be; with the specified driver the same path
has +0.074 ns. An integrator must drive ``scan_in`` with at least the
specified buffer.
