=================================================
s32 to s37: release 1.3 builds
=================================================

1. Build
========

Commit e96b504 was cloned into an empty folder, with build/ linked to an
empty folder, and built with 8 threads. The table gives the commands,
their wall time and their outcome.

====================================  ==========  ================================================
Command                               Wall time   Outcome
====================================  ==========  ================================================
make signoff                          63.5 min    s34 slice and s35 top SIGNOFF PASS, 33 of 33 steps
make handoff                          0.8 min     69 of 69 items read back at the slice, 70 of 70 at the top
signoff run --release, slice          12.8 min    s36 SIGNOFF PASS
signoff run --release, top            24.0 min    s37 SIGNOFF PASS
====================================  ==========  ================================================

The release runs ran beside ``make signoff``, each into its own folder,
once the layouts were built; the top's started after the slice's whole
run had begun, so that its levels check read that run. The base check
found both rebuilt final DEFs equal to release 1.2's digests, and the
changed top's final DEF is byte for byte that of runs s30 and s31
(record e03), so the figures of runs/signoff.csv held and the record
check passed at both levels.

.. code-block:: text

   PASS slice-views
   PASS slice-gds
   PASS top-gds
   PASS base-check
   PASS top-metal-gds
   PASS top-changed-synth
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
   PASS top-metal-check
   PASS slice-spares
   PASS top-spares
   PASS masks
   PASS final-scan-sim
   PASS xcheck
   PASS readme-figures
   PASS flat-timing-fails
   PASS flat-annotation-fails
   PASS clock-skew-fails
   PASS ir-sum-fails
   PASS clock-layers-fails
   PASS spares-fails
   PASS spares-used-fails
   PASS base-check-fails
   PASS masks-fails

A first release build, of commit 94eb739, was stopped: its sign-off of
the top found no changed netlist (files.synth), because only ``make
top-changed-synth`` wrote it and ``make signoff`` did not call it. Its
release runs were s32 (slice, SIGNOFF PASS) and s33 (top, SIGNOFF FAIL
on size, equiv, gatesim and record, each for that missing file, with
every other check passing). Commit e96b504 adds the netlist to the build
steps of ``make signoff``.

2. Decks that no release run holds
==================================

The strict antenna deck was run on the changed top's GDS, whose content
equals this build's (byte for byte the same final DEF): no ratio of 200
or more, highest 199.4 (65 min). The slice's GDS is release 1.2's, whose
results stand (record s26_release12). The kit's extra DRC rules were not
run on the changed top at the release (record e03, section 5).

Later, on an idle machine, the kit's extra DRC rules were run on this
build's top GDS alone (``signoff run signoff/nbldpc_top.extra.toml
--only drc`` in a checkout of e96b504 over this build folder, run s38):
"PASS drc 3 of 3 items passed, 7239 s", 862 KLayout rules, 0 markers,
with the slices and the channel-store SRAMs as black boxes (the slice's
own report passed) and density left to the release run. Release 1.3's
GDS of both levels has now been through the extra rules and the strict
antenna deck.

3. Figures
==========

The figures are those of record e03 (slice s30, top s31), and the
README's table gives them.
