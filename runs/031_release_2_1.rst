Release 2.1
===========

Release 2.1 was built from a fresh clone of commit ba1c433, with the locked
limits beside it and an empty build folder, on 8 threads for each layout:

1. ``make -j3 signoff SIGNOFF_FLAGS=--record``: the 1.0 flow from the RTL and
   the 1.1 ECO on it; beside them the 2.0 flow from its RTL, and the 2.1 flow
   once 2.0's final DEF was written; the hand-off views of all four, their full
   sign-off runs, the own checks of each, the comparison of the rebuilt final
   DEFs of 1.0, 1.1, 2.0 and 2.1 with their checksums, and the unit bench and
   crossing proofs (1 h 26 min in all, 01:46 to 03:12).
2. ``signoff run signoff/gannet_sfb_four_taps_156.toml --release`` from the
   same clone, once the 2.1 part of step 1 had recorded its figures, while the
   1.1 sign-off was still running (03:00 to 03:20), and again after step 1
   (03:12 to 03:30).
3. ``make handoff-check``: every view of the four releases read back.

::

   build/gannet_sfb/final/gannet_sfb.def: OK
   build/gannet_sfb_saturated/final/gannet_sfb.def: OK
   build/gannet_sfb_four_taps/final/gannet_sfb.def: OK
   build/gannet_sfb_four_taps_156/final/gannet_sfb.def: OK

The 2.1 final DEF was equal byte for byte to that of the working build
(``de8932ea...``, in ``derivative/four_taps_156/release_2.1.sha256``), and the
other three to their released checksums, so the flow's new settings, all off
by default, left the earlier releases unchanged. ``runs/signoff.csv`` gained the
rows of ``gannet_sfb_four_taps_156``, and the rows of the other three came out
unchanged.

Verdicts
--------

=========================================  ==========================================================
Step                                       Result
=========================================  ==========================================================
Sign-off of 1.0                            SIGNOFF PASS, 29 checks passed, none pending
Sign-off of 1.1                            SIGNOFF PASS, 30 checks passed (frozen included), none pending
Sign-off of 2.0                            SIGNOFF PASS, 29 checks passed, none pending
Sign-off of 2.1                            SIGNOFF PASS, 30 checks passed (frozen included), none
                                           pending
Own checks of 2.1                          four-state at 6.4 ns, scan shift (chains of 640 and 641),
                                           clock at both corners, floorplan and scan, equivalence of
                                           the routed netlist to the 2.1 RTL: pass
Own checks of 1.0, 1.1 and 2.0             as in ``027_release_2_0``: pass
Unit bench and proofs                      ``check_units: PASS``, ``run_proofs: PASS``
``make handoff-check``                     pass for all four releases
2.1 ``--release``, twice                   SIGNOFF PASS, 31 checks passed (frozen and the recorded
                                           figures included), nothing open, both times
=========================================  ==========================================================

The last lines of the 2.1 sign-off in step 1::

   PASS  frozen       5 of 5 items passed, 312 s
   PASS  gatesim      24 of 24 items passed, 347 s
   PASS  power        4 of 4 items passed, 367 s
   PASS  routing      6 of 6 items passed, 506 s
   PASS  mutants      2 of 2 items passed, 554 s
   PASS  drc          3 of 3 items passed, 2589 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS gannet_sfb_four_taps_156: 30 passed; not applicable: rebuilt, levels, faults, record

The last lines of the ``--release`` run::

   PASS  drc          3 of 3 items passed, 835 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          12 of 12 items passed, 869 s
   PASS  rtl          7 of 7 items passed, 1058 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gannet_sfb_four_taps_156: 31 passed; not applicable: rebuilt, levels, faults

The full run of step 1 ran the kit's extra DRC rules too, and passed. The
hand-off SDCs of 2.1 as written put each port's slack within 0.9 ps (0.34%) of
sign-off's at the slow corner and 0.2 ps (0.17%) at the fast one, and equal
to it with sign-off's reference registers named.

Figures of 2.1
--------------

Sign-off's slack in ns, at its own extraction, against 2.0's release run:

=================  ==========  ==========
Check              2.0         2.1
=================  ==========  ==========
Period of clk      7.2727      6.4
Setup func slow    +0.521      +0.038
Setup func typ     +1.932      +1.478
Setup func fast    +2.555      +1.931
Setup shift slow   +2.811      +3.486
Setup shift fast   +5.483      +5.734
Hold func slow     +0.098      +0.132
Hold func fast     +0.076      +0.096
Hold shift slow    +0.098      +0.132
Hold shift fast    +0.076      +0.096
=================  ==========  ==========

TNS is 0 everywhere. The die is 2.0's, 1,890,460 um2, with 2.0's signal pins,
which the frozen check confirms. The block has 42,311 placed cells and
718,194 um2 of cell area (63.36% of the core), with 34,975 cells and 5,427
registers synthesized, against 2.0's 42,115, 708,256 um2 and 34,655. Power on
the workload is 31.93 mW (clock tree 9.02 mW), against 28.26 mW (6.42 mW) for
2.0. Scaled by the frequency alone, 13.6% higher, 2.0's figures would be
32.11 mW and 7.30 mW. The clock tree takes 1.7 mW more than that, for its band
buffers and longer branches, and the rest of the block less. The static
drop is 0.17% (2.07 mV) on ``VDD`` and 0.16% (1.97 mV) on ``VSS``. DRC, LVS,
antennas and the router are clean. The twelve bench runs pass bit-exact at
6.4 ns with latency 216 cycles and the switch on sample 640, the 96
gate-level runs on the synthesized and the routed netlists pass (four start
states each), coverage is 99.16% of lines and 99.13% of branches, and the mutant
draw catches 90% in all and 90% in control logic.

The sample clock, from sign-off and the own check on each corner's
extraction:

=============================  ==========  ==========
Figure                         Slow        Fast
=============================  ==========  ==========
Insertion delay (own check)    2.321 ns    1.075 ns
Skew (own check)               0.428 ns    0.263 ns
Mean arrival (sign-off)        2.142 ns    0.962 ns
=============================  ==========  ==========

Sign-off's mutant draw on 2.1 leaves five survivors: the four of every product
(``014_surviving_mutants``) and ``start_take`` stuck at 1 in the logic of
``write_dwell``, which the 2.0 cases killed through a realignment under stalls
and the 2.1 cases do not reach. The plan switch bench kills it on every RTL
(``029_open_verification_items``, later commit), but sign-off's draw runs only
the top-level bench.

Later commits
-------------

A later commit corrects a comment in ``derivative/four_taps_156/settings.tcl``
(the west corridor's count, 72 nets). The grade's stages ran again in the
working tree after it, and ``make four-taps-156-checksum`` and ``make
four-taps-checksum`` passed on the result.

Not run
-------

The kit's extra DRC rules ran in the full sign-off of step 1 only. The ring
clock off 50 ns (``make verify-ring-period``) and the plan switch bench with the
held switches were run in the working tree after the release commit, not in
this clone.
