# Waterline-NBLDPC decoder block

Waterline-NBLDPC is a GF(16) nonbinary LDPC decoder core for the telemetry receiver of a relay
satellite, built on IHP SG13G2 at 136 MHz (7.35 ns) and timed at an aged slow corner for a 15-year
mission. It decodes a quasi-cyclic rate-1/2 code of 256 symbols (1,024 bits) with a flooding
schedule. Four hardened check-node slices (`nbldpc_slice`, three two-port 256 x 32 SRAMs each)
stand in a row along the south side of the top (`nbldpc_top`), which holds the variable-node unit,
the crossbar, the channel store (four single-port 256 x 48 SRAMs) and the stream interfaces. A frame
of ten iterations takes 3,100 core cycles, which is 44.9 Mb/s coded.

**Release 1.3** is commit e96b504, built from a clean checkout by `make signoff` and `make handoff`, with SIGNOFF PASS at both levels in the whole runs s34 and s35 and the release runs s36 and s37, the top's frozen check against release 1.2 included, every own check passing (33 of 33 steps), the base rebuilt and proved equal to release 1.2's final DEFs, and the mask list in the top's hand-off (record runs/s34_release13.rst). It adds bit 7 of the status word, frame lost, to the top by a change of the metal and via masks alone on the base layers of release 1.2; the change request for that bit is the reason that the frozen RTL changed (record runs/e03_frame_lost.rst). It meets the three exit criteria and is signed off. Its layouts are those of runs s30 and s31, whose figures runs/signoff.csv holds. The commits after e96b504 change no layout: they add documents, run records, the integration figures, the slice's area breakdown (`make slice-area`) and a failing case of the top's floorplan check.

**Release 2.0 is in progress on main.** Main is being changed for release 2.0, a new base of both levels whose slice is finished at 46% of its core less macros, measured on the final database, on a die no larger than release 1.3's. Until release 2.0 is recorded, release 1.3 (commit e96b504) stays the signed-off release, and the figures below are its own. The area study for the first form of release 2.0 (run a01, runs/a01_area_breakdown.rst) found release 1.3's final database at 48.7% of its core less macros and a die target of 5% less out of reach: its best attempt reaches about 559,000 um2 of cells, a die about 1.1% smaller, so the 5% target stays listed as missed with that figure.

**Release 1.2** is commit cec5a17, built from a clean checkout by `make signoff` and `make handoff`, with SIGNOFF PASS at both levels in the whole runs s26 and s27 and the release runs s28 and s29, every own check passing, the clock-layer reports and the spare checks of both levels included, and the spare map of each level in the hand-off (record runs/s26_release12.rst). It meets the three exit criteria and is signed off. Its layouts are those of runs s23 and s25, whose figures runs/signoff.csv holds (record runs/e01_spare_cells.rst). The commits after cec5a17 change only documents, run records and the integration figures.

**Release 1.1** is commit 8f49ff4 (runs s19 to s22, record runs/s19_release11.rst), with the layouts of commit 855be59 (s15 to s18, record runs/s15_release11.rst).

**Release 1.0** is commit 1852df3 (runs s10 to s14, record runs/s10_release.rst). It left exit criterion 2 open: 2 trunk nets of the slice and 2 of the top kept the router's metal at a pin.

Between releases 1.2 and 1.3 (run e03): status bit 7 is 1 in the status word of the first frame after a configuration packet discarded a partly received frame. The top's base is still built from release 1.2's RTL (base/release12) and checked against the digests of release 1.2's final DEFs, and one scripted stage rewires 17 spare cells of two clusters (4 flops, 4 NAND2, 2 AOI21, 2 OAI21, 2 MUX2, XOR2, XNOR2 and a drive-4 buffer) and the base's status register bit, routing only the 43 touched nets (70 um of Metal1, 2,024 um of Metal2, 1,652 um of Metal3). The masks Metal1, Via1, Metal2, Via2 and Metal3 change; every base layer and every mask from Via3 up is unchanged, and sign-off's frozen check holds them. The four used spare flops join two chains (957 to 959 flops). Setup slack of the top moved from +0.132 to +0.130 ns and slow-corner hold from +0.261 to +0.259 ns; fast-corner hold (+0.094 ns), IR drop, power and the clock-layer report are unchanged. The slice's sign-off now bounds its share of the shift-mode core reset by the 4.95 ns that the top leaves it, which its layout meets with +0.193 ns.

Between releases 1.1 and 1.2 (runs e01 and e02): both levels carry spare cells in their base layers, in clusters of 19 (two scan flops on the core clock tree, NAND2, NOR2, inverters, XOR2, XNOR2, MUX2, AOI21, OAI21, a drive-4 buffer and tie cells) on a regular grid: 36 clusters, 684 cells and 10,190 um2 in the slice, where the placed utilization rose from 46.1% to 46.9%, and 43 clusters, 817 cells and 12,171 um2 in the top's north band. Every row position lies within 140.6 um (slice) and 193.6 um (top) of a cluster. The landing step routes a trunk fault against a macro again around a temporary obstruction, and its first pass now settles every trunk at both levels. The top's layout constraints bound its share of the shift-mode core reset into the slices. Setup slack moved from +0.159 to +0.286 ns in the slice and from +0.144 to +0.132 ns at the top, fast-corner hold from +0.096 to +0.100 ns and from +0.101 to +0.094 ns, flat hold from +0.076 to +0.056 ns, and power from 38.9 to 39.2 mW and from 199.5 to 201.9 mW.

Between releases 1.0 and 1.1 (run c03): clock cells whose landing was blocked are moved to free landings after routing (7 cells of the slice, 26 moves of 1.4 to 24.8 um; 3 cells of the top, 7 moves of 1.4 um), and setup and hold are repaired on the routed layout after the moves (650 new or changed cells in the slice, 188 at the top). All trunk nets now meet the clock-layer rule (259 in the slice, 506 at the top). Setup slack fell from +0.272 to +0.159 ns in the slice and from +0.319 to +0.144 ns at the top; fast-corner hold rose from +0.013 to +0.096 ns in the slice and from +0.053 to +0.101 ns at the top. The slice has 475 more placed cells (37,469) and 0.3% more wire.

![Routed top with the four slices](doc/images/nbldpc_top.png)

The used spares and the new wiring of release 1.3 are drawn in doc/images/metal_change_nbldpc_top.png.

The specification is doc/spec.rst, the ports and protocols are in doc/interface.rst, the review
of the plan is doc/design_review.rst, and the datasheet for chip integration is
doc/integration.rst. The RTL is frozen: an RTL change needs a reason from a report, a review, a
failing test or a change request, and it reaches the top by a metal-only change on the base layers
of release 1.2 (doc/integration.rst, section 12).

## Targets and results

The table gives each target with the figure measured at each level. Every figure comes from the release build of commit e96b504: the whole sign-off runs s34 (slice) and s35 (top) of `make signoff` from a clean checkout, and, in the rows marked "own", the project's own checks that the same `make signoff` ran on those layouts. The runs are recorded in runs/ (records s34_release13 and e03).

| Target | Limit | Slice | Top | Source |
|---|---|---|---|---|
| Setup slack, aged slow corner, func | >= 0 ns | +0.286 ns | +0.130 ns | sign-off |
| Recovery slack of the shift-mode core reset, aged slow corner | >= 0 ns | +0.193 ns (4.95 ns share) | +1.258 ns | sign-off |
| Hold slack, slow / fast corner | >= 0 ns | +0.268 / +0.100 ns | +0.259 / +0.094 ns | sign-off |
| Flat timing, top with the routed slices | >= 0 ns | n/a | setup +0.131 ns, hold +0.056 ns (worst of both modes and three corners; every routed net annotated) | own, flat-timing |
| Clock skew across the slice boundary | <= 0.5 ns from the mean | n/a | worst 0.160 ns from the mean (aged slow corner) | own, clock-skew |
| Clock-tree pin slew, slow corner | <= 0.5 ns | 0.274 ns | 0.385 ns | own, clock-slew |
| Clock nets above the leaves on their layers at double width | no exception | met: 253 of 253 nets (0.0 um narrow, 0.0 um off the layers) | met: 527 of 527 nets (0.0 um narrow, 0.0 um off the layers) | own, clock-layers |
| Static IR drop | 1.5% slice, 1.0% top, 2.5% summed | 0.044% | 0.583% | sign-off; own ir-sum: 0.625% summed |
| DRC, LVS, router violations | none | pass, pass, 0 | pass, pass, 0 | sign-off |
| Utilization, placed cells over core less macros | 46% | 46.9% placed, spares included; **missed** on the final database: 48.7% (600,042 um2 in 1,233,079 um2), because the outline was sized from the synthesized area and the tree, hold cells, ties and repair came after it | n/a | own, floorplan (final DEF, run a01) |
| Aspect ratio | 1.40 slice, 2.00 top | 1.399 | 2.000 | sign-off |
| Outline | goal | 1,051.52 x 1,470.86 um | 4,366.56 x 2,183.58 um | sign-off |
| Cells, synthesized (plan / ceiling) | 17,000 / 34,000 slice, 15,000 / 30,000 top | 31,102 | 21,153 own (changed RTL) | sign-off |
| Cells, placed (estimate about 83,000 in all) | | 37,519 | 33,185 own; 183,261 in all | sign-off |
| Scan chains, longest | 6 a level, <= 1,000 flops | 6 x 745 | 4 x 957, 2 x 959 | own, scan simulation |
| Sustained rate at ten iterations | >= 30 Mb/s | n/a | 44.9 Mb/s (3,100 cycles a frame) | bench run test=workload |
| Spare cells | about 1 to 2% of placed cells, every row position within 150 um (slice) or 200 um (top) of a cluster | 36 clusters, 684 cells (1.8%), farthest 140.6 um | 43 clusters, 817 cells (2.5%), 17 used, farthest 193.6 um | own, spares |
| Metal-only change of the top | base layers and masks from Via3 up unchanged | n/a | Metal1, Via1, Metal2, Via2, Metal3 changed; 0 cells added, removed, moved or resized; 43 nets rerouted | sign-off frozen; own, masks |
| Power on the workload | | 39.2 mW | 201.9 mW (161.0 mW of it in the SRAMs) | sign-off |

The placed count is sign-off's count of placed standard cells without fill, decap, tap cells and
macros, so it includes the clock tree, repair buffers, tie cells and spare cells; the top's own
33,185 and four slices of 37,519 make 183,261, 2.2 times the estimate. The slice is larger than the plan's estimate at the planned 16 lanes. The decoder
specification gives the breakdown (section 1) and why the lane count stays.

## Exit criteria

| Criterion | State |
|---|---|
| 1. Clean sign-off at both levels, aged library and tightened limits | met: SIGNOFF PASS at both levels (s34, s35; with --release s36, s37), the top's frozen check against release 1.2 included |
| 2. Every clock net above the leaf level on its permitted layers at double width, no exception | met: 253 of 253 slice nets and 527 of 527 top nets on Metal3 and Metal4 (slice) or Metal4 and Metal5 (top) at double width (run e01; the changed top's 527 of 527 in run s35) |
| 3. The sustained-workload run meets the coded rate | met: 44.9 Mb/s coded at ten iterations against 30 Mb/s (test=workload) |

## What is closed and what is open

Both levels end SIGNOFF PASS in the release build of release 1.3, the top's frozen check against
release 1.2's database included, and the own checks pass: the base check of both levels' rebuilt
final DEFs against release 1.2's digests, flat timing of the top with its slices in both modes at
three corners, with every routed driver and every one of the 948 boundary nets annotated, IR drop summed over the levels, clock skew across the boundary,
the clock-layer reports of both levels, clock slew, floorplan targets, the spare checks of both
levels with the used list, the mask list, scan shift of all 30 chains on the final netlists and the
four-state reset check, with the bad-input tests of the flat timing, annotation, skew, IR,
clock-layer, spare, used-spare, base and mask-list checks. signoff/pending is empty.

The decks that no release run holds were run on release 1.2's GDS: the kit's extra DRC rules
(`make decks-extra`) and a stricter antenna deck (`make antenna-strict`), with the results in
runs/s26_release12.rst. On release 1.3's top GDS, the strict antenna deck finds no ratio of 200 or
more (highest 199.4, as in release 1.2), and the extra DRC rules, run alone after the release, pass
862 rules with no marker in 121 min (run s38, record s34_release13).

What stays thin or open:

- Release 1.3's slice was sized from its synthesized area at placement, and its final database
  stands at 48.7% of the core less macros, a missed target of the floorplan. Release 2.0 sizes the
  outline from the routed final database. The 5% die target of the area recovery stays missed
  (run a01): the best attempt projects a die 1.1% smaller.

- The spares at the top are 2.5% of its own placed cells, above the plan's 1 to 2%, because the
  north band needs three lines of clusters to bring every row position within 200 um. All spare
  flops hang on the core clock; the framer domain has none.
- Release 1.3's metal-only change is the only one made so far, and it stayed south of the
  channel-store SRAM row, so no change has yet crossed the row on Metal4. The worst data slew of the
  top is now on the patch: 0.900 ns at spare_18_aoi0/A2 (limit 1.0 ns), where a NOR4 of the base
  drives 140 um of new wire. The edit stage reads the base from its DEF, so the changed database
  carries no dont_touch marks.
- The slice's hand-off shift SDC still bounds rst_core_n by the whole core period; only sign-off
  reads the 4.95 ns share, because a change of the slice's own SDC would rebuild its layout. It is
  listed for the next base release.
- The top's default mutant draw puts no mutant on the frame-lost logic, so `make mutants` adds a
  seeded draw (seed 28) that puts two there, both caught. Four mutants of the new logic made by
  hand survive as equivalent (record e03).
- The landing step does not judge the clock latency that a move adds. In release 1.1 such moves
  cost the slice 0.113 ns of setup (run e02); in release 1.2 they cost nothing measurable, but a
  later layout can lose slack that way again. The route closure step repairs only below 0.05 ns
  and reads up to 0.02 ns more slack than sign-off.
- The top's setup slack (+0.130 ns) follows its placement, which changes whenever the slice's
  timing view changes. A metal-only change keeps the placement, so a slice change now reaches the
  top by an ECO on its base instead.
- The landing step counts one jog shape in the slice and two at the top that it does not rewrite
  ("left" in its log); the clock-layer report finds no failing net at either level.

## Building and testing


The test command, which CI runs, is

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench, coverage and mutant
checks on both levels, synthesis and the slice's layout through placement with its floorplan and
early sign-off checks, the equivalence proof of the placed slice against the RTL, the four-state
reset check with its failing case, the top's early sign-off on its synthesized netlist, the
failing case of the integration figure generator, the failing case of the top's floorplan check (a
floorplan drawn for the slice stand-in), and the rebuild of both levels' final DEFs with their
check against release 1.2's digests and its failing case. The top's mutants run twice, with
the default draw and with a seeded one that reaches the frame-lost logic.

The decoder bench has twelve runs, and the slice also has a bench of its own (runs ports and
busy_window) that checks its port timing and its reset hold. test=workload is the sustained-workload
run: back-to-back frames at ten iterations with early stop off and both streams running, measured
after the first frame's fill. It gives the frame time of 3,100 core cycles (44.9 Mb/s coded) and
the activity for the power figures. The mutants that survive the benches are answered in run m01.

`make signoff` rebuilds every level to GDS, with the clock landing step after routing (which moves
clock cells whose landing is blocked and then repairs setup and hold on the routed layout) and the
top's ECO stage, checks the rebuilt base against the digests of release 1.2's final DEFs (`make
base-check`), makes the top's metal-only change on it (`make top-metal`, the patch in
eco/frame_lost/patch.tcl), runs the whole sign-off of both levels and then the project's own checks (flat timing,
IR drop across the levels, clock skew across the boundary, clock layers and clock slew, floorplan
targets, the spare checks, the mask list of the changed top against the base, scan shift simulation
of the final netlists, the four-state check and a comparison of this table with the runs). `make handoff` writes the hand-off views below and reads
each one back. `make spare-pictures` marks the spare clusters on the hand-off GDS.

`make slice-area` writes the slice's standard-cell area by kind and by unit at synthesis, placement
and the final database into build/nbldpc_slice/area/ (run a01).

`make decks-extra` and `make antenna-strict` run two decks that no release has run on the GDS,
and neither is part of `make ci`. `make decks-extra` runs the kit's extra DRC rules on both levels,
with the slice's usual configuration and signoff/nbldpc_top.extra.toml for the top, into
build/signoff/extra_slice and build/signoff/extra_top, and prints each run's verdict, time and
marker count. It fails where a report notes that the extra rules were not run. `make -j2
antenna-strict` runs a stricter copy of the kit's antenna deck, generated into build/decks/ by
scripts/antenna_strict.py, which counts a driver that only a higher metal joins as no diode and
sorts the nets by their Ant.b ratio into brackets from 25% to 110% of the limit of 200. It fails
where a net reaches 220 or any other antenna rule is broken, and `make antenna-strict-fails` shows
that a report with one such net fails.

A stage is redone when the content of one of its inputs changes, and a new date alone, such as a
fresh checkout or a `touch`, redoes nothing. The checksums are kept under build/LEVEL/stamps, and
touching a stamp redoes the stages that read it.

The project needs on the machine: the sign-off command `signoff`, whose SIGNOFF PASS is the only
sign-off, OpenROAD-flow-scripts with the ihp-sg13g2 platform, the IHP SG13G2 PDK in `$PDK_ROOT`,
Verilator, OpenROAD and KLayout, Python 3 with numpy, and the synthesis, layout, simulation and
equivalence tools that tools/README.rst names with their versions and steps. Build output goes to
build/.

## Hand-off

`make handoff` writes the hand-off views of both levels and reads each one back. The views are
written from each level's final database into build/nbldpc_slice/views/ and
build/nbldpc_top/views/, where the top flow takes the slice's, and are copied beside the GDS into
build/nbldpc_slice/handoff/ and build/nbldpc_top/handoff/. The table gives each file, with LEVEL
standing for nbldpc_slice or nbldpc_top.

| File under build/LEVEL/handoff/ | Contents | Read back by |
|---|---|---|
| LEVEL.gds | layout, with its SRAMs and, at the top, the slices | KLayout |
| LEVEL.lef | abstract | layout tool |
| LEVEL_aged_slow_1p08V_125C.lib, LEVEL_typ_1p20V_25C.lib, LEVEL_fast_1p32V_m40C.lib | timing view of each corner, each written in a session with that corner's libraries alone | timing tool |
| LEVEL.v | final netlist without fill, decap and tap cells | timing tool |
| LEVEL.pg.v | final netlist with supply pins | layout tool |
| LEVEL.spef | parasitics extracted from the final database | timing tool |
| LEVEL.func.sdc, LEVEL.shift.sdc | stand-alone constraints of each mode | timing tool |
| LEVEL.spares.tsv | spare map: instance, cell, lower-left corner in um, orientation and use of every spare cell | layout tool, against LEVEL.v and the used list |
| nbldpc_top.masks.tsv | mask list of the top's metal-only change: each GDS layer, base or metal, changed or not | GDS comparison with release 1.2's top |

The SDCs source no file. Their port budgets are numbers against the register clock pin at the
block's own mean clock arrival, and they set no driving cell (the block was closed with
sg13g2_buf_4 on every input). The grade script is grade/grade.py (`make grade` builds the aged
libraries and the clock routing rules), and the project's constraints by level and mode are in
constraints/. doc/integration.rst gives the pins, supplies, clocks, port budgets, resets, scan
chains and known limitations that the chip needs.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbenches |
| model/ | reference model, code-table generator, test-case generator |
| tests/cases/ | generated test inputs and the bad inputs of the project's own checks |
| base/ | release 1.2's copies of the RTL files that later metal-only changes touched, and its final DEF digests |
| eco/ | the patches of metal-only changes |
| constraints/ | SDC by level and mode |
| grade/ | the grade script (aged library, clock routing rule) |
| flow/ | layout settings and hooks of both levels |
| scripts/ | the project's own checks |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification, interface, review table, integration datasheet, pictures |
| runs/ | run table, run records and the recorded sign-off figures |
