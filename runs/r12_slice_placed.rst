=====================================
r12: check-node slice, placed
=====================================

1. Run
======

From a clean ``build/``, ``make slice-place slice-check
check-floorplan-fails slice-route-probe`` graded the libraries,
synthesized the slice from the RTL of the design description, ran the
stock flow to detailed placement, wrote ``build/nbldpc_slice/placed.def``
and ran every check below. It took 29.9 s on 8 threads. Two runs from
the same netlist gave databases with the same hash at every step.

2. Floorplan
============

The sizes follow from the netlist, as the table shows. The outline hook
counts each flip-flop at its scan twin and adds the 6% that placement
adds (r03).

=================================  ==================================
Quantity                           Value
=================================  ==================================
Netlist cell area, scan twins      537,491 um2
Area at placement (x 1.06)         569,740 um2
Free core at 46%                   1,238,565 um2
Edge-store macros (3)              288,800 um2
Die                                1051.52 x 1470.86 um (1.399)
Core margin                        4.0 um
SRAM x position, side gaps         174.24 um, 170.10 um each side
SRAM 2, 1, 0 (y of lower edge)     7.56, 226.80, 385.56 um
Channel between SRAM 1 and 2       82.27 um
Gap between SRAM 1 and SRAM 0      21.79 um (no rows)
Halo                               10 um on every side
Capture bands                      20 um, 32 registers each
Signal pins                        237 on Metal2, north edge, 4.29 um
=================================  ==================================

The power grid has Metal1 rails, Metal5 straps of 1.6 um at a pitch of
22.68 um midway between rails, TopMetal1 straps of 4.0 um at 50.4 um,
and its supply pins on TopMetal1.

3. Cell counts
==============

The table gives the counts of the synthesized netlist and of the placed
database. Placed counts leave out the macros.

===========================  ===========  ===========
Count                        Synthesis    Placed
===========================  ===========  ===========
All cells                    31,105       35,237
Cells without buffers        30,541       33,080
Registers (scan at layout)   4,470        4,470
Clock gates                  32           32
SRAM macros                  3            3
Cell area                    472,497 um2  568,613 um2
Utilization                  n/a          46.1%
===========================  ===========  ===========

The first synthesis of this level, on an earlier RTL, gave 33,318 cells
(32,382 without buffers) and 4,696 registers.

4. Timing at placement
======================

The placed database was timed at the aged slow corner with the
functional SDC: scan flip-flops, clock gates, 5% derates early and late,
0.22 ns setup uncertainty and ideal clocks.

==================  ===========
Figure              Value
==================  ===========
Setup WNS           +0.335 ns
Setup TNS           0.00 ns
Hold WNS            -0.561 ns
Recovery WNS        +4.411 ns
==================  ===========

No setup endpoint fails. The worst paths are logic inside one pipeline
stage each. The table names them by the stages of the slice's pipeline
(R is the SRAM read edge).

========================  ======================================  ================================  =====  ======
Launch register           Capture register                        Stage                             Cells  Slack
========================  ======================================  ================================  =====  ======
``u_from_log.u_stage``    ``u_inverse_transform.u_middle_stage``  R+13, inverse WHT stages 0 and 1  36     +0.335
``u_to_log.u_stage``      ``u_normalize.u_middle_stage``          R+16, minimum tree (Cmin)         40     +0.443
``u_to_linear.u_stage``   ``u_transform.u_middle_stage``          R+4, WHT stages 0 and 1           32     +0.444
``u_edge_ram1`` (A_DOUT)  ``u_edge_store.u_read_capture``         R+1, SRAM read into capture       2      +0.45
========================  ======================================  ================================  =====  ======

The first three are chains of 32 to 40 small gates, from the carry
chains of the butterflies and the comparisons of the minimum tree. The
clock tree will take part of their margin. The SRAM read path has 5.88 ns of access time and depends on the
capture bands. Hold fails only at the SRAM inputs (``B_DIN``, up to
-0.56 ns), which the plan leaves to hold repair at the slow and fast
corners.

5. Checks
=========

Every check of the flow passed on this database, as the table shows.

=============================================  ==================================
Check                                          Result
=============================================  ==================================
Constraints, macros, supplies (func, shift)    clean
Floorplan and scan targets                     all met (6 chains of 745)
Bad floorplan case                             rejected, 21 targets missed
Global route probe, Metal2 to Metal4           1 track over, 27.7% used
``signoff --early``, configuration as given    FAIL: sdc, no ``[[timing.port]]``
``signoff --early``, with port entries         PARTIAL, all 4 checks pass
=============================================  ==================================

The configuration needs ``[[timing.port]]`` entries for the slice's
ports (50% of the period in func, 40% in shift, driver sg13g2_buf_4,
20 fF). With them in a scratch copy, lock, exceptions, constrained and
sdc passed.

6. Not run
==========

Clock tree synthesis, timing and hold repair, routing, antenna repair,
IR drop and the equivalence proof of the placed netlist were not run. The
flow reads the functional SDC, which holds ``scan_en`` at 0, so shift
paths get no hold repair until the repair steps also read the shift
mode.
