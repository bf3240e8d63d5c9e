======================================================
a01: slice area breakdown and area-recovery candidates
======================================================

1. Where the area is
====================

The breakdown was measured on release 1.3's slice, from the release
build of commit e96b504 (runs s34 and s36), by ``make slice-area``
(``scripts/area_breakdown.py``). It reads the synthesized netlist, the
placed DEF and the final DEF with the cells' LEF. Kinds follow the cell
and the name that the layout steps give an instance. Logic, repair
buffers and hold cells count for the unit whose registers their outputs
reach.

The standard-cell area by kind at the three stages is given in the
following table, in um2. Scan flops are the synthesized flops after the
swap to their scan twins (49.0 to 63.7 um2 each).

====================  ==========================  ==========================  ==========================
Kind                  Synthesis                   Placement                   Final database
====================  ==========================  ==========================  ==========================
Scan flops            4,470 (219,102 unswapped)   4,470 / 284,344             4,470 / 284,571
Logic                 26,598 / 252,505            25,848 / 247,412            25,813 / 248,390
Placement repair      0                           3,094 / 22,602              3,284 / 23,997
Clock tree            0                           0                           868 / 13,659
Tie cells             2 / 15                      1,444 / 10,480              1,444 / 10,480
Spares                0                           684 / 10,190                684 / 10,190
Hold cells            0                           0                           426 / 4,493
Electrical repair     0                           168 / 1,459                 210 / 1,941
Port buffers          0                           181 / 1,330                 181 / 1,335
Clock gates           32 / 987                    32 / 987                    32 / 987
Antenna cells         0                           0                           107 / 582
Total                 31,102 / 472,608            35,921 / 578,803            37,519 / 600,625
====================  ==========================  ==========================  ==========================

Each entry is cells / um2. Placement repair is the rebuffer and split
cells. They come from the repair that the timing-driven global
placement runs and keeps ("repair_design delta area: 23,070 um2,
+4.08%" in the placement log), which buffers nets against the fanout,
slew and capacitance limits, and the clock-tree step's setup repair
adds 190 more. Electrical repair is the later repair's own buffers. The
clock tree has 868 buffers and inverters on 11 levels for 4,548 sinks,
666 of them leaf cells (439 of them inv_4), and 64 buf_16 and 36 inv_16
in the upper levels. Hold cells are 266 buffers and 160 delay cells,
and 2,870 um2 of them stand in the edge store at the SRAM inputs.

The tie cells drive the following numbers of pins. 4,436 of the 5,203
tied pins are the RESET_B pins of pipeline flops, which have no reset,
and 566 tie-low cells each drive one unused SRAM input (data of the
read port, BIST and mask pins).

==================  =====================================
Pins driven         Tie cells
==================  =====================================
1                   853 (566 tie-low, 287 tie-high)
2 to 7              82
8                   508
==================  =====================================

The area by unit in the final database is given in the following
table, in um2.

=======================  ==========  ==========  ============  ==========  ========
Unit                     Scan flops  Logic       Repair        Hold        Total
=======================  ==========  ==========  ============  ==========  ========
Combiner                 99,413      32,157      6,151         991         139,544
Inverse transform        44,273      50,515      2,889         249         98,045
Forward transform        42,303      47,470      2,292         36          92,195
Back to linear           18,008      28,880      1,773         74          48,824
Log to linear            17,144      21,417      3,518         15          42,468
Log-magnitude            11,814      28,746      452           22          41,093
Back to log              10,041      21,375      1,051         36          32,650
Normalization            17,346      11,237      1,141         142         29,956
Edge store               13,450      6,236       3,068         2,870       26,262
Ports and control        10,781      357         1,664         58          14,679
=======================  ==========  ==========  ============  ==========  ========

The totals also hold the clock gates and the electrical repair and port
buffers of each unit. The combiner's 1,562 flops are its two banks of
four slots (1,320 flops), its output register (182) and its delay line.

2. What the target needs
========================

The outline is derived from the area of the final database at 46%
utilization over the core less the macros, with the spares, at an
aspect ratio of 1.4. Release 1.3's outline was derived from the
synthesized area with scan twins (537,491 um2) times 1.06 at placement,
so its final database stands at 48.7% (600,625 um2 in 1,233,079 um2),
not 46%. Sized by the rule of the target, release 1.3's own final
database would need a die of about 1,075 x 1,505 um (1,618,000 um2).

The die of at most 1,469,300 um2 (1,024.5 x 1,434.2 um) leaves about
1,156,100 um2 of core less macros, which holds 531,800 um2 of
standard cells at 46%. The final database must therefore lose about
68,800 um2 (11.5%) of its standard-cell area. A die 3% smaller than
release 1.3's (1,500,200 um2) holds 546,000 um2, which is 54,600 um2
(9.1%) less. The estimate of about 35,000 um2 in the architecture
plan (section 15) took release 1.3's final database to be at 46%
already.

The project's floorplan check, run on release 1.3's final DEF, reads
the same: "FAIL utilization 48.7 % (600042 um2 of cells in 1233079
um2)" against its 44.5 to 47.5% range for placement (it counts core
cells and leaves out the 107 antenna cells). The die is derived from
that measure in the rest of this record. With 8.48 um and 11.78 um of
die beyond the rows in width and height, as in release 1.3, the die
width W solves (W - 8.48)(1.4 W - 11.78) = A / 0.46 + 288,800 um2 for
a final standard-cell area A.

3. Candidates
=============

The candidates were estimated from the breakdown, each with its risk,
before any trial. The saving is in final standard-cell area.

=============================================  ===============  ===============================================
Candidate                                      Estimate (um2)   Risk to timing and to the bench
=============================================  ===============  ===============================================
Combiner as a total less the edge's own        25,000           New 4-operand sum in the store cycle; function
                                                                must stay exact (zero flags counted)
Placement repair not kept                      up to 23,000     Repair after placement must do the same job
Tie cells shared within the fanout limit       5,700            None expected; 566 tie-low cells on SRAM pins
Synthesis at higher effort for area            6,400            Worse synthesis estimate (-1.61 ns)
Repair by resizing across footprints           up to 10,000     None expected
Hold cells at the SRAM inputs                  up to 2,900      SRAMs clocked earlier eat read setup (A2)
Clock tree at the fanout limit                 up to 3,500      Typical-corner clock-pin slew of 150 ps
Logic of transforms, conversions, log unit     not found        Any rewrite that moves a register breaks the
                                                                two-stage butterfly budget
=============================================  ===============  ===============================================

Together the estimates reach about 70,000 um2 only if every one is
realized in full. No register of the slice is constant or duplicated:
synthesis under a free register policy keeps all 4,470 flops, so
registers offer nothing beyond the combiner. The other pipeline
registers (log to linear, the two transform stages, back to linear,
back to log) can only narrow by moving a conversion into a stage that
already holds two butterfly stages, which the placed slack does not
allow.

4. Attempts
===========

Three attempts were placed, the second and third with three placement
seeds each, because the clock-tree step alone moves the area by up to
7,000 um2 from seed to seed (13,700 to 21,400 um2 of tree for the same
netlist). The third attempt's first seed was routed to its final
database. Attempts 2 and 3 ran at four threads with placement seeds 1
to 3, and attempt 1 at eight threads with the default seed. Timing
figures are the flow's own at the clock-tree step.

Attempt 1: combiner. The combiner keeps one set of four own slots and a
total taken as edge 3 enters (sum of the four differences, wrapping at
10 bits as the output does, XOR of the signs, zero flags counted up to
2). Edge n's output is the total less own slot n, with its zero flag
set when two or more edges, or one other edge, had a zero entry. The
slots and the total are overwritten only at the end of the cycle that
reads them, because the four edges of a check come on consecutive
cycles. It saves 470 flops (1,320 slot flops become 660 and 195) for
4,834 um2 more logic. The bench passed (15 of 15 slice runs, 16 of 16
top runs), the placed netlist was proved equal to the RTL, and the
mutant draw kept 28 of 30 (16 of 20 control) by the design's own bench,
above the release bars of 26 and 14; the five survivors are the kinds
answered in run m01 and none is in the combiner. The release form of
the draw (``--only mutants --release``) was refused by the sign-off
command ("a release runs every check: drop --only").

Attempt 2: attempt 1 with the flow's placement repair not kept (the
repair after placement buffers the same nets, 2,060 to 2,108 buffers),
synthesis at high effort for area, and the slice's layout constraints
that time the shift-mode reset through the synchronizer bypass (A5).
Tie sharing was tried and dropped: grouping the SRAM pins' ties cut
1,444 ties to 775 at placement, but the clock-tree step's repair added
660 buffers behind them ("Tie cells held too many pins or too much
wire"), even for pairs of pins 3 um apart, and the other single ties
are scattered reset pins (23 fewer ties).

Attempt 3: attempt 2 with the repair allowed to resize across cell
footprints, so that a driver could grow instead of taking a buffer.
The repair inserted the same buffers (2,064 in 798 nets for seed 1):
they are fanout and long-wire trees, the scan-enable tree among them
(about 570 buffers), not slew misses that a larger driver mends.

The standard-cell area of each attempt is given in the following
table, in um2, with the final area projected from the clock-tree step
by release 1.3's ratio (1.0026) and the die from the formula of
section 2.

====================  ==============  =============================  =================  ===================  ========
Run                   Placed          Clock-tree step                Final              Die at 46% (um)      Change
====================  ==============  =============================  =================  ===================  ========
Release 1.3           578,803         598,502                        600,042            1,075.2 x 1,505.3    +4.7%
Attempt 1             550,910         not run                        571,100 (proj.)    1,054.0 x 1,475.6    +0.6%
Attempt 2, 3 seeds    541,943 (s1)    558,345 / 560,713 / 562,117    561,800 (proj.)    1,047.1 x 1,465.9    -0.8%
Attempt 3, 3 seeds    541,943 (s1)    557,972 / 560,506 / 561,787    561,500 (proj.)    1,046.8 x 1,465.6    -0.8%
Attempt 3, seed 1     541,943         557,972                        559,187            1,045.1 x 1,463.1    -1.1%
Target                n/a             n/a                            531,900            1,024.5 x 1,434.2    -5.0%
Threshold (A6)        n/a             n/a                            546,000            1,035.2 x 1,449.3    -3.0%
====================  ==============  =============================  =================  ===================  ========

Attempt 1's final area is projected from placement by release 1.3's
ratio (1.0367), the others' from the clock-tree step. The change is
against release 1.3's die of 1,546,640 um2. Every attempt met setup and
hold at the clock-tree step: setup +0.365 to +0.482 ns at the aged slow
corner (release 1.3's flow: +0.461 ns), hold +0.141 to +0.248 ns at
the slow corner and +0.100 to +0.101 ns at the fast one. The routed
attempt 3 reads +0.462 ns of setup and +0.071 / +0.053 ns of hold at
its final database by the flow's own report, on an outline still sized
by release 1.3's rule (1,025.12 x 1,433.06 um, 48.4%), so its die does
not count.

The final database of the routed attempt, by kind, is given in the
following table against release 1.3, in um2.

====================  ==================  ==================  ===========
Kind                  Release 1.3         Attempt 3, seed 1   Change
====================  ==================  ==================  ===========
Scan flops            4,470 / 284,571     4,000 / 255,043     -29,528
Logic                 25,813 / 248,390    25,610 / 248,509    +119
Repair buffers        3,494 / 25,939      2,471 / 20,354      -5,585
Clock tree            868 / 13,659        775 / 9,885         -3,774
Tie cells             1,444 / 10,480      1,368 / 9,928       -552
Spares                684 / 10,190        684 / 10,190        0
Hold cells            426 / 4,493         220 / 2,653         -1,840
Port buffers          181 / 1,335         219 / 1,731         +396
Clock gates           32 / 987            29 / 895            -92
Antenna cells         107 / 582           118 / 642           +60
Total                 37,519 / 600,625    35,494 / 559,830    -40,795
====================  ==================  ==================  ===========

Repair buffers are the placement, setup and electrical repair
together. The clock tree and the hold cells of a single seed lie within
the seed-to-seed spread of section 4, so their saving is not a property
of the change.

5. What limited each attempt
============================

The combiner gives back 4,834 um2 of its 29,800 um2 of flops as logic
for the four-operand sum, and the placement repair and the tree are
what the other attempts could still move. The repair after placement
is mostly required by the limits: the kit's fanout limit of 8 makes a
tree of about 570 buffers for the 4,000 scan-enable pins alone, and
long nets from the weak scan flops need buffers whatever their size.
The tie cells of the SRAM pins cannot be shared, because the clock-tree
step's repair puts a buffer behind each shared one. Synthesis at higher
effort took 6,400 um2 out of the logic at synthesis, and the repair at
the clock-tree step gave part of it back.

Counting the candidates that the trials could not realize at their
full estimates (all tie-low cells of the SRAM pins, 4,100 um2; every
hold cell at the SRAM inputs, 2,200 um2; a tree at 640 buffers, 1,700
um2) would bring the final area to about 551,000 um2 and the die to
1,511,500 um2 (-2.3%), still short of the threshold of 3%.

6. Decision
===========

No placed trial projects the target die, and after three attempts the
best die is about 1.1% below release 1.3's, well short of the 3% at
which a new base is worth its cost. The new base is not started.
Release 1.3 (commit e96b504), with its spares and the metal-only path
of its top, stays the signed-off release, and the trial layouts stay
this record. The architecture plan's estimate of about 35,000 um2
took release 1.3's final database to be at 46%, and measured on that
database the target needs twice that.

Row R2 of the design review rejected a combiner that forms each output
as the total less the edge's own with a clamped logarithm. The form of
attempt 1 counts the zero flags and is exact: beside the bench, it was
simulated against release 1.3's combiner with random legal input (ten
seeds of about 260,000 outputs each, no mismatch, and a deliberately
broken zero flag was caught). It is recorded here for a later base and
is not in the RTL.

Not run: sign-off of any attempt, the top over a smaller row, the
release form of the mutant draw (refused with --only), and attempts 1
and 2 to their final databases.
