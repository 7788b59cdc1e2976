Power of release 4.0
====================

4.0 is held to at most 135.99 mW at full load, 2.3's figure in the same
window (``035_power_baseline``), as a goal in
``signoff/gannet_sfb_five_taps.toml``. Each figure below is sign-off's own
power check on the layout of ``044_five_taps_first_signoff`` (final DEF
``9d2e8c04``), functional mode at the typical corner: the full-load figure
from the first sign-off run, the others from ``make five-taps-power``'s views,
each run alone with ``--only power`` in its own output folder.

4.0's workload sends exactly 3.0's stimulus: its input words, ring packets
and strobes (``in.hex``, ``events.hex``) are byte for byte 3.0's, and only
the expected samples come from 4.0's model. Its full-load figure is
therefore also the like-for-like figure beside 3.0's, and no separate view
on 3.0's workload was made (3.0's expected samples would fail 4.0's bench).

========================================  =============  =============  ==========
Power, typical corner, func               3.0            4.0            Change
========================================  =============  =============  ==========
Full load, first to last output sample    120.67 mW      131.25 mW      +10.58 mW
Whole workload run                        14.01 mW       14.66 mW       +0.65 mW
Idle part (ring loads, stream stopped)    5.19 mW        5.32 mW        +0.13 mW
Static drop at full load, VDD / VSS       0.29% / 0.27%  0.28% / 0.26%
========================================  =============  =============  ==========

The full-load figure is 4.74 mW under the goal, and within 0.3 mW of the
plan's estimate of about 131 mW: one more line with its SRAM and one more
tap slice (about 6.6 and 1.3 mW at 2.3's figures), a larger tree and sum.
The sizing stage found no cell to size down on this layout (its one sizing
step was taken back), so none of the figure comes from sizing. The drop
stays two orders of magnitude under the 3% limit with the same TopMetal2
straps, 100 um apart for each net, because the grid is 3.0's and the
current per stripe grows with the power.

Activity comes from a run without cell delays, so glitch power is left out,
as sign-off notes. No breakdown by unit or clock group was made for 4.0.
