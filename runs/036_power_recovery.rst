Power recovery of release 2.4
=============================

Release 2.4 was built three times from the plan of ``035_power_baseline``:
the baseline with no power change, a trial with the gated RTL, the spare stage
ahead of stitching and the leaf sizing, and the release layout, which differs
from the trial only in how the spare outputs are kept reachable. Each layout
was built with ``make low-power`` (the trial in scratch folders with the same
settings), and the power was taken with sign-off's power check in the
full-load window.

Clock tree
----------

The clock stage was run on 2.4's placed netlist (``8_detail_place``) with
several settings of the tree builder, each judged on placement estimates at
the slow corner, before any routing:

======================================================  ==========  =========  ==============
Setting of the clock stage                              Clock (mW)  Skew (ns)  Setup (ns)
======================================================  ==========  =========  ==============
2.1's settings                                          12.3        0.368      +0.200
Builder's cell list without ``buf_16``                  14.0        n/a        +0.248
Builder's slew aim of 0.15 or 0.2 ns                    11.5, 12.5  n/a        n/a
Every tree buffer sized to 0.16 ns of slew              5.2         0.968      +0.168
Every tree buffer sized, then the tree evened out       5.2         0.968      +0.168
Leaf drivers sized to 0.16 ns of slew                   7.1         0.399      +0.226
Leaf drivers sized to 0.12 ns of slew (released)        7.5         0.370      +0.194
======================================================  ==========  =========  ==============

The builder picks ``buf_16`` and ``inv_16`` for the leaves whatever cell
list or slew aim it is given. Sizing every tree buffer down took the skew past
the 0.6 ns limit, and the builder's own evening-out of the placed tree
changed nothing, so only the leaf drivers are sized. At 0.12 ns the slew at
the typical corner stays well under sign-off's 150 ps.

Spare pins
----------

The access check (``scripts/check_spare_access.tcl``) was first run on
release 2.2's routed layout, where it must fail: 61 of 2,887 spare pins
unreachable, among them ``spare_13_mux2_1_0/X``, whose only Metal2 track
carries ``u_ifft.u_first64.g_lane[1].delay_line[3][5]``. Every failure was an
output.

===============================================  ======================  ===========
2.4 layout                                       Router                  Unreachable
===============================================  ======================  ===========
No keep-out                                      clean                   59 of 2,730
Metal2 obstruction over each whole spare output  1,039 markers           n/a
One via pad kept at the pin's far end            clean                   5 of 2,730
One via pad kept clear of the cell's own Metal1  clean                   0 of 2,730
===============================================  ======================  ===========

The remaining five of the third attempt sat where the cell's own rail or
obstruction came within spacing of the kept pad. The released stage picks the
place among the Metal2 tracks and Metal1 tracks over the pin that is clear of
the cell's own Metal1, farthest from its other pins.

Timing and area
---------------

================================  ==================  ==================
Figure                            Baseline            2.4
================================  ==================  ==================
Setup, func slow, after routing   +0.135 ns           -0.037 ns, +0.054 ns after the ECO
Setup, func slow, final           +0.135 ns           +0.075 ns
Hold, slow and fast               +0.124, +0.079 ns   +0.189, +0.101 ns
Cells placed                      42,555              43,252
Cell area                         732,778 um2         709,795 um2
Start, with spares and ties       n/a                 54.75%
Cells resized by the sizing       n/a                 540
================================  ==================  ==================

The timing ECO added no cell for the one setup miss after routing. The sizing
stage resized 540 cells on paths with more than 0.1 ns of slack and the
setup slack rose to +0.075 ns, since the resized cells also lighten the
loads of critical drivers. The clock gates freed the hold multiplexers of 981
flops, so the gated design is 22,983 um2 smaller than the baseline.

Power
-----

========================================  =========  =========  =========
Full load, typical corner                 2.3        Baseline   2.4
========================================  =========  =========  =========
Total                                     135.99     144.55     117.06
Clock network                             27.61      36.76      13.76
Sequential                                49.93      49.45      44.91
Combinational                             17.70      17.58      17.62
SRAM macros                               40.75      40.75      40.76
Register clock pins (estimate)            16.79      16.53      14.33
========================================  =========  =========  =========

2.4 reads 117.06 mW at full load, 86.1% of 2.3's 135.99 mW, against the
goal of 90% (122.39 mW). The leaf sizing took 13.9 mW off the clock network
against 2.3, the gates 5.0 mW of sequential power, and the sizing little:
combinational power is 0.08 mW below 2.3's. The gates on the plan table's
masks and staging, the register file, the ring's data and the output skid are
closed through the whole traffic window, and the dwell, frame and realignment
gates open in 1.5 to 3.1% of its cycles.

Glitches are not counted by sign-off's power, so the figures leave them out.
Gating does not change them: the gated registers' outputs change only where
they changed before.

Not checked
-----------

- The trial and the release layout were built at 6 and 8 threads and gave
  the same final DEF (``89e6b055...``); other thread counts were not tried.
- Sizing down the tree's upper levels with the skew held was not tried.
