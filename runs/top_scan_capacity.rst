###################
Top scan capacity
###################

The top's own flops go into six chains of at most 1,000 flops, which the Decoder specification,
section 10 expects to hold about 5,000 flops (about 830 a chain). The first placement of the top stopped
at chain stitching:

.. code-block:: text

   source flow/top_scan_stitch.tcl
   [ERROR FLW-0962] 6054 scan flops do not fit 6 chains of 1000.

A later synthesis of the top, after changes to the crossbar and the top module, held 6,062 flops.
Synthesis keeps every register of the RTL, so that the sign-off RTL check and the equivalence
check can pair them by name, and none of them can be dropped in the layout. The flops of each unit
of that netlist are given in the following table.

=====================  =====
Unit                   Flops
=====================  =====
``u_vnu``              2,224
``u_hd_buffer``        1,061
``u_crossbar``         892
``u_syndrome``         712
``u_input``            555
``u_channel_store``    428
``u_sequencer``        142
``u_output``           44
reset synchronizers    4
Total                  6,062
=====================  =====

The 6,062 flops need chains of 1,011, so the target cannot be met in the layout: either the RTL
loses at least 62 flops, or the top gets more chains, which changes the scan ports of the Interface
specification, section 2. The committed setting stayed at 1,000 flops, and the placements of that
netlist were made with ``SCAN_CHAIN_MAX=1020`` on the make command line. Their floorplan check
failed on all six chains.

The next synthesis of the RTL held 5,742 flops (2,032 in the variable-node unit and 584 in the
syndrome), which fill the six chains to 957 flops each, 95.7% of the limit. The placement then met
every target of the floorplan check with the committed settings, with a margin of 43 flops a chain.

==============  ===========  =========================
Netlist         Flops        Chains
==============  ===========  =========================
first           6,054        stitching stopped
second          6,062        1,010 and 1,011 (fail)
third           5,742        957 each
==============  ===========  =========================
