# Waterline-NBLDPC decoder block

Waterline-NBLDPC is a GF(16) nonbinary LDPC decoder core for the telemetry receiver of a relay
satellite, built on IHP SG13G2 at 136 MHz (7.35 ns) and timed at an aged slow corner for a 15-year
mission. It decodes a quasi-cyclic rate-1/2 code of 256 symbols (1,024 bits) with a flooding
schedule. Four hardened check-node slices (`nbldpc_slice`, three two-port 256 x 32 SRAMs each)
stand in a row along the south side of the top (`nbldpc_top`), which holds the variable-node unit,
the crossbar, the channel store (four single-port 256 x 48 SRAMs) and the stream interfaces. A frame
of ten iterations takes 3,100 core cycles, which is 44.9 Mb/s coded.

**Release 1.0** is commit 1852df3, built from a clean checkout by `make signoff` and `make handoff`, with SIGNOFF PASS at both levels in the whole runs s10 and s11 and the release runs s12 and s13 (record runs/s10_release.rst). It is not signed off as a whole, because exit criterion 2 is open. The commits after it change only documents, run records and the default run names of the integration figures.

![Routed top with the four slices](doc/images/nbldpc_top.png)

The specification is doc/spec.rst, the ports and protocols are in doc/interface.rst, the review
of the plan is doc/design_review.rst, and the datasheet for chip integration is
doc/integration.rst. The RTL is frozen: an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

The table gives each target with the figure measured at each level. Every figure comes from the release build of commit 1852df3: the whole sign-off runs s10 (slice) and s11 (top) of `make signoff` from a clean checkout, and, in the rows marked "own", the project's own checks that the same `make signoff` ran on those layouts. The runs are recorded in runs/.

| Target | Limit | Slice | Top | Source |
|---|---|---|---|---|
| Setup slack, aged slow corner, func | >= 0 ns | +0.272 ns | +0.319 ns | sign-off |
| Hold slack, slow / fast corner | >= 0 ns | +0.197 / +0.013 ns | +0.173 / +0.053 ns | sign-off |
| Flat timing, top with the routed slices | >= 0 ns | n/a | setup +0.270 ns, hold +0.026 ns (worst of both modes and three corners) | own, flat-timing |
| Clock skew across the slice boundary | <= 0.5 ns from the mean | n/a | worst 0.290 ns from the mean (aged slow corner) | own, clock-skew |
| Clock-tree pin slew, slow corner | <= 0.5 ns | 0.279 ns | 0.439 ns | own, clock-slew |
| Clock nets above the leaves on their layers at double width | no exception | open: 2 of 259 nets keep router metal at a pin (12.1 um narrow, 4.6 um off the layers) | open: 1 of 504 nets (0.7 um off the layers) | own, clock-layers |
| Static IR drop | 1.5% slice, 1.0% top, 2.5% summed | 0.083% | 0.581% | sign-off; own ir-sum: 0.635% summed |
| DRC, LVS, router violations | none | pass, pass, 0 | pass, pass, 0 | sign-off |
| Utilization, placed cells over core less macros | 46% | 46.1% placed | n/a | own, floorplan |
| Aspect ratio | 1.40 slice, 2.00 top | 1.399 | 2.000 | sign-off |
| Outline | goal | 1,051.52 x 1,470.86 um | 4,366.56 x 2,183.58 um | sign-off |
| Cells, synthesized (plan / ceiling) | 17,000 / 34,000 slice, 15,000 / 30,000 top | 31,102 | 21,141 own | sign-off |
| Cells, placed (estimate about 83,000 in all) | | 36,994 | 31,891 own; 179,867 in all | sign-off |
| Scan chains, longest | 6 a level, <= 1,000 flops | 6 x 745 | 6 x 957 | own, scan simulation |
| Sustained rate at ten iterations | >= 30 Mb/s | n/a | 44.9 Mb/s (3,100 cycles a frame) | bench run test=workload |
| Power on the workload | | 38.7 mW | 198.0 mW (159.1 mW of it in the SRAMs) | sign-off |

The placed count is sign-off's count of placed standard cells without fill, decap, tap cells and
macros, so it includes the clock tree, repair buffers and tie cells; the top's own 31,891 and four
slices of 36,994 make 179,867, 2.2 times the estimate. The slice is larger than the plan's estimate at the planned 16 lanes. The decoder
specification gives the breakdown (section 1) and why the lane count stays.

## Exit criteria

| Criterion | State |
|---|---|
| 1. Clean sign-off at both levels, aged library and tightened limits | met: SIGNOFF PASS at both levels (s10, s11) |
| 2. Every clock net above the leaf level on its permitted layers at double width, no exception | not met: 2 of 259 slice nets and 1 of 504 top nets keep router metal at a pin (runs c01, c02) |
| 3. The sustained-workload run meets the coded rate | met: 44.9 Mb/s coded at ten iterations against 30 Mb/s (test=workload) |

## What is closed and what is open

Both levels end SIGNOFF PASS in the release build, and every own check passes except the two
clock-layer reports: flat timing of the top with its slices in both modes at three corners, IR drop
summed over the levels, clock skew across the boundary, clock slew, floorplan targets, scan shift of
all 30 chains on the final netlists and the four-state reset check. In that run the comparison of
this table with the reports also failed, on the top's IR drop, which the README of 1852df3 took
from a run without workload activity; the table now gives the release figure and the comparison
passes (runs/s10_release.rst). `make handoff` built and read
back every view of both levels. The design is **not signed off** as a whole, because exit criterion
2 is not met: after three recorded attempts (runs c01, c02), 2 trunk nets of the slice and 1 of the
top keep the router's metal at a pin, where a full-width landing collides with a signal net that
cannot leave its pin, a notch of the same trunk or an SRAM's obstruction. The release runs with
`--release` print what stays open (runs s12, s13).

Every open item stands in signoff/pending with its figure and cause.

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

`make signoff` rebuilds every level to GDS, with the clock landing step after routing and the top's
ECO stage, runs the whole sign-off of both levels and then the project's own checks (flat timing,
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
