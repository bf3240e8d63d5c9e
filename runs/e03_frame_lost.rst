=====================================================
e03: status bit 7 by a metal-only change of the top
=====================================================

1. Change
=========

Status bit 7, frame lost, was added to the top on the base layers of
release 1.2. The RTL was changed for that change request alone (input
unit, sequencer, top), and resynthesized: the new netlist has five more
registers than the released one (``u_input.lost_pending``,
``u_input.frame_lost[1:0]``, ``u_sequencer.lost`` and the status
register's bit 7, which the released netlist already held with its D
pin on a tie-low cell). The fan-in cones of those registers were read
from both netlists and mapped by hand onto the spares of two clusters
south of the channel-store SRAM row, beside the input unit and the
sequencer. Every source, load and spare lies south of the row, and the
status register's bit 7 already fed the output unit across it, so no
new net crosses the row. The patch is ``eco/frame_lost/patch.tcl``
(102 steps). The base nets that it taps are routed on Metal1 to Metal3
in the base, so that routing them again leaves Metal4 as it is. The
first mapping tapped three nets that ran on Metal4 and was replaced
before any sign-off run.

The spares that the patch uses are given in the following table.

==================  ===========  =========================================================
Cluster             Flops        Other cells
==================  ===========  =========================================================
``spare_18``        2            AOI21, 2 NAND2, OAI21, MUX2
``spare_04``        2            XOR2, XNOR2, 2 NAND2, OAI21, AOI21, MUX2, buf_4
Total, 17 cells     4            4 NAND2, 2 AOI21, 2 OAI21, 2 MUX2, XOR2, XNOR2, buf_4
==================  ===========  =========================================================

The pending flag and the sequencer copy take the core reset from the
reset buffers of their neighbours (net13006, net13014); the per-buffer
copies keep their cluster's tie-high, as the buffer's limit and
early-stop bit have no reset. The enables are those of the registers
beside them in the base (``_14084_``, ``_14097_``, ``_02621_`` and
``_02622_``). The four flops are stitched ahead of
``u_sequencer.decode_buffer`` and ``u_sequencer.items[53]``, so two chains
grow from 957 to 959 flops.

The first sign-off pass (electrical) found two fanouts of 9 against the
limit of 8: ``u_sequencer.decode_buffer``, which the buffer select
loaded twice, and a scan-enable net. The buffer select was rebuilt as
frame_lost[0] XOR (decode_buffer AND the copies' XOR), and the spare_18
flops take another scan-enable net. Equivalence was proved after each
mapping.

2. Edit stage and masks
=======================

``make top-metal`` checked the rebuilt base against the digests of
release 1.2's final DEFs (both equal), applied the patch, held the
32,332 other nets as special wiring, routed the 43 touched nets at 8
threads (0 router violations), and spliced their wiring back. The
splice check found every component, pin, special net, via and untouched
net of the base unchanged. The new wiring is 70.6 um of Metal1, 2,024.3
um of Metal2 and 1,652.0 um of Metal3 with 360 vias, and the longest
net is ``eco_lost_status`` (539 um, from the spare buf_4 to status bit 7).
The stage moved no cell and ran no landing move, repair, buffer or diode
insertion, or fill. The trunk check and the clock-layer report (527 of
527 nets at double width on Metal4 and Metal5) ran as checks.

The GDS comparison with release 1.2's top gave the masks in the
following table. The ten base layers present and every mask from Via3
up are unchanged, and ``make masks-fails`` shows the comparison failing
on a copy of the base with one cell moved.

====================  ===================  =========================
Changed               Unchanged metal      Base layers
====================  ===================  =========================
Metal1, Via1, Metal2  Via3, Metal4, Via4,  Activ, GatPoly, Cont,
Via2, Metal3          Metal5, TopVia1,     pSD, NWell, DigiBnd,
                      TopMetal1, TopVia2,  SRAM, TEXT, Recog.diode,
                      TopMetal2            prBoundary
====================  ===================  =========================

3. Sign-off
===========

Run s31 is the whole sign-off of the changed top with ``--record``.
Every check passed except levels, which reads the slice's run: s30, the
slice's whole run, failed its record check, because the slice's shift
mode now also bounds rst_core_n by 4.95 ns (exceptions 7 to 8, excepted
endpoints 74 to 108). Those figures were renewed with ``--record`` on
the slack, exceptions, constrained and sdc checks. An earlier whole run
of the top, started beside the kit's extra DRC rules on the same GDS,
was stopped by the machine's memory limit after its timing checks had
passed, and the extra rules' run was stopped with it.

The frozen check against release 1.2's DEF passed 13 of 13 items: base
layers, clock tree, pins, pin order, outline, and Via3 to TopMetal2, with
0 cells added, removed, moved or resized and 43 nets rerouted. Equiv
against the resynthesized netlist and rtl against the changed RTL
passed, as did structure, crossings, the bench (12 runs), coverage,
gatesim and both mutant draws.

The slack of the top at each corner and mode, against release 1.2's
run s27, is given in the following table, in ns.

============================  ==============  ==============  ==============  ==============
Corner                        Setup, func     Hold, func      Setup, shift    Hold, shift
============================  ==============  ==============  ==============  ==============
aged slow, 1.2 (s27)          +0.132          +0.261          +1.266          +0.261
aged slow, 1.3 (s31)          +0.130          +0.259          +1.258          +0.259
typical, 1.2 / 1.3            +2.759 / 2.759  +0.186 / 0.186  +3.906 / 3.902  +0.186 / 0.186
fast, 1.2 / 1.3               +3.122 / 3.122  +0.094 / 0.094  +5.108 / 5.106  +0.094 / 0.094
============================  ==============  ==============  ==============  ==============

Shift-mode setup is the worst of setup and recovery, as sign-off
reports it. The worst setup path is the same as in release 1.2
(``u_sequencer.items[53]`` to ``u_vnu.u_odd_node.upper_q[63]``). No new
path is near its limit: the new registers' paths are short and local,
and hold on them is above the worst path's at every corner.

The other figures moved as the following table gives.

========================================  ===============  ===============
Figure                                    1.2 (s27)        1.3 (s31)
========================================  ===============  ===============
worst data slew, aged slow corner         0.878 ns         0.900 ns at spare_18_aoi0/A2
largest fanout                            8                8
antenna (sign-off)                        0 nets           0 nets
strict antenna deck, highest ratio        199.4            199.4 (65 min)
flat timing, setup / hold                 +0.133 / +0.056  +0.131 / +0.056
clock slew, aged slow corner              0.385 ns         0.385 ns
clock-layer report                        527 of 527       527 of 527
scan chains                               6 x 957          4 x 957, 2 x 959
power on the workload                     201.9 mW         201.9 mW
IR drop, VDD                              0.583%           0.583%
synthesized cells                         21,146           21,153
placed cells                              33,185           33,185
========================================  ===============  ===============

The worst data slew is now the patch's: the NOR4 ``_29207_`` of the
base drives 140 um of new wire to ``spare_18_aoi0``. It is within the
limit by 0.1 ns, and no cell could be moved to shorten it.

The own checks passed on these layouts: flat timing, clock skew (worst
0.160 ns from the mean), IR sum (0.625%), clock slew of both levels, the
top's floorplan check of the changed layout (chains of 957 to 959
flops, 5,746 of 5,746 scan flops in chains, 82 spare flops left out),
the spare check with the used list (17 used, every unused spare tied
and unloaded, none moved), scan shift of all 30 chains on the final
netlists and the four-state reset check.

4. Bench and mutants
====================

The bench checks bit 7 from the stimulus in five runs (config,
core_reset, framer_reset, handoff_reset, both_resets); on release 1.2's
RTL three of them fail on bit 7. The top's default mutant draw puts no
mutant on the new logic, so ``make mutants`` adds a draw with seed 28,
which put two there; both were caught (28 of 30 and 18 of 20). Of 22
mutants of the new logic made by hand, 18 were caught at once, one
(``lost_pending`` never reset) after the core-reset case was moved to
after the packet reached the input unit, and four survive as
equivalent: a clear on any accepted beat or at symbol 1 (the beat after
a packet is always symbol 0), and ``u_sequencer.lost`` unreset or reset
to 1 (it is loaded at every frame start before a status word is sent).

5. Not done
===========

* The kit's extra DRC rules were not run on the changed top in this
  work. The only run stopped with the machine's memory, and a whole run
  takes over two hours. Sign-off's DRC deck passed on it. The rules were
  run later on the release build's top GDS alone, with no marker (run
  s38, record s34_release13).
* The slice's hand-off shift SDC still bounds rst_core_n by the whole
  period, since a change of the slice's own SDC would rebuild its
  layout. Only sign-off reads the 4.95 ns share.
* No Metal4 crossing of the SRAM row was needed, so that part of the
  edit stage (a listed net allowed on Metal4) has run only in tests.

The picture ``doc/images/metal_change_nbldpc_top.png`` (``make
metal-picture``) shows the used spares and the new wiring. It and its
generator stay at commit e96b504; release 2.0's new base left them out
of main.
