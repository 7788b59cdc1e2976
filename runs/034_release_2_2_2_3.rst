Releases 2.2 and 2.3
====================

Releases 2.2 and 2.3 were built from a fresh clone of commit e2dabba, with the
locked limits beside it and an empty build folder, on 8 threads for each
layout:

1. ``make -j3 signoff SIGNOFF_FLAGS=--record``: the 1.0 flow and the 1.1 ECO
   on it, the 2.0 flow, the 2.1 flow after 2.0's layout, the 2.2 spare stage
   on 2.1's routed database and the 2.3 metal change on 2.2's, with the 2.3
   RTL's own synthesis; the hand-off views of all six, their full sign-off
   runs, the own checks of each, the comparison of every rebuilt final DEF
   with its checksum, and the unit bench and crossing proofs (1 h 56 min,
   05:29 to 07:25).
2. ``signoff run signoff/gannet_sfb_spares.toml --release`` and ``signoff run
   signoff/gannet_sfb_gain_clip.toml --release`` from the same clone, side
   by side, after step 1.
3. ``make handoff-check``: every view of the six releases read back.

::

   build/gannet_sfb_four_taps/final/gannet_sfb.def: OK
   build/gannet_sfb/final/gannet_sfb.def: OK
   build/gannet_sfb_saturated/final/gannet_sfb.def: OK
   build/gannet_sfb_four_taps_156/final/gannet_sfb.def: OK
   build/gannet_sfb_spares/final/gannet_sfb.def: OK
   build/gannet_sfb_gain_clip/final/gannet_sfb.def: OK

The 2.2 and 2.3 final DEFs equal those of the working builds
(``eco/spares/release_2.2.sha256``, ``62fde0c9...``, and
``eco/gain_clip/release_2.3.sha256``, ``5134181c...``), and the other four
equal their released checksums, so the spare stage, the metal change and the
shared flow's edits left the earlier releases unchanged. The spare stage was
also rebuilt once on its own in a scratch clone, after a comment in its
settings changed, and gave 2.2's DEF again. ``runs/signoff.csv`` gained the
rows of ``gannet_sfb_spares`` and ``gannet_sfb_gain_clip``, and the rows of
the other four came out unchanged.

Verdicts
--------

=========================================  ==========================================================
Step                                       Result
=========================================  ==========================================================
Sign-off of 1.0, 1.1, 2.0 and 2.1          SIGNOFF PASS (29, 30, 29 and 30 checks), none pending
Sign-off of 2.2                            SIGNOFF PASS, 30 checks passed (frozen included), none
                                           pending
Sign-off of 2.3                            SIGNOFF PASS, 30 checks passed (frozen included), none
                                           pending
Own checks of 2.2                          four-state at 6.4 ns, scan shift through every chain with
                                           the spares in it (648 to 654 flops), clock at both corners,
                                           floorplan and scan, equivalence of the routed netlist to
                                           the RTL: pass
Own checks of 2.3                          as for 2.2 on the patched RTL, and the unit bench of the
                                           new count, the slack through the changed nets and the GDS
                                           comparison with 2.2: pass
Own checks of 1.0 to 2.1                   as in ``031_release_2_1``: pass
Unit bench and proofs                      ``check_units: PASS``, ``run_proofs: PASS``
``make handoff-check``                     pass for all six releases (07:29 to 07:44)
2.2 ``--release``                          SIGNOFF PASS, 31 checks passed (frozen and the recorded
                                           figures included), nothing open (07:25 to 07:44)
2.3 ``--release``                          SIGNOFF PASS, 31 checks passed (frozen and the recorded
                                           figures included), nothing open (07:25 to 07:43)
=========================================  ==========================================================

Lines of the 2.2 sign-off in step 1::

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS gannet_sfb_spares: 30 passed; not applicable: rebuilt, levels, faults, record

Lines of the 2.3 sign-off in step 1::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS gannet_sfb_gain_clip: 30 passed; not applicable: rebuilt, levels, faults, record

The last lines of the two ``--release`` runs::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gannet_sfb_spares: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gannet_sfb_gain_clip: 31 passed; not applicable: rebuilt, levels, faults

The hand-off SDCs of 2.2 and 2.3 as written put each port's slack within
2.6 ps (2.32%, the hold check of ``in_data[29]`` at the fast corner) of
sign-off's, and equal to it with sign-off's registers named.

Figures
-------

From the sign-off runs of step 1, at the slow corner unless named:

=====================================  ==========  ==========  ==========
Figure                                 2.1         2.2         2.3
=====================================  ==========  ==========  ==========
Setup, func slow                       +0.038 ns   +0.046 ns   +0.041 ns
Setup, func typical                    +1.478 ns   +1.469 ns   +1.467 ns
Setup, func fast                       +1.931 ns   +1.927 ns   +1.926 ns
Setup, shift slow                      +3.486 ns   +2.766 ns   +2.766 ns
Hold, slow                             +0.132 ns   +0.142 ns   +0.142 ns
Hold, fast                             +0.096 ns   +0.086 ns   +0.086 ns
``clk`` mean arrival, slow and fast    2.142,      2.228,      2.228,
                                       0.962 ns    1.002 ns    1.002 ns
``ring_clk`` mean arrival, slow, fast  0.738,      0.740,      0.740,
                                       0.358 ns    0.359 ns    0.359 ns
Placed cells                           42,311      43,475      43,475
Placed utilization                     63.36%      64.28%      64.28%
Cells added, moved, removed, resized   n/a         1,164, 0,   0, 0, 0, 0
                                                   0, 0
Nets rerouted against the start        n/a         898         24
Power on the workload (typical)        31.9 mW     33.4 mW     33.4 mW
Clock power                            9.0 mW      9.9 mW      9.9 mW
Static drop, worst rail                0.17%       0.20%       0.20%
Mutants caught, all and control        90%, 90%    90%, 90%    90%, 90%
=====================================  ==========  ==========  ==========

2.2 keeps 2.1's setup margin at the slow corner. Its worst shift-mode figure
falls from 3.49 to 2.77 ns on the reset's maximum-delay bound into the spare
flip-flops (``spare_57_sdfrbpq_1_0/RESET_B`` and others), whose reset buffers
hang on reset-tree nets up to 390 um away. The placed utilization of 64.28% and the start of 54.96%, with
the spares and ties counted, are the plan's 64.2% and 55.0%. The 2.3 count of
24 rerouted nets is its 23 changed nets and the renamed register net.

Of the 445 nets whose wiring in 2.2 differs from 2.1's, four carry a 2.1 path
with under 0.1 ns of slack: ``clock_trunk_6`` and ``clock_band_14_net``, which
the plan hangs spare clocks on and which lie on every path's clock, and
``out_data[16]`` and ``out_data[18]``, which the timing ECO's hold repair
moved. Those two outputs' fast hold slack rose from 0.098 and 0.099 ns to
0.131 and 0.141 ns, and their setup slack stays above 2.4 ns.

Checks of the project's own scripts on bad inputs
-------------------------------------------------

Each new check was seen to fail once:

- ``scripts/gds_compare.py`` on 2.1's GDS against 2.2's stops with exit 1,
  ``the cells or SRAMs placed in the top cell differ``.
- ``make gain-clip-paths`` with an empty table of changed nets stops with
  ``paths: no net in ...``.
- The spare stage with the chains' allowed spread set to 2 stops with
  ``spares: scan chain 1 stays under 650 flops``.
- The metal change's first map failed sign-off's gate-level runs and
  equivalence (``033_gain_clip_eco``), and its second showed a neighbouring
  net in the stage's list of nets that the router moved.

Not checked
-----------

Metal density, the SRAMs' insides and a chip-level antenna check, as for 2.1.
The power figures leave out glitches. The committed pictures were made from
the working builds, whose final DEFs equal the release run's, and ``make
spares-picture`` and ``make gain-clip-picture`` in the release clone gave the
same files.
