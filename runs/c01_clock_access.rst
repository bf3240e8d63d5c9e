============================================
c01: clock pin access on the slice's trunks
============================================

1. Cause
========

The strict clock-layer report fails on 226 of the slice's 259 trunk
nets. All of the faulty metal is drawn by the detailed router: the
global-routed database has no trunk wire yet, and the router reports
the narrow pieces itself.

.. code-block:: text

   [INFO DRT-9922] 807 um of the wire of nets with a non-default rule
        are written as TAPER.

The router narrows a trunk to minimum width within about 1 um of every
pin it enters (clock buffer outputs, clock gate CLK and GCLK pins,
buffer inputs), twice the 0.5 um that the report allows as a via stack.
The Metal2 jogs start at a first via inside the Metal1 pin of a clock
buffer input and run about 1.2 um to a via under the wide Metal3 wire.

2. Trials
=========

Each trial rerouted a scratch copy of the slice's global-routed
database and ended with no router violation. The figures of the strict
report are given in the following table.

=====================================================  =======  ========  ========  ========
Trial                                                  Failing  Narrow    Metal2    Taper
                                                       nets     um        um        um
=====================================================  =======  ========  ========  ========
Committed route (baseline rerun identical)             226      409.7     259.6     807
Vias kept inside the pin up to Metal1, 2 or 3          226      409.7     259.6     807
Trunk nets routed first                                226      409.7     259.6     807
Trunk nets first, without timing                       229      415.1     267.1     815
Off-track spreading                                    226      409.7     259.6     807
Another router seed                                    225      407.9     257.9     806
Rule rebuilt with create_ndr                           226      409.7     259.6     807
Rule 0.42 um wide                                      229      411.6     263.8     814
Rule on Metal2 as well                                 228      418.7     270.7     812
=====================================================  =======  ========  ========  ========

No router option and no rule setting changes the taper zone, and the
router has no setting for its length. The item stays open. The next
attempt is a metal-only step after routing that widens the tapers and
moves the jogged vias over their pins, followed by the router's check
and the kit's DRC. The top's 44 failing nets were not tried.
