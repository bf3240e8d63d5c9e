==========================================
s05: make signoff from a clean checkout
==========================================

``make signoff`` ran on a fresh clone of commit 2e40157, with an empty
build folder and an empty home folder. It rebuilt the slice from synthesis to GDS and views, the top
from synthesis through the ECO stage to GDS, ran both whole sign-off
runs and then every own check. It took about 46 minutes.

The slice's DEF came out identical to that of r17. The top's differs by
138 lines from the working build, since that build had been taken
through the stages in another order.

The verdicts are given in the following table.

=====================  =============================================
Step                   Verdict
=====================  =============================================
signoff-slice          SIGNOFF PASS, 30 checks (record within 2%)
signoff-top            SIGNOFF PASS, 31 checks (record within 2%)
flat-timing            PASS
clock-skew             PASS
ir-sum                 PASS
slice-clock-layers     FAIL (pending)
top-clock-layers       FAIL (pending)
slice-clock-slew       PASS
top-clock-slew         PASS
slice-check            PASS
top-check              PASS
final-scan-sim         PASS
xcheck                 PASS
readme-figures         PASS
=====================  =============================================

make signoff therefore ended with exit 2, on the two clock-layer
reports alone.
