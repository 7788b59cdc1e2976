Release 1.1
===========

Release 1.1 was built from a fresh clone of commit 9409d84, with the locked
limits beside it and an empty build folder, on 8 threads:

1. ``make signoff SIGNOFF_FLAGS=--record``: the 1.0 flow from the RTL, the
   1.1 ECO, both sets of hand-off views, the full sign-off run and the own
   checks of each release (1 h 23 min in all, 18:10 to 19:33).
2. ``make handoff-check``: every view of both releases read back.
3. ``signoff run signoff/gannet_sfb_saturated.toml --release``.

The rebuilt 1.0 layout matched the release 1.0 checksum, and the 1.1 final
DEF was equal byte for byte to that of the working build
(``c738165d...``), so the ECO is repeatable. ``runs/signoff.csv`` gained the
rows of ``gannet_sfb_saturated``, and the rows of ``gannet_sfb`` came out
unchanged.

Verdicts
--------

=========================================  ==========================================================
Step                                       Result
=========================================  ==========================================================
Sign-off of 1.0                            SIGNOFF PASS, 29 checks passed, none pending
Own checks of 1.0                          four-state, scan shift, clock at both corners, floorplan: pass
Sign-off of 1.1                            SIGNOFF PASS, 30 checks passed (frozen included), none pending
Own checks of 1.1                          four-state, scan shift (chains of 603 to 607), clock, floorplan,
                                           unit benches, equivalence of the routed netlist: pass
``make handoff-check``                     pass for both releases; 1.1's 308 Liberty arcs agree with its block
                                           within 0.49%, and its SDC port slacks equal sign-off's with
                                           sign-off's reference registers (3.3 ps, 2.66%, apart as written)
1.1 ``--release``                          SIGNOFF PASS, 31 checks passed (the recorded figures included),
                                           nothing open
=========================================  ==========================================================

The last lines of the ``--release`` run::

   PASS  frozen       5 of 5 items passed, 342 s
   PASS  drc          3 of 3 items passed, 814 s
   PASS  rtl          7 of 7 items passed, 953 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gannet_sfb_saturated: 31 passed; not applicable: rebuilt, levels, faults

In that run the DRC left out the kit's extra rules, as the command does for a
release of over 10,000 cells. The full run of ``make signoff`` ran them (862
rules) and passed.

Figures of 1.1
--------------

Sign-off's slack in ns, at its own extraction, against 1.0's release run:

=================  ==========  ==========
Check              1.0         1.1
=================  ==========  ==========
Setup func slow    +0.512      +0.504
Setup func fast    +2.776      +2.775
Setup shift slow   +1.643      +1.480
Setup shift fast   +5.065      +5.023
Hold func slow     +0.195      +0.201
Hold func fast     +0.083      +0.083
Hold shift slow    +0.195      +0.201
Hold shift fast    +0.083      +0.083
=================  ==========  ==========

TNS is 0 everywhere. The frozen check counts 148 cells added, none moved,
removed or resized, and 362 nets of 1.0 rerouted. The block has 38,985 placed
cells, 645,741 um2 of cell area (62.17% of the core). Power on the workload is
24.78 mW (clock tree 4.33 mW) against 24.62 mW, and the static drop 0.12% on
each rail. DRC (862 rules), LVS, antennas and the router are clean, and the 96
gate-level runs on the synthesized and the routed netlist pass with a latency
of 216 cycles. Coverage is 99.1% of lines and 99.0% of branches, and the
mutant draw of sign-off caught 27 of 30 (19 of 20 in control logic), with the
same four survivors as 1.0.

The own clock check gives 2.328 ns of insertion delay and 0.498 ns of skew at
the slow corner, and 1.051 ns and 0.276 ns at the fast corner.

Other mutant draws
------------------

Sign-off's mutant check was also run with seeds 2 and 3 on 1.1, as a probe.
Both passed their bars: seed 2 caught 90% of all mutants and 80% in control
logic, seed 3 90% and 90%. They left these survivors. Three lie in modules that 1.1 changed, but in logic of 1.0:
the plan read data and a bit of ``UNCORRECTABLE`` in ``sfb_registers``, and the
inverse FFT's own clip in ``sfb_round_saturate``. None lies in the new
counting logic.

============  ==================================================================================================
Seed          Survivors
============  ==================================================================================================
2             delay line 0's write enable with ``write_valid`` stuck at 1; the inverse FFT's ``input_live``
              stuck at 1; ``!plan_refused`` stuck at 1 in the plan read data; the crossing's ``busy`` stuck at 0
              (twice); ``sample_up_ring`` stuck at 1 in the crossing's completion; a term of the output space
3             bit 3 of the dwell sequencer's ``write_previous`` stuck at 0; bit 6 of ``ready_next`` stuck at 1;
              the inverse FFT's negative clip stuck off in ``sfb_round_saturate`` (unreachable, as the inverse
              FFT cannot clip); bit 6 of ``UNCORRECTABLE`` inverted; the inverse FFT's ``input_live`` stuck at 1
============  ==================================================================================================

No better test was written for them in this release, so they stay open.

CI
--

``.ci/run`` with an empty HOME on a fresh clone of 9409d84, with the locked
limits beside it, passed in 452 s. It now also runs the 1.1 sign-off groups
that need only the sources (lock, design, bench, coverage and mutants).
