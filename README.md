# Waterline-NBLDPC decoder block

Waterline-NBLDPC is a GF(16) nonbinary LDPC decoder core for the telemetry receiver of a relay
satellite, built on IHP SG13G2 at 136 MHz (7.35 ns) and timed at an aged slow corner for a 15-year
mission. It decodes a quasi-cyclic rate-1/2 code of 256 symbols (1,024 bits) with a flooding
schedule. Four hardened check-node slices (`nbldpc_slice`, three two-port 256 x 32 SRAMs each)
stand in a row along the south side of the top (`nbldpc_top`), which holds the variable-node unit,
the crossbar, the channel store (four single-port 256 x 48 SRAMs) and the stream interfaces. A frame
of ten iterations takes 3,100 core cycles, which is 44.9 Mb/s coded.

**Release 1.1** is commit 8f49ff4, built from a clean checkout by `make signoff` and `make handoff`, with SIGNOFF PASS at both levels in the whole runs s19 and s20 and the release runs s21 and s22, and every own check passing, the clock-layer reports of both levels included (record runs/s19_release11.rst). It meets the three exit criteria and is signed off. Its layouts are those of commit 855be59, whose clean build (s15 to s18, record runs/s15_release11.rst) renewed the recorded figures. The commits after 8f49ff4 change only documents, run records, the layout pictures and the default run names of the integration figures.

**Release 1.0** is commit 1852df3 (runs s10 to s14, record runs/s10_release.rst). It left exit criterion 2 open: 2 trunk nets of the slice and 2 of the top kept the router's metal at a pin.

Between the two releases (run c03): clock cells whose landing was blocked are moved to free landings after routing (7 cells of the slice, 26 moves of 1.4 to 24.8 um; 3 cells of the top, 7 moves of 1.4 um), and setup and hold are repaired on the routed layout after the moves (650 new or changed cells in the slice, 188 at the top). All trunk nets now meet the clock-layer rule (259 in the slice, 506 at the top). Setup slack fell from +0.272 to +0.159 ns in the slice and from +0.319 to +0.144 ns at the top; fast-corner hold rose from +0.013 to +0.096 ns in the slice and from +0.053 to +0.101 ns at the top. The slice has 475 more placed cells (37,469) and 0.3% more wire.

![Routed top with the four slices](doc/images/nbldpc_top.png)

The specification is doc/spec.rst, the ports and protocols are in doc/interface.rst, the review
of the plan is doc/design_review.rst, and the datasheet for chip integration is
doc/integration.rst. The RTL is frozen: an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

The table gives each target with the figure measured at each level. Every figure comes from the layouts with spare cells of commit f831cc6: the whole sign-off runs s23 (slice) and s25 (top), recorded with `--record`, and, in the rows marked "own", the project's own checks on those layouts. The runs are recorded in runs/ (records e01 and e02).

| Target | Limit | Slice | Top | Source |
|---|---|---|---|---|
| Setup slack, aged slow corner, func | >= 0 ns | +0.286 ns | +0.132 ns | sign-off |
| Hold slack, slow / fast corner | >= 0 ns | +0.268 / +0.100 ns | +0.261 / +0.094 ns | sign-off |
| Flat timing, top with the routed slices | >= 0 ns | n/a | setup +0.133 ns, hold +0.056 ns (worst of both modes and three corners; every routed net annotated) | own, flat-timing |
| Clock skew across the slice boundary | <= 0.5 ns from the mean | n/a | worst 0.160 ns from the mean (aged slow corner) | own, clock-skew |
| Clock-tree pin slew, slow corner | <= 0.5 ns | 0.274 ns | 0.398 ns | own, clock-slew |
| Clock nets above the leaves on their layers at double width | no exception | met: 253 of 253 nets (0.0 um narrow, 0.0 um off the layers) | met: 527 of 527 nets (0.0 um narrow, 0.0 um off the layers) | own, clock-layers |
| Static IR drop | 1.5% slice, 1.0% top, 2.5% summed | 0.044% | 0.583% | sign-off; own ir-sum: 0.625% summed |
| DRC, LVS, router violations | none | pass, pass, 0 | pass, pass, 0 | sign-off |
| Utilization, placed cells over core less macros | 46% | 46.9% placed, spares included | n/a | own, floorplan |
| Aspect ratio | 1.40 slice, 2.00 top | 1.399 | 2.000 | sign-off |
| Outline | goal | 1,051.52 x 1,470.86 um | 4,366.56 x 2,183.58 um | sign-off |
| Cells, synthesized (plan / ceiling) | 17,000 / 34,000 slice, 15,000 / 30,000 top | 31,102 | 21,141 own | sign-off |
| Cells, placed (estimate about 83,000 in all) | | 37,519 | 33,185 own; 183,261 in all | sign-off |
| Scan chains, longest | 6 a level, <= 1,000 flops | 6 x 745 | 6 x 957 | own, scan simulation |
| Sustained rate at ten iterations | >= 30 Mb/s | n/a | 44.9 Mb/s (3,100 cycles a frame) | bench run test=workload |
| Spare cells | about 1 to 2% of placed cells, every row position within 150 um (slice) or 200 um (top) of a cluster | 36 clusters, 684 cells (1.8%), farthest 140.6 um | 43 clusters, 817 cells (2.5%), farthest 193.6 um | own, spares |
| Power on the workload | | 39.2 mW | 201.9 mW (161.0 mW of it in the SRAMs) | sign-off |

The placed count is sign-off's count of placed standard cells without fill, decap, tap cells and
macros, so it includes the clock tree, repair buffers, tie cells and spare cells; the top's own
33,185 and four slices of 37,519 make 183,261, 2.2 times the estimate. The slice is larger than the plan's estimate at the planned 16 lanes. The decoder
specification gives the breakdown (section 1) and why the lane count stays.

## Exit criteria

| Criterion | State |
|---|---|
| 1. Clean sign-off at both levels, aged library and tightened limits | met: SIGNOFF PASS at both levels (s19, s20; with --release s21, s22) |
| 2. Every clock net above the leaf level on its permitted layers at double width, no exception | met: 253 of 253 slice nets and 527 of 527 top nets on Metal3 and Metal4 (slice) or Metal4 and Metal5 (top) at double width (run e01) |
| 3. The sustained-workload run meets the coded rate | met: 44.9 Mb/s coded at ten iterations against 30 Mb/s (test=workload) |

## What is closed and what is open

Both levels end SIGNOFF PASS in the release build, and the own checks pass: flat timing of the
top with its slices in both modes at three corners, with every routed driver and every one of the
948 boundary nets annotated, IR drop summed over the levels, clock skew across the boundary, the
clock-layer reports of both levels, clock slew, floorplan targets, scan shift of all 30 chains on
the final netlists, the four-state reset check and the bad-input tests of the flat timing,
annotation, skew, IR and clock-layer checks. signoff/pending is empty.

What stays thin or open:

- The slice reaches the clock-layer rule only in the second pass of its landing step: in the first,
  `clknet_leaf_9_clk_core` kept the router's wire, and after the timing repair four more moves of
  its buffer freed its landing (run c03). A layout change near that buffer can block it again; the
  flow's own trunk check, which now holds the report's rule, then stops the build.
- Setup slack is smaller than in release 1.0 (+0.159 ns slice, +0.144 ns top), since the repair
  after the landing works to a margin of 0.05 ns with the kit's extraction rules.
- The landing step counts one jog shape in the slice and two at the top that it does not rewrite
  ("left" in its log); the clock-layer report finds no failing net at either level.

## Building and testing


The test command, which CI runs, is

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench, coverage and mutant
checks on both levels, synthesis and the slice's layout through placement with its floorplan and
early sign-off checks, the equivalence proof of the placed slice against the RTL, the four-state
reset check with its failing case, the top's early sign-off on its synthesized netlist, and the
failing case of the integration figure generator.

The decoder bench has twelve runs, and the slice also has a bench of its own (runs ports and
busy_window) that checks its port timing and its reset hold. test=workload is the sustained-workload
run: back-to-back frames at ten iterations with early stop off and both streams running, measured
after the first frame's fill. It gives the frame time of 3,100 core cycles (44.9 Mb/s coded) and
the activity for the power figures. The mutants that survive the benches are answered in run m01.

`make signoff` rebuilds every level to GDS, with the clock landing step after routing (which moves
clock cells whose landing is blocked and then repairs setup and hold on the routed layout) and the
top's ECO stage, runs the whole sign-off of both levels and then the project's own checks (flat timing,
IR drop across the levels, clock skew across the boundary, clock layers and clock slew, floorplan
targets, scan shift simulation of the final netlists, the four-state check and a comparison of this
table with the runs). `make handoff` writes the hand-off views below and reads each one back.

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
| constraints/ | SDC by level and mode |
| grade/ | the grade script (aged library, clock routing rule) |
| flow/ | layout settings and hooks of both levels |
| scripts/ | the project's own checks |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification, interface, review table, integration datasheet, pictures |
| runs/ | run table, run records and the recorded sign-off figures |
