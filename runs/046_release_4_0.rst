Release 4.0
===========

Release 4.0 is built from commit 49245ee, whose layout is that of
``044_five_taps_first_signoff`` (final DEF ``9d2e8c04``). The release run
started from a fresh clone of that commit with the locked limits beside it
and an empty build folder, at eight threads a layout.

=================================================================  ==============  =========
Step                                                               Time (UTC)      Result
=================================================================  ==============  =========
``make -j3 signoff SIGNOFF_FLAGS=--record``                        08:45 to 11:20  exit 0
``signoff run signoff/gannet_sfb_five_taps.toml --release``        11:20 to 11:45  PASS
``make handoff-check``, beside the ``--release`` run               11:20 to 11:45  exit 0
=================================================================  ==============  =========

Every configuration gave SIGNOFF PASS, none pending::

    SIGNOFF PASS gannet_sfb: 29 passed
    SIGNOFF PASS gannet_sfb_saturated: 30 passed
    SIGNOFF PASS gannet_sfb_four_taps: 29 passed
    SIGNOFF PASS gannet_sfb_four_taps_156: 30 passed
    SIGNOFF PASS gannet_sfb_spares: 30 passed
    SIGNOFF PASS gannet_sfb_gain_clip: 30 passed
    SIGNOFF PASS gannet_sfb_low_power: 30 passed
    SIGNOFF PASS gannet_sfb_dwell32: 30 passed
    SIGNOFF PASS gannet_sfb_five_taps: 30 passed

All nine rebuilt final DEFs equal their checksums (1.0 to 3.0 their released
ones, 4.0 ``9d2e8c04``), and every own check passed, 4.0's included (clock,
floorplan and scan, scan shift, equivalence, spare access, proofs, the plan
switch bench, case coverage, ring compatibility, edge cases with their
mutants, group delay and prototype figures). The run wrote 4.0's row into
``runs/signoff.csv``. 4.0's figures equal those of its first sign-off:
setup +0.057 ns, hold +0.061 ns, power 131.25 mW, 40,161 synthesized cells.

The ``--release`` run of 4.0, frozen against 3.0's final DEF, with the goals
on power (at most 135.99 mW) and die area and the recorded figures::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gannet_sfb_five_taps: 31 passed; not applicable: rebuilt, levels, faults

``make handoff-check`` read back every hand-off view of the nine releases and
timed each release's constraints against its sign-off run: all checks pass.

Sign-off's mutant draw left the same four survivors on 4.0 as the first
sign-off (``044_five_taps_first_signoff``).

Left unchecked
--------------

CI on commit 7355dcb failed at ``five-taps-group-delay``: a sub-make that
listed a Python byte-code cache written after its parent's listing rebuilt
4.0's sources, which left the bench report older than them. Commit 3c202d0
leaves the caches out of the sources' digest. CI was not run again on it
before the session closed; the release run does not go through that path
(its clone never wrote the cache).
