Release run of the response reset ECO
=====================================

Releases 1.0.1 to 4.0.1 are built from commit a309a94 and its descendants
named below, with no change to RTL, flow or settings between them. The run
started from a fresh clone of a309a94 with the locked limits beside it and an
empty build folder, at eight threads a layout.

====================================================================  ==============  =========================
Step                                                                  Time (UTC)      Result
====================================================================  ==============  =========================
``make -j3 signoff SIGNOFF_FLAGS=--record``, at a309a94               23:57 to 02:07  eight PASS, 1.1 stopped
``make response-1.1-signoff SIGNOFF_FLAGS=--record``, at c58f0a7      02:14 to 02:36  PASS, exit 0
proofs of every release, at c58f0a7                                   02:14 to 02:55  exit 0
``signoff run ... --release`` of each configuration, three at a time  02:07 to 02:58  PASS, all nine
``make handoff-check``, beside the ``--release`` runs                 02:07 to 02:58  eight pass, 1.1 too early
``make response-1.1-handoff-check``                                   03:02 to 03:03  pass
``.ci/run`` on a fresh clone of c58f0a7, empty HOME                   02:13 to 02:50  exit 0, 2,180 s
====================================================================  ==============  =========================

``make -j3 signoff SIGNOFF_FLAGS=--record`` rebuilt all nine released
layouts, each equal to its release's checksum, ran the ECO on each, and gave
SIGNOFF PASS for eight configurations, none pending::

    SIGNOFF PASS gannet_sfb: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gannet_sfb_four_taps: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gannet_sfb_four_taps_156: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gannet_sfb_spares: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gannet_sfb_gain_clip: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gannet_sfb_low_power: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gannet_sfb_dwell32: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gannet_sfb_five_taps: 30 passed; not applicable: rebuilt, levels, faults, record

It stopped on 1.1 with no rule for ``saturated-signoff``: 1.1's sign-off had
run inside the 1.0 and 1.1 target that the ECO's sign-off replaced. Commit
c58f0a7 gives 1.1 a target of its own, and ``make response-1.1-signoff
SIGNOFF_FLAGS=--record`` in the same clone, pulled to c58f0a7, signed 1.1
off. The pull changed no stage's inputs, so 1.1's layouts were not redone::

    SIGNOFF PASS gannet_sfb_saturated: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed: the four-state run, scan shift and the clock at both
corners on each changed layout, the floorplan and scan check, equivalence of
each routed netlist to its patched RTL, spare access, 2.4's lockstep runs
against 2.3's patched units, the plan switch benches, 4.0's case coverage,
compatibility, edge cases, group delay and prototype figures, and the response
bench (``response_reset: PASS in 37 s, every released copy fails and every
mended copy passes``). All nine released DEFs and all nine changed DEFs equal
their checksums, and each GDS comparison found every cell, SRAM and fill in its
place with only metal layers and their vias changed.

The crossing and response proofs landed in commit 13efb52, after a309a94.
``make verify-units-proofs response-proofs`` and the proofs of 2.4, 3.0 and
4.0 in their ECO builds (``make response-2.4-target-low-power-proofs`` and the
same for ``dwell32-proofs`` and ``five-taps-proofs``) ran in the same clone at
c58f0a7, and every task of every release reached its verdict (``run_proofs:
PASS`` for 1.0, 1.1, 2.0, 2.1, 2.3, 2.4, 3.0 and 4.0, the last five from the
patched sources of their ECO builds).

The recorded figures equal the released ones but for the timed and excepted
endpoints (two fewer, one on 4.0), the routed wire length (within 0.03%),
2.4's setup slack (+0.118 against +0.114 ns), the hold slack of 1.1 and 2.4
(9 and 5 fs less), and the power of 1.1 (24.78 against 24.777 mW), 2.0 and
2.4 (0.1 uW more).

The ``--release`` runs, three at a time at four threads, each frozen against
its release's final DEF with the goals of no cell changed and the recorded
figures, all passed::

    SIGNOFF PASS gannet_sfb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gannet_sfb_saturated: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gannet_sfb_four_taps: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gannet_sfb_four_taps_156: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gannet_sfb_spares: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gannet_sfb_gain_clip: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gannet_sfb_low_power: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gannet_sfb_dwell32: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gannet_sfb_five_taps: 31 passed; not applicable: rebuilt, levels, faults

``make handoff-check`` read back every hand-off view of the ECO's nine
layouts and timed each release's constraints against its sign-off run. It
passed for eight. It reached 1.1 before 1.1's views had been written, since it
started when the first make ended, and found every file empty. Run again once
1.1's sign-off had written them (``make response-1.1-handoff-check``, 03:02),
it passed: ``handoff: all checks pass``.

Left unchecked
--------------

The release run did not go through ``make signoff`` from one commit alone:
eight configurations come from a309a94 and 1.1 and the proofs from c58f0a7,
in the same build folder, whose stages the pull left untouched. The separate
power views were not run again on the changed layouts.
