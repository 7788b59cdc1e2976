Release 2.0
===========

Release 2.0 was built from a fresh clone of commit 26ba194, with the locked
limits beside it and an empty build folder, on 8 threads for each layout:

1. ``make -j2 signoff SIGNOFF_FLAGS=--record``: the 1.0 flow from the RTL and
   the 1.1 ECO on it, and beside them the 2.0 flow from its RTL, the hand-off
   views of all three, their full sign-off runs, the own checks of each, and
   the comparison of the rebuilt 1.0 and 1.1 final DEFs with their released
   checksums (1 h 21 min in all, 21:48 to 23:10).
2. ``signoff run signoff/gannet_sfb_four_taps.toml --release``, from the same
   clone once the 2.0 part of step 1 had recorded its figures, while the 1.1
   sign-off was still running.
3. ``make handoff-check``: every view of the three releases read back.

::

   build/gannet_sfb/final/gannet_sfb.def: OK
   build/gannet_sfb_saturated/final/gannet_sfb.def: OK

The 2.0 final DEF was equal byte for byte to that of two working builds
(``83df1018...``, now in ``derivative/four_taps/release_2.0.sha256``).
``runs/signoff.csv`` gained the rows of ``gannet_sfb_four_taps``, and the rows
of ``gannet_sfb`` and ``gannet_sfb_saturated`` came out unchanged.

Verdicts
--------

=========================================  ==========================================================
Step                                       Result
=========================================  ==========================================================
Sign-off of 1.0                            SIGNOFF PASS, 29 checks passed, none pending
Sign-off of 1.1                            SIGNOFF PASS, 30 checks passed (frozen included), none pending
Sign-off of 2.0                            SIGNOFF PASS, 29 checks passed, none pending
Own checks of 1.0 and 1.1                  as in ``021_release_1_1``: pass
Own checks of 2.0                          four-state, scan shift (chains of 640 and 641), clock at both
                                           corners, floorplan and scan, equivalence of the routed
                                           netlist to the 2.0 RTL: pass
``make handoff-check``                     pass for all three releases
2.0 ``--release``                          SIGNOFF PASS, 30 checks passed (the recorded figures
                                           included), nothing open
=========================================  ==========================================================

The last lines of the ``--release`` run::

   PASS  drc          3 of 3 items passed, 887 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          12 of 12 items passed, 912 s
   PASS  rtl          7 of 7 items passed, 1085 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gannet_sfb_four_taps: 30 passed; not applicable: frozen, rebuilt, levels, faults

The full run of step 1 ran the kit's extra DRC rules too, and passed.

Figures of 2.0
--------------

Sign-off's slack in ns, at its own extraction, against 1.1's release run:

=================  ==========  ==========
Check              1.1         2.0
=================  ==========  ==========
Setup func slow    +0.504      +0.521
Setup func fast    +2.775      +2.555
Setup shift slow   +1.480      +2.811
Setup shift fast   +5.023      +5.483
Hold func slow     +0.201      +0.098
Hold func fast     +0.083      +0.076
Hold shift slow    +0.201      +0.098
Hold shift fast    +0.083      +0.076
=================  ==========  ==========

TNS is 0 everywhere. The goals hold the die at 1,890,460 um2 (1562.88 um by
1209.60 um). The block has 42,115 placed cells and 708,256 um2 of cell area
(62.81% of the core), with 34,655 cells and 5,427 registers synthesized.
Power on the workload is 28.26 mW (clock tree 6.42 mW), and the static drop
0.15% (1.79 mV). DRC, LVS, antennas and the router are clean. The twelve
bench runs pass bit-exact with latency 216 cycles and the switch on sample
640 of the workload, and the 96 gate-level runs on the synthesized and the
routed netlist pass. Coverage is 99.2% of lines and 99.1% of branches, and
sign-off's mutant draw caught 27 of 30 (19 of 20 in control logic), with the
same four survivors as 1.x.

The own clock check gives 2.106 ns of insertion delay and 0.370 ns of skew at
the slow corner, and 1.017 ns and 0.247 ns at the fast corner, on a tree that
was not repaired after routing. The hand-off Liberty's 156 setup and hold arcs
agree with the block within 0.41% at slow and 0.26% at fast, and the port
slacks of each mode's SDC lie within 1.08% (1.5 ps) of sign-off's as written
and equal them with sign-off's reference registers.

Not checked
-----------

Metal density, the SRAMs' insides and a chip-level antenna check, as for 1.x.
The release script ran ``--release`` for 2.0 a second time once step 1 had
ended, beside step 3, and it gave SIGNOFF PASS again (30 checks, 23:10 to
23:28).

CI (``.ci/run`` with an empty HOME, a fresh clone of commit 19b1c2a with the
locked limits beside it) passed in 530 s, with the source checks of 2.0.
