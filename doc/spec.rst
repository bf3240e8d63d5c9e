#########################################
Waterline-NBLDPC decoder specification
#########################################

.. sectnum::
   :depth: 2

======
Design
======

The Waterline-NBLDPC block decodes a fixed quasi-cyclic rate-1/2 nonbinary LDPC code over GF(16) for
the telemetry receiver of a relay satellite. A frame holds 256 symbols of 4 bits (1,024 coded bits).
The block is built on IHP SG13G2 with a 136 MHz core clock (7.35 ns) and is timed at a slow corner
aged for a 15-year mission.

The design has two levels. The check-node slice ``nbldpc_slice`` is hardened once and placed four
times (``u_slice0`` to ``u_slice3``) along the south side of the top ``nbldpc_top``. The top holds
the variable-node unit, the crossbar, the channel store and both stream interfaces. The levels are
listed in the following table with the plan's cell estimates and the synthesized counts
(run r12 for the slice, the top's first placement for the top).

==================  =========  ==============  ===========  ==================================
Level               Instances  Planned cells   Synthesized  SRAM macros
==================  =========  ==============  ===========  ==================================
``nbldpc_slice``    4          17,000 each     31,105 each  3 x RM_IHPSG13_2P_256x32_c2_bm_bist
``nbldpc_top``      1          15,000 own      20,914 own   4 x RM_IHPSG13_1P_256x48_c2_bm_bist
==================  =========  ==============  ===========  ==================================

The slice is 1.8 times the plan's estimate at the planned 16 lanes. The two transforms take about
10,700 cells, the combiner 5,000, the conversions back to linear and to log 6,300 and the
log-magnitude unit 3,200. The lane count cannot come down, because 8 lanes break the 20-cycle
latency limit (section 8), so the function stands as it is and the slice stays within its
34,000-cell ceiling. The top is over its estimate mainly because of its 5,742 flops (pipeline
registers of the variable-node unit, the hard-decision buffer, the syndrome and the slice port
registers); it stays within its 30,000-cell ceiling.

Metric vectors enter on a valid/ready stream in the core clock domain, one 96-bit vector per beat.
Decisions leave on a valid/ready stream of 32-bit words in the framer clock domain, with one status
word per frame. The ports, the stream rules and the behaviour at every shared resource are given in
the Interface specification.

========
The code
========

Base matrix
-----------

The field is GF(16) with the polynomial x^4 + x + 1. An element is a 4-bit polynomial with bit 0 as
the coefficient of x^0, and alpha = 2. The code has 256 variables (symbols) and 128 checks. It is
lifted from a 4 x 8 base matrix with circulants of size Z = 32, so every column of the base matrix
holds 32 variables and every block row 32 checks. Block row p (0 to 3) is slice p. Its local check i
(0 to 31) is global check 32p + i.

Every column has circulants in two block rows and every block row in four columns. The position
``pos`` of a circulant is its rank among the columns of its block row, in increasing column order.
The following table gives the position of every circulant (a dot is an empty circulant).

=========  =====  =====  =====  =====  =====  =====  =====  =====
Block row  Col 0  Col 1  Col 2  Col 3  Col 4  Col 5  Col 6  Col 7
=========  =====  =====  =====  =====  =====  =====  =====  =====
0              0      .      1      .      2      .      3      .
1              0      .      .      1      .      2      3      .
2              .      0      1      .      .      2      .      3
3              .      0      .      1      2      .      .      3
=========  =====  =====  =====  =====  =====  =====  =====  =====

The columns are processed in pairs q = 0 to 3, namely (0,1), (2,3), (4,5) and (6,7). The two columns
of a pair cover all four block rows, and both circulants of a column have the same position, which
equals the pair number q. The rows of each column are given in the following table, lower block row
first. The lower block row carries the column's edge 0 and the upper one its edge 1.

======  ==========  ========
Column  Block rows  Position
======  ==========  ========
0       0, 1        0
1       2, 3        0
2       0, 2        1
3       1, 3        1
4       0, 3        2
5       1, 2        2
6       0, 1        3
7       2, 3        3
======  ==========  ========

Circulants and coefficients
---------------------------

Circulant (p, j) has a shift s[p][j] between 0 and 31. Local check i of block row p joins variable
``32j + ((i + s) mod 32)``, so variable 32j + k joins local check ``(k - s) mod 32``. Each slice
stores the messages of its 128 edges in check order, at edge address ``a = 4i + pos``.

Every edge has its own nonzero coefficient h, taken from ``EDGE_COEF[p][a]``. The check equation is
the sum over the four edges of h times the variable's symbol, which is zero in GF(16) (addition is an
XOR). Coefficients are chosen per edge rather than per circulant, which leaves enough freedom to
keep every short cycle of the check graph from carrying a low-weight codeword.

The shifts and coefficients are generated with fixed seeds by the code generator of the reference
model, which writes them to ``rtl/nbldpc_code_pkg.sv`` (``POS_COLUMN``, ``POS_SHIFT``,
``COLUMN_ROW``, ``COLUMN_POS`` and ``EDGE_COEF``) and to the shift and coefficient tables of
section 2.3. The generator fails unless the parity-check matrix has rank 128, no two variables share
two checks, and the minimum distance is proven by exhaustive search. The model's encoder produces
the codewords that the tests use.

Code tables
-----------

.. include:: code_tables.rst

==============
Message format
==============

A message, and a channel metric vector, has 16 entries of 6 bits (96 bits). Entry a, which belongs
to symbol value a, sits at bits ``[6a+5:6a]``. An entry is a negative log-likelihood in units of a
quarter of log2, so an entry m stands for a probability near 2^(-m/4), and 0 is the most likely
value. Entries saturate at 63. Messages between units are normalized to a minimum entry of 0.
Channel metrics from the input need not be normalized.

The check node works on linear values and on logarithms in units of 1/16 of log2. Its outputs are
brought back to quarter units by the two-bit shift of the normalization (section 4, step 9).

=====================
Check-node arithmetic
=====================

The check node is exact integer arithmetic, and the model and the RTL agree bit for bit. One check
has four edges n = 0 to 3, each with its coefficient h and its input message M from edge-store bank 0.
Three tables are used.

================  =========================================  ====================
Table             Definition                                 Values
================  =========================================  ====================
``LIN[m]``        ``floor(2^(15 - m/4) + 0.5)``              32768 to 1
``T[f]``          ``floor(16 log2(1 + f/16) + 0.5)``         0 to 15
``E[r]``          ``floor(2^(16 - r/16) + 0.5)``             65536 to 34219
================  =========================================  ====================

``LOGM(x)`` is the log-magnitude of a positive integer x. With e the index of its leading one and f
the four bits below that one (zeros shifted in from below when e < 4), ``LOGM(x) = 16e + T[f]``.

The steps for one edge are these.

1. Read permutation. ``P[b] = M[hinv * b]`` for b = 0 to 15, where hinv is the inverse of h and
   ``*`` is the product in GF(16), so ``P[h * a] = M[a]``.
2. Log to linear. ``L[b] = LIN[P[b]]``.
3. Walsh-Hadamard transform. ``F[k] = sum over b of (-1)^popcount(k & b) * L[b]``. Butterfly stage
   s (0 to 3) pairs index b with ``b ^ (1 << s)`` and forms ``(x + y, x - y)`` with x at the lower
   index.
4. Sign, zero and log-magnitude. ``sgn = F < 0``, ``zero = (F == 0)``, and ``LOG = LOGM(|F|)`` for
   F not zero, or 0 for a zero entry.
5. Combiner. For output edge n and entry k, over the other three edges only: ``zero_out`` is the OR
   of their zero flags, ``sgn_out`` the XOR of their signs and ``LSUM_k`` the sum of their LOG. The
   output is never formed as a total less the edge's own, because an entry can be exactly zero.
6. Back to linear. ``D_k = LSUM_0 - LSUM_k``, ``q = D_k >> 4`` and ``r = D_k & 15``.
   ``G_k = E[r] >> q``, or 0 when q >= 17 or ``zero_out`` is set, and negated when ``sgn_out`` is set.
7. Inverse transform. ``R[b] = sum over k of (-1)^popcount(k & b) * G_k``, with the butterflies of
   step 3.
8. Back to log. ``C[b] = 511 - LOGM(R[b])`` for R[b] > 0, and 511 otherwise.
9. Normalization. ``Cmin`` is the minimum of C, and ``O[b] = min(63, (C[b] - Cmin) >> 2)``.
10. Write permutation. ``W[a] = O[h * a]``. W is written to bank 1 at row 128 + a.

Entry 0 of a transform is the sum of the linear values, so F[0] is at least 32768 and every other
entry satisfies ``|F[k]| <= F[0]``. Hence D_k is never negative and ``zero_out`` of entry 0 is never
set. G_0 is always 65536. The widths below cover the full range of every quantity.

=================  ==================  ===============================
Quantity           Format              Range
=================  ==================  ===============================
L                  16 bits unsigned    1 to 32,768
F                  21 bits signed      -262,136 to 524,288
LOG                9 bits unsigned     0 to 304
LSUM, D            10 bits unsigned    0 to 912
G                  18 bits signed      -65,536 to 65,536
R                  22 bits signed      magnitude at most 1,048,576
C                  9 bits unsigned     191 to 511
O, W               6 bits unsigned     0 to 63
=================  ==================  ===============================

Note that F[0] reaches 524,288 for a uniform message (all entries 0), which needs 21 bits signed,
although its magnitude fits 20 bits unsigned.

=========================
Variable-node arithmetic
=========================

Variable v has the channel metric vector ch and the check-to-variable messages c0 (its edge in the
lower block row) and c1 (its edge in the upper block row). The variable-node unit forms these values.

* The total ``S[a] = ch[a] + c0[a] + c1[a]``, 8 bits.
* The hard decision x, the value a with the smallest S[a], with ties going to the smallest a.
* The message to edge 0, ``norm(ch + c1)``, and to edge 1, ``norm(ch + c0)``, where
  ``norm(X)[a] = min(63, X[a] - min X)``.

In the first variable phase of a frame c0 and c1 are taken as zero, so both outgoing messages are
``norm(ch)``. Its hard decisions are neither stored nor tested.

The syndrome is held in 128 registers of 4 bits, one per check, cleared at the start of every
variable phase. Each edge XORs ``h * x`` into its check's register. The syndrome is zero when all
128 registers are zero, and the count of unsatisfied checks is the number of nonzero registers. The
four edges of one cycle belong to four different slices, so no register takes two updates in one
cycle.

========
Schedule
========

Decoding uses a flooding schedule with two phases per iteration. A frame starts with the first
variable phase (VP0), in which the check-to-variable messages are taken as zero. Iterations t = 1 to
the iteration limit follow, each a check phase and a variable phase. After the variable phase of
iteration t, decoding stops when early stop is enabled and the syndrome is zero. It stops after the
iteration limit in any case. VP0 is never tested, so at least one iteration runs and the
hard-decision buffer always holds the frame's own decisions. A frame stops early when it ends by
early stop after an iteration t below the limit.

In the check phase every slice reads its edges 0 to 127 in address order from bank 0 (row a) and
writes the results to bank 1 (row 128 + a). The four slices run in lockstep.

In the variable phase the column pairs q = 0 to 3 are taken in turn, and within each pair the index
k = 0 to 31. One cycle handles the variables ``v0 = 32(2q) + k`` and ``v1 = 32(2q+1) + k``. Each
slice p supplies exactly one check-to-variable message from bank 1 and takes one variable-to-check
message into bank 0, at address ``4((k - s[p][j]) mod 32) + q`` for the column j of the pair that
has a circulant in block row p.

A phase starts only after the previous one has drained, which means that all of its writes are done.
The top treats a check phase as drained once its registered copy of ``chk_busy`` is low and at least
4 cycles have passed since its last ``chk_valid``.

The hard-decision buffer is written in every variable phase after VP0 and holds the decisions of the
last one. It is written only while the output side has released it (section 8.5).

================
Check-node slice
================

The slice takes one edge per cycle through five units: the read permutation, log-to-linear
conversion with the forward transform, the combiner, the inverse transform with conversion back and
normalization, and the write permutation. The number of vector entries transformed per cycle is the
sizing parameter LANES. The design uses LANES = 16.

Pipeline at LANES = 16
----------------------

Cycle R is the clock edge at which the edge store samples the read address. Every step below is
registered at the end of the cycle given. Two butterfly stages fit one period, while the 16-entry
minimum needs a stage of its own.

=======  ===============================================================
Cycle    Step
=======  ===============================================================
R+1      SRAM data captured by flops at the macro pins
R+2      read permutation and log to linear
R+3      forward transform, stages 0 and 1
R+4      forward transform, stages 2 and 3
R+5      sign, zero flag and log-magnitude
R+6      stored in the combiner
R+10     combiner output, with sums of the other three, D, sign and zero
R+11     back to linear (E table and shift), signed
R+12     inverse transform, stages 0 and 1
R+13     inverse transform, stages 2 and 3
R+14     back to log, C
R+15     minimum tree, Cmin
R+16     subtract and saturate
R+17     write permutation, into the write register at the macro pins
R+18     SRAM write edge
=======  ===============================================================

The read permutation, a four-level rotation of the 15 nonzero entries, shares a cycle with the table
lookup of the log-to-linear step. The latency from the read edge to the write edge is 18 cycles
against the limit of 20. An assertion in the slice checks on every edge that its write comes exactly
18 cycles after its read. Edge n of a check enters the combiner 4 cycles before it leaves, so the
output of edge 0 starts one cycle after edge 3 is stored. The combiner holds one set of four own
vectors (sign, zero flag and 9-bit LOG for 15 entries each) and a total, which is taken as edge 3
enters: the sum of the four LOG values, wrapping at 10 bits as the output does, the XOR of the four
signs and the count of zero flags up to 2. Edge n's output is the total less its own vector, and its
zero flag is set when two or more edges, or one other edge, had a zero entry. An own slot and the
total are overwritten only at the end of the cycle that reads them, because the four edges of the
next check come on consecutive cycles. Release 1.3 and earlier held two banks of four vectors and
summed the other three edges at the output, which needed 470 flops more for the same function.

LANES = 8
---------

At LANES = 8 the slice takes one edge per two cycles and carries each vector as two halves of eight
entries one cycle apart. Three effects lengthen the pipeline.

* The fourth edge of a check is read three cycles later relative to the first (+3).
* Each transform has one stage that pairs entries of both halves. The forward transform waits one
  cycle for the second half and delivers its second half one cycle later (+2). The inverse transform
  waits one cycle (+1). Doing the two upper stages as one radix-4 step on groups of four keeps entry
  0 in the first output half, which the reference D needs.
* The minimum waits for the second half (+1).

The derived stage table is the following.

=======  ==========================================================================
Cycle    Step (first half, second half)
=======  ==========================================================================
R+1      SRAM data captured
R+2      read permutation, full width, and log to linear, first half
R+3      log to linear, second half, and forward stages 0 and 1 of the first half
R+4      forward stages 0 and 1, second half
R+5      forward stages 2 and 3 (radix 4 across halves), first group
R+6      forward stages 2 and 3, second group, and log-magnitude of the first
R+7      log-magnitude of the second group, first group stored
R+8      second group stored
R+15     combiner output, first half (edge 0, after the fourth edge's second half)
R+16     combiner output, second half, and back to linear of the first
R+17     back to linear of the second half, inverse within-half stages of the first
R+18     inverse within-half stages of the second half
R+19     inverse stages across halves, first group
R+20     inverse stages across halves, second group, and back to log of the first
R+21     back to log of the second group, partial minimum of the first
R+22     minimum, Cmin
R+23     subtract and saturate, full width
R+24     write permutation, write register
R+25     SRAM write edge
=======  ==========================================================================

The latency is 25 cycles, over the limit of 20, so LANES = 8 is not used and the RTL implements
LANES = 16 only. A frame would take about 4,450 cycles at LANES = 8 (section 14).

Edge store
----------

The edge store contains three two-port macros RM_IHPSG13_2P_256x32_c2_bm_bist (``u_edge_ram0`` to
``u_edge_ram2`` in the edge-store wrapper). Macro m holds bits ``[32m+31:32m]`` of every message.
Rows 0 to 127 form bank 0 (variable-to-check messages) and rows 128 to 255 bank 1
(check-to-variable messages), at the edge address plus the bank offset. Port A only reads and port B
only writes. The use of the ports by phase is given in the following table.

==============  =======================  ========================
Phase           Port A reads             Port B writes
==============  =======================  ========================
Check           bank 0, row a            bank 1, row 128 + a
Variable        bank 1 (``rd_addr``)     bank 0 (``wr_addr``)
==============  =======================  ========================

The two ports therefore never address the same row, and the wrapper asserts this. The bit masks are
tied to all ones, the BIST inputs inactive and ``A_DLY`` and ``B_DLY`` to 1. Every SRAM data output
is captured by a flop at the macro with no logic between, and address, data and enables come
straight from flops.

The chk\_, rd\_ and wr\_ ports are registered on the slice side at the port, and outputs come from
registers. Clock, reset and scan pass straight through. The command, read and write timing at the
ports is given in the Interface specification, section 5.

===
Top
===

Units
-----

The top contains the units in the following table.

=====================  ====================  ==================================================
Instance               Unit                  Function
=====================  ====================  ==================================================
``u_input``            input unit            pin registers, configuration packets, frame loss,
                                             staging, channel-store writes
``u_channel_store``    channel store         ``u_channel_ram0`` to ``u_channel_ram3``
``u_sequencer``        sequencer             frame, iteration and phase control, slice commands,
                                             code tables
``u_crossbar``         crossbar              edge ports of the variable-node unit to the slices,
                                             with one register stage above each slice
``u_vnu``              variable-node unit    two variables per cycle, messages, hard decision,
                                             syndrome
``u_hd_buffer``        hard-decision buffer  decisions and the status register, no reset
``u_output``           output unit           framer-domain reader and output registers
=====================  ====================  ==================================================

The reset synchronizers are ``u_core_reset_sync`` and ``u_framer_reset_sync``.

Channel store
-------------

The channel store holds the frame in decode and the next one in four single-port macros
RM_IHPSG13_1P_256x48_c2_bm_bist. Macro ``u_channel_ram(2h+g)`` holds half h of the metric vector
(h = 0 for entries 0 to 7, bits ``[47:0]``, h = 1 for entries 8 to 15, bits ``[95:48]``) for the
symbols of the columns of parity g. The row address is ``{buffer, q, k}`` with a 1-bit buffer
select, the 2-bit column pair and the 5-bit index. Metric beat n of a frame belongs to column
``j = n >> 5`` and index ``k = n & 31``, with ``q = j >> 1`` and ``g = j & 1``, and is written to
macros g and 2 + g.

In every active cycle of a variable phase all four macros are read. The input unit writes in the
other cycles only, holds up to four beats in its staging registers and lowers ``in_ready`` when the
staging is full. The frame in decode releases its buffer after the reads of its last variable phase.
The input unit fills the other buffer and holds ``in_ready`` low once that buffer holds a complete
frame that has not yet started to decode. The macros' ``A_DLY`` pins are tied to 1, the BIST inputs
inactive and the bit masks to all ones.

Crossbar and variable-phase edges
---------------------------------

The crossbar routes four edge ports of the variable-node unit, (v0, edge 0), (v0, edge 1), (v1, edge
0) and (v1, edge 1), to the slices. The connection depends on the column pair only, as given in the
following table.

=========  =============  =============  =============  =============
Pair q     Slice 0        Slice 1        Slice 2        Slice 3
=========  =============  =============  =============  =============
0 and 3    v0, edge 0     v0, edge 1     v1, edge 0     v1, edge 1
1          v0, edge 0     v1, edge 0     v0, edge 1     v1, edge 1
2          v0, edge 0     v1, edge 0     v1, edge 1     v0, edge 1
=========  =============  =============  =============  =============

Every slice receives a read and later a write at the same address for each cycle of the variable
phase. The slices' read data arrive together, because all four are read in the same cycle with the
same latency.

Variable-node unit
------------------

The variable-node unit handles v0 and v1 in every cycle of a variable phase. It adds the channel
metric to both check-to-variable messages, forms the two outgoing messages and the hard decision of
each variable (section 5), and XORs the four products h * x into the syndrome registers. Its pipeline
latency from the slices' read data to the write at the slice ports is part of the variable-phase
drain (section 14).

Hard-decision buffer and output
-------------------------------

The hard-decision buffer (256 x 4 flops) and the status register sit in the core domain and have no
reset. The output unit in the framer domain reads them directly while the core holds them. The core
and the output unit exchange three level signals, each through a two-flop synchronizer
(``nbldpc_sync``) in the receiving domain.

========  ===================  =====================================================
Signal    Direction            Meaning
========  ===================  =====================================================
req       core to framer       the buffer holds a decoded frame
ack       framer to core       the output unit has taken the frame and is sending it
done      framer to core       the frame's last word has been accepted
========  ===================  =====================================================

The core raises req when a decoded frame and its status are in place and drops it only when it sees
done high. It writes the buffer or the status register (from the start of a frame's second variable
phase to its final update) only when req is low and its synchronized copies of ack and done are low.
Those copies reset to 1, so after a core reset the core waits for real lows. If the previous frame
has not been released by the start of the second variable phase, the sequencer waits there.

The output unit takes a frame when it is idle and sees req high and done low. It raises ack, sends
the status word and 32 data words, and after the last word is accepted drops ack and raises done.
When it then sees req low, it drops done. A framer reset clears ack, done and the output registers.
The behaviour of this handshake under each reset is given in the Interface specification, section 7.

Frame configuration and frame loss
----------------------------------

The input unit holds the configuration in force and, for each of the two channel-store buffers, a
copy of it taken when the buffer's symbol 0 is accepted. The sequencer loads the copy of its buffer
at frame start, so a packet that arrives while a frame decodes changes only frames whose symbol 0
comes later. The frame lost bit of the status word (Interface specification, section 4.3) takes the
same path, through the registers in the following table.

=================  ====================  ==========  ================================================
Register           Unit                  Reset       Written
=================  ====================  ==========  ================================================
``lost_pending``   input unit            core, 0     set by a configuration packet while the symbol
                                                     count is not 0, cleared when symbol 0 is
                                                     accepted
``frame_lost[b]``  input unit            none        ``lost_pending``, when symbol 0 of buffer b is
                                                     accepted
``lost``           sequencer             core, 0     ``frame_lost`` of the decode buffer, at frame
                                                     start
status bit 7       hard-decision buffer  none        ``lost``, with the rest of the status word
=================  ====================  ==========  ================================================

The symbol count is not 0 exactly when a beat of the frame has been accepted since the last packet.
It stays 0 until the first packet after a core reset, so the beats dropped before that packet never
set ``lost_pending``. Like the buffer's iteration limit and early-stop bit, ``frame_lost[b]`` needs no
reset, because it is written at symbol 0 before the sequencer can read it. A framer reset reaches
none of these registers.

The RTL was frozen at release 1.2, and the change request for status bit 7 (frame lost), which was
reserved before, is the reason it was changed for release 1.3. Release 1.3 made the change in the top
by a metal-only change on the spare cells of release 1.2. Release 2.0 is a new base of both levels,
built from the RTL as it stands with bit 7 in it. The change request for release 2.0 (the slice
finished at 46% utilization of its final database on a die no larger than release 1.3's) is the
reason that the frozen RTL changed again: the slice's combiner keeps a total and the edges' own
vectors in place of two banks, with the function bit
for bit that of release 1.3, as the locked testbench and its cases hold it. The change request for
release 3.0 (a 150 MHz speed grade on a new base) changed the constraints, the clocking of the
SRAMs and the layouts, and no RTL.

=========================
Clocks, modes and resets
=========================

The SDC clocks are named after their ports. They are listed in the following table.

==============  ========  ==================  ==========================================
Clock           Mode      Period              Notes
==============  ========  ==================  ==========================================
``clk_core``    func      7.35 ns (136 MHz)   the chip's sample clock, mission grade
``clk_core``    func      6.666 ns (150 MHz)  150 MHz speed grade
``clk_framer``  func      20 ns (50 MHz)      asynchronous to ``clk_core``
both            shift     40 ns (25 MHz)      driven in phase from the tester clock
==============  ========  ==================  ==========================================

One layout of each level serves both grades. It is synthesized and laid out at 6.666 ns, and signed
off under the mission's constraints and under the grade's, which differ only in the core period of
the functional mode. The functional SDCs read that period from ``NBLDPC_CORE_PERIOD`` (7.35 ns
where it is not set).

In ``func`` mode ``scan_en`` and ``scan_mode`` are held at 0. In ``shift`` mode ``scan_mode`` is held
at 1 and ``scan_en`` is free. The demodulator runs on ``clk_core`` divided by two, and the port
``in_phase`` gives that clock's phase at the boundary. The metric ports are still timed against
``clk_core`` in one period, which is conservative, and no multicycle path is used.

Each reset is asserted asynchronously and released through a two-flop synchronizer
(``nbldpc_reset_sync``) in its own domain, at each level. ``rst_core_n`` reaches each slice's own
synchronizer unregistered. In scan mode ``scan_mode`` bypasses the synchronizers so that the tester
controls the resets. The top issues no slice command until 8 core cycles after its own synchronizer
releases, which covers the slices' synchronizers. The minimum reset length and the effect of each
reset on the ports are given in the Interface specification, section 6.

=========================
Scan and clock gating
=========================

Scan is full, with six chains per slice and six at the top, none longer than 1,000 flops. Chains are
balanced and stitched by location. A chain that changes clock domain does so through a lockup latch.
Top chains 0 to 5 are the top's own, and chains 6p to 6p+5 are those of ``u_slice(p-1)`` for p = 1
to 4. In the RTL the slice ties ``scan_out`` to 0, and the chains are inserted by the flow. In
release 2.0 a slice holds 4,000 flops (666 or 667 a chain) and the top 5,746 (957 or 958 a chain).
Unused spare flops are on no chain.

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``nbldpc_clock_gate`` wrapper, with the test
enable on ``scan_en``. They gate the slice pipeline stages, the variable-node unit, the hard-decision
buffer, the syndrome registers and the staging registers.

=========
Floorplan
=========

Slice floorplan
---------------

The slice is a rectangle 1.4 times as tall as it is wide, with all ports on its north edge. The
pipeline occupies the northern part. Below it, SRAM 0 (``u_edge_ram0``) faces north toward the logic.
SRAM 1 and SRAM 2 face each other across a channel at the south, which holds their capture and launch
registers and their hold delay cells. The macros block Metal1 to Metal3 and most of Metal4, so the
traffic of SRAM 1 and SRAM 2 (about 150 nets) passes beside them, in side gaps of at least 40 um
each. The slice routes signals on Metal1 to Metal4.

Top floorplan
-------------

The top is a 2:1 rectangle. The four slices stand in a row along its south side, with plain channels
of at most 50 um between them, and the top's cells are kept out of those channels. The north band
holds three rows, from north to south:

* the pin row, with the interface registers under their pins,
* the channel-store row, with the macros' pin edges facing south,
* the row with the sequencer, the variable-node unit, the hard-decision buffer and the crossbar,
  whose register stages stand above each slice's pins.

All data, clock and reset pins are on the north edge in the order of the Interface specification,
section 2, west to east, and scan pins on the west edge. The top routes signals on Metal1 to Metal5.

``clk_core`` enters at the middle of the north edge. Its trunk runs south to a spine along the row of
slices, which gives the four slice clock pins equal latency. The top's boundary registers are
balanced against the slices' internal registers, using the latency in the slices' timing views,
rather than against the slice clock pins. A delay cell (``sg13g2_dlygate4sd1_1``) drives each slice
clock pin, so that the slices' registers move toward the top's. Clock nets above the leaf buffers use
twice the minimum width and spacing, on Metal4 and Metal5 at the top and on Metal3 and Metal4 in the
slices. The net from each delay cell into its slice clock pin is one of them, because the slice's own
tree lies behind the pin. That pin is on Metal2 under the slice's obstruction, so the trunk reaches
it through a via stack in front of the slice's edge, at the lowest point where the wide Metal4 keeps
its spacing from the slice. Metal3 is blocked beside the pin while the top is routed, so that the
router makes no jog there.

Derived outlines
----------------

The slice is sized for 46% standard-cell utilization, measured on the final database as placed
standard-cell area, spares, ties and repair cells included, over core area less macro area. With
final cell area A_cells, macro area A_macro and width W, the core area is
``A_macro + A_cells / 0.46 = 1.4 W^2``. The first rows of the following table are the plan's
estimates, with 17,000 cells at an average of 24 um^2 (about 4,400 scan flops of 63.5 um^2 and
12,600 other cells of about 10 um^2). Release 2.0's outline follows from the final area of a routed
layout, and its own routed layout reads inside the band of 45.5 to 46.5% (run a02).

=====================================  ==========================  ============
Quantity                               Derivation                  Value
=====================================  ==========================  ============
Edge-store macro (LEF)                 702.83 x 136.97 um          96,267 um^2
Macro area A_macro                     3 macros                    288,800 um^2
Cell area A_cells, estimate            17,000 x 24 um^2            408,000 um^2
Core area, estimate                    A_macro + A_cells / 0.46    1,175,760 um^2
Slice width W, estimate                sqrt(core area / 1.4)       916 um
Slice height, estimate                 1.4 W                       1,283 um
Side gaps beside the macros            (W - 702.83) / 2            107 um each
Final cell area of the derivation      routed trial 6 (a02)        558,470 um^2
Slice outline (release 2.0)            A_cells / 0.46 + A_macro    1,042.88 x 1,459.52 um
Final utilization (release 2.0)        cells / (core - macros)     45.98%
Placed utilization (release 2.0)       cells / (core - macros)     44.85%
Final cell area, 6.666 ns base         routed trial a5 (g01)       571,520 um^2
Slice outline, 6.666 ns base           A_cells / 0.463 + A_macro   1,050.08 x 1,470.86 um
Final utilization, 6.666 ns base       cells / (core - macros)     46.19%
Placed utilization, 6.666 ns base      cells / (core - macros)     44.74%
=====================================  ==========================  ============

The base laid out at 6.666 ns for the 150 MHz grade holds about 2% more cells than release 2.0's, so
its outline is derived at 46.3%, which keeps the die (1,544,520 um^2) within release 1.3's and the
final database inside the band (run g01).

Release 1.3's slice was sized from its placed cell area, scaled by 1.06 for the buffers that
placement and repair add, on an outline of 1,051.52 x 1,470.86 um. Its final database holds
600,042 um^2 of cells, 48.7% of its core less macros (run a01).

The top outline follows from the row of slices. With channels c and a margin e on the west, east and
south edges, the top is ``4W + 3c + 2e`` wide and half as tall. The north band is then
``0.6 W + 1.5 c`` tall, independent of e. The figures below use c = 50 um and e = 20 um and are
estimates with the slice.

=====================================  ==========================  ============
Quantity                               Derivation                  Value
=====================================  ==========================  ============
Top width, estimate                    4W + 3c + 2e                3,856 um
Top height, estimate                   width / 2                   1,928 um
North band height, estimate            0.6 W + 1.5 c               625 um
Channel-store row (LEF)                four 596.48 x 118.78 um     2,386 um wide
Placed top outline (release 2.0)       from the placed slices      4,332.00 x 2,164.68 um
Channels between slices, placed        blocked, empty              40 um
North band height, placed              core top less slice top     661.0 um
=====================================  ==========================  ============

The north band then holds the top's own 15,000 cells at about 16% utilization, which leaves room for
the four 96-bit buses each way between the crossbar and the slices. The north edge carries 139 pins,
the west edge 62 and each slice's north edge 237.

======================
Power grid and IR drop
======================

Each slice has Metal1 rails, Metal5 straps across the whole slice and TopMetal1 straps. Over the SRAM
strips the Metal5 straps connect to the macros' Metal4 supply pins. The slice's supply pins are on
TopMetal1.

The top has its grid on TopMetal1 and TopMetal2 and joins the slices from TopMetal2. It crosses the
channel-store macros with Metal5 straps inside their outlines. The top is fed where its TopMetal2
straps meet the east and west edges.

The drops of the two levels add, so the static IR-drop limit of 2.5% per rail is shared out as 1.5%
inside a slice and 1.0% in the top (18 mV and 12 mV of the 1.20 V supply).

==============
Timing budgets
==============

Constraints
-----------

Setup is timed at the aged slow corner, and hold at that corner and at the fast one. The aged corner
is the kit's slow library (1.08 V, 125 C) with every cell delay and output transition raised by 6%,
and the SRAM slow views alike. The budgets are given in the following table.

============================================  ==========================================
Item                                          Value
============================================  ==========================================
Setup corner                                  aged slow, 5% OCV
Hold corners                                  aged slow and fast (1.32 V, -40 C), 5% OCV
Setup uncertainty                             220 ps
Hold uncertainty                              50 ps
Maximum transition                            1.0 ns on data nets, 0.5 ns on clock nets
Input delay, ``in_*`` (``clk_core``)          3.3 ns
Output delay, ``in_ready`` (``clk_core``)     3.3 ns
Output delay, ``out_*`` (``clk_framer``)      10 ns
Input delay, ``out_ready`` (``clk_framer``)   10 ns
Scan ports, shift mode                        40% of the 40 ns shift period (16 ns)
Slice chk\_, rd\_ and wr\_ ports              50% of the core period outside the slice
Crossings and asynchronous reset paths        ``set_max_delay`` of 6.666 ns at both grades
Shift-mode core reset into the slices         2.0 ns in the top, 4.6 ns in the slice
============================================  ==========================================

The crossing paths are the req, ack and done signals into their synchronizers, the output unit's
reads of the hard-decision buffer and status register, and the raw resets into the synchronizers.
They are bounded by one core period of the faster grade rather than declared false. In shift mode
the core reset runs through the scan-mode bypass to every reset pin of the slices, so the top's
layout constraints bound its share to 2.0 ns, and the slice's shift, layout and hand-off
constraints bound the rest to 4.6 ns.

SRAM read path
--------------

The SRAM access time leaves little of the period, so every data output is captured by a flop at the
macro pins. The margin is derived in the following table from the slow Liberty view of the two-port
macro, for a clock transition of 0.2 ns and for the 0.5 ns limit. The single-port macro is within
4 ps of it.

==========================================  ==================  ==================
Term                                        0.2 ns clock edge   0.5 ns clock edge
==========================================  ==================  ==================
Access time, slow view, 10 fF load          5.34 ns             5.43 ns
Aged (+6%)                                  5.67 ns             5.76 ns
Late OCV (+5%)                              5.95 ns             6.04 ns
Capture flop setup, aged                    0.35 ns             0.35 ns
Setup uncertainty                           0.22 ns             0.22 ns
Margin in 7.35 ns                           0.83 ns             0.74 ns
Margin in 6.666 ns                          0.15 ns             0.06 ns
==========================================  ==================  ==================

No logic and no long wire can be placed between the macro and its capture flop. At 6.666 ns the
margin does not cover clock derate, wire or an SRAM clock that arrives after its capture flop's, so
every SRAM read port is clocked ahead of its capture flops. After the clock tree is built, each read
port's clock pin (the slice's A_CLK, the channel store's A_CLK) is driven through a buffer of its
own from the tree net that arrives 0.5 ns plus that buffer's delay earlier. The port's address and
enable inputs pay the advance out of more than 3.6 ns of setup slack, and their hold into the SRAM
gains as much. The project's SRAM clock check measures each read port's offset to its capture flops
(0.3 to 0.8 ns) and its read-capture, input and enable slack on the final database of each level
under both grades.

SRAM hold
---------

The slow views need about 0.98 ns of hold on the two-port data inputs, 1.02 ns on the single-port
ones and 0.85 ns on addresses (0.1 ns transitions), against about 0.36 ns in the fast views (given at
-55 C). A launch flop at the pins (clock to Q about 0.39 ns) therefore misses hold by about 0.6 ns at
the slow corner, on 156 pins per slice and 236 at the top. Hold is repaired at both the slow and the
fast corner, or the macro clocks are delayed within the read path's margin, and the SRAM channels
are sized for the delay cells.

==========
Throughput
==========

A frame must complete within 4,642 core cycles at ten iterations to reach 30 Mb/s coded
(1,024 bits / (4,642 x 7.35 ns) = 30.0 Mb/s). The cycle budget at LANES = 16 is derived in the
following table.

==========================  ==================================  ============
Phase                       Derivation                          Cycles
==========================  ==================================  ============
Check phase                 128 edges + 18 latency + 6 drain    152
Variable phase              128 items + 15 drain                143
VP0                         one variable phase                  143
Frame at ten iterations     VP0 + 10 x (152 + 143)              3,093
Frame start and end         finish cycle and idle wait          about 7
Frame, measured             bench run test=workload             3,100
==========================  ==================================  ============

The six drain cycles of the check phase are four registers ahead of the read edge (the command
registers of the sequencer and the crossbar, and the slice's port and launch registers) and two
after the write edge, at which ``chk_busy`` falls (the top's copy of ``chk_busy`` and the
sequencer's state register). The 15 drain cycles of the variable phase cover the read latency, the
crossbar registers on both sides, the variable-node unit and the write. Between frames the sequencer
spends one cycle finishing and then waits a few cycles in idle, because the input unit takes the
last one or two beats of the next frame only after the decoded frame has released its buffer. At
3,100 cycles the block decodes about 45 Mb/s coded at 136 MHz and 49.5 Mb/s at the 150 MHz grade,
which holds only where setup is met at 6.666 ns.

At LANES = 8 the check phase would take about ``256 + D`` cycles, with D = 25 + 6 = 31 its latency
and drain, so a frame would take ``4,140 + 10 D``, about 4,450 cycles (31.3 Mb/s). That meets the
rate but not the 20-cycle latency limit (section 7.2).

The channel store is free in every cycle outside the 11 x 128 active variable-phase cycles of a
frame, about 1,690 cycles of 3,100, while one frame needs 256 beats at most one per two core cycles.
The output needs about 0.8 us per frame (synchronizers and 33 words at 50 MHz), well inside VP0 and
the first check phase of the next frame (about 2.2 us), so the sequencer does not wait for the buffer
at full rate.

=========
Sign-off
=========

The sign-off levels are ``nbldpc_slice`` and ``nbldpc_top``, the modes ``func`` and ``shift``, and
the clocks ``clk_core`` and ``clk_framer``. Their limits are held in
``signoff/nbldpc_slice.limits.toml`` and ``signoff/nbldpc_top.limits.toml``.

===================
Known limitations
===================

The following limitations are known from the model, the bench and the layout runs.

=================================  ========================================================================
Limitation                         Effect
=================================  ========================================================================
Log-magnitude resolution           The transform domain keeps 1/16 of a log2 step, so a check whose other
                                   three inputs are certain gives a metric of about 27 where the exact
                                   check node gives about 57. Decoding still converges in 2 to 5 iterations
                                   at 9.5 dB in the model.
Transformed zero flags             Entry 0 of every normalized message is at least 2^15 in the transform
                                   domain, so a missed zero flag moves an output by at most 2 in 65,536.
                                   Only frames built for it show a missed flag. The zeroflag frames of run
                                   test=tied have, in each slice and for every entry 1 to 15, one check
                                   whose hard decision turns on that entry's flag, and they catch a stuck
                                   bit in the zero test of slice 0 that the other frames miss.
Duplicate frame after a            A framer reset after the last word of a frame sends that frame a second
framer reset                       time, with the same frame number, if the core has not yet taken done
                                   (less than one core period after the last word), and otherwise once
                                   (Interface specification, section 7).
Clock pin access                   The router tapers clock trunks to minimum width and jogs on lower metal
                                   where they reach cell pins. A landing step after routing redraws these
                                   pieces at full width over via stacks and moves a clock cell whose
                                   landing stays blocked, and every trunk net meets the rule (runs e01,
                                   s26, s27, c04). The step's first pass settles every trunk, but a layout
                                   change can still block a landing; the flow's trunk check then stops
                                   the build. At a slice clock pin the stack stands up to 1 um in front
                                   of the slice's edge, which the clock-layer check allows at a block's
                                   pin only.
Fast-corner hold                   Hold slack at the fast corner is +0.100 ns in the slice alone and
                                   +0.056 ns in flat timing of the whole block (runs s26, s27).
=================================  ========================================================================
