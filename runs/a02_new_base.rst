================================================
a02: new base at 46% of the slice's final database
================================================

1. Change
=========

Release 2.0 is a new base of both levels. The slice is finished at 46%
utilization of its core less macros, measured on the final database by
the project's floorplan check (placed standard cells with spares, ties
and repair cells, without fill, decap, tap and antenna cells, over the
core area less the macros' own area), on a die no larger than release
1.3's 1,546,640 um2. The base takes in the changes of run a01 and what
release 1.3 left for it:

* The combiner keeps a total and the four edges' own vectors (470 flops
  fewer, same function).
* The slice is synthesized at high effort for area.
* The repair of timing-driven placement is not kept, and the placement
  seed (1) and thread count (8) are pinned.
* The slice's layout constraints time the shift-mode core reset through
  the scan-mode bypass against the 4.95 ns share that the top leaves,
  as its shift-mode sign-off and hand-off constraints now do.
* Status bit 7 is built from the RTL, so the top's metal-only path, the
  base copies of release 1.2 and their digest check leave the build.
* The spare clusters are placed again on the derived outlines, with two
  clusters on the framer clock among the output unit's registers.

2. Outline
==========

The clock tree and the repairs after placement move the slice's final
area by up to 12,000 um2 from one outline to the next at the same
netlist, seed and thread count, about one point of utilization, while
the placed area stays within 2,500 um2. The outline was therefore
derived from a routed final area, routed on itself and read again,
until a layout read inside the band of 45.5 to 46.5%. Each trial is a
whole layout to the final database at eight threads. The trials are
given in the following table, with the final standard-cell area, the
core less macros and the utilization as the floorplan check reads them
on the final DEF.

=====  ==========================  ==================  ============  ============  ===========  ===========  ===========
Trial  Outline from                Die (um)            Placed (um2)  Final (um2)   Core less    Final        Clock tree
                                                                                   macros       utilization  (cells/um2)
=====  ==========================  ==================  ============  ============  ===========  ===========  ===========
1      a01 attempt 3, 559,200      1043.36 x 1459.52   542,076       567,524       1,209,437    46.92%       799 / 16,424
2      trial 1, both cell          1043.36 x 1459.52   542,076       567,524       1,209,437    46.92%       799 / 16,424
       families named for the
       tree
3      release 1.3's outline       1051.52 x 1470.86   542,422       556,852       1,233,079    45.16%       752 / 8,588
4      trial 3, 556,850            1041.92 x 1459.52   544,538       563,569       1,207,353    46.68%       727 / 10,101
5      trial 4, 563,570            1046.72 x 1467.08   542,565       568,914       1,222,151    46.55%       781 / 17,667
6      trials 1, 3, 4, 5 (mean),   1047.20 x 1467.08   542,321       558,472       1,222,849    45.67%       793 / n/a
       564,200
7      trial 6, 558,470            1042.88 x 1459.52   542,145       555,753       1,208,742    45.98%       751 / 8,715
=====  ==========================  ==================  ============  ============  ===========  ===========  ===========

The spread comes from the clock tree above all. On some placements the
tree builder reports the tree as deep ("The tree is deep. Paths lose
less if cells that lie far apart are joined in twos to fours") and
builds 10 or 11 levels of drive-8 and drive-16 buffers (trials 1 and
5, 16,400 to 17,700 um2); on the others it builds 8 or 9 levels of
drive-2 buffers and inverters (8,600 to 10,100 um2). Naming both cell
families for the tree (trial 2) changed nothing, so that setting was
not kept. The hold cells (3,100 to 5,400 um2) and the electrical repair
(13,000 to 16,700 um2) follow. Trial 3 shows that release 1.3's outline,
the largest that the die-area goal allows, reads below the band with a
small tree, and trial 5 that an outline sized for a large tree reads
above it. Trial 6 read inside the band, but its route stopped at the
trunk check: one trunk net (clknet_0__00203_) kept 3.8 um off the rule,
where the landing of a drive-8 buffer's input shorted its own output
trunk in every position that the landing step tried. Trial 7, derived
from trial 6's area, reads 45.98% with every trunk on its layers, and
its outline is the release outline: 1042.88 x 1459.52 um (1,522,104
um2, 1.59% less die than release 1.3).

The growth from the placed to the final area was 2.5% on the release
outline and 2.5 to 4.9% over the trials. The placement band of the
floorplan check, which CI runs, is the final band divided by 1.025:
44.4 to 45.4%.

3. Top
======

The top is derived from the slice's outline as before: four slices
and three plain channels of 40 um between margins of 20.16 um, at an
aspect of 2.0, which gives 4332.00 x 2164.68 um (9,377,394 um2, 1.65%
less than release 1.3's 4366.56 x 2183.58 um). The spare areas follow
the placed slices and SRAMs: two lines below the channel-store SRAM
row, one line west, east and above it, each with the fewest columns
that keep every row position within 190 um of a grid point, and two
clusters on the framer clock across the output unit's registers.

The first routes of the new top stopped at the trunk check: two trunk
nets kept 1.0 and 1.2 um on Metal3, where two abutting clock buffers
had their pins 1 um apart and the router joined them below the trunk
layers. The landing step counted these joints as left over ("4 left")
but found no router violation, so it moved no cell. The step now moves
the load cell at such a joint to a free landing, as it moves a cell at
a fault (two moves in the base route). The slice's final DEF is the
same with and without that change.

4. Combiner and its mutant draw
===============================

The combiner of run a01's first attempt went into the RTL after its
mutant draw met the release bars at both levels as a release counts
them, by the locked main bench alone. The draws ran on a configuration
without the slice's extra bench, kept out of the repository, with
``signoff run CONFIG --only mutants``. The bars are 26 of 30 mutants
and 14 of 20 in control logic. The results are given in the following
table, with the same draws on release 1.3's combiner beside them.

=================  ==============  ==============  ==============  ==============
Draw               New combiner    New combiner    Old combiner    Old combiner
                   (all)           (control)       (all)           (control)
=================  ==============  ==============  ==============  ==============
Slice              28 of 30        16 of 20        28 of 30        15 of 20
Top                27 of 30        16 of 20        27 of 30        17 of 20
Top, seed 28       29 of 30        18 of 20        28 of 30        18 of 20
=================  ==============  ==============  ==============  ==============

No survivor of the new draws lies in the combiner. Two survivors carry
a combiner net name (``u_combiner.g_own[0].u_own.u_clock_gate.clk``),
which is only the name that synthesis gave the shared core clock net;
the mutation inverts the clock at an edge SRAM's B_CLK pin or at a
clock gate of the output buffer, and the old draws have the same two
mutants under the old name. Every mutant placed in the combiner's sum,
sign, zero count and slot enables was caught. The old combiner's draw
kept two control survivors in its slot enables, which the new one no
longer has, so no assertion was needed. The main bench passed its
twelve runs at both levels with the new combiner (15 of 15 and 16 of
16 items), and the placed netlist was proved equal to the RTL
(``make slice-equivalence``, in CI).

5. Sign-off of the development build
====================================

The layouts of sections 2 and 3 were signed off in the development
build (``make signoff``). The slice's run s39 ended SIGNOFF PASS
after its figures were recorded. The top's run s40 passed every check
but lvs, levels and record: it ran while the slice's report in the
same build had been replaced by a partial run that recorded the
slice's new figures, so the top found no passing run for the slices'
GDS and counted no slice power. After s39, levels, power and ir were
run again and passed (s40b), and the top's new power was recorded.
Every own check of ``make signoff`` passed but the README comparison,
which still held release 1.3's figures.

The sign-off figures of both levels are given in the following table
against release 1.3 (runs s34 and s35).

=============================================  ====================  ====================  ====================  ====================
Figure                                         Slice 1.3             Slice 2.0             Top 1.3               Top 2.0
=============================================  ====================  ====================  ====================  ====================
Die (um)                                       1051.52 x 1470.86     1042.88 x 1459.52     4366.56 x 2183.58     4332.00 x 2164.68
Die area (um2)                                 1,546,640             1,522,104             9,534,733             9,377,394
Utilization at placement / final database      46.9% / 48.7%         44.85% / 45.98%       n/a                   n/a
Standard-cell area, final (um2)                600,624               556,417               633,688               635,751
Cells, synthesized / placed                    31,102 / 37,519       30,011 / 35,255       21,153 / 33,185       21,190 / 33,622
Flops (registers)                              4,470                 4,000                 5,750                 5,750
Clock-tree buffers, levels                     868, 11               751, 9                1,139, 13 and 2       1,128, 14 and 3
Hold cells                                     426                   204                   825                   997
Tie cells, spares left out                     1,444                 1,368                 1,483                 1,458
Setup, func, slow / typ / fast (ns)            +0.286 / +1.740 /     +0.428 / +1.999 /     +0.130 / +2.759 /     +0.181 / +2.763 /
                                               +2.246                +2.558                +3.122                +3.132
Setup and recovery, shift, slow / typ / fast   +0.193 / +2.264 /     +2.091 / +3.311 /     +1.258 / +3.902 /     +1.229 / +3.920 /
(ns)                                           +3.236                +3.891                +5.106                +5.165
Hold, both modes, slow / typ / fast (ns)       +0.268 / +0.190 /     +0.200 / +0.165 /     +0.259 / +0.186 /     +0.207 / +0.151 /
                                               +0.100                +0.075                +0.094                +0.094
Flat timing, setup / hold (ns)                 n/a                   n/a                   +0.131 / +0.056       +0.180 / +0.072
Clock skew across the boundary (ns)            n/a                   n/a                   0.160                 0.202
Data slew, worst against its limit (ns)        0.765 of 1.0          0.282 of 0.595        0.900 of 1.0          0.873 of 1.0
Clock pin slew, slow corner (ns)               0.274                 0.249                 0.385                 0.374
Clock-layer report (nets on the rule)          253 of 253            197 of 197            527 of 527            522 of 522
Static IR drop                                 0.044%                0.055%                0.583%                0.582%
Power on the workload (mW)                     39.2                  37.6                  201.9                 195.3
Wire length (um)                               1,994,430             1,838,157             4,219,709             4,142,681
Scan chains                                    6 x 745               6 x 666 or 667        957 to 959            957 or 958
Spares (clusters / cells / reach)              36 / 684 / 140.6 um   36 / 684 / 139.9 um   43 / 817 / 193.6 um   43 / 817 / 188.4 um
Frame cycles (rate)                            3,100                 3,100                 3,100 (44.9 Mb/s)     3,100 (44.9 Mb/s)
=============================================  ====================  ====================  ====================  ====================

The figures marked n/a do not apply to that level. The top's tree
levels are those of the core and framer clocks, and its hold cells are
counted by instance name. The worst data slew is the pin nearest its
own limit (an SRAM address pin has a limit of 0.595 ns). The release
build's runs s41 and s42 give the same sign-off figures as s39 and
s40b, from the same layouts.

The standard-cell area of the final databases by kind, from ``make
slice-area`` (``scripts/area_breakdown.py``) for the slice and the same
script on the top's final DEF, is given in the following table as
cells / um2. The top's logic leaves out its four slices. Release 1.3's
placement repair (rebuffer and split cells kept from timing-driven
placement) has no counterpart in release 2.0, whose repair after
placement and after the tree is split into setup and electrical repair.

====================  ==================  ==================  ==================  ==================
Kind                  Slice 1.3           Slice 2.0           Top 1.3             Top 2.0
====================  ==================  ==================  ==================  ==================
Scan flops            4,470 / 284,571     4,000 / 254,998     5,742 / 365,562     5,746 / 366,015
Logic                 25,813 / 248,390    25,512 / 247,548    14,050 / 134,728    14,068 / 135,311
Placement repair      3,284 / 23,997      n/a                 n/a                 n/a
Setup repair          n/a                 716 / 5,008         7,167 / 60,420      7,160 / 59,630
Electrical repair     210 / 1,941         1,654 / 13,815      555 / 5,697         847 / 7,778
Clock tree            868 / 13,659        751 / 8,715         1,139 / 18,609      1,128 / 17,946
Hold cells            426 / 4,493         204 / 3,061         825 / 10,756        997 / 11,320
Tie cells             1,444 / 10,480      1,368 / 9,928       1,483 / 10,763      1,458 / 10,582
Spares                684 / 10,190        684 / 10,190        817 / 12,171        817 / 12,171
Port buffers          181 / 1,335         215 / 1,597         169 / 1,310         165 / 1,335
Clock gates           32 / 987            29 / 895            273 / 8,421         273 / 8,421
Antenna cells         107 / 582           122 / 664           965 / 5,253         963 / 5,242
Total                 37,519 / 600,625    35,255 / 556,417    33,185 / 633,688    33,622 / 635,751
====================  ==================  ==================  ==================  ==================

Release 2.0's top holds the four registers of status bit 7 among its
own scan flops, where release 1.3 held them in used spare flops.

6. Release build
================

Release 2.0 is commit 6c37a9f, built from a clean clone with an empty
build folder. ``make signoff`` passed 32 of 32 steps in 46.8 min, with
SIGNOFF PASS at the slice (s41) and the top (s42), and every own check
and its failing case passing. ``make handoff`` read back 69 of 69 items
at each level (29 s). The release runs of the sign-off command are s43
(slice) and s44 (top).

The release build repeats the layouts of the development build: the
final DEFs of both levels are byte for byte those of trial 7 and of the
development top, and KLayout's layout comparison finds both final GDS
files identical in content (their headers differ only in the date).
The trial's and the release build's final areas are therefore the same,
555,753 um2 of cells in 1,208,742 um2 of core less macros (45.98%).

7. Decks on the release GDS
===========================

The strict antenna deck (``make antenna-strict-slice`` and ``make
antenna-strict-top`` in the release build, summed by ``scripts/antenna_strict.py
summary``) finds no ratio of 200 or more: the highest Ant.b ratio is
198.06 in the slice (16 min) and 199.97 at the top (44 min). The
slice's deck ran beside the top's release run, and the top's beside
the top's extra DRC rules; no run was stopped for memory.
The kit's extra DRC rules ran in the slice's whole run s41
(862 rules, no marker, 21 min). At the top they ran after the release
runs, beside the antenna deck only, in the release build (run s45,
``signoff/nbldpc_top.extra.toml``, drc only): 862 rules, no marker, in
89 min, with the slices black-boxed on their passing run s41.
