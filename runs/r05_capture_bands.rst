=========================================
r05 and r06: SRAM capture registers
=========================================

1. Finding
==========

In r05 the worst setup path ran from an SRAM read to its capture
register, which placement had pulled away from the macro towards its
readers. The output pin drove a long wire through two inverters.

.. code-block:: text

   u_edge_store.u_edge_ram0/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
   5.880    5.880 ^ u_edge_store.u_edge_ram0/A_DOUT[16]
   0.315    6.195 v rebuffer6285/Y (sg13g2_inv_2)        load 0.174 pF
   0.453    6.648 ^ rebuffer6284/Y (sg13g2_inv_4)
            6.669 ^ u_edge_store.u_read_capture.q[16]$_DFF_P_/D
            0.065   slack (MET)

2. Cause and fix
================

The aged read access is 5.88 ns of the 7.35 ns period, so the wire to
the capture register must be short. The macro hook now finds, for each
SRAM, the registers whose D pin is on one of its ``A_DOUT`` nets and
holds them in a 20 um band along the macro's pin edge (a placement
region and group). SRAM 0 gets a band above it, SRAM 1 and SRAM 2 one
each in their channel. Each band holds 32 registers.

3. Before and after
===================

The table compares the two runs on the same netlist.

=============================  ============  ============
Figure                         r05           r06
=============================  ============  ============
Setup WNS                      +0.065 ns     +0.375 ns
Worst SRAM capture slack       +0.065 ns     +0.45 ns
Worst ``rd_data`` port slack   (not read)    +0.76 ns
Hold WNS (SRAM inputs)         -0.617 ns     -0.496 ns
=============================  ============  ============

The capture registers now sit at the macros, and the ``rd_data`` ports
on the north edge are reached from them within their half period. The
global route of r06 showed heavy upright congestion, which r07 traces to
the power grid.
