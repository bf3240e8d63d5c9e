################################
Waterline-NBLDPC design review
################################

.. sectnum::

======
Method
======

The architecture plan was reviewed before any design work by readers who had no part in it and were
given only the requirements and the plan. They worked concrete cases through it step by step: area
and pin counts against the floorplan, timing budgets across the slice boundary and the corners, the
clock and power plans, and the design's own hazards at resets, clock crossings and stream boundaries.
They recomputed its budgets and reported only faults that they could show with a failing case. Rows
R1 to R9 are the result after duplicates were merged. A second reading of the plan gave rows R10 and
R11. The plan was fixed for every row, and the specification describes the fixed design. The plan's
section on spare cells and metal-only changes, added for release 1.2, was read in the same way and
gave rows S1 to S5, its section on the first metal-only change, added for release 1.3, gave rows
E1 to E5, and its section on area recovery of the slice on a new base, planned as release 2.0, gave
rows A1 to A6. The breakdown and the trials that row A1 asks for found the target out of reach, and
the plan's own rule (row A6) then kept release 1.3, so rows A2, A4 and A5 are covered by release
1.3's runs and the trials alone. The plan's section on a new base at 46% utilization of the final
database, which replaced it as release 2.0, gave rows B1 to B5, and its section on a 150 MHz speed
grade on a new base, planned as release 3.0, gave rows G1 to G5.

The budgets that were recomputed and found within their limits are the row degrees of the base
matrix, the two-bank edge store, the free cycles of the channel store, the four syndrome updates per
cycle, the SRAM read path, the pin counts on every edge, the slice outline, the north band, the IR
shares and the scan capacity.

========
Findings
========

The following table lists every finding with the test or run that covers it. The runs named s02
and s04 are the whole sign-off runs recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Early stop on and an error-free frame. VP0 gives a zero syndrome, decoding stops after 0
       iterations, and the hard-decision buffer, which VP0 does not write, goes out with the previous
       frame's decisions (unknown for the first frame after reset).
     - high
     - VP0 is never tested for early stop, so at least one iteration runs.
     - test=clean
   * - R2
     - A permuted message with metric 0 on two values and 63 elsewhere has eight transformed entries
       that are exactly zero. A combiner that forms each output as the total less the edge's own with
       a clamped logarithm gives a wrong message to the zero edge or to the other three.
     - high
     - The combiner forms each output from the other three edges directly, with zero flags.
     - test=tied
   * - R3
     - The demodulator runs on the core clock divided by two and holds each beat for two core cycles.
       A handshake at the full core rate takes each beat twice, or loses beats when ``in_ready``
       changes on the other edge.
     - high
     - New port ``in_phase``. Transfers and changes of ``in_ready`` happen only at demodulator edges,
       and timing stays single-cycle on ``clk_core``.
     - test=stalls (seeds 1 and 2)
   * - R4
     - ``out_ready`` held low in mid-frame N, then a core reset of minimum length. The core's
       handshake resets to buffer free, frame M overwrites words 5 to 31 of N, and the late
       acknowledge of N is taken for M, which is never sent.
     - high
     - The output unit holds ack until the last word is accepted, the core's copy of ack resets to
       busy, and the buffer and status register are not reset.
     - test=handoff_reset, test=both_resets and test=framer_reset, with status bit 7 set in the frame
       being sent since release 1.3
   * - R5
     - A core reset at beat 100 while the source keeps sending. The block counts beats 100 to 255 as
       a new frame, and every later frame is 100 beats off.
     - high
     - Every configuration packet is a frame boundary, and after a core reset metric beats are dropped
       until the first configuration packet.
     - test=core_reset
   * - R6
     - Registering every slice port makes the slice reset two cycles late and synchronous, carries
       shifted data into the slice reset in scan mode and delays ``scan_en`` by two shift cycles.
     - medium
     - Only the chk\_, rd\_ and wr\_ ports are registered. Clock, reset and scan pass straight, the
       raw reset reaches each slice's own synchronizer, and the top waits 8 cycles after its release
       before it commands the slices.
     - scan shift simulation through all 30 chains of the final netlists (make final-scan-sim),
       test=both_resets
   * - R7
     - At LANES = 8 the fourth edge reaches the combiner three cycles later, each transform spans both
       halves and the minimum waits for the second half, about 26 cycles against the limit of 20. The
       plan's frame time at LANES = 8 also disagreed with its own check-phase length.
     - high at LANES = 8
     - Stage tables for both LANES values. LANES = 8 takes 26 cycles and is not used. The frame budget
       at LANES = 8 is 4,122 + 10 D cycles.
     - slice latency assertion, test=workload
   * - R8
     - The top's boundary registers balanced to the slice clock pins clock about 1.3 ns (slow) before
       the slice's internal registers, so 132 inputs per slice miss hold by about 0.7 ns.
     - medium
     - The top's clock tree balances its boundary registers to the slices' internal register latency
       from the slices' timing views.
     - flat timing of the top with the routed slices at every corner (make flat-timing)
   * - R9
     - The SRAM slow views need about 1.0 ns of hold on data and 0.85 ns on address, so a launch flop at
       the pins misses hold by about 0.6 ns at the slow corner, on 156 pins per slice and 236 at the
       top.
     - medium
     - Hold is repaired at the slow and the fast corner, or the macro clocks are delayed within the
       read path's margin. The SRAM channels are sized for the delay cells.
     - sign-off hold at the slow and fast corners of both levels, runs s02 and s04
   * - R10
     - A framer reset in mid-frame clears the acknowledge. If the core frees the buffer when the
       acknowledge falls, the next frame overwrites frame N, which must be sent again.
     - medium to high
     - A separate done signal is raised only after the last word. The core holds req and the buffer
       until it sees done. The reset values of req, ack, done and the core's copies, and the moment
       req falls, are specified.
     - test=framer_reset
   * - R11
     - The plan's checks on the code (rank 128, no 4-cycle) accept tables with a weight-3 codeword,
       for example columns 0, 2 and 5 with zero shifts and coefficient 1. Two bad symbols can then
       give a wrong frame with a zero syndrome.
     - high
     - Coefficients per edge, and a search for low-weight codewords in the model that proves the
       minimum distance before the tables are frozen.
     - ``model/test_model.py``, ``model/gen_code.py``
   * - S1
     - Spare flops with their clock pins tied low are registers that no clock reaches. The placed-layout
       check of unclocked register pins and sign-off's constrained check then fail at both levels.
     - high
     - Spare flops are sinks of the clock tree on leaf nets of the core clock. The clusters are held by
       fixed placement, because dont_touch on a flop stops the tree builder.
     - placed-layout constraint check of both levels (make slice-place, make top-place), sign-off's
       constrained, clocks and slack checks in runs s26 and s27, own spare check (make slice-spares,
       make top-spares)
   * - S2
     - A later change that hangs a spare flop on a full leaf makes nine sinks against the fanout limit
       of 8, and a spare clock gate on a trunk needs a double-width landing that a metal-only change
       cannot make room for.
     - high
     - Spare flops are tree sinks from the start. The cluster holds no clock gate, and an enable is
       made with the spare MUX2 as a hold multiplexer.
     - sign-off's electrical check and the clock-layer reports of both levels in the release 1.2 build,
       and the spare maps, which list no clock gate (run e01)
   * - S3
     - Clusters placed before the clock tree make a new tree, landing, repair and fill, so no release
       1.1 figure carries over, and the landing sites do not exist yet when the clusters are placed.
     - high
     - Release 1.2 is a new layout and is signed off in full. The landing step takes the spares as
       fixed obstacles, and a trunk fault against a macro is routed again around a temporary
       obstruction.
     - landing logs of both passes and the clock-layer reports (run e01), whole sign-off of both levels
       in runs s26 to s29
   * - S4
     - A metal-only change in a slice changes its timing views, on which the top's synthesis and
       placement depend, so make rebuilds the top and its base layers change.
     - high
     - A changed slice enters the top by an ECO on the top's released database, with its base layers
       held, and never by a rebuild of the top.
     - the integration notes (section on metal-only changes); the later metal-only change, with
       sign-off's frozen check holding the base layers, is not made in release 1.2
   * - S5
     - The project's floorplan and scan checks require every flop with a scan pin to be on a chain, so
       the unchained spare flops fail them at every landing and in make signoff.
     - medium
     - Those checks leave out instances named spare_*, with the reason beside the rule.
     - floorplan checks of both levels (make slice-check, make top-check) and the failing floorplan case,
       which holds an unchained flop beside a spare one (make check-floorplan-fails)
   * - E1
     - The top's netlist stage is stamped on the content of the top's RTL, so a change of the RTL
       makes make synthesize, place and route the top again. The base layers change, and there is
       nothing committed to compare a rebuilt base with.
     - high
     - rtl/ holds the changed function. The top's layout is built from release 1.2's copies of the
       three changed files (base/release12), at 8 threads, and the digests of release 1.2's final
       DEFs are committed. The base check fails when a rebuilt DEF differs.
     - make base-check in the release 1.3 build (run e03) and its failing case, a DEF with one cell
       moved (make base-check-fails)
   * - E2
     - An edit stage that ends with detailed routing and the landing step routes clock trunks again,
       moves clock cells (13 top cells moved in release 1.2), and with the ECO's repair, diodes and
       fill adds cells, so the frozen base_layers and layers checks fail.
     - high
     - One stage: from the final DEF, every untouched net held as special wiring, only the touched
       nets routed and spliced back, and every other entry checked unchanged. No landing move,
       repair, diode or fill. The clock-layer report and the trunk check run as checks only.
     - sign-off's frozen check (base layers, clock tree, pins, pin order, outline, Via3 to TopMetal2)
       and the clock-layer report on the changed top (runs e03 and s31)
   * - E3
     - The new registers lie on both sides of the channel-store SRAM row, where Metal1 to Metal4 are
       blocked, so a new net crosses in a crowded 30 um gap. A detour from a drive-1 flop broke the
       slew limit before (run t04), and a metal-only change cannot move cells to mend it. A long
       single-layer net into a small gate also risks the antenna rule.
     - high
     - Spares chosen near their sources and loads, one crossing where the logic allows, a spare
       buf_4 on a long net, Metal4 only at a listed crossing, antenna by layer changes only. In the
       layout every source, load and spare lies south of the row, and status bit 7 was already a
       register of the base that reaches the output unit, so no new net crosses the row.
     - sign-off's electrical, antenna and routing checks and the strict antenna deck on the changed
       top, and the mask list (run e03)
   * - E4
     - The spare check fails on every used spare (output loaded, input off its tie), and a crossing
       entry that names the status register matches nothing for a status bit held in a spare flop.
     - high
     - The edit stage writes a list of used spares. The spare check checks every spare's place and
       the ties and open outputs of the unused ones, and the spare map marks the used ones. Status
       bit 7 stays in the status register of the base, which the crossing entry names.
     - make top-spares and its failing case (make spares-used-fails), the hand-off spare map, and
       sign-off's crossings check on the changed top (run s31)
   * - E5
     - Wiring every new flop's reset to the core reset breaks the status word held unreset (row R4).
       Equivalence fails on the reset, and a status word sent again after a framer reset loses bit 7.
     - medium
     - Each used flop takes its register's reset: the pending flag and the sequencer copy on the core
       reset, the per-buffer copies on their cluster's tie-high. Status bit 7 is the base's unreset
       register.
     - sign-off's equiv and rtl checks on the changed top (run s31), and the bench's reset cases of
       row R4 with bit 7 set (test=handoff_reset, test=both_resets, test=framer_reset)
   * - A1
     - The first target, 10% less slice cell area, was out of reach of the listed candidates. The
       pipeline registers have no reset and the kit has no smaller scan flop, a total-less-own
       combiner saves at most about 210 flops, merging a transform register into the next stage
       fails setup, and a tree under the fanout limit of 8 still needs about 640 buffers.
     - high
     - Target set at 5% of the slice's die area, reset removal dropped, the levers named, and the
       breakdown taken first and checked against the target before any layout work.
     - run a01: area by unit and kind at synthesis, placement and the final database, the
       candidates, and three placed attempts. The best projects a die 1.1% smaller, against the
       5% target.
   * - A2
     - Delaying the SRAM clocks within the read slack makes the hold miss at the macro inputs
       larger, so it costs delay cells instead of saving them.
     - medium
     - Hold at the macro inputs is met with delay cells, or by clocking the macros earlier within
       the setup slack of the flop-to-macro paths, never later.
     - sign-off's hold at the slow corner on the SRAM inputs and the read-capture setup in release
       1.3 (run s34), and the hold-cell count of run a01 (426 cells, 2,870 um^2 at the SRAM inputs
       in release 1.3). No macro clock was moved.
   * - A3
     - The target counted the final database's cell area, but the outline came from the
       synthesized area times a fixed allowance and utilization was measured at placement, so
       clock, hold and tie savings would meet the figure without shrinking the die.
     - medium
     - The target is the die area, with the outline derived from the measured area of the final
       database at 46% utilization, spares included.
     - run a01: the floorplan check on release 1.3's final database reads 48.7%, and each
       attempt's die is derived from its final area at 46%.
   * - A4
     - At a release only the locked bench and the project's extra benches count, and the slice
       stands one mutant above its control bar. Moved registers bring new draws, and the locked
       files cannot gain a test.
     - medium
     - Each candidate's mutant draw is run at the release bars before it is kept, and a survivor
       gets a test in a bench file of the project's own.
     - run a01: the combiner's draw kept 28 of 30 and 16 of 20 control mutants by the design's own
       bench (bars 26 and 14), with no survivor in the combiner. The release form of the draw with
       ``--only`` is refused by the sign-off command, so the figures come from the draw's own-bench
       count.
   * - A5
     - The slice's layout reads only its functional constraints, which hold scan_mode low, so the
       shift-mode path from rst_core_n through the synchronizer bypass is never timed during layout,
       and a new base moves every cell with nothing holding it.
     - medium
     - The slice's layout constraints hold the same 4.95 ns bound on the bypass path.
     - not applied, because no new base was built (run a01). Release 1.3's layout is unchanged, and
       the path is covered by sign-off's shift-mode recovery slack of the slice against the 4.95 ns
       share (+0.193 ns) and the top's flat timing in shift mode (run s34). Attempts 2 and 3 of run
       a01 were placed with the bound.
   * - A6
     - The fallback released any closing layout smaller than release 1.3, which could spend a
       signed-off base with its spares and metal-only path for a die well under 1% smaller.
     - medium
     - A missed target is released only with at least 3% less die and SIGNOFF PASS at both levels,
       and the new base starts only when a placed trial projects the target. Otherwise release 1.3
       stays.
     - run a01: the best of three attempts projects 1.1% less die, so the new base was not started
       and release 1.3 stays the signed-off release.
   * - B1
     - The measure took the macros and their halos off the core, but the floorplan check takes off
       the macros' own area only and leaves antenna cells out. With 10 um halos taken off as well,
       the routed attempt of run a01 reads 47.3% at release 1.3's die, and 46% would need a die
       2.2% larger, past the die-area goal.
     - high
     - The measure is the floorplan check's as it stands: placed standard cells with spares, ties
       and repair cells, without fill, decap, tap and antenna cells, over the core less the
       macros' own area, with no halo.
     - make slice-check-final on the release build's final DEF, and its failing case (make
       floorplan-bands-fails), in run a02
   * - B2
     - The outline was to come from one routed trial on another outline, with resizing that the new
       flow drops, at four threads. A new outline gives a new placement, tree and repair, and the
       spread of 7,000 um2 from seed to seed exceeds half the band of one point.
     - medium
     - The outline is fixed only after the release netlist and flow, at a pinned seed and thread
       count, were routed on it and read inside the band; otherwise it is derived and routed again.
       The release build repeats that layout.
     - the trial's and the release build's final areas, compared in run a02
   * - B3
     - CI checks the placed DEF. Without the placement repair the final area is about 3.2% above the
       placed one, so an outline at 45.5% on the final database reads 44.1% at placement, and one
       band of 45.5 to 46.5% would fail every landing.
     - medium
     - Two bands side by side with their reason: 45.5 to 46.5% on the final DEF, and a placement
       band derived from the measured growth for CI.
     - make slice-check in make ci (placement band), make slice-check-final in make signoff (final
       band), and make floorplan-bands-fails, which shows each band failing
   * - B4
     - A survivor was to get a test in a new bench file, but an extra bench does not count at a
       release, and the combiner's draw of run a01 counted the extra bench. The top's draw was not
       run on the new combiner.
     - medium
     - The draw runs at both levels by the locked main bench alone before the combiner is kept. A
       survivor is answered by a test that counts at a release, such as an assertion of the
       combiner's invariant in the RTL, never by a change of the logic or the draw.
     - the draws of both levels without extra benches, and the release runs (run a02)
   * - B5
     - The fallback called release 1.3 signed off while its final database fails the measure of the
       new plan (48.7%), and the README's targets table showed only the placed 46.9%.
     - medium
     - The README's targets table lists release 1.3's final-database utilization as a missed target
       beside the placed figure.
     - the README's targets table, from the floorplan check on release 1.3's final DEF (run a01)
   * - G1
     - An edge SRAM's read access at the aged slow corner with 5% late derate is 5.95 to 6.04 ns at
       clock slews of 0.2 to 0.5 ns, which leaves +0.06 to +0.15 ns at 6.666 ns before clock derate,
       wire and a late SRAM clock. Earlier layouts' read paths would miss by 0.2 to 0.5 ns. The
       enables' setup (A_MEN, B_WEN) is up to about 0.97 ns, not negative.
     - high
     - Each SRAM read port is clocked ahead of its capture registers by a stated advance of about
       0.5 ns, set in the clock-tree step, and each SRAM's offset and read-capture slack is measured
       on every final database.
     - the first measurement (run g01: release 2.0's layouts at 6.666 ns, read slack -0.07 to
       -0.23 ns in the slice with the SRAMs 0.10 to 0.13 ns late), and make slice-macro-clock in
       make signoff with its failing case make macro-clock-fails
   * - G2
     - The four channel-store SRAMs at the top have the same access time, and their read path had
       only +0.670 ns at 7.35 ns with ideal clocks. Each is single-port, so its one clock also times
       the input unit's writes.
     - high
     - The channel-store SRAMs get the same advance, bounded by the input unit's write paths as well
       as by the read path.
     - run g01 (read slack -0.17 to +0.12 ns with the SRAMs 0.31 to 0.44 ns late) and make
       top-macro-clock, whose table gives the input and enable slack of each port
   * - G3
     - The grade's maximum delay of 6.666 ns fails the shift constraints, which bound the resets by
       the core period of 7.35 ns, and a lower bound breaks the split of 2.4 ns in the top and
       4.95 ns in the slice.
     - medium
     - One bound of 6.666 ns at both grades, with the shift-mode core reset split 2.0 ns in the top
       and 4.6 ns in the slice, in the top's layout constraints and the slice's shift, layout and
       hand-off constraints.
     - the sdc and timing checks of all four configurations, and flat timing in shift mode
   * - G4
     - The fallback could release a base with 1 ps more slack than release 2.0 on a die 1.6% larger
       with the grade's configurations failing, and the grade's configurations stand on main even
       where release 2.0 stays.
     - medium
     - A fallback release meets every mission target with SIGNOFF PASS, closes setup at 7.0 ns or
       less at both levels and keeps the die no larger than release 2.0's. Every failing item of
       the grade's configurations stands in the pending list with its figure.
     - the README and signoff/pending, from the runs of the four configurations
   * - G5
     - The rate goal is computed from the fixed period and the bench's 3,100 cycles, so it reads
       49.55 Mb/s on any layout.
     - low
     - The limit's comment says that the rate holds only with setup met at 6.666 ns, and where the
       grade is missed the README gives the rate at the period reached.
     - the setup check of the grade's configurations, and the README
