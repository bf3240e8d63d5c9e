# Waterline-NBLDPC decoder block

Waterline-NBLDPC is a GF(16) nonbinary LDPC decoder core for the telemetry receiver of a relay
satellite, built on IHP SG13G2 at 136 MHz (7.35 ns) and timed at an aged slow corner for a 15-year
mission. It decodes a quasi-cyclic rate-1/2 code of 256 symbols (1,024 bits) with a flooding
schedule. Four hardened check-node slices (`nbldpc_slice`, three two-port 256 x 32 SRAMs each)
stand in a row along the south side of the top (`nbldpc_top`), which holds the variable-node unit,
the crossbar, the channel store (four single-port 256 x 48 SRAMs) and the stream interfaces. A frame
of ten iterations takes 3,100 core cycles, which is 44.9 Mb/s coded.

**Main is being changed for release 3.0**, a 150 MHz speed grade (6.666 ns) on a new base of both
levels whose one layout per level serves the mission's 136 MHz part and the grade. Release 2.0 stays
the release until then, built from its own commit. Each level now has two sign-off configurations
on the same build: the mission's (`signoff/nbldpc_slice.toml`, `signoff/nbldpc_top.toml`, limits
unchanged) and the grade's (`signoff/nbldpc_slice_150.toml`, `signoff/nbldpc_top_150.toml`, clk_core
at 6.666 ns in functional mode). Main's new base passes all four configurations on a development
build (s52 to s55, commit 7cff9f5), as the first table below gives; release 3.0 itself, a clean build
with the release runs and the decks on its GDS, is not built yet. Items that fail under the grade's
configurations would stand in signoff/pending with their figures; none does. The measurement of
release 2.0 at 6.666 ns, the attempts and the clock-tree trials are in run g01.

**Release 2.0** is commit 6c37a9f, built from a clean checkout with an empty build folder by `make
signoff` (32 of 32 steps, 46.8 min) and `make handoff` (69 of 69 read-back items at each level),
with SIGNOFF PASS at both levels in the whole runs s41 and s42 and the release runs s43 and s44, and
every own check passing with its failing case (record runs/a02_new_base.rst). It is a new base of
both levels whose slice is finished at 45.98% utilization of its core less macros on the final
database, inside the band of 45.5 to 46.5%, on a die 1.6% smaller than release 1.3's. It is signed
off and meets exit criteria 1 and 3. The four nets from the top's clock delay cells into the slice
clock pins were routed without the double-width rule and read by neither the clock-layer report nor the
clock-slew check, so it misses exit criterion 2 at those four nets. Its layouts repeat, byte for
byte in the final DEFs, those of the development build (outline trial 7 and runs s39 and s40). Main
has changed both layouts since, for release 3.0, so release 2.0 is built from its own commit.

**Release 1.3** is commit e96b504, built from a clean checkout by `make signoff` and `make handoff`, with SIGNOFF PASS at both levels in the whole runs s34 and s35 and the release runs s36 and s37, the top's frozen check against release 1.2 included, every own check passing (33 of 33 steps), the base rebuilt and proved equal to release 1.2's final DEFs, and the mask list in the top's hand-off (record runs/s34_release13.rst). It adds bit 7 of the status word, frame lost, to the top by a change of the metal and via masks alone on the base layers of release 1.2; the change request for that bit is the reason that the frozen RTL changed (record runs/e03_frame_lost.rst). It is signed off and meets exit criteria 1 and 3. The four nets from the delay cells into the slice clock pins were routed without the double-width rule and read by neither the clock-layer report nor the clock-slew check, so it misses exit criterion 2 at those four nets. Its layouts are those of runs s30 and s31, whose figures runs/signoff.csv held at that commit. The commits after e96b504 and before release 2.0 changed no layout: they added documents, run records, the integration figures, the slice's area breakdown (`make slice-area`) and a failing case of the top's floorplan check.

**Release 1.2** is commit cec5a17, built from a clean checkout by `make signoff` and `make handoff`, with SIGNOFF PASS at both levels in the whole runs s26 and s27 and the release runs s28 and s29, every own check passing, the clock-layer reports and the spare checks of both levels included, and the spare map of each level in the hand-off (record runs/s26_release12.rst). It is signed off and meets exit criteria 1 and 3. The four nets from the delay cells into the slice clock pins were routed without the double-width rule and read by neither the clock-layer report nor the clock-slew check, so it misses exit criterion 2 at those four nets. Its layouts are those of runs s23 and s25, whose figures runs/signoff.csv holds (record runs/e01_spare_cells.rst). The commits after cec5a17 change only documents, run records and the integration figures.

**Release 1.1** is commit 8f49ff4 (runs s19 to s22, record runs/s19_release11.rst), with the layouts of commit 855be59 (s15 to s18, record runs/s15_release11.rst). The four nets from the delay cells into the slice clock pins were routed without the double-width rule and read by neither the clock-layer report nor the clock-slew check, so it misses exit criterion 2 at those four nets.

**Release 1.0** is commit 1852df3 (runs s10 to s14, record runs/s10_release.rst). It left exit criterion 2 open: 2 trunk nets of the slice and 2 of the top kept the router's metal at a pin, and the four nets from the delay cells into the slice clock pins were routed without the double-width rule and read by neither the clock-layer report nor the clock-slew check.

Between releases 1.3 and 2.0 (run a02): the slice's combiner keeps a total and the edges' own
vectors (470 flops fewer, same function; the change request for release 2.0 is the reason that the
frozen RTL changed), the slice is synthesized for area, the repair of timing-driven placement is not
kept, and the placement seed and thread count are pinned. The slice's outline is derived from the
final area of a routed layout and read again on its own routed layout (seven trials); the
floorplan check reads 45.98% on the final DEF and 44.85% at placement. The slice's layout, sign-off
and hand-off constraints all bound the shift-mode core reset by the 4.95 ns that the top leaves it.
The top is built from the RTL with status bit 7, so the metal-only path of release 1.3 left the
build, and it is sized again over the new row. Its spare clusters follow the placed slices and SRAMs,
with two clusters on the framer clock among the output unit's registers. The clock landing step now
moves a load cell whose pin the router joined to a neighbour's below the trunk layers. The slice die
fell from 1,546,640 to 1,522,104 um2 (1.6%) and the top die from 9,534,733 to 9,377,394 um2 (1.7%). Setup slack
moved from +0.286 to +0.428 ns in the slice and from +0.130 to +0.181 ns at the top, fast-corner
hold from +0.100 to +0.075 ns in the slice (unchanged at +0.094 ns at the top), flat hold from +0.056 to +0.072 ns,
and power from 39.2 to 37.6 mW in the slice and from 201.9 to 195.3 mW at the top.

Between releases 1.2 and 1.3 (run e03): status bit 7 is 1 in the status word of the first frame after a configuration packet discarded a partly received frame. The top's base was built from release 1.2's RTL (base/release12 at that commit) and checked against the digests of release 1.2's final DEFs, and one scripted stage rewires 17 spare cells of two clusters (4 flops, 4 NAND2, 2 AOI21, 2 OAI21, 2 MUX2, XOR2, XNOR2 and a drive-4 buffer) and the base's status register bit, routing only the 43 touched nets (70 um of Metal1, 2,024 um of Metal2, 1,652 um of Metal3). The masks Metal1, Via1, Metal2, Via2 and Metal3 change; every base layer and every mask from Via3 up is unchanged, and sign-off's frozen check holds them. The four used spare flops join two chains (957 to 959 flops). Setup slack of the top moved from +0.132 to +0.130 ns and slow-corner hold from +0.261 to +0.259 ns; fast-corner hold (+0.094 ns), IR drop, power and the clock-layer report are unchanged. The slice's sign-off now bounds its share of the shift-mode core reset by the 4.95 ns that the top leaves it, which its layout meets with +0.193 ns.

Between releases 1.1 and 1.2 (runs e01 and e02): both levels carry spare cells in their base layers, in clusters of 19 (two scan flops on the core clock tree, NAND2, NOR2, inverters, XOR2, XNOR2, MUX2, AOI21, OAI21, a drive-4 buffer and tie cells) on a regular grid: 36 clusters, 684 cells and 10,190 um2 in the slice, where the placed utilization rose from 46.1% to 46.9%, and 43 clusters, 817 cells and 12,171 um2 in the top's north band. Every row position lies within 140.6 um (slice) and 193.6 um (top) of a cluster. The landing step routes a trunk fault against a macro again around a temporary obstruction, and its first pass now settles every trunk at both levels. The top's layout constraints bound its share of the shift-mode core reset into the slices. Setup slack moved from +0.159 to +0.286 ns in the slice and from +0.144 to +0.132 ns at the top, fast-corner hold from +0.096 to +0.100 ns and from +0.101 to +0.094 ns, flat hold from +0.076 to +0.056 ns, and power from 38.9 to 39.2 mW and from 199.5 to 201.9 mW.

Between releases 1.0 and 1.1 (run c03): clock cells whose landing was blocked are moved to free landings after routing (7 cells of the slice, 26 moves of 1.4 to 24.8 um; 3 cells of the top, 7 moves of 1.4 um), and setup and hold are repaired on the routed layout after the moves (650 new or changed cells in the slice, 188 at the top). All trunk nets that the report read now meet the clock-layer rule (259 in the slice, 506 at the top); the four nets into the slice clock pins were not among them. Setup slack fell from +0.272 to +0.159 ns in the slice and from +0.319 to +0.144 ns at the top; fast-corner hold rose from +0.013 to +0.096 ns in the slice and from +0.053 to +0.101 ns at the top. The slice has 475 more placed cells (37,469) and 0.3% more wire.

![Routed top with the four slices](doc/images/nbldpc_top.png)

The specification is doc/spec.rst, the ports and protocols are in doc/interface.rst, the review
of the plan is doc/design_review.rst, and the datasheet for chip integration is
doc/integration.rst. The RTL is frozen: an RTL change needs a reason from a report, a review, a
failing test or a change request. A change to a released base is made by a metal-only change on
its spare cells, as release 1.3 was (integration datasheet, section on spare cells and metal-only
changes), and release 2.0 is a new base.

## Main: the new base at both grades

The base on main is synthesized and laid out at 6.666 ns. Each SRAM read port is clocked about
0.5 ns ahead of the registers that capture its data, the slice's clock tree is built without a skew
limit so that it keeps one shallow form, the repairs give slack beyond their margins back as area,
and every antenna is repaired 15% below the kit's ratio. The net into each slice's clock pin is a
trunk of the top, with its via stack in front of the slice's edge, and the top's IR drop is fed at
the strap ends on both die edges. The table gives each target with the figure of the development
build of commit 7cff9f5: the whole sign-off runs s52 to s55 under the mission's (Slice, Top) and the
grade's configurations (150 MHz columns), and, in the rows marked "own", the project's own checks on
those layouts (record runs/c04_slice_clock_entry.rst). Where a figure does not depend on the period,
the 150 MHz column says "same".

| Target | Limit | Slice | Top | Slice, 150 MHz | Top, 150 MHz | Source |
|---|---|---|---|---|---|---|
| Setup slack, aged slow corner, func | >= 0 ns | +0.848 ns | +0.520 ns | +0.183 ns | +0.110 ns | sign-off |
| Recovery slack of the shift-mode core reset, aged slow corner | >= 0 ns | +1.274 ns (4.6 ns share) | +3.756 ns | same | same | sign-off |
| Hold slack, slow / fast corner | >= 0 ns | +0.229 / +0.077 ns | +0.244 / +0.077 ns | same | same | sign-off |
| Flat timing, top with the routed slices | >= 0 ns | n/a | setup +0.583 ns, hold +0.057 ns (worst of both modes and three corners; every routed net annotated) | n/a | setup +0.110 ns, hold +0.057 ns (func, three corners) | own, flat-timing |
| SRAM read ports clocked ahead of their capture registers | 0.3 to 0.8 ns, read slack >= 0 | 3 ports, 0.326 to 0.418 ns, read slack +1.25 ns or more | 4 ports, 0.475 to 0.640 ns, read slack +1.57 ns or more | read slack +0.563 ns or more | read slack +0.893 ns or more | own, macro-clock |
| Clock nets above the leaves on their layers at double width | no exception | met: 205 of 205 nets | met: 446 of 446 nets, the 4 nets into the slice clock pins included | same | same | own, clock-layers |
| Clock-tree pin slew, slow corner, every pin of the tree | <= 0.5 ns | 0.220 ns | 0.373 ns; 0.191 to 0.197 ns at the slice clock pins | same | same | own, clock-slew |
| Clock skew across the slice boundary | <= 0.5 ns from the mean | n/a | worst 0.266 ns from the mean (aged slow corner) | n/a | same | own, clock-skew |
| Static IR drop, fed at the strap ends | 1.5% slice, 1.0% top, 2.5% summed | 0.036% | 0.588% | 0.040% | 0.644% | sign-off; own, ir-sum, power-sources |
| DRC, LVS, router violations | none | pass, pass, 0 | pass, pass, 0 | same | same | sign-off |
| Utilization, final database (placed) | 45.5 to 46.5% (44.1 to 45.0%) | 46.41% (571,266 um2 in 1,230,978 um2); placed 44.74% | n/a | same | n/a | own, floorplan |
| Die area | at most 1,546,700 um2 slice, top 2:1 | 1,050.08 x 1,470.86 um (1,544,521 um2, 1.5% above release 2.0) | 4,360.80 x 2,179.80 um (9,505,672 um2), 2.001 | same | same | sign-off |
| Cells, placed | | 36,636 | 33,388 own; 179,932 in all | same | same | sign-off |
| Clock tree of the slice | one form | 754 cells, latency 1.77 to 1.93 ns (flow) | n/a | same | n/a | flow report |
| Scan chains, longest | 6 a level, <= 1,000 flops | 6 x 666 or 667 | 6 x 957 or 958 | same | same | own, floorplan |
| Spare cells, farthest row position | 150 um slice, 200 um top | 36 clusters, 684 cells, 140.6 um | 45 clusters, 855 cells, 188.7 um | same | same | own, spares |
| Power on the workload | | 38.8 mW | 199.9 mW | 42.4 mW | 218.7 mW | sign-off |
| Coded rate at ten iterations (3,100 cycles) | >= 30 Mb/s, >= 49 Mb/s at 150 MHz | n/a | 44.9 Mb/s | n/a | 49.6 Mb/s | bench, goals |

Summed over the slice and the top, the worst rail drops 0.624% at 136 MHz and 0.684% at 150 MHz
(own check ir-sum). The kit's extra DRC rules ran in the slice's whole runs and on the top's GDS of
commit 7cff9f5 (run s56, 862 rules), with no marker. The strict antenna deck misses its bound of 180
on that GDS (run s57, highest 196.1, see below). The layout pictures below are release 2.0's;
the new base's are doc/images/base30_nbldpc_slice.png and doc/images/base30_nbldpc_top.png.

## Targets and results of release 2.0

The table gives each target with the figure measured at each level in release 2.0. Every figure
comes from the release build of commit 6c37a9f: the whole sign-off runs s41 (slice) and s42 (top) of `make
signoff` from a clean checkout, and, in the rows marked "own", the project's own checks that the
same `make signoff` ran on those layouts. The runs are recorded in runs/ (record a02_new_base).

| Target (release 2.0) | Limit | Slice | Top | Source |
|---|---|---|---|---|
| Setup slack, aged slow corner, func | >= 0 ns | +0.428 ns | +0.181 ns | sign-off |
| Recovery slack of the shift-mode core reset, aged slow corner | >= 0 ns | +2.091 ns (4.95 ns share) | +1.229 ns | sign-off |
| Hold slack, slow / fast corner | >= 0 ns | +0.200 / +0.075 ns | +0.207 / +0.094 ns | sign-off |
| Flat timing, top with the routed slices | >= 0 ns | n/a | setup +0.180 ns, hold +0.072 ns (worst of both modes and three corners; every routed net annotated) | own, flat-timing |
| Clock skew across the slice boundary | <= 0.5 ns from the mean | n/a | worst 0.202 ns from the mean (aged slow corner) | own, clock-skew |
| Clock-tree pin slew, slow corner | <= 0.5 ns | 0.249 ns | 0.374 ns at the pins read; the delay cells' outputs and the four slice clock pins were not read | own, clock-slew |
| Clock nets above the leaves on their layers at double width | every such net | 197 of 197 nets (0.0 um narrow, 0.0 um off the layers) | missed: 522 of 522 nets read on the rule, but the four nets from the delay cells into the slice clock pins were routed without the double-width rule and not read | own, clock-layers |
| Static IR drop | 1.5% slice, 1.0% top, 2.5% summed | 0.055% | 0.582% | sign-off; own ir-sum |
| DRC, LVS, router violations | none | pass, pass, 0 | pass, pass, 0 | sign-off |
| Utilization, placed cells over core less macros, final database | 45.5 to 46.5% | 45.98% (555,753 um2 in 1,208,742 um2) | n/a | own, floorplan (final DEF) |
| Utilization at placement | 44.4 to 45.4% (final band less the measured growth of 2.5%) | 44.85% | n/a | own, floorplan (placed DEF, CI) |
| Aspect ratio | 1.39 to 1.41 slice, 2.00 top | 1.400 | 2.001 | sign-off |
| Die area | at most 1,546,640 um2 slice (release 1.3) | 1,042.88 x 1,459.52 um (1,522,104 um2, 1.6% less) | 4,332.00 x 2,164.68 um (9,377,394 um2, 1.7% less) | sign-off |
| Cells, synthesized (plan / ceiling) | 17,000 / 34,000 slice, 15,000 / 30,000 top | 30,011 | 21,190 | sign-off |
| Cells, placed (estimate about 83,000 in all) | | 35,255 | 33,622 own; 174,642 in all | sign-off |
| Scan chains, longest | 6 a level, <= 1,000 flops | 6 x 666 or 667 | 6 x 957 or 958 | own, scan simulation |
| Sustained rate at ten iterations | >= 30 Mb/s | n/a | 44.9 Mb/s (3,100 cycles a frame) | bench run test=workload |
| Spare cells | about 1 to 2% of placed cells, every row position within 150 um (slice) or 200 um (top) of a cluster | 36 clusters, 684 cells (1.9%), farthest 139.9 um | 43 clusters, 817 cells (2.4%), 2 clusters on the framer clock, none used, farthest 188.4 um | own, spares |
| Power on the workload | | 37.6 mW | 195.3 mW (154.8 mW of it in the macros, slices included) | sign-off |

The placed count is sign-off's count of placed standard cells without fill, decap, tap cells and
macros, so it includes the clock tree, repair buffers, tie cells and spare cells; the top's own
33,622 and four slices of 35,255 make 174,642, 2.1 times the estimate. The slice is larger than
the plan's estimate at the planned 16 lanes. The decoder specification gives the breakdown
(section 1) and why the lane count stays. Release 1.3's slice read 46.9% at placement and 48.7% on
its final database, which missed the 46% of the floorplan targets (run a01).

## Exit criteria

| Criterion | State |
|---|---|
| 1. Clean sign-off at both levels, aged library and tightened limits | met: SIGNOFF PASS at both levels (s41, s42; with --release s43, s44) |
| 2. Every clock net above the leaf level on its permitted layers at double width | missed at four top nets: 197 of 197 slice nets and 522 of 522 top nets read are on Metal3 and Metal4 (slice) or Metal4 and Metal5 (top) at double width, but the four nets from the delay cells into the slice clock pins were routed without the double-width rule and read by no check |
| 3. The sustained-workload run meets the coded rate | met: 44.9 Mb/s coded at ten iterations against 30 Mb/s (test=workload) |

## What is closed and what is open

On main, the new base for release 3.0 passes all four sign-off configurations (SIGNOFF PASS in runs
s52 to s55 of the development build of commit 7cff9f5) and every own check with its failing case:
flat timing at 7.35 ns in both modes and at 6.666 ns in functional mode, at three corners, the SRAM
clock check of both levels under both grades, clock skew across the boundary, IR drop summed over
the levels for both grades with the top's feeds checked against its strap ends, clock layers and
clock slew with the nets into the slice clock pins, the floorplan and spare checks and scan shift of
all 30 chains (33 of 33 targets of `make signoff` after its builds and whole runs, run c04). The
hand-off carries the grade's functional SDC. Open for release 3.0:

- Release 3.0 itself is not built: the clean build with `make signoff`, `make handoff` and
  `signoff run --release` under the four configurations, the decks on its GDS and the integration
  datasheet's figures from the release runs.
- The strict antenna deck misses its bound of 180 on the new base's GDS (`make antenna-strict` on
  the development builds of cbfc6e4 and, for the top, 7cff9f5): each level's report holds 6 markers
  from 180 to below 200, the highest 196.1, on three slice nets of 181, 184 and 189 to 196
  accumulated on Metal3. The router's repair with its 15% margin does not reach them, since the
  router counts a diode on them that the strict deck does not. No marker reaches the kit's limit of
  200.
- Slack at 6.666 ns is thin at the top: +0.110 ns in sign-off and in flat timing. No
  register of the top was duplicated and its tree was not skewed on purpose, because the SRAM clock
  advance alone closed the top.
- The slice's final database reads 46.41%, near the top of its band, because its die is held within
  release 1.3's; a layout that grows by 1,100 um2 more leaves the band.
- Shift-mode hold at the top read +0.002 ns in one development layout (g01-t2); the tree builder's
  first tree still moves with the period, in steps whose cause was not found (run g01).
- The slice was signed off with a drive-4 buffer on its clock pin, and the top drives that pin from
  a drive-1 delay cell at a slew of up to 0.197 ns. The top's timing and flat timing read the slices
  at that slew, but no run judges the slice alone with it.

Release 2.0, as released:

Both levels end SIGNOFF PASS in the release build of release 2.0, and the own checks pass: flat
timing of the top with its slices in both modes at three corners, with every routed driver and every
one of the 948 boundary nets annotated, IR drop summed over the levels, clock skew across the
boundary, the clock-layer reports of both levels and clock slew (neither read the four nets from the
delay cells into the slice clock pins, so exit criterion 2 is missed at those nets), the floorplan
targets on the placed and the final DEFs of both levels (the slice's utilization in its placement
band and in its final band), the spare checks of both levels, scan shift of all 30 chains on the
final netlists and the four-state reset check, each with its bad-input test. signoff/pending is
empty.

The strict antenna deck (`make antenna-strict`) finds no ratio of 200 or more on release 2.0's
slice GDS (highest 198.1) or the top's (highest 199.97). The kit's extra DRC rules ran in the
slice's whole run s41 (862 rules, no marker) and, after the release runs, on the top's GDS (run s45:
862 rules, no marker, 89 min).

What stays thin or open:

- The 5% die target of the area recovery for release 2.0 stays missed (run a01). Release 2.0's
  slice die is 1.6% smaller than release 1.3's, at 46% of the final database.
- The slice's final area moves by up to 12,000 um2 (one point of utilization) from one outline to
  the next with the clock tree that the tree builder chooses (run a02), so any change of the
  netlist or the flow can move the final utilization out of its band, and the outline must then be
  derived and routed again.
- The spares at the top are 2.4% of its own placed cells, above the plan's 1 to 2%, because the
  north band needs three lines of clusters to bring every row position within 200 um.
- No metal-only change has yet been made on this base.
- The landing step does not judge the clock latency that a move adds. The route closure step
  repairs only below 0.05 ns and reads up to 0.02 ns more slack than sign-off.
- The top's setup slack follows its placement, which changes whenever the slice's timing view
  changes, so a slice change reaches the top by an ECO on its base.
- The landing step counts jog shapes that it does not rewrite ("left" in its log); the clock-layer
  report finds no failing net at either level.

## Building and testing


The test command, which CI runs, is

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench, coverage and mutant
checks on both levels, synthesis and the slice's layout through placement with its floorplan
check (the placement band of utilization) and early sign-off checks, the failing case of the
floorplan check, the equivalence proof of the placed slice against the RTL, the four-state reset
check with its failing case, the top's early sign-off on its synthesized netlist, the failing case
of the integration figure generator and the failing case of the top's floorplan check (a floorplan
drawn for the slice stand-in). The top's mutants run twice, with the default draw and with a
seeded one that reaches the frame-lost logic.

The decoder bench has twelve runs, and the slice also has a bench of its own (runs ports and
busy_window) that checks its port timing and its reset hold. test=workload is the sustained-workload
run: back-to-back frames at ten iterations with early stop off and both streams running, measured
after the first frame's fill. It gives the frame time of 3,100 core cycles (44.9 Mb/s coded) and
the activity for the power figures. The mutants that survive the benches are answered in run m01.

`make signoff` rebuilds every level to GDS, with the clock landing step after routing (which moves
clock cells whose landing is blocked and then repairs setup and hold on the routed layout) and the
top's ECO stage, runs the whole sign-off of both levels under the mission's and the grade's
configurations and then the project's own checks (flat timing at both periods, IR drop across the
levels, clock skew across the boundary, the clock offset and read-capture slack of each SRAM, clock
layers and clock slew, floorplan targets on the placed and the final DEFs of both levels, the spare
checks, the top's IR feeds against its strap ends, scan shift simulation of the final netlists, the
four-state check and a comparison of this table with the runs), each with its failing case. `make
handoff` writes the hand-off views below and reads each one back. `make spare-pictures` marks the
spare clusters on the hand-off GDS.

signoff/nbldpc_top.power.toml, the top's IR feeds, is generated by `make top-power-sources-file`
from the top's final DEF. A change of the top's outline or grid needs it written again, and `make
signoff` fails until it is.

Release 1.3 and earlier are built from their own commits (`git checkout e96b504`, then `make
signoff` and `make handoff` in an empty build folder), since their top was a metal-only change on
release 1.2's base and main no longer holds that path.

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
where a net reaches 180 (90% of the limit) or any other antenna rule is broken, and `make
antenna-strict-fails` shows that a report with one net at 190 fails.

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
| LEVEL.func_150.sdc | stand-alone functional constraints at the 150 MHz grade's core period | timing tool |
| LEVEL.spares.tsv | spare map: instance, cell, lower-left corner in um, orientation and use of every spare cell | layout tool, against LEVEL.v and the used list (empty on a new base) |

The grade's SDC is written from the functional one with NBLDPC_CORE_PERIOD=6.666, and the timing
views serve both grades.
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
