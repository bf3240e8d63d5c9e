#################################
Early sign-off of the top's SDC
#################################

The functional and shift constraints of the top were read by the sign-off command's early run on
the synthesized netlist of the top, with the slices as black boxes. Every port needs a delay in
every mode, so the first version timed the scan ports in functional mode with nothing outside. The
sign-off limits hold no port budget for scan ports in functional mode, and the run failed on the
slices' chain ports:

.. code-block:: text

   FAIL  sdc          21 of 23 items passed
     fail input_delay/func: scan_in[10], scan_in[11], scan_in[12] and 21 more: no [[timing.port]] gives input_ns
     fail output_delay/func: scan_out[10], scan_out[11], scan_out[12] and 21 more: no [[timing.port]] gives output_ns

With an entry of [0, 0] ns in the sign-off configuration the check asked for a budget above zero.
The scan ports now keep a tenth of the core period (0.735 ns) outside in functional mode, on
``clk_core``, and the configuration carries a matching entry (``input_pct`` and ``output_pct`` of
[0, 10] for ``scan_*`` in mode ``func``). A larger share does not fit: a slice's chain output may
take half the period inside the slice and then crosses up to 3.5 mm of the top to the west edge.

=====================================  ==========  ===============
Check                                  First run   Final
=====================================  ==========  ===============
sdc                                    21 of 23    23 of 23
constrained                            12 of 12    12 of 12
exceptions                             3 of 3      3 of 3
Verdict                                FAIL        PARTIAL
=====================================  ==========  ===============

With the slice's own views and the functional entry for the scan ports, the early run passed
``lock``, ``exceptions``, ``constrained`` (19 of 19) and ``sdc`` (23 of 23) on both the synthesized
netlist and the placed top, with the chains stitched. Earlier, on the placed top with the slice
stand-in's views, ``constrained`` also passed 19 of 19 items. The ``sdc`` check then failed only because the stand-in gives one Liberty file for
every corner, which it takes for a typical view that needs 10% derates. The slice's own views, one
for each corner, will not have this fault. The slice paths, unclocked registers and whether the
exceptions match paths into the slices were not judged on the netlist, because the slices had no
Liberty view there.
