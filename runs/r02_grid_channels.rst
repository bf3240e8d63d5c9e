===========================================
r02: slice power grid stops with PDN-0179
===========================================

1. Failure
==========

The first grid had Metal1 rails, Metal5 straps (1.6 um, pitch
22.68 um) and TopMetal1 straps, with vias from Metal1 to TopMetal1 and
from Metal5 to TopMetal1. The grid step built nothing and stopped.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (4.3200, 7.3400) - (1029.6000, 1444.1800) on Metal1 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (4.3200, 154.7600) - (1029.6000, 215.6800) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

2. Cause and fix
================

Metal5 runs parallel to the Metal1 rails. Its straps lay over rails of
the other net, so the via stack from those rails to TopMetal1 would
have shorted through them, and the grid step dropped every rail
connection. Without Metal5 the same grid connected, which isolated the
cause.

The fix of this run joined Metal1 to Metal5 where a strap lies on a rail
of its own net. It connected, but see r07: the vias along those rails
proved to be walls across the upright routing layers, and the final grid
puts the Metal5 straps midway between two rails instead.

3. Before and after
===================

The table compares the grid checks before and after the fix.

======================  ===================  =========================
Check                   Before               After
======================  ===================  =========================
Grid step               PDN-0179             built
VDD shapes              none                 all connected (PSM-0040)
VSS shapes              none                 all connected (PSM-0040)
SRAM supply pins        not reached          joined by Metal5 straps
======================  ===================  =========================
