=================================================
s26 to s29: release 1.2 build of commit cec5a17
=================================================

1. Build
========

Commit cec5a17 was cloned into an empty folder, with build/ linked to an
empty folder, and built with 8 threads. The table gives the commands,
their wall time and their outcome.

====================================  ==========  ================================================
Command                               Wall time   Outcome
====================================  ==========  ================================================
make signoff                          72.5 min    s26 slice and s27 top SIGNOFF PASS, 25 of 25 steps
make handoff                          1.2 min     66 of 66 items read back at each level
signoff run --release, slice          beside it   s28 SIGNOFF PASS
signoff run --release, top            beside it   s29 SIGNOFF PASS
====================================  ==========  ================================================

The release runs ran beside ``make signoff``, each into its own folder,
once the layouts were built. The final DEFs are byte for byte those of
runs s23 and s25 (record e01), and the GDS of both levels hold the same
cells and shapes as theirs (KLayout's layout comparison), so the
figures of runs/signoff.csv held and the record check passed.

.. code-block:: text

   PASS slice-views
   PASS slice-gds
   PASS top-gds
   PASS signoff-slice
   PASS signoff-top
   PASS flat-timing
   PASS clock-skew
   PASS ir-sum
   PASS slice-clock-layers
   PASS top-clock-layers
   PASS slice-clock-slew
   PASS top-clock-slew
   PASS slice-check
   PASS top-check
   PASS slice-spares
   PASS top-spares
   PASS final-scan-sim
   PASS xcheck
   PASS readme-figures
   PASS flat-timing-fails
   PASS flat-annotation-fails
   PASS clock-skew-fails
   PASS ir-sum-fails
   PASS clock-layers-fails
   PASS spares-fails

2. Decks that no release run holds
==================================

The kit's extra DRC rules and the strict antenna deck were run on GDS
files whose content equals that of this build (section 1).

==============================  =========  ==========================================  ==========
Deck                            Level      Result                                      Time
==============================  =========  ==========================================  ==========
Extra DRC rules                 slice      part of s26, 862 rules, 0 markers           34.9 min
Extra DRC rules                 top        862 rules, 0 markers                        135.6 min
Strict antenna deck             slice      no ratio of 200 or more, highest 196.2      22.5 min
Strict antenna deck             top        no ratio of 200 or more, highest 199.4      56.2 min
==============================  =========  ==========================================  ==========

The top's extra rules ran with ``signoff/nbldpc_top.extra.toml`` and
``--only drc`` (``make decks-extra``), the strict antenna deck with
``make antenna-strict``. Both top runs took the place of the slices
from the slice's passed run. No marker needed a fix. The strict deck's
highest ratios lie just under the kit's limit of 200 (358 gate shapes of
the top and 90 of the slice between 150 and 200), where the closing
note of the sign-off command lets 220 stand.

3. Figures
==========

The figures are those of record e01 (slice s23, top s25), and the
README's table gives them.
