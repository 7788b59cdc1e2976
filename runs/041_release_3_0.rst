Release 3.0
===========

Release 3.0 was built from a fresh clone of commit 8037f3d, with the locked
limits beside it and an empty build folder, on 8 threads for each layout:

1. ``make -j3 signoff SIGNOFF_FLAGS=--record``: the flows and changes of 1.0
   to 2.4 as before, and 3.0's sources, synthesis and layout after 2.4's, with
   the hand-off views, full sign-off runs and own checks of all eight
   releases, the comparison of every rebuilt final DEF with its checksum, and
   the unit bench and crossing proofs (2 h 45 min, 01:52 to 04:38).
2. ``signoff run signoff/gannet_sfb_dwell32.toml --release`` from the same
   clone, started once 3.0's recorded run had finished, beside the rest of
   step 1 (03:55 to 04:17).
3. ``make handoff-check``: every view of the eight releases read back
   (04:38 to 05:06).

Run 040's layout was built from commit 6f08c9e, and the commits from there to
8037f3d change only documents, ``runs/``, the picture, the checksum file and a
make target for the picture. Every rebuilt final DEF equals its checksum::

   build/gannet_sfb_four_taps/final/gannet_sfb.def: OK
   build/gannet_sfb_four_taps_156/final/gannet_sfb.def: OK
   build/gannet_sfb_spares/final/gannet_sfb.def: OK
   build/gannet_sfb_low_power/final/gannet_sfb.def: OK
   build/gannet_sfb_gain_clip/final/gannet_sfb.def: OK
   build/gannet_sfb_dwell32/final/gannet_sfb.def: OK
   build/gannet_sfb/final/gannet_sfb.def: OK
   build/gannet_sfb_saturated/final/gannet_sfb.def: OK

The recorded run wrote the same 19 figures for ``gannet_sfb_dwell32`` as run
040, so ``runs/signoff.csv`` came out unchanged, and the ``--release`` run
compared its figures with those rows.

Verdicts
--------

==============================================  =====================================================
Step                                            Result
==============================================  =====================================================
Sign-off of 1.0, 1.1, 2.0, 2.1, 2.2, 2.3, 2.4   SIGNOFF PASS (29, 30, 29, 30, 30, 30 and 30 checks),
                                                none pending, ``make signoff`` exit status 0
Sign-off of 3.0                                 SIGNOFF PASS, 30 checks passed (frozen and goals
                                                included), none pending
Own checks of 3.0                               four-state at 6.4 ns, scan shift through nine chains,
                                                clock at both corners, floorplan and scan, equivalence
                                                of the routed netlist to its RTL, spare access (0 of
                                                3,255 unreachable), crossing proofs on 3.0's crossing,
                                                ring compatibility with 2.4: pass
Own checks of 1.0 to 2.4                        as in ``037_release_2_4``: pass
Unit bench and proofs                           ``check_units: PASS``, ``run_proofs: PASS``
3.0 ``--release``                               SIGNOFF PASS, 31 checks passed (frozen, goals and
                                                the recorded figures included), nothing open
``make handoff-check``                          pass for all eight releases, exit status 0
==============================================  =====================================================

::

   SIGNOFF PASS gannet_sfb_dwell32: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gannet_sfb_dwell32: 31 passed; not applicable: rebuilt, levels, faults

3.0 figures
-----------

The figures of both 3.0 runs equal those of run 040:

===================================  ==========================  ===========================
Figure                               3.0 (release run)           2.4 (``037_release_2_4``)
===================================  ==========================  ===========================
Setup, slow, func                    +0.077 ns                   +0.114 ns
Hold, worst of both corners          +0.072 ns                   +0.097 ns
Power at full load, typical          120.67 mW (goal 122.39)     117.14 mW
Clock insertion, routed, slow/fast   2.277, 1.053 ns             2.137, 0.982 ns
Clock skew, routed, slow/fast        0.417, 0.246 ns             0.503, 0.258 ns
Synthesized cells                    37,045                      34,685
Cell area                            764,245 um2                 708,875 um2
Latency                              216 cycles                  216 cycles
Router violations                    0                           0
===================================  ==========================  ===========================

Sign-off's mutant draw is not the same in every run. The recorded run left
four survivors (the crossing's sampled request toggle and its first
synchronizer flop inverted, the frame buffer's clock inverted, and
``register_step`` stuck at 1 in ``response_valid``), and the ``--release``
run left those four and ``start_take`` stuck at 1 for ``write_dwell``, as run
040 did. The last is now killed on 3.0's RTL by the plan switch bench over 32
dwells (below). The other four are answered for 2.x in
``014_surviving_mutants`` and ``029_open_verification_items``, and 3.0 does
not change the crossing, the frame buffer or that line of the register unit.

Checks added after the release commit
-------------------------------------

Later commits add own checks that do not touch the RTL, the flow or the
settings, so the layout and the sign-off runs above stand for them. Each was
run on the working build of the same sources.

``make dwell32-units`` runs the plan switch bench over 32 dwells
(``verification/plan_switch_dwell32_tb.sv``) on 3.0's RTL and on five 3.0
mutants, in 14 s::

   check_units_dwell32: dwell32_start_take_write_dwell caught, BENCH FAIL 64 errors, first at the top of the log
   check_units_dwell32: PASS

Each request kind (writes to the new dwell, to another dwell of either bank,
commits, and plan reads of the new dwell and of another) is placed at every
offset from two cycles before to two after the edge that accepts a flagged
marker, for every dwell, also with pipeline reads of both banks delaying the
ring. At each of seeds 1, 2 and 3 the bench made 1,505 switches, 47 of them
from dwell 15 to 16, 44 wraps from 31 to 0 and 6 wraps at a lowered
``last_dwell``, and every kind met every dwell on the switch edge (192 of
192 pairs). It also decodes every word that a pipeline read fetches and
requires exactly the matching corrected or uncorrectable event, so a plan
read that counts an error fails it. Its mutants are ``start_take`` stuck for
``write_dwell``, bit 22 of ``ready_next`` cleared on every write, a plan read
of a dwell in progress acting as a write, a write refused while dwell ^ 8 is
in progress, and a ring read counted as a pipeline read.

``make dwell32-edge-cases-mutants`` sends the three rules that 3.0's twelve
cases leave out (``LAST_DWELL`` bits above 4, plan reads of words with bit 63
injected or with data bits 63:56 written, bank-1 commits refused for an
incomplete mask alone, also while another bank-1 dwell plays) through 3.0's
testbench at seeds 0, 1 and 2, then runs seven RTL mutants, each of which must
fail its own rule (352 s)::

   edge_cases: rule 1 (LAST_DWELL write with bits above 4) PASS
   edge_cases: rule 2 (plan read of a word with bit 63 injected) PASS
   edge_cases: rule 3 (bank-1 commit refused for an incomplete mask) PASS
   edge_cases: PASS

``verification/clock_period.sh`` ran 3.0's twelve runs at ``clk`` periods from
5.4 to 8.4 ns in steps of 0.2 ns with ``ring_clk`` at 50 ns, and
``verification/ring_period.sh`` at 6.4 ns with ``ring_clk`` at 48.5 and
51.5 ns:

=================  ======================================================================
``clk`` period     Result
=================  ======================================================================
5.4 to 6.0 ns      ``reset_sample`` fails, all other runs pass
6.2 to 7.8 ns      all twelve pass
8.0 to 8.4 ns      ``errors`` fails, all other runs pass
6.4 ns, ring 48.5  all twelve pass
6.4 ns, ring 51.5  all twelve pass
=================  ======================================================================

At 6.0 ns ``reset_sample`` fails with::

   BENCH FAIL ring packet 331 (event 347, command 2, address 03) nibble 2 is b, expected 9 mask b (8 errors)

Its case carries 351 ring events against 2.1's 67, and the band ends 0.2 ns
above 2.1's. ``make verify-clock-period`` now checks both ends and both
failures.

Under Debian's Verilator 5.032 the 1.0 workload run builds and then delivers
no output sample (``sample 0 is 00000000, expected 00000004``), while 5.046
passes it. ``.ci/run`` now puts a Verilator of 5.046 or later first on the
path and stops with a plain message when it finds none.

CI
--

``.ci/run`` passed on a fresh clone of commit 7bee2dc with an empty HOME, in
854 s, while steps 1 and 3 of the release ran beside it. It now also runs
3.0's plan switch bench (``dwell32-units``) and ring edge cases
(``dwell32-edge-cases``), and found Verilator 5.046 first on the path::

   ci: Verilator 5.046 from /usr/local/bin/verilator
   compatibility: PASS
   check_units_dwell32: PASS
   edge_cases: PASS
   ci: make ci exited 0 after 853 s

After the bench and the edge cases grew, ``.ci/run`` passed again on a fresh
clone of commit 8d58e4b with an empty HOME, in 945 s, with nothing beside it.

Not done
--------

The lockstep runs were not run on 3.0, because the units that 3.0 changed
have five-bit dwell ports and no earlier unit can run beside them. The
eleven one-track gcell edges and the tap slices west of the stack stay as in
run 039.
