================================
r01: aged slow-corner libraries
================================

1. Run
======

``python3 grade/grade.py --out build/grade`` built the aged libraries
from the kit's ``slow_1p08V_125C`` views and the clock routing rules of
both levels. The script rereads every table it writes and stops if any
value is not 1.06 times the kit's, to the printed precision.

.. code-block:: text

   grade: sg13g2_stdcell_aged_slow_1p08V_125C.lib: 1022 tables, 50078 values x 1.06
   grade: RM_IHPSG13_2P_256x32_c2_bm_bist_aged_slow_1p08V_125C.lib: 8 tables, 192 values x 1.06
   grade: RM_IHPSG13_1P_256x48_c2_bm_bist_aged_slow_1p08V_125C.lib: 4 tables, 96 values x 1.06
   grade: nbldpc_slice.clock_ndr.tcl: clock_double_m3m4
   grade: nbldpc_top.clock_ndr.tcl: clock_double_m4m5

The standard-cell count is 256 ``cell_rise``, 255 ``cell_fall``, 256
``rise_transition`` and 255 ``fall_transition`` tables, which is every
such table in the kit's file.

2. Arcs timed in both libraries
===============================

A small netlist (buffer, NAND, inverter and flip-flop, 0.2 ns input
slew, 20 fF loads) was timed in sta with the kit's library and then with
the aged one. The first stage of each path sees the same input slew in
both, so its delay must rise by exactly 6%. The table gives the result.

==========================  ==========  ==========  =======
Arc                         Kit (ns)    Aged (ns)   Ratio
==========================  ==========  ==========  =======
sg13g2_buf_1 A to X         0.16129     0.17097     1.0600
sg13g2_dfrbp_1 CLK to Q     0.36091     0.38257     1.0600
sg13g2_dfrbp_1 Q slew       0.14010     0.14850     1.0600
sg13g2_nand2_1 A to Y       0.14903     0.15924     1.0685
==========================  ==========  ==========  =======

The NAND follows the buffer, so its input slew is 6% larger too and its
delay rises by a little more than 6%, as expected.

3. Clock routing rules
======================

The rules take the minimum width (0.20 um) and the first spacing-table
entry (0.21 um) of Metal3, Metal4 and Metal5 from the platform's
technology LEF and double them: 0.40 um wide at 0.42 um spacing. A
layout session on the placed slice sourced both files, and the rules
stood in the database with these figures on their two layers. Other
layers keep their default width (warning ODB-1003). No clock tree has
used the rules yet.
