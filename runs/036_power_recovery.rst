Power recovery of release 2.4
=============================

Release 2.4 was built from the plan of ``035_power_baseline``: the baseline
with no power change, a trial with the gated RTL, the spare stage ahead of
stitching, the leaf sizing and the sizing stage, and the release layout. The
first full sign-off run of the trial failed fanout and capacitance on the
clock outputs of the six ring-clock gates (76 loads on ``u_held_gate``),
because the clock stage built trees only below the sample clock's gates. The
release layout gives each ring-clock gate its tree. Each layout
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
Setup, func slow, after routing   +0.135 ns           +0.083 ns
Setup, func slow, final           +0.135 ns           +0.110 ns
Hold, slow and fast               +0.124, +0.079 ns   +0.199, +0.097 ns
Cells placed                      42,555              43,165
Cell area                         732,778 um2         708,875 um2
Start, with spares and ties       n/a                 54.75%
Cells resized by the sizing       n/a                 818, and 49 hold buffers
================================  ==================  ==================

The trial met +0.054 ns after one ECO round and +0.075 ns after sizing. The
release layout, whose ring-clock gates have trees of their own, met +0.083 ns
after routing with no ECO round, and +0.110 ns after the sizing stage resized
818 cells on paths with more than 0.1 ns of slack and padded 49 hold paths
that the smaller cells had sped up. The resized cells also lighten the loads
of critical drivers, so setup rose. The gates freed the hold multiplexers of
981 flops and the leaf drivers shrank, so the design is 23,903 um2 smaller
than the baseline with 15,143 um2 of spares in it.

Power
-----

=========================================  =========  =========  =========
Full load, typical corner (mW)             2.3        Baseline   2.4
=========================================  =========  =========  =========
Total                                      135.99     144.55     117.14
Clock network                              27.61      36.76      13.74
Sequential                                 49.93      49.45      44.94
Combinational                              17.70      17.58      17.69
SRAM macros                                40.75      40.75      40.76
Register clock pins (estimate)             16.79      16.53      14.33
=========================================  =========  =========  =========

2.4 reads 117.14 mW at full load, 86.1% of 2.3's 135.99 mW, against the
goal of 90% (122.39 mW). The trial, whose ring-clock gates still lacked their
trees, read 117.06 mW. The leaf sizing and the spares as ordinary sinks took
13.9 mW off the clock network against 2.3, and the gates 5.0 mW of sequential
power. The sizing stage gave little power: combinational power is within
0.01 mW of 2.3's, and its share is the setup margin it left (+0.110 ns). The
gates on the plan table's masks and staging, the register file, the ring's
data and the output skid are closed through the whole traffic window, and the
dwell, frame and realignment gates open in 1.5 to 3.1% of its cycles.

==============================  =========  =========
Other windows (mW)              2.3        2.4
==============================  =========  =========
Whole workload run              33.36      23.89
Idle part                       13.76      6.35
DAC stream held in mid-traffic  89.52      75.20
==============================  =========  =========

In the idle part the clock network falls from 5.97 to 3.22 mW and the
sequential power from 7.07 to 2.43 mW, since the gated registers of the plan
table and the register file are clocked only for the ring's accesses.

Glitches are not counted by sign-off's power, so the figures leave them out.
Gating does not add any: a gated register's output changes only in the cycles
where it changed before, and the gate's own output is a clock.

Not checked
-----------

- The trial was built at 6 and at 8 threads and gave the same final DEF
  (``89e6b055...``). The release layout was built at 8 threads only.
- Sizing down the tree's upper levels with the skew held was not tried.
- The mouth buffers keep 2.1's ``buf_8``. Sized before the trees above them
  were built, the tree builder stopped on ``clock_band_15_net`` with CTS-0900
  (the tree does not reach its root), so the mouth sizing was taken out. No
  balancing buffer of the tree was removed by hand.
- A leaf cluster span (``-sink_clustering_max_diameter 60`` with the smaller
  cell list) raised the clock estimate to 15.6 mW, so the builder's own
  clustering of eight sinks stays.
- The gated units are shown equal to 2.3's by the bench and gate-level runs,
  by the lockstep runs, and for the stream output's skid by induction in a
  scratch run. Equivalence of 2.4's RTL to 2.3's was not attempted, because
  the gated registers take another clock; the routed netlist is proved equal
  to 2.4's own RTL.
