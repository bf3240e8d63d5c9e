=====================================================
e02: setup slack from release 1.0 to release 1.2
=====================================================

1. Question
===========

Setup slack at the aged slow corner fell from +0.272 to +0.159 ns in
the slice and from +0.319 to +0.144 ns at the top between release 1.0
(commit 1852df3) and release 1.1 (commit 8f49ff4), and run c03 left the
cause untraced. The worst paths of both releases were traced again, and
then compared with the layouts of release 1.2. These are the slice of
run s23 and two tops, run s24 and the released top of run s25.

The layouts of release 1.0 were rebuilt from a clean checkout of
1852df3, and its sign-off slack was read again with ``--only slack``
(+0.272 ns slice, +0.319 ns top, the release figures). The layouts of
release 1.1 are those of its release build. Every path was timed with
``scripts/setup_trace.tcl`` on each level's final database with the
parasitics of the sign-off run, which matches sign-off to within 4 ps.
The script lists each path's launch and capture clock latency, the
start pin's clock-to-output, cell and wire delay, stage count and wire
length, and flags repair cells and cells that the landing step moved.

2. Slice
========

The slice's placement is identical in 1.0 and 1.1. The table gives the
paths that bound the slice in 1.1, with their slack in each release and
the shift of their clock latency from 1.0 to 1.1, in ns. Each runs from
an edge SRAM's A_DOUT into ``u_edge_store.u_read_capture``.

=========================  ======  ======  ======  ===============  ================
Endpoint (read capture)    1.0     1.1     1.2     Launch, 1.0-1.1  Capture, 1.0-1.1
=========================  ======  ======  ======  ===============  ================
q[62] (ram1 A_DOUT[30])    +0.270  +0.157  +0.381  +0.163           +0.052
q[30] (ram0 A_DOUT[30])    +0.281  +0.167  +0.420  +0.166           +0.053
q[63] (ram1 A_DOUT[31])    +0.305  +0.194  +0.428  +0.163           +0.055
q[80] (ram2 A_DOUT[16])    +0.329  +0.224  +0.573  +0.162           +0.055
=========================  ======  ======  ======  ===============  ================

The start, the end, the SRAM's clock-to-output (5.98 ns) and the data
path are the same in 1.0 and 1.1. All of the loss is clock latency. The
landing step of 1.1 moved the clock gates of ``u_to_linear.u_stage`` and
``u_combiner.g_slot[5]`` and the buffer ``clkbuf_leaf_9_clk_core``,
which hang on the trunk ``clknet_leaf_8_clk_core``. That trunk was
routed again and grew from 2,446 to 2,862 um. Its far end drives
``clkbuf_3_0__f_clk_core``, which clocks the edge SRAMs, and the wire
into that buffer went from 0.100 to 0.208 ns (slew 0.249 to 0.417 ns),
so the SRAMs launched 0.16 ns later. On the capture side, the trunk
``clknet_leaf_3_clk_core`` was routed again after four moves of the
``u_log_magnitude`` gate and arrived 0.053 ns later.

The same two databases timed with other parasitics split the loss:
about 0.044 ns is the longer trunk itself, seen by every extraction,
and about 0.040 ns comes from the extra vias of the rerouted trunks at
the kit's 20 ohm per cut. The extraction of the route closure step reads
these layouts 0.022 ns more optimistically than sign-off. No traced
path passes a hold buffer. The setup repair after the landing did not
act, because its first pass read +0.156 ns, above its margin of 0.05 ns.

In release 1.2 (run s23) the slice has a new clock tree, built around
the spare clusters, and the landing moved other cells (16 cells, 35
moves, none on a trunk into the SRAM clocks). The SRAMs launch at 1.856
ns, 0.093 ns earlier than in 1.0, and the read-capture paths have
+0.381 ns or more. The slice's worst path is now
``u_to_linear.u_stage.q[129]`` to ``u_transform.u_middle_stage.q[168]``
at +0.285 ns (31 stages, 807 um of wire), and the sign-off slack is
+0.286 ns.

3. Top
======

The top was placed anew in 1.1, with the same netlist, because the
slice's timing view had changed. In 1.2 it was laid out twice with the
spares. Run s24 was traced first. Run s25, the released top, was laid
out again after the top's layout constraints bounded its share of the
shift-mode reset into the slices. The worst paths are therefore other
paths in each layout, as the table gives, in ns. The worst paths of s24
and s25 were not traced in 1.0 and 1.1, and those of s25 were not traced
in s24.

====================================================  ======  ======  ======  ======
Endpoint                                              1.0     1.1     s24     s25
====================================================  ======  ======  ======  ======
``u_crossbar.slice_rd_addr[27]``, worst in 1.0        +0.317  +0.850  +0.656  +0.838
``u_crossbar.gen_slice[3].write_address[6]``, 1.1     +0.704  +0.143  +3.114  +3.187
``u_crossbar.gen_slice[1].write_data[87]``, s24                       +0.121  +0.676
``u_vnu.u_odd_node.upper_q[63]``, s25                                         +0.133
``u_crossbar.slice_rd_addr[23]``, s25                                         +0.161
``u_crossbar.gen_slice[3].write_data[68]``, s25                               +0.196
====================================================  ======  ======  ======  ======

In 1.1 the worst paths gained 0.5 to 1.3 ns of data delay through the
rebuffering of the new placement, while the clock tree came out 0.1 to
0.3 ns faster. No traced top path passes a hold buffer or a moved clock
cell, and the landing at the top moved only three gates of
``u_hd_buffer``, by 1.44 um each. In s24 the three worst paths run from
``u_crossbar.gen_slice[N].write_port`` registers to ``write_data``
registers over 3.8 to 4.9 mm of wire, 11 to 15 stages, with the capture
clock 0.30 to 0.49 ns ahead of the launch. The next path has +0.356 ns.

The trace of s25 reads +0.133 ns against +0.132 ns at sign-off. Its
worst path runs from ``u_sequencer.items[53]`` to
``u_vnu.u_odd_node.upper_q[63]`` over 16 stages and 3.8 mm of wire, and
12 of the stages are repair buffers. The second runs from
``u_sequencer.items[6]`` to ``u_crossbar.slice_rd_addr[23]`` (11 stages,
3.2 mm) and the third from ``u_crossbar.gen_slice[3].write_port[1]`` to
``write_data[68]`` of the same slice (14 stages, 5.0 mm). On all three
the capture clock is 0.45 to 0.48 ns ahead of the launch. The next path
has +0.227 ns. Of the three worst paths of s24,
``gen_slice[3].write_data[77]`` is still close at +0.245 ns, and the
other two have +0.676 and +1.769 ns. The landing of s25 moved four gates
of ``u_hd_buffer`` (seven moves, one of 14.82 um and the rest of 1.44
um), and no traced path passes one of them.

4. Cause and what changed
=========================

The slice lost its slack to the landing step: a move that routes a trunk
again can lengthen the clock path into the SRAMs, and the route closure
step, which repairs only below 0.05 ns, let the shift stand. The top
lost its slack to a new placement, not to the landing, the repair or
the extraction rules. Hold buffers took nothing at either level.

No flow setting was changed for setup. In release 1.2 the slice's setup
slack is +0.286 ns (s23), above release 1.0, and the top's is +0.132 ns
(s25). The released top's three worst paths end at
``u_vnu.u_odd_node.upper_q[63]``, ``u_crossbar.slice_rd_addr[23]`` and
``u_crossbar.gen_slice[3].write_data[68]``, none of them among the three
worst of the earlier top s24 (+0.117 ns). The following stay open:

* The landing step does not judge the clock latency that a move adds,
  so a later layout can again lose slack on the SRAM clock trunk. The
  route closure step still lets up to 0.05 ns of slack pass unrepaired,
  and its extraction reads 0.016 ns (top, s24) to 0.022 ns (slice, 1.1)
  more slack than sign-off.
* The top's slack follows its placement, which changes whenever the
  slice's timing view or the top's layout constraints change (s24 to
  s25). Only the aged slow corner in functional mode was traced.

The traces are written by ``scripts/setup_trace.tcl``. Its inputs are
given by the environment: TRACE_DB, TRACE_LIBS, TRACE_SDC, TRACE_SPEF
(or TRACE_RULES for an extraction of its own), TRACE_OUT, TRACE_PATHS,
TRACE_ENDPOINTS and TRACE_MARK.
