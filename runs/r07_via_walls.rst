=============================================
r07 to r11: upright congestion and the grid
=============================================

1. Finding
==========

A global route of the placed r06 slice (Metal2 to Metal4, adjustment
0.05, ``make slice-route-probe``) overflowed on the upright layers,
with Metal3 half empty.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2           98744         70380           71.28%             0 /  7 / 42664
   Metal3          365912        143298           39.16%             6 /  0 /   578
   Metal4          114117         98060           85.93%             0 / 14 / 63697
   Total           578773        311738           53.86%             6 / 21 / 106939

In all, 107,010 tracks were missing on 38,675 gcell edges. A sixth of
the die asked for more than it could route, and the worst gcells, at
the west edge of SRAM 1 (x 173 um, y 259 um), for 3.8 times their
capacity.

2. Cause
========

The grid of r02 joined each Metal5 strap to the rail beneath it along
their whole length. The grid step built that joint as via arrays 160 um
long on every cut layer (``via1_2_159840_440``, ``via2_3_...``,
``via3_4_...``), one row every 22.68 um. Each row is a wall of Metal2,
Metal3 and Metal4 that no upright route can cross, which left Metal2 and
Metal4 about 40% of the capacity that they have without the walls.

Runs r07 to r10 tried the floorplan first, with the walls still in
place: a hard placement blockage over the side gaps beside the SRAMs
(r07), a 30% soft one (r08), and place densities of 0.55 and 0.65 with
the hard blockage (r09, r10). They moved the hot spot but left about
87,000 tracks of overflow, and r08 lost 4.8 ns of setup. None was kept.

3. Fix
======

The Metal5 straps now lie midway between two rails (offset 5.67 um,
straps of the other net 11.34 um further) and are joined only to
TopMetal1 and to the SRAMs' Metal4 pins. The rails reach TopMetal1
through via stacks that pass between the straps, and both supply nets
still pass the grid check. Run r11 kept the side-gap blockage, which
cost 0.4 ns of setup against r12, so the side gaps stay open to cells.

4. Before and after
===================

The table gives the global route and timing of the runs. The overflow
is in missing tracks, and the die share counts the area that asks for
more than it can route.

=====  =================  ==========  ===============  ==========  =========
Run    Grid and gaps      Overflow    Die over 100%    Setup WNS   Hold WNS
=====  =================  ==========  ===============  ==========  =========
r06    walls, open        107,010     16.5%            +0.375 ns   -0.496 ns
r07    walls, blocked     86,683      2.9%             +0.530 ns   -0.594 ns
r08    walls, soft 30%    101,809     17.9%            -4.841 ns   -0.600 ns
r11    midway, blocked    13          1.0%             -0.068 ns   -0.608 ns
r12    midway, open       1           0.9%             +0.335 ns   -0.561 ns
=====  =================  ==========  ===============  ==========  =========

The tightest area of r12 lies in the west side gap just above the
north-west corner of SRAM 0, at 1.16 times its capacity. Detailed
routing has not been run.
