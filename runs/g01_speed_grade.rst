=====================================================
g01: 150 MHz speed grade, measurement and new base
=====================================================

1. Change
=========

Release 3.0 is to close the same block at 150 MHz (6.666 ns) at the aged
slow corner, with one layout per level serving the mission's 136 MHz
part and the grade. Each level has a second sign-off configuration on
the same build (nbldpc_slice_150, nbldpc_top_150), and crossings and
asynchronous resets are bounded by 6.666 ns at both grades, with the
shift-mode core reset into the slices split 2.0 ns in the top and
4.6 ns in the slice.

2. First measurement
====================

Release 2.0's final databases (placed, with their clock trees, routed)
were timed at 6.666 ns with sign-off's extraction, in runs of the
grade's configurations limited to the timing checks (g01_slice150,
g01_top150). Sign-off's verdicts were the following.

=======  ==============  ========  ===============================================  ==========================
Level    Setup (ns)      Failing   Worst path                                        Hold, fast corner (ns)
=======  ==============  ========  ===============================================  ==========================
Slice    -0.256          224       u_to_log.u_stage to u_normalize.u_middle_stage   +0.075
Top      -0.503          74        crossbar write_port to write_data, slice 0       +0.094
=======  ==============  ========  ===============================================  ==========================

The top also failed min_period at the slices' clock pins by 0.239 ns,
the slice view's own internal limit. scripts/macro_clock.tcl split the
failing paths by class and measured each SRAM. Skew is the capture
clock's arrival less the launch clock's.

========  ============  ========  =========  ========================================
Level     Class         Failing   Worst      Skew on the worst path (ns)
========  ============  ========  =========  ========================================
Slice     internal      218       -0.256     -0.255 (launch 2.118, capture 1.863)
Slice     SRAM read     6         -0.229     -0.130 (SRAM 1.948, capture 1.819)
Top       internal      33        -0.503     -0.483 (launch 3.811, capture 3.328)
Top       SRAM read     41        -0.165     -0.488 (SRAM 3.791, capture 3.303)
========  ============  ========  =========  ========================================

No path into an SRAM, to or from a port, or at a slice's pins came
within 0.5 ns of failing. Each SRAM read port is listed below with its
clock arrival, the offset to the mean arrival of its capture registers
(positive where the SRAM is clocked earlier) and its read-capture slack.
The write ports' inputs and enables kept 4.1 to 5.2 ns (slice) and 3.6
to 5.2 ns (top). The four slices are copies of one hardened layout, so
each slice's three edge SRAMs have the slice's figures.

=======================================  ==========  ===========  ==========
SRAM read port                           Clock (ns)  Offset (ns)  Read (ns)
=======================================  ==========  ===========  ==========
Slice u_edge_ram0                        1.948       -0.131       -0.229
Slice u_edge_ram1                        1.944       -0.103       -0.164
Slice u_edge_ram2                        1.941       -0.099       -0.070
Top u_channel_ram0                       3.591       -0.310       +0.123
Top u_channel_ram1                       3.740       -0.359       -0.010
Top u_channel_ram2                       3.791       -0.441       -0.165
Top u_channel_ram3                       3.693       -0.391       -0.115
=======================================  ==========  ===========  ==========

Every SRAM was clocked later than its capture registers, and most of the
loss on the internal paths was skew, not logic. The work was decided
from that: clock the SRAM read ports early, keep the tree balanced, and
change the logic only where the layout still misses.

3. Attempts
===========

Each attempt is a whole layout of the slice at eight threads and seed 1,
judged by sign-off's timing checks at 6.666 ns and by its area, since the
die may not exceed 1,546,700 um2 with the final database at 45.5 to
46.5% of the core less macros.

=====  =============================================================  ==========  ==========  ===========
Run    Slice flow                                                     Final       Setup (ns)  Note
                                                                      cells um2
=====  =============================================================  ==========  ==========  ===========
a1     release 2.0 netlist, layout at 6.666 ns, SRAM pins' latency   590,542     +0.205      48.9%
       of -0.5 ns built by the tree builder
a2     synthesis at 6.666 ns as well                                  579,420     (flow)      47.9%
a3     SRAM read ports hung on an earlier tree net by a script        574,769     +0.232      47.6%
a5     repair gives back slack beyond its margin                      571,520     (flow)      47.3%
t1     outline derived from a5 at 46.3%, antenna margin of 15%        568,609     +0.149      46.19%
t2     t1 with the tree builder's skew limit taken off (section 5)    568,974     (flow)      46.22%
t3     t2 with the advance counted from the capture registers        571,266     s46, s47    46.4%
=====  =============================================================  ==========  ==========  ===========

On t2 the slice's SRAM clock check failed two read ports at an offset of
0.22 ns: their capture registers stand behind a clock gate and arrive
about 0.3 ns ahead of the tree's other leaves, from which the advance
had been counted. On t3 the script times each port's read paths and
counts the advance from the mean clock arrival of its capture
registers; the three read ports are hung on one net of the third level
(1.05 to 1.11 ns) against capture registers at 1.76 to 1.79 ns.

In a1 the tree builder met the SRAM pins' latency by delaying every
register by about 0.45 ns (latency 1.97 to 2.61 ns against 2.04 to
2.17 ns), which cost 7,700 um2 of cells before repair and on-chip
variation on every path. The script of a3 instead takes each read port's
clock pin off its leaf net and drives it through a buffer of its own
from the tree net that arrives 0.5 ns plus the buffer's delay earlier.
On t1 the slice's read ports are clocked 0.6 to 0.8 ns ahead of the
tree's leaves. The repair of the clock-tree step then cost 9,400 um2
against 18,000 um2 in a1, and giving back slack beyond the margin saved
a further 7,400 um2 there. Synthesis at 6.666 ns costs 6,700 um2 at the
netlist and saves more in repair.

The top needed the same script on its four channel-store SRAMs and no
other change to meet 6.666 ns in its sign-off timing with the slices'
views (setup +0.068 ns, hold +0.051 ns on t1). Its first layout (a4)
failed the port-buffer rule, because a repair had hung the framer reset
synchronizer on the rst_framer_n port net, so the top's input port nets
are now held as placement leaves them.

4. Clock tree trials
====================

The clock-tree step alone was run on release 2.0's placement and on
that of a3, with the repair after it, to find the cheapest advance.
The following table gives the tree's latency range, the cells before and
after the repair of the clock-tree step, and its placed slack.

===================================================  ===============  ===========  ===========  =========
Trial                                                Latency (ns)     Before um2   After um2    Setup
===================================================  ===============  ===========  ===========  =========
2.0 placement, 7.35 ns, release 2.0 tree options     2.06 to 2.21     (2.0)        (2.0)        +0.059
2.0 placement, 6.666 ns, same options                2.49 to 2.60     -            -            -0.621
a3 placement, SRAM pins' latency -0.5 ns             1.97 to 2.61     568,080      574,131      +0.259
a3 placement, no latency, no advance                 2.04 to 2.17     560,416      560,729      -0.067
a3 placement, read ports hung 0.5 ns earlier         2.04 to 2.17     560,486      569,927      +0.345
same, setup margin 0, hold margin 0.05               2.04 to 2.17     560,486      566,091      +0.277
same, slack beyond the margin given back             2.04 to 2.17     560,479      562,540      +0.143
===================================================  ===============  ===========  ===========  =========

Without the advance the repair stopped short of closing (-0.067 ns),
having priced the rest of the period higher than its area.

5. Clock tree form
==================

The tree builder's form was traced on the placed databases of release
2.0 and of a3 and on six other outlines, with the builder run alone (459
trials). It has three forms: a shallow one with inverter pairs at the
leaves (8,400 to 9,000 um2 of clock cells), a shallow one of buffers
(9,000 to 10,500 um2), and a deep one of buffers alone with 60 to 115
drive-16 and 280 to 530 drive-8 cells (14,300 to 19,300 um2). The skew
limit (-max_skew 0.15) picks the form. The builder first builds the tree
that it builds without a limit, and returns it where its skew meets the
limit. Where it misses, the builder tries an inverter-rich tree and then
falls back to the deep form. The first tree's skew moved between 116 and
205 ps over a sweep of 24 periods, so a small change of the period or
the outline flipped the form. The period enters through the clock
definition alone, even without timing-driven building, in steps (7.3 to
7.5 ns give one tree, 6.8 and 6.9 ns another). Why the builder reads the
period there was not found.

The following table compares release 2.0's options with the ones now in
use, -max_skew 0 and a slew aim of 0.20 ns, over periods of 6.5 to 8 ns
on both placements. The timer's spread of register arrivals is the
latest late arrival less the earliest early arrival, derates included.

===========================  ===========  ===============  ==============  ================
Options                      Deep trees   Clock cells um2  Latency (ns)    Spread (ps)
===========================  ===========  ===============  ==============  ================
release 2.0 (skew 0.15)      13 of 24     8,357 to 19,311  1.70 to 2.60    356 to 430
no skew limit, slew 0.20     0 of 24      8,446 to 9,954   1.62 to 2.32    342 to 429
===========================  ===========  ===============  ==============  ================

On the six other outlines release 2.0's options gave the deep form in 6
of 12 cases and the new ones in none. The shallow tree's own skew is 30
to 60 ps above the deep tree's, but the deep tree's longer latency takes
as much back under the 5% derates. On t2 the tree has 754 cells and a
latency of 1.77 to 1.93 ns.

6. Open
=======

* Some registers arrive later after the read ports' buffers load their
  trunk nets (12 to 310 ps before repair in the tree trials). The repair
  after the tree covers it, and the SRAM clock check measures the
  offsets on the final databases.
* Release 3.0 itself (a clean build, its release runs and the kit's
  extra DRC rules on the top's GDS) is not built yet.
* The strict antenna deck on the development build's GDS (14.3 min
  slice, 39.6 min top) fails its bound of 180 at both levels: 6 markers
  from 180 to below 200 in each report, the highest 196.131, on three
  slice nets accumulated on Metal3 (181.0, 183.6 and 189.2 at their
  worst layer). The router's antenna repair with a 15% margin does not
  reach them, because the router counts a diode on these nets that the
  strict deck does not. No marker reaches 200.

7. Whole runs of the new base
=============================

The layouts of t3 were built by the make file at commit cbfc6e4 in a
development build folder (slice final DEF byte for byte that of t3) and
run whole under the four configurations. Every run ended SIGNOFF PASS.

=====  =================  ============  ==========  ==========  =========  =========
Run    Configuration      Setup (ns)    Hold (ns)   Power (mW)  IR drop    Time
=====  =================  ============  ==========  ==========  =========  =========
s46    nbldpc_slice       +0.848        +0.077      38.8        0.036%     30.7 min
s47    nbldpc_slice_150   +0.183        +0.077      42.4        0.040%     30.9 min
s48    nbldpc_top         +0.549        +0.088      199.9       0.576%     22.7 min
s49    nbldpc_top_150     +0.077        +0.088      218.6       0.632%     22.2 min
=====  =================  ============  ==========  ==========  =========  =========

The project's own checks then ran on those runs, 29 targets with the
failing cases, all passing. The main figures follow.

==========================================  ===========================================
Check                                       Figure
==========================================  ===========================================
Flat timing, 7.35 ns, both modes            setup +0.625 ns, hold +0.051 ns
Flat timing, 6.666 ns, func                 setup +0.076 ns, hold +0.051 ns
SRAM read ports, slice                      0.326 to 0.418 ns ahead, read +0.563 ns
                                            or more at 6.666 ns
SRAM read ports, top                        0.499 to 0.665 ns ahead, read +0.859 ns
                                            or more at 6.666 ns
Clock skew across the boundary              worst 0.249 ns from the mean (bound 0.5)
IR drop summed over the levels              0.613% (7.35 ns), 0.672% (6.666 ns)
Clock layers                                205 of 205 slice nets, 443 of 443 top nets
Clock slew, aged slow corner                0.220 ns slice, 0.385 ns top
Slice utilization, final and placed         46.41%, 44.74%
Spares, farthest row position               140.6 um slice, 188.7 um top
Scan shift                                  30 chains of 666 to 958 flops
==========================================  ===========================================

Against release 2.0 at 136 MHz, the slice's setup slack rose from
+0.428 to +0.848 ns and the top's from +0.181 to +0.549 ns; fast-corner
hold moved from +0.075 to +0.077 ns (slice) and from +0.094 to +0.088 ns
(top), flat hold from +0.072 to +0.051 ns. The slice's die grew by 1.5%
(1,522,104 to 1,544,521 um2) and its final cells by 2.8% (555,753 to
571,266 um2), the top's die by 1.4%. Power at 136 MHz rose from 37.6 to
38.8 mW (slice) and from 195.3 to 199.9 mW (top).

The layout pictures of the new base are doc/images/base30_nbldpc_slice.png
and doc/images/base30_nbldpc_top.png.
