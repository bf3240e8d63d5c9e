======================================
s01, s02: check-node slice, sign-off
======================================

1. Runs
=======

Both runs were whole runs of ``signoff run signoff/nbldpc_slice.toml``
on the routed slice of r17 (commit c4b7872 layout, rebuilt by ``make
slice-route slice-gds slice-views`` before s01). s01 took 21 minutes and
s02 about 20 minutes on 8 threads, most of it in DRC (1,151 s in s02).
s02 ran with ``--record`` and wrote ``runs/signoff.csv``.

2. s01: bench build and pending rows
====================================

s01 ended SIGNOFF FAIL with 25 checks passed. Coverage, power and IR
failed only on pending rows that no longer matched a failure, and record
had no row yet. Gate-level simulation failed all 24 items from two of
its random starts:

.. code-block:: text

   fail synth/test=noisy: fails from seed1, seed3: BENCH FAIL: in_ready
        not low during a core reset (time 3.675 ns, core cycle 0)

From a random start the top's reset synchronizer can already hold a 0,
so the port flop behind it sees no falling reset edge when
``rst_core_n`` falls and takes its reset only at the first clock edge.
The bench sampled ``in_ready`` at that same edge. The bench now judges
the ports from the second clock edge in reset onwards, in both clock
domains, and gate-level simulation passed 24 of 24 items in a run of
that check alone. The stale pending rows were removed.

3. s02: result
==============

s02 ended SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge. The main figures are given in
the following table.

=====================================  ==================
Figure                                 s02
=====================================  ==================
Setup slack, aged slow corner          +0.253 ns
Hold slack, fast corner                +0.062 ns
Clock latency, mean (slow)             1.735 ns
Clock skew, port skew                  0.198, 0.126 ns
Power on the workload run              38.7 mW
Static IR drop (typical corner)        0.082% (0.98 mV)
Synthesized cells                      31,102
Cell area, routed                      595,599 um2
Mutants caught                         pass (both draws)
DRC, LVS                               pass, pass
=====================================  ==================

Seven mutants survived in s02, within the check's bars. They are
listed in its report: a reset synchronizer's first stage without reset,
an inverted clock-gate clock at an SRAM port, and five enables and
valids in the control draw. No better test for them was written in
this round, so each stays a listed weakness of the bench.
