====================================
m01: surviving mutants of the bench
====================================

1. Survivors
============

The mutant check of the last whole sign-off runs (folders
build/signoff/nbldpc_slice/mutants and build/signoff/nbldpc_top/mutants)
left 7 survivors at the slice and 7 at the top. Each one was run again
on every bench run and then either answered with a test or shown to
change no output of the block.

Two tests were added. The zeroflag set (eight frames of one iteration,
written by the case generator) joins the tied run of the decoder bench.
In each frame, one check of slice p for every transform entry k from 1
to 15 has inputs that make a single output entry depend on the zero
flag of k, and the variable at the check's fourth edge has a channel
tie that this entry breaks, so a missed flag changes a hard decision.
The second test is a bench of the slice alone (run test=ports, listed as
an extra bench of the slice). It offers a check across the two edges
after each reset release, while the slice's two-flop synchronizer still
holds it, and then checks ``chk_busy`` and ``rd_data`` on checks of
uniform messages.

2. Outcome by mutant
====================

The outcome of each survivor is given in the following table. "Killed"
names the run that now fails on the mutant, and a number in the last
column refers to the arguments of section 3.

=====  ======  ========================================================  ===================================
Level  Mutant  Change                                                    Outcome
=====  ======  ========================================================  ===================================
slice  12      ``u_reset_sync.first_stage`` never reset                  killed, extra bench test=ports
slice  14      write clock of ``u_edge_ram0`` (B_CLK) inverted           no output change, 3.1
slice  90      ``in_valid`` stuck at 1 in ``slot_enable``                no output change, 3.2
slice  92      ``u_to_linear.out_valid`` never reset                     no output change, 3.3
slice  104     ``in_valid`` stuck at 1 in ``slot_enable``                no output change, 3.2
slice  105     ``store_read_enable`` stuck at 1                          no output change, 3.4
slice  109     ``u_edge_store.write_active`` stuck at 1                  no output change, 3.5
top    7       pair bit 1 stuck at 1 in ``port_of_slice`` of slice 2     no output change, 3.6
top    13      ``u_slice0.sample_valid`` never reset                     no output change, 3.3
top    24      bit 0 of entry 1 stuck at 1 in the zero test of slice 0   killed, test=tied (zeroflag frame 0)
top    27      clock of the hard-decision gate of entry (3, 27)          no output change, 3.7
               inverted
top    95      ``frame_start`` inverted in the load of ``limit``         no output change, 3.8
top    100     ``update_valid`` stuck at 1 in the gate of syndrome       no output change, 3.9
               register (1, 3)
top    109     ``drain`` set to 1 instead of 0 on entering CHECK_DRAIN   no output change, 3.10
=====  ======  ========================================================  ===================================

3. Arguments
============

Each argument holds for every input sequence that the Interface
specification allows, starting from a reset of the minimum length with
the clocks running.

3.1 Inverted write clock of one edge-store macro
------------------------------------------------

Every input of port B comes straight from a flop clocked on the rising
edge, so at the falling edge inside cycle t the port already sees the
row, word and enables that the edge closing t would write. The word is
written half a cycle early, to the same row. Port A samples only at
rising edges, and a read of a row at the edge that writes it does not
occur, because the two ports never address the same row and every read
follows its write by at least 4 cycles or a drained phase. A core reset
that falls in the second half of a write cycle lets the mutant write a
word that the design drops. Every frame after a reset writes all 128
rows of bank 0 in its first variable phase and all rows of bank 1 in
each check phase before they are read, so that word is never read.

3.2 Slot enable without the valid
---------------------------------

The slot ``{fill_bank, in_position}`` is also loaded in idle cycles, from
the held inputs. The four edges of a check arrive in consecutive cycles
in position order, and ``fill_bank`` toggles with position 3. In an idle
cycle after a check stored in bank b, only slot (not b, 3) is reloaded.
Bank (not b) was last read in the four cycles before, and its next check
writes edge 3 into that slot one cycle before the output of its edge 0
is selected. Bank b is not touched. After a reset ``fill_bank`` is 0 and
the first check fills bank 0 from position 0, so the reloads before it
hit slots that are written before use. Mutants 90 and 104 are drawn on
the same expression.

3.3 Valid flops without reset
-----------------------------

The flop still loads its input at every edge, and that input is a valid
flop that the reset clears (``capture_valid`` for 92, ``issue_valid`` for
13). The minimum reset of 160 ns holds 21 edges of ``clk_core``, so the
flop is 0 from the first edge in reset, as in the design. Before that
edge its loads are held in reset themselves, and the only difference is
a load of a data stage without reset, which is overwritten by the next
valid edge before it is used.

3.4 Read enable stuck at 1
--------------------------

The edge store reads and captures every cycle at the held row. The check
path takes the captured word only in the cycles marked by its own valid
pipeline, which follow real reads, and gets the same word. ``rd_data``
changes only in cycles that do not follow a read by exactly 4 cycles,
where the Interface specification leaves it undefined and the top does
not sample it. Reads do not change the macro's contents.

3.5 Write enable stuck at 1
---------------------------

Port B writes in every cycle. Its row and word registers load only when
a real write is requested, so every extra write puts the last word back
into its own row and leaves the array as it was. A read of that row in
the same cycle returns the same word. Before the first real write after
power-up the registers hold their start value, which is written into
one row, and that row is rewritten before it is read, as in 3.1.

3.6 Port of slice 2
-------------------

Only the last test of ``port_of_slice(2, pair)`` is mutated, the one for
side 1 and row 1, which becomes ``COLUMN_ROW[2(pair | 2) + 1][1] == 2``.
The upper rows of columns 1, 3, 5 and 7 are 3, 3, 2 and 3. For pair 0
the test becomes true and the port turns from 2 into 3, for pair 1 it
stays false, and pairs 2 and 3 are unchanged. The port is used only as
``odd = port >= 2``, which is 1 for both 2 and 3, so the registered
``odd`` of bank 2 is the same in every cycle.

3.7 Inverted clock of one hard-decision entry
---------------------------------------------

The entry of symbols 219 and 251 captures at the falling edge inside the
cycle in which its enable is high, instead of at the edge closing it.
The enable and the decisions come from core flops, so both edges take
the same values. The output unit reads the buffer only while it holds a
frame, and the core writes it only while req is low and its copies of
ack and done are low, so no read falls in that half cycle. A core reset
in the second half of a write cycle lets the mutant keep a decision that
the design drops. The reset clears req, and the next frame rewrites all
128 entries in its second variable phase before req rises.

3.8 Iteration limit taken a cycle early
---------------------------------------

``limit`` takes ``frame_limit[decode_buffer]`` in every idle cycle except
the one that starts a frame, so a frame gets the value of the cycle
before. The value differs only if a frame starts in the first idle
cycle or the limit of the decode buffer changes in the cycle before the
start. The idle state is entered from a reset, which also clears both
buffer-full flags, or from FINISH. The input unit takes beat 254 of a
frame only when the other buffer is not full, so the next buffer cannot
be full before the frame in decode releases its buffer at FINISH, and
the first idle cycle never starts a frame. The limit of a buffer is
written at symbol 0 of the frame entering it, at least 255 beats before
that buffer is full.

3.9 Syndrome register (1, 3) updated without a valid
----------------------------------------------------

The register also takes ``h * x`` in cycles in which ``check`` is 3 but no
update is due, which happens in the first variable phase of a frame and
while the check phase walks the schedule counter. The syndrome is
cleared at every variable start and read only at the end of a variable
phase after iteration 1 or later, for the stop decision and the status.
Between the last update of such a phase and that read, the held item is
pair 0, index 0, whose check in slice 1 is (0 - 31) mod 32 = 1. Every
extra update therefore falls between a read and the next clear.

3.10 Check drain counted from 1
-------------------------------

``drain`` only gates the start of the variable phase, through
``drain >= 5`` together with a low registered ``chk_busy``. The mutant
reaches 5 in the fourth cycle of the drain instead of the fifth. The
last check command reaches the slice ports in the second drain cycle and
holds ``chk_busy`` high for 19 cycles from two cycles later, so the
registered copy is still high and the phase starts in the same cycle.
From then on ``drain`` stays at 5 in both.

4. Counts
=========

The counts before and after are given in the following table. The
counts before are those of section 1, and the folder is that of the new
run. The draw is the same in both, because no RTL was edited.

=====  =======  ================================  =====================  =====================
Level  Draw     Run folder                        Before                 After
=====  =======  ================================  =====================  =====================
slice  all      build/mutant_dev/slice            28 of 30 (93.3%)       29 of 30 (96.7%)
slice  control  build/mutant_dev/slice            15 of 20 (75.0%)       15 of 20 (75.0%)
top    all      build/mutant_dev/top              26 of 30 (86.7%)       27 of 30 (90.0%)
top    control  build/mutant_dev/top              17 of 20 (85.0%)       17 of 20 (85.0%)
=====  =======  ================================  =====================  =====================

The lock, design, bench and coverage checks pass on both levels with the
new tests (folders build/mutant_dev/bench_slice and
build/mutant_dev/bench_top), with line coverage of 100% and branch
coverage of 99.4% (slice) and 99.6% (top) as before. The bench's own
simulation time was 12.9 s at the slice and 12.3 s at the top, and the
tied run went from 0.26 s to 0.39 s. Without the extra bench, which is
what binds at a release, the slice's all draw is 28 of 30 (93.3%).

5. The chk_busy window
======================

The slice bench also has a run test=busy_window, which checks
``chk_busy`` exactly against the slice port latency table of the
Interface specification. This miss is resolved by correcting the
specifications to the RTL. Against that table as it stood, with
``chk_busy`` high in cycles t+2 to t+21 and the result written at the
edge closing t+21, the run failed:

.. code-block:: text

   BENCH FAIL: chk_busy 0 in cycle 106, expected 1 (time 775.425 ns, cycle 105)

The RTL writes the result at the edge closing t+20 and drops ``chk_busy``
after t+20. Its read-to-write latency is 18 cycles, where the slice
pipeline table of the Decoder specification gave 19, because the read
permutation and log to linear share one cycle in the RTL. A simulation
of the slice with a monitor on the edge store showed the read at the
edge closing t+2 and the write at the edge closing t+20 for every check.
The RTL is frozen, meets the latency limit of 20 cycles and passes every
bench run, so the specifications were wrong and were corrected to it.
The slice pipeline table, the latency and the throughput figures of the
Decoder specification now follow from 18 cycles (a check phase of 152
cycles and 3,093 cycles for a frame of ten iterations, against 3,100
measured by run test=workload), and the slice port latency table of the
Interface specification gives a window of t+2 to t+20 and the write at
the edge closing t+20.

Both slice runs now hold ``chk_busy`` to that window exactly. The run
busy_window also writes the row of the first command exactly 4 cycles
ahead of it, reads one row a cycle from the cycle after ``chk_busy``
falls, and repeats a round of random messages after a uniform one, so
that a late write or a shifted read shows as a changed row. It is listed
with test=ports in the extra bench of the slice, so the coverage and
mutant checks run it. Run in the simulator on copies of the bench with
one wrong expectation each, it failed every time:

=============================  =============================================================
Wrong expectation              First failure
=============================  =============================================================
``chk_busy`` to t+21           ``chk_busy 0 in cycle 105, expected 1``
``chk_busy`` from t+3          ``chk_busy 1 in cycle 70, expected 0``
``rd_data`` at t+3             ``result of row 32 is 1020c40820..., expected 2802412c23...``
``rd_data`` at t+5             ``result of row 32 is 2802412c23..., expected 1020c40820...``
random results after uniform   ``result of row 32 is 0000000000..., expected 2802412c23...``
=============================  =============================================================

Under Verilator, which the sign-off uses, the bench passes both runs and
the copy that expects t+21 fails in the same way. A configuration whose
extra bench is that copy fails the sign-off's coverage check (folder
build/spec_dev/wrong_coverage):

.. code-block:: text

   error run: run test=busy_window of nbldpc_slice_tb does not pass: BENCH FAIL:
   chk_busy 0 in cycle 105, expected 1 (time 768.075 ns, cycle 104)

The copies and their logs are in build/spec_dev/wrong. With both runs in
the extra bench, the lock, design, bench and coverage checks pass on both
levels (folders build/spec_dev/bench_slice and build/spec_dev/bench_top,
frame time 3,100 cycles), and the slice's mutant check gives the counts of
section 4, 29 of 30 and 15 of 20, with the same survivors (folder
build/spec_dev/mutants_slice).

6. Open items
=============

The arguments of section 3 were checked by hand against the RTL and the
mutated netlists, not by a formal tool. The extra bench does not count
at a release, so at a release survivor 12 of the slice is back.
