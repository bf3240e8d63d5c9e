=============================================
h01: hand-off views of both levels, read back
=============================================

The hand-off views were written from the final databases of the
working build, the slice's base variant and the top's ECO variant, on
which the last whole sign-off runs of both levels ended SIGNOFF PASS.
Each file was read back by the tool that takes it in. The views
and hand-off folders were redirected to ``build/handoff_dev/`` and the
final databases and GDS were held as they were (``make -o``), because
both layouts were in use. Every run used 4 threads.

1. Cause
========

The view constraints were the project's SDC with the ``set_driving_cell``
lines removed. They still sourced the sign-off helper and called
``at_mean_arrival``, so no integrator could read them. The timing
netlist was the flow's ``6_final.v``, which leaves out the antenna
diodes, while the flow's SPEF names their pins. Reading the two together
gave 410 warnings at the slice (108 diodes) and 1,962 at the top (961
diodes). There was no netlist with supplies.

2. Fix
======

``make slice-views`` and ``make top-views`` now write every file from
the final database. The netlist keeps the antenna diodes and drops only
fill, decap and tap cells, the netlist with supplies keeps every cell,
and the SPEF is extracted from the database with the platform's rules.
Each mode's SDC is read on the routed block with propagated clocks and
the SPEF at the aged slow corner, without its driver lines, and written
out again. The port budgets then stand as numbers against the register
clock pin that the helper chose (``-reference_pin``), and the header
names the driver that the block was closed with (``sg13g2_buf_4``, pin
X). The timing views of the three corners are written from the
functional one, each corner in a session of its own.

``make slice-handoff`` and ``make top-handoff`` copy the views beside
the GDS and read each back, as the following table shows.

==============================  ==============  ====================================================
File                            Read by         Checked
==============================  ==============  ====================================================
``.gds``                        KLayout         one top cell of the block's name, outline equal to
                                                the die, no placed cell or macro empty
``.lef``                        layout tool     macro of class BLOCK, size of the die, every port
                                                and supply with its direction and shapes
``.pg.v``                       layout tool     links with the cell and macro LEFs, every port,
                                                every supply pin on VDD or VSS
``_CORNER.lib``                 timing tool     cell and library name, nominal voltage and
                                                temperature of the corner, every port, a delay
                                                arc at each output, a setup or width check at
                                                each input not held by case analysis
``.func.sdc``, ``.shift.sdc``   timing tool     with ``.v``, ``.spef`` and the aged slow Liberty,
                                                in a session that refuses ``source``: clocks,
                                                resolved port arrivals and required times, port
                                                slacks, worst and total slacks, each within
                                                0.001 ns of the project's SDC
==============================  ==============  ====================================================

A read-back fails on a missing file, a failed item, an error, or any
warning but the one listed in Tools, section 5 (Hand-off read-back).

3. Results
==========

All 59 verdict lines of each level were PASS. The writing and reading times are
given in the following table.

================  =====  =====
Target            Slice  Top
================  =====  =====
views             5.8 s  8.0 s
hand-off          4.1 s  6.3 s
================  =====  =====

The stand-alone SDC gave the slacks below, the same as the project's
SDC without its driver lines. The Liberty views and the LEF abstracts
came out byte for byte as before.

.. code-block:: text

   slice func   setup 0.274368  hold 0.052159
   slice shift  setup 3.329615  hold 0.052159
   top   func   setup 0.728668  hold -0.073790
   top   shift  setup 2.533106  hold -0.073790
   PASS same as the project's SDC within 0.001 ns over 2 clocks, 201 ports, 4 slacks: 0 differ

The figures before and after the change are given in the following
table.

====================================  ==================  ==================
Figure                                Before              After
====================================  ==================  ==================
View SDC sources the sign-off helper  yes                 no
Warnings, netlist with SPEF           410 / 1,962         0 / 0
Netlist with supplies                 none                written, linked
Files read back                       none                10 of 10 a level
====================================  ==================  ==================

``make handoff-fails`` read the slice's functional SDC as the views
once carried it (``tests/cases/handoff_bad_sdc``) and a Liberty view cut
after its second pin group (``tests/cases/handoff_bad_liberty``). Both
were refused, in 1.4 s.

.. code-block:: text

   FAIL nbldpc_slice.func.sdc stands alone, found: /opt/signoff at_mean_arrival source
   PASS handoff-fails: both bad inputs were refused

4. Open items
=============

Without a driver the top misses hold by 0.074 ns at the aged slow corner
and by 0.013 ns at the fast one, from ``scan_in[1]`` to the scan input
of ``u_syndrome.gen_bank[1].gen_check[23].value[0]``. With
``sg13g2_buf_4`` on the inputs it meets hold by 0.074 ns and 0.032 ns,
so the integrating design must give the scan inputs at least the delay
of that driver.
These figures use the flow's single extraction, not sign-off's corners.

``make handoff`` was not run from a clean checkout, which rebuilds both
layouts (about 46 minutes in s05). The netlist with supplies was linked
but not compared with the layout, and the Liberty arcs were checked for
presence, not for their values. The SDC was compared at the aged slow
corner only.
