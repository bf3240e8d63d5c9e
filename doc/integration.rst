#########################################
Waterline-NBLDPC integration datasheet
#########################################

.. sectnum::
   :depth: 2

======
Design
======

The Waterline-NBLDPC decoder is delivered as the hard block ``nbldpc_top`` on IHP SG13G2, with a
core clock of 136 MHz (7.35 ns). The block contains four instances of the hardened check-node slice
``nbldpc_slice`` (``u_slice0`` to ``u_slice3``) in a row along its south side, the variable-node
unit, the crossbar, the channel store of four single-port SRAMs and both stream interfaces. Each
slice holds three two-port SRAMs. The chip places ``nbldpc_top`` as one block. The slice views are
delivered as well, for flat timing and for checks that descend into the hierarchy.

The ports, protocols and reset behaviour are specified in the Interface specification, and the
function in the Decoder specification. This datasheet gives what the chip needs to place, supply,
clock, time and test the block. Measured figures are written into ``doc/integration_figures.rst`` by
``make integration-figures`` from the whole sign-off runs of both levels and from the project's own
checks on those layouts. Each table of measured figures names its run.

=======
Outline
=======

The slice is 1.4 times as tall as it is wide. The top is twice as wide as it is tall, and its
slices stand at the same height along the south edge, with plain channels between them that hold
no cells of the top. The north band of the top holds the pin registers, the channel-store row and
the variable-node logic.

.. include:: integration_figures.rst
   :start-after: .. part outline
   :end-before: .. end outline

====
Pins
====

Every signal pin is a rectangle at the die edge, on the layer given below, and every bus runs from
bit 0. The supply pins are described in section 4.

Slice
-----

All signal pins of the slice are on its north edge, on Metal2. They run west to east in the
following order: ``clk_core``, ``rst_core_n``, the check port (``chk_*``), the read port
(``rd_*``), the write port (``wr_*``), then ``scan_en``, ``scan_mode``, ``scan_in`` and
``scan_out``. The pins are spread evenly between points 20 um from each corner and snapped to the
0.48 um Metal2 track grid.

.. include:: integration_figures.rst
   :start-after: .. part pins nbldpc_slice
   :end-before: .. end pins nbldpc_slice

Top
---

The data, clock and reset pins of the top are on its north edge, on Metal2, west to east in the
order of the port table of the Interface specification, section 2. The metric input pins
(``in_*``) fill the west half of the edge from 40 um past the corner. ``clk_core`` stands at the
midpoint, and ``rst_core_n``, ``clk_framer``, ``rst_framer_n`` and the output stream pins
(``out_*``) follow it eastward at the same pitch or less. The scan pins are on the west edge, on
Metal3, north to south: ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out``. They lie between
40 um below the north-west corner and 40 um above the row of slices, on the 0.42 um track grid. The
south and east edges carry no signal pin.

.. include:: integration_figures.rst
   :start-after: .. part pins nbldpc_top
   :end-before: .. end pins nbldpc_top

=====
Power
=====

Supply pins and grid
--------------------

The block has one supply, ``VDD`` at 1.20 V, and one ground, ``VSS``. The SRAM supplies
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to them inside the block.

The slice grid has Metal1 rails, Metal5 straps across the whole slice and TopMetal1 straps, which
are the slice's supply pins. Over the SRAMs the Metal5 straps connect to the macros' Metal4 supply
pins. The top grid has Metal1 rails, TopMetal1 straps wherever no slice stands and TopMetal2
straps that run east to west over the whole die, slices included. The TopMetal2 straps join the
slices' TopMetal1 pins from above, and Metal5 straps inside each channel-store SRAM carry the
macro supplies up to TopMetal1.

The top's supply pins are its TopMetal2 straps, and the grid is fed where they meet the east and
west edges. The chip grid must join every strap end on both edges, because the IR-drop figures
below assume an ideal supply at each of them.

.. include:: integration_figures.rst
   :start-after: .. part supply
   :end-before: .. end supply

IR drop
-------

The drops of the two levels add on the path from the top's strap ends to a slice cell. The static
IR-drop limit of 2.5% of the supply per rail is therefore shared out as 1.5% inside a slice and
1.0% in the top (18 mV and 12 mV). Any drop in the chip grid up to the block's edges comes on top
of this budget.

.. include:: integration_figures.rst
   :start-after: .. part ir
   :end-before: .. end ir

============
Metal layers
============

The kit has the routing layers Metal1 to Metal5, TopMetal1 and TopMetal2. The slice routes signals
on Metal2 to Metal4 and reaches Metal1 only at cell pins. The top routes signals on Metal1 to
Metal5. Clock nets above the leaf buffers use twice the minimum width and spacing, on Metal3 and
Metal4 in the slices and on Metal4 and Metal5 at the top. The top leaves no layer free above it,
so the chip cannot route across the block.

.. include:: integration_figures.rst
   :start-after: .. part layers
   :end-before: .. end layers

======
Clocks
======

Clocks and modes
----------------

The block has two functional clocks, which are asynchronous to each other. In scan shift both
clock pins carry the tester clock, driven in phase. The clocks are listed in the following table.

==============  =====  ==================  ===============================================
Clock pin       Mode   Period              Notes
==============  =====  ==================  ===============================================
``clk_core``    func   7.35 ns (136 MHz)   core and slice logic, metric input
``clk_framer``  func   20 ns (50 MHz)      output stream, asynchronous to ``clk_core``
both            shift  40 ns (25 MHz)      tester clock on both pins, in phase
==============  =====  ==================  ===============================================

The clock limits assumed in every mode are given in the following table.

====================================  ==========================================
Item                                  Value
====================================  ==========================================
Setup uncertainty                     220 ps
Hold uncertainty                      50 ps
Maximum transition, clock paths       0.5 ns
Maximum transition, data              1.0 ns
====================================  ==========================================

Insertion delay
---------------

``clk_core`` enters the top at the middle of its north edge. Its trunk runs south to a spine along
the row of slices, which gives the four slice clock pins equal latency. The top's registers at the
slice ports are balanced against the slices' internal registers, by the latency in the slices'
timing views, and not against the slice clock pins.

.. include:: integration_figures.rst
   :start-after: .. part insertion
   :end-before: .. end insertion

Skew across the slice boundary
------------------------------

Every register at a slice port, on the top's side or the slice's side, must lie within 3% of the
period or 500 ps, whichever is larger, of the mean clock arrival over all ``clk_core`` sinks of
both levels.

.. include:: integration_figures.rst
   :start-after: .. part skew
   :end-before: .. end skew

===========
Port timing
===========

The port budgets count from the mean clock arrival at the block's registers (section 6.2), not from
the edge at the clock pin. An input with a budget of 3.3 ns must therefore be valid at its pin
within 3.3 ns of the clock edge as it reaches the block's registers, and the chip's clock tree must
be balanced to that arrival. The budgets of the top are given in the following table. The minimum
delay outside is 0 ns at every port, so hold is checked with the data changing at the clock edge.

======================================================  =====  ==============  ============================
Ports                                                   Mode   Clock           Maximum delay outside
======================================================  =====  ==============  ============================
``in_data``, ``in_config``, ``in_phase``, ``in_valid``  func   ``clk_core``    3.3 ns, input
``in_ready``                                            func   ``clk_core``    3.3 ns, output
``out_data``, ``out_status``, ``out_valid``             func   ``clk_framer``  10 ns, output
``out_ready``                                           func   ``clk_framer``  10 ns, input
``scan_in``, ``scan_out``                               func   ``clk_core``    0.735 ns (10% of 7.35 ns)
``scan_en``, ``scan_in``, ``scan_out``                  shift  ``clk_core``    16 ns (40% of 40 ns)
``in_*`` in capture cycles                              shift  ``clk_core``    16 ns (40% of 40 ns)
``out_*`` in capture cycles                             shift  ``clk_framer``  16 ns (40% of 40 ns)
``rst_core_n``, ``rst_framer_n``                        both   none            7.35 ns to the reset pins
======================================================  =====  ==============  ============================

The inputs of ``in_*`` change only after every second ``clk_core`` edge (Interface specification,
section 3), but they are timed in one core period. The scan ports carry nothing in func mode, and
their small share leaves the slices' chain outputs room to cross the top.

Every input is assumed to be driven by an ``sg13g2_buf_4`` (pin X), clock pins included, and every
output to carry a load of 20 fF. Timing is signed off at the aged slow corner (the kit's slow
library at 1.08 V and 125 C with cell delays and transitions raised by 6%) for setup and hold, and
at the fast corner (1.32 V, -40 C) for hold, with a 5% early and late derate on cells and nets.
Each ``scan_in`` pin of the top's own chains feeds a delay cell (``sg13g2_dlygate4sd3_1``) placed
beside it, so that hold at these ports is met with an ideal driver as well (+0.540 ns at the fast
corner, run t04). The hand-off timing views are written without a driving cell.

The slice ports are internal to the top. Their budget is 50% of the core period outside the slice
(3.675 ns) in func mode, and 40% of the shift period in shift mode.

======
Resets
======

Each clock domain has its own active-low reset. Assertion is asynchronous, and release passes
through a two-flop synchronizer in the reset's own domain. Each slice has its own synchronizer on
the raw ``rst_core_n``. The rules that the chip must keep are given in the following table.

====================================  ===========================================================
Rule                                  Value
====================================  ===========================================================
Minimum low time of each reset        160 ns (22 core cycles or 8 framer cycles)
Order of the two resets               free
``in_ready`` after a core reset       low until at least the 2nd and at most the 6th rising
                                      ``clk_core`` edge after ``rst_core_n`` rises
Output stream during a framer reset   ``out_valid``, ``out_status`` and ``out_data`` low
====================================  ===========================================================

A shorter reset has no specified outcome. The reset paths (section 7) are counted from the ideal
clock edge and have no hold check. The outcome of each reset in each step of the output
handshake is given in the Interface specification, section 7. With ``scan_mode`` high the
synchronizers are bypassed, so that each reset follows its pin directly and the tester controls it.

====
Scan
====

Test pins
---------

Scan is full, with 30 chains of at most 1,000 flops. The chains are balanced and stitched by
placed location. The test pins are used as given in the following table.

=============  ==============  ==============================================================
Pin            Function mode   Test
=============  ==============  ==============================================================
``scan_mode``  held at 0       held at 1 through shift and capture, so that the reset
                               synchronizers are bypassed
``scan_en``    held at 0       1 while shifting and 0 in capture cycles, and the test enable
                               of every clock gate
``scan_in``    ignored         chain inputs, bit n feeds chain n
``scan_out``   ignored         chain outputs, bit n ends chain n
=============  ==============  ==============================================================

Chains
------

Top chains 0 to 5 hold the top's own flops, and chains 6p to 6p+5 pass through the six chains of
``u_slice(p-1)`` for p = 1 to 4, with the slice's chain j on top chain 6p + j. The ``clk_framer``
flops lead chain 0. A lockup latch (``scan_lockup_framer``, an ``sg13g2_dllrq_1``) follows them
and hands over to the ``clk_core`` flops of the same chain. The latch is open while
``clk_framer`` is low, so the last framer bit is held for half a shift cycle past the edge at which
the first core flop captures it, whatever the skew between the two clock trees.

.. include:: integration_figures.rst
   :start-after: .. part scan
   :end-before: .. end scan

================
SRAM test pins
================

The SRAM test and timing pins are tied inside the block with tie cells and are not brought out.
The ties are given in the following table.

=====================================  ======================================  ==============
Macro pins                             Macros                                  Tied to
=====================================  ======================================  ==============
``A_BIST_*``, ``B_BIST_*``             RM_IHPSG13_2P_256x32_c2_bm_bist,        0
                                       three in each slice
``A_BM``, ``B_BM``                     RM_IHPSG13_2P_256x32_c2_bm_bist         all ones
``A_DLY``, ``B_DLY``                   RM_IHPSG13_2P_256x32_c2_bm_bist         1
``A_BIST_*``                           RM_IHPSG13_1P_256x48_c2_bm_bist,        0
                                       four in the top
``A_BM``                               RM_IHPSG13_1P_256x48_c2_bm_bist         all ones
``A_DLY``                              RM_IHPSG13_1P_256x48_c2_bm_bist         1
=====================================  ======================================  ==============

The memories therefore have no test access of their own at the block's pins. The scan chains
cover the flops at the macro pins, and the arrays are reached only through the functional ports.

===========
Cell counts
===========

The placed cells are compared below with the plan's estimates, which are taken from the Decoder
specification, section 1, and come to about 83,000 cells for the whole decoder. The slice is larger
than its estimate at the planned 16 lanes. The breakdown by unit, and the reason that the lane
count stays, are given in the same section.

.. include:: integration_figures.rst
   :start-after: .. part cells
   :end-before: .. end cells

=====================================
Spare cells and metal-only changes
=====================================

Both levels carry spare cells in their base layers, so that a logic fault found after the base
layers are made can be mended by a change of the metal and via masks alone. The spares stand in
clusters of 19 cells, whose contents are listed in the following table.

==================  =====  ==========================================================
Cell                Count  Inputs held by
==================  =====  ==========================================================
sg13g2_sdfrbpq_1    2      tie-low cells (D, SCD, SCE), tie-high cell (RESET_B)
sg13g2_nand2_1      2      tie-low cells
sg13g2_nor2_1       2      tie-low cells
sg13g2_inv_1        2      tie-low cells
sg13g2_xor2_1       1      tie-low cells
sg13g2_xnor2_1      1      tie-low cells
sg13g2_mux2_1       1      tie-low cells
sg13g2_a21oi_1      1      tie-low cells
sg13g2_o21ai_1      1      tie-low cells
sg13g2_buf_4        1      tie-low cells
sg13g2_tielo        4      drives at most 8 spare inputs
sg13g2_tiehi        1      drives the two RESET_B pins
==================  =====  ==========================================================

Every unused spare output is open. The spare flops' clock pins are sinks of the core clock tree on
leaf nets, and at the top the flops of two clusters among the output unit's registers are sinks of
the framer clock tree, so a change that uses a spare flop adds no clock load and needs no new clock
wire. The
cluster has no clock gate, and an enabled register is made with the spare MUX2, or with NAND-type
gates, as a hold multiplexer. Unused spare flops are on no scan chain. A spare flop that a change
uses is stitched into the nearest chain, which must stay within 1,000 flops. The slice's chains
hold 666 or 667 flops and the top's 957 or 958 flops.

The clusters stand on a regular grid that the flow derives from the core and the placed macros, as
given in the following table. The reach is the largest distance, in a straight line, from any
standard-cell row position to the centre of a full cluster (release 2.0, run a02).

================  ========  =====  ==============================================================  =========
Level             Clusters  Cells  Areas                                                           Reach
================  ========  =====  ==============================================================  =========
``nbldpc_slice``  36        684    pipeline area (5 x 5), south channel (5), beside the SRAMs (6)  139.9 um
``nbldpc_top``    43        817    north band below the channel SRAMs (2 lines), above them and    188.4 um
                                   west and east of them (1 line each), framer clock (2)
================  ========  =====  ==============================================================  =========

The clusters are placed after global placement, before the clock tree, with fixed placement. No
later step moves, resizes or removes a spare, and the flow checks this against the placement record
on each final database. The instance names begin with ``spare_``. The spare map of each level
(``*.spares.tsv`` in the hand-off folder) gives every spare's instance, cell, lower-left corner in
um, orientation and use (``free``, or ``used`` with the function that it serves).

A metal-only change starts from the released database of the level and keeps its base layers, fill
included. It may only rewire spares and existing cells. A change inside a slice changes the slice's
timing views, so the top takes the changed slice by an ECO on the top's released database, with the
top's base layers held as well, and never by a new synthesis or placement of the top.

Release 1.3 made one such change of the top (status bit 7, frame lost) on release 1.2's base.
Release 2.0 is a new base of both levels built from the RTL with that bit, so no spare is used in
it, and the spare map of each level marks every spare ``free``.

=================
Known limitations
=================

The known limitations of the design are listed in the Decoder specification, section 16. The
following ones concern the chip.

* A framer reset after the last word of a frame makes the block send that frame a second time,
  with the same frame number, if the core has not yet taken done (less than one core period after
  the last word), and otherwise once. The receiver can drop the duplicate by its frame number,
  which equals that of the frame before it, where no core reset came between the two frames.
* Where the router reaches clock pins it narrows clock trunks to minimum width and jogs on lower
  metal. A landing step after routing redraws these pieces at full width over via stacks and moves
  a clock cell whose landing stays blocked, or whose pin the router joined to a neighbour's below
  the trunk layers; every trunk net of both levels meets the clock-layer rule (run a02). A change
  of the layout can still block a landing, and the flow then stops at its trunk check.
* Hold at the fast corner inside the block is +0.072 ns in flat timing of the top with its slices
  (release 2.0, run a02).
* The check node keeps the transform domain at 1/16 of a log2 step, so a check whose other three
  inputs are certain returns a metric of about 27 where an exact check node returns about 57.
  Decoding still converges in 2 to 5 iterations at 9.5 dB in the model.
* A stuck zero-flag bit in a slice moves an output by at most 2 in 65,536. Only frames built for
  it, such as the zeroflag frames of the bench, show it.

===============
Hand-off files
===============

``make handoff`` writes the hand-off files of both levels under ``build/``. They are listed in the
following table.

================  =========================  ====================================================================
Level             View                       Path
================  =========================  ====================================================================
``nbldpc_slice``  GDS                        ``build/nbldpc_slice/handoff/nbldpc_slice.gds``
``nbldpc_slice``  LEF abstract               ``build/nbldpc_slice/handoff/nbldpc_slice.lef``
``nbldpc_slice``  Liberty, aged slow corner  ``build/nbldpc_slice/handoff/nbldpc_slice_aged_slow_1p08V_125C.lib``
``nbldpc_slice``  Liberty, typical corner    ``build/nbldpc_slice/handoff/nbldpc_slice_typ_1p20V_25C.lib``
``nbldpc_slice``  Liberty, fast corner       ``build/nbldpc_slice/handoff/nbldpc_slice_fast_1p32V_m40C.lib``
``nbldpc_slice``  Final Verilog netlist      ``build/nbldpc_slice/handoff/nbldpc_slice.v``
``nbldpc_slice``  Netlist with supply pins   ``build/nbldpc_slice/handoff/nbldpc_slice.pg.v``
``nbldpc_slice``  Parasitics (SPEF)          ``build/nbldpc_slice/handoff/nbldpc_slice.spef``
``nbldpc_slice``  Constraints, func mode     ``build/nbldpc_slice/handoff/nbldpc_slice.func.sdc``
``nbldpc_slice``  Constraints, shift mode    ``build/nbldpc_slice/handoff/nbldpc_slice.shift.sdc``
``nbldpc_slice``  Constraints, func 150 MHz  ``build/nbldpc_slice/handoff/nbldpc_slice.func_150.sdc``
``nbldpc_slice``  Spare map                  ``build/nbldpc_slice/handoff/nbldpc_slice.spares.tsv``
``nbldpc_top``    GDS                        ``build/nbldpc_top/handoff/nbldpc_top.gds``
``nbldpc_top``    LEF abstract               ``build/nbldpc_top/handoff/nbldpc_top.lef``
``nbldpc_top``    Liberty, aged slow corner  ``build/nbldpc_top/handoff/nbldpc_top_aged_slow_1p08V_125C.lib``
``nbldpc_top``    Liberty, typical corner    ``build/nbldpc_top/handoff/nbldpc_top_typ_1p20V_25C.lib``
``nbldpc_top``    Liberty, fast corner       ``build/nbldpc_top/handoff/nbldpc_top_fast_1p32V_m40C.lib``
``nbldpc_top``    Final Verilog netlist      ``build/nbldpc_top/handoff/nbldpc_top.v``
``nbldpc_top``    Netlist with supply pins   ``build/nbldpc_top/handoff/nbldpc_top.pg.v``
``nbldpc_top``    Parasitics (SPEF)          ``build/nbldpc_top/handoff/nbldpc_top.spef``
``nbldpc_top``    Constraints, func mode     ``build/nbldpc_top/handoff/nbldpc_top.func.sdc``
``nbldpc_top``    Constraints, shift mode    ``build/nbldpc_top/handoff/nbldpc_top.shift.sdc``
``nbldpc_top``    Constraints, func 150 MHz  ``build/nbldpc_top/handoff/nbldpc_top.func_150.sdc``
``nbldpc_top``    Spare map                  ``build/nbldpc_top/handoff/nbldpc_top.spares.tsv``
================  =========================  ====================================================================

The corners are the aged slow corner (``aged_slow_1p08V_125C``), the typical corner
(``typ_1p20V_25C``) and the fast corner (``fast_1p32V_m40C``). The SRAM macros inside the block
are the kit's own. The kit gives its SRAMs' fast views at 1.32 V and -55 C only, so at the fast
corner the SRAMs are timed at -55 C and the standard cells at -40 C.

The ``func_150`` SDC times the block at the 150 MHz grade's core period of 6.666 ns, and the
Liberty views serve both grades.
