# Waterline-NBLDPC decoder block

Waterline-NBLDPC is a GF(16) nonbinary LDPC decoder core for the telemetry receiver of a relay
satellite, built on IHP SG13G2 at 136 MHz (7.35 ns) and timed at an aged slow corner for a 15-year
mission. It decodes a quasi-cyclic rate-1/2 code of 256 symbols (1,024 bits) with a flooding
schedule. Four hardened check-node slices (`nbldpc_slice`, three two-port 256 x 32 SRAMs each)
stand in a row along the south side of the top (`nbldpc_top`), which holds the variable-node unit,
the crossbar, the channel store (four single-port 256 x 48 SRAMs) and the stream interfaces. A frame
of ten iterations takes 3,100 core cycles, which is 44.9 Mb/s coded.

![Routed top with the four slices](doc/images/nbldpc_top.png)

The specification is doc/spec.rst, the ports and protocols are in doc/interface.rst, and the review
of the plan is doc/design_review.rst. The RTL is frozen: from here on an RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

The table gives each target with the figure measured at each level. Slice figures come from the
whole sign-off run s02 (slice files of commit 9804541, unchanged since), top figures from the whole
run s04 (commit 2882a12), and the rows marked "own" from the project's own scripts on those layouts.
The runs are recorded in runs/.

| Target | Limit | Slice | Top | Source |
|---|---|---|---|---|
| Setup slack, aged slow corner, func | >= 0 ns | +0.253 ns | +0.495 ns | s02, s04 |
| Hold slack, slow / fast corner | >= 0 ns | +0.255 / +0.062 ns | +0.095 / +0.011 ns | s02, s04 |
| Flat timing, top with the routed slices | >= 0 ns | n/a | setup +0.253 ns, hold +0.012 ns (worst of both modes and three corners) | own, flat-timing |
| Clock-tree pin slew, slow corner | <= 0.5 ns | 0.280 ns | 0.400 ns | own, clock-slew |
| Clock nets above the leaves on their layers at double width | no exception | open: 226 of 259 nets with pin-access tapers (409.7 um) and jogs (259.6 um) | open: 44 of 396 nets (42.8 um narrow, 16.1 um off the layers) | own, clock-layers |
| Static IR drop | 1.5% slice, 1.0% top, 2.5% summed | 0.082% | 0.559% | s02, s04; own ir-sum: 0.613% summed |
| DRC, LVS, router violations | none | pass, pass, 0 | pass, pass, 0 | s02, s04 |
| Utilization, placed cells over core less macros | 46% | 46.1% placed, 48.3% routed | n/a | r12, r17 |
| Aspect ratio | 1.40 slice, 2.00 top | 1.399 | 2.000 | s02, s04 |
| Outline | | 1,051.52 x 1,470.86 um | 4,366.56 x 2,183.58 um | r12, top placement |
| Cells, synthesized (plan / ceiling) | 17,000 / 34,000 slice, 15,000 / 30,000 top | 31,102 | 21,141 own | s02, s04 |
| Scan chains, longest | 6 a level, <= 1,000 flops | 6 x 745 | 6 x 957 | own, scan simulation |
| Sustained rate at ten iterations | >= 30 Mb/s | n/a | 44.9 Mb/s (3,100 cycles a frame) | bench run test=workload |
| Power on the workload | | 38.7 mW | 196.5 mW (159.0 mW of it in the SRAMs) | s02, s04 |

## What is closed and what is open

Both levels end SIGNOFF PASS in their whole sign-off runs (s02 and s04), and the project's own
flat timing, IR sum, cross-level clock skew, clock slew, floorplan, scan shift and four-state checks
pass on those layouts. The design is **not signed off** as a whole, because one own check fails: the
report of clock nets above the leaf level (exit criterion 2) finds, at both levels, short minimum-width
tapers and Metal2 or Metal3 jogs where the router reaches clock pins, beyond the via stacks that the
criterion allows. The flow's own trunk check, which tolerates tapers of up to 6 um and landings under
2 um, passes at both levels. `make signoff` from a clean checkout of commit 2e40157 (run s05) rebuilt
both levels, gave SIGNOFF PASS at both with figures within 2% of the recorded ones, and failed only
on those two clock-layer reports.

Every open item stands in signoff/pending with its figure and cause. The slice is larger than the
plan's estimate (31,102 cells against 17,000) at the planned 16 lanes; the specification gives the
breakdown and why the lane count stays.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench, coverage and mutant
checks on both levels, synthesis and the slice's layout through placement with its floorplan and
early sign-off checks, the equivalence proof of the placed slice against the RTL, the four-state
reset check with its failing case, and the top's early sign-off on its synthesized netlist.

`make signoff` rebuilds every level to GDS, runs the whole sign-off of both levels and then the
project's own checks (flat timing, IR drop across the levels, clock skew across the boundary, clock
layers and clock slew, floorplan targets, scan shift simulation of the final netlists, the four-state
check and a comparison of this table with the runs).

The project needs on the machine: the sign-off command `signoff`, whose SIGNOFF PASS is the only
sign-off, OpenROAD-flow-scripts with the ihp-sg13g2 platform, the IHP SG13G2 PDK in `$PDK_ROOT`,
Verilator, OpenROAD and KLayout, Python 3 with numpy, and the synthesis, layout, simulation and
equivalence tools that tools/README.rst names with their versions and steps. Build output goes to
build/.

## Hand-off views

`make slice-views top-gds` writes the slice's GDS, LEF abstract, Liberty for each corner (each
written in a session with that corner alone), netlist and SPEF under build/nbldpc_slice/, and the
top's GDS and DEF under build/nbldpc_top/. The grade script is grade/grade.py, and the constraints
by level and mode are in constraints/.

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
| doc/ | specification, interface, review table, pictures |
| runs/ | run table, run records and the recorded sign-off figures |
