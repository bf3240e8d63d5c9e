===============================================
r03 and r04: slice outline for 46% utilization
===============================================

1. Finding
==========

The outline hook sizes the core from the netlist's cell area, with each
flip-flop counted at its scan twin, so that cells over core less macros
come to 46%. Run r03 placed the slice and measured 49.1%.

.. code-block:: text

   Slice outline: cells 540330 um2, macros 288800 um2, die 1029.44 x 1440.62 um (aspect 1.399)
   cell_area_um2   574584
   utilization_pct 49.1

2. Cause and fix
================

Placement adds buffers at the ports and the repairs of timing-driven
placement and of the resize step, together about 6% of the netlist's
area (574,584 um2 placed against 540,330 um2 estimated). The settings
now carry ``SLICE_PLACE_GROWTH = 1.06``, by which the hook scales the
area before sizing the core. Run r04, on a later netlist, placed at
46.4%, and the floorplan check holds the figure to 44.5 to 47.5%.

3. Before and after
===================

The table gives both runs. The netlists differ slightly, as the RTL
changed between them.

=====================  ===============  ===============
Figure                 r03              r04
=====================  ===============  ===============
Netlist estimate       540,330 um2      538,149 um2
Growth factor          1.00             1.06
Die                    1029.44 x        1052.00 x
                       1440.62 um       1470.86 um
Placed cell area       574,584 um2      572,432 um2
Utilization            49.1%            46.4%
Setup WNS              +0.259 ns        +0.279 ns
Hold WNS               -0.611 ns        -0.630 ns
=====================  ===============  ===============
