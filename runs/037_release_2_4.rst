Release 2.4
===========

Release 2.4 was built from a fresh clone of commit ca09703, with the locked
limits beside it and an empty build folder, on 8 threads for each layout:

1. ``make -j3 signoff SIGNOFF_FLAGS=--record``: the flows and changes of 1.0
   to 2.3 as before, and 2.4's sources, synthesis and layout after 2.0's, with
   the hand-off views, full sign-off runs and own checks of all seven
   releases, the comparison of every rebuilt final DEF with its checksum, and
   the unit bench and crossing proofs (2 h 19 min, 15:53 to 18:12).
2. ``signoff run signoff/gannet_sfb_low_power.toml --release`` from the same
   clone, started once 2.4's recorded run had finished, beside the rest of
   step 1.
3. ``make handoff-check``: every view of the seven releases read back.

::

   build/gannet_sfb_four_taps/final/gannet_sfb.def: OK
   build/gannet_sfb_four_taps_156/final/gannet_sfb.def: OK
   build/gannet_sfb_spares/final/gannet_sfb.def: OK
   build/gannet_sfb_low_power/final/gannet_sfb.def: OK
   build/gannet_sfb_gain_clip/final/gannet_sfb.def: OK
   build/gannet_sfb/final/gannet_sfb.def: OK
   build/gannet_sfb_saturated/final/gannet_sfb.def: OK

2.4's final DEF equals that of the working build
(``derivative/low_power/release_2.4.sha256``, ``8a11eecf...``), and the other
six equal their released checksums, so the shared flow's new settings, all off
by default, left the earlier releases unchanged. ``runs/signoff.csv`` gained
the rows of ``gannet_sfb_low_power``, and the rows of the other six came out
unchanged. 2.4's hand-off SDC puts each port's slack within 5.7 ps (3.52%, the
hold of ``scan_in[8]`` at the fast corner) of sign-off's as written, and equal
to it with sign-off's registers named.

Verdicts
--------

=========================================  ==========================================================
Step                                       Result
=========================================  ==========================================================
Sign-off of 1.0, 1.1, 2.0, 2.1, 2.2, 2.3   SIGNOFF PASS (29, 30, 29, 30, 30 and 30 checks), none
                                           pending
Sign-off of 2.4                            SIGNOFF PASS, 30 checks passed (frozen and goals
                                           included), none pending
Own checks of 2.4                          four-state at 6.4 ns, scan shift through every chain
                                           (650 or 651 flops, ring 302), clock at both corners,
                                           floorplan and scan, equivalence of the routed netlist to
                                           its RTL, spare access (0 of 2,730 unreachable, and 61 of
                                           2,887 on 2.2, where it must fail), lockstep runs of the
                                           nine gated units and their two faults, crossing proofs on
                                           2.4's crossing: pass
Own checks of 1.0 to 2.3                   as in ``034_release_2_2_2_3``: pass
Unit bench and proofs                      ``check_units: PASS``, ``run_proofs: PASS``
2.4 ``--release``                          SIGNOFF PASS, 31 checks passed (frozen, goals and
                                           the recorded figures included), nothing open
``make handoff-check``                     pass for all seven releases (18:14 to 18:38)
=========================================  ==========================================================

2.4 figures
-----------

===================================  ==========================  ===========================
Figure                               2.4 (sign-off)              2.3 (sign-off)
===================================  ==========================  ===========================
Setup, slow, func and shift          +0.114, +0.186 ns           +0.041, +2.766 ns
Hold, slow and fast                  +0.199, +0.097 ns           +0.142, +0.086 ns
Power at full load, typical          117.14 mW                   135.99 mW (run 035)
Clock network at full load           13.74 mW                    27.61 mW
Static drop at full load             0.49% (5.9 mV)              n/a
Placed cells, cell area              43,165, 708,875 um2         43,475, 735,217 um2
Router violations                    0                           0
===================================  ==========================  ===========================

2.4's worst shift-mode figure is the maximum delay that the constraints set on
the sample reset's paths, met by 0.186 ns; its functional setup is the
``clk`` period met by 0.114 ns, against the floor of +0.038 ns.

CI
--

``.ci/run`` passed on a fresh clone of commit edb7280 with an empty HOME, in
661 s, while step 3 of the release ran beside it. It now also runs 2.4's lock,
design and bench groups (``low-power-function``).

The release script's own ``--release`` step for 2.4, which would have run
after step 1, was stopped at its start, because step 2 had passed already.
