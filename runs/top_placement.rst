##########################################
Top placement against the slice stand-in
##########################################

The top was synthesized and taken through floorplan, global and detailed placement and the flow's
timing repair of the placed design. The RTL changed during these runs: the first placements had
6,062 flops, the last one 5,742 (20,958 cells with the eight macros, and 273 clock gates). The
slices were a development stand-in: a LEF of the slice's first placed size (1,053.44 x 1,474.64 um)
with its ports spread on the north edge and TopMetal1 supply straps, and a Liberty view that gives
every chk\_, rd\_ and wr\_ port half the core period as its setup time or clock-to-output delay.
All figures below rest on that stand-in, ideal clocks and placement parasitics, so they are
estimates. Timing is at the aged slow corner with 5% derates and the 220 ps setup uncertainty.

Boundary registers drawn inward
===============================

In the first placement the crossbar stages of ``u_slice0`` lay between x = 1,630 and 3,032 um,
above ``u_slice1`` and ``u_slice2``, and the output registers sat beside the hard-decision buffer
(x = 1,302 to 1,646 um) while their pins run from x = 2,187 um east. The placer had pulled them
toward the variable-node unit in the middle of the band, because each of these registers has one
net to its pin and several inward. Strips as wide as each half of the north edge kept the pin
registers in the pin row, but still 502 um from their pins on average and 919 um at worst.

The registers that a pin reaches without logic are now held in inclusive regions. The north pins
are taken in their written order, and every run of eight gets a strip 30 um deep under it. Each
slice gets a strip 30 um deep across its width, just above its halo. Other cells may still use the
strips. The east half of the north edge now takes the pitch of the west half (21.47 um), so that the
output pins stand close to the output unit.

Reset recovery in shift mode
============================

With the strips in place, shift mode failed on the reset bypass:

.. code-block:: text

   Startpoint: rst_core_n (input port clocked by clk_core)
   Endpoint: u_crossbar.slice_wr_valid[3]$_DFF_PP0_ (recovery check against rising-edge clock clk_core)
     8.141   data arrival time
     7.124   data required time
    -1.017   slack (VIOLATED)

The flow repairs with the functional constraints, whose case analysis holds ``scan_mode`` low and
so hides the path from the reset pin through the synchronizer bypass. The repair had buffered the
pin's net as one chain of about 20 buffers past the four slices' reset pins, with the bypass
multiplexer near its end. The repair steps (global placement, placement resizing and the post-placement repair) now run with
``scan_en`` and ``scan_mode`` free, which also brings the scan shift paths under hold repair.

Results
=======

The figures of the placed top before and after the two changes are given in the following table.
"Placed" is after detailed placement, "repaired" after the flow's timing repair of the placed
design. The first run had the larger netlist, so its cell figures do not compare directly.

===================================  ===========  =============  ===============
Figure                               First run    Final, placed  Final, repaired
===================================  ===========  =============  ===============
Flops                                6,062        5,742          5,742
Setup WNS, func                      0.563 ns     -0.237 ns      0.670 ns
Setup WNS, shift                     3.138 ns     -0.102 ns      0.993 ns
Hold WNS, ideal clocks               0.181 ns     -0.705 ns      0.129 ns
North pin registers, worst offset    not held     not read       160 um
Slice port registers outside strip   not held     not read       0 of 884
Cells (without buffers)              27,132       28,522         28,441 (25,205)
Cell area                            581,330 um2  576,888 um2    579,857 um2
===================================  ===========  =============  ===============

The first run's shift slack of 3.138 ns was read with the functional repair only and did not yet
show the bypass path, whose first failure (-1.017 ns) came with the strips. The worst paths of the
final repaired run are listed in the following table.

====================================  ========  =============================================================
Path                                  Slack     Start and end
====================================  ========  =============================================================
Channel-store read                    0.670 ns  ``u_channel_ram0.u_sram/A_DOUT[18]`` to ``read_data[18]``
Core reset tree, functional mode      0.681 ns  ``u_core_reset_sync.second_stage`` to ``u_crossbar.check_busy[3]``
Variable-node unit, minimum stage     0.743 ns  ``u_vnu.u_even_node.toward_lower[22]`` to ``lower_half_q[6]``
Slice scan output to its port         0.828 ns  ``u_slice2/scan_out[2]`` to ``scan_out[20]``
Shift reset through the bypass        0.993 ns  ``rst_core_n`` to ``u_crossbar.check_busy[3]``
Syndrome count                        1.208 ns  ``u_syndrome`` registers to ``bank_count[22]``
Core to framer crossing               3.724 ns  ``u_hd_buffer`` decision to ``u_output.out_data[15]``
====================================  ========  =============================================================

The hold misses after detailed placement were the channel-store data inputs (about 1.0 ns of hold
in the aged slow view against 0.31 ns of path), as the Decoder specification, section 13 expects.
The repair put 300 hold buffers on them before any clock tree exists, so they must be checked again
after the tree is built.

Slice views
===========

Once the slice flow had written its abstract and timing views (1,051.52 x 1,470.86 um), the top
was placed again against them, with the same settings. The die became 4,366.56 x 2,183.58 um. The
slice views give the chk\_, rd\_ and wr\_ inputs a setup time below zero and a hold time of about
1.3 ns against an ideal clock latency of -1.7 ns at the slice's clock pin, so the top's paths into
the slices meet both with margin before any tree. The results are given in the following table.

=================================  ==========  ==========
Figure                             Placed      Repaired
=================================  ==========  ==========
Setup WNS, func                    0.087 ns    0.892 ns
Setup WNS, shift                   -0.334 ns   0.283 ns
Hold WNS, ideal clocks             -0.700 ns   0.149 ns
Hold buffers                       \-          286
Cells (without buffers)            \-          28,937 (25,424)
=================================  ==========  ==========

The worst paths were the channel-store read (0.892 ns), the variable-node unit's minimum stage
(0.929 ns) and, in shift mode, the reset bypass to ``u_crossbar.slice_chk_valid[2]`` (0.283 ns).
Every target of the floorplan check was met. The layout check of the flow failed on one warning
of the timer, which the slice views raise at every slice:

.. code-block:: text

   [WARNING STA-3792] a model cannot know that these pins switch as one: u_slice0/chk_addr[5],
   u_slice0/chk_addr[6], u_slice0/rd_addr[0], u_slice0/rd_addr[1], u_slice1/chk_addr[5] ...

The sign-off command's early run passes the same placement (``constrained`` 19 of 19 items), so
the cause lies in the slice's views and is left to the slice flow.

Not checked
===========

The clock tree, routing, IR drop and the fast corner were not run. The slice paths were timed
against the stand-in's budget arcs, not the slice's own views. The runs with 6,062 flops were
stitched with the chain limit raised on the command line (the run record on scan capacity). The
last run met every target of the floorplan check with the committed settings.
