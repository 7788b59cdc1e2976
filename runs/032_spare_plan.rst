Spare plan of release 2.2
=========================

Release 2.2 adds spare cells to the routed 2.1 database (``make spares``, the
spare stage ``flow/spares.tcl`` with ``eco/spares/settings.tcl``, then the
flow's timing ECO and final stage). Each build below started from 2.1's final
database, checked against its release checksum, on 8 threads in
``build/gannet_sfb_spares``. The stage itself takes about a minute, because
only the rewired nets are routed again.

Plan and first build
--------------------

The grid of 140 um squares gave 79 clusters, one in each square with 8
registers or more. Fifteen cells in the proportions of 2.1's logic would have
taken the start to 55.41%, past the floorplan check's bound, so each cluster
holds one of each kind with three ties (*Gannet-SFB specification*, Spare
plan). The first build hung each region's spare clock buffer directly on its
mouth buffer or on the trunk, and balanced the chains strictly, one spare at a
time to the chain that had gained least. Its timing ECO stopped::

   timing: setup func slow   worst slack -0.473 ns
   timing: hold  func slow   worst slack -0.601 ns
   clock: sample clock skew 1.301 ns at the slow corner, target 0.550 ns

Three faults showed in the paths:

- The spare flip-flops were clocked at 1.13 ns, against about 2.1 ns for the
  registers around them, because a spare clock had two buffers below the
  trunk where the real tree has six to eight. Hold into the chain flop after
  each spare missed by up to 0.60 ns, and the skew of 1.30 ns sent the ECO
  into three rounds of tree balancing that could not help.
- Strict balance sent spares to links up to 1,376 um away, because the
  chains run in strips from west to east and the stack's column holds more
  clusters than its three chains. One such link hung 750 um of wire on
  ``u_ifft.stage64_q[10]``, whose output then took 1.34 ns (0.24 pF, 1.49 ns
  slew), and the twiddle products behind it missed by 0.47 ns.
- The reset leaves with room were few, so a spare's reset could come from
  861 um away.

Fixes
-----

- Each region's spare clock gets ``buf_4`` delay buffers in series below its
  buffer until the median arrival of its spare flip-flops, on placement
  estimates, reaches the median of the region's registers within 0.05 ns:
  7 in the west, 8 in the north row, 3 and 5 in the tap bands and 5 above the
  stack.
- A link qualifies only when its net carries no 2.1 path with under 0.1 ns of
  slack and, where a register drives it, when that register has 0.3 ns plus
  2 ns a millimetre of the added wire in setup slack, within 300 um. The
  spares are stitched from east to west up to a common ceiling of 654 flops,
  and the shortest chains then take the spares that cost them least wire.
  The chains end at 648 to 654 flops, links 13 um away at the median and
  297 um at most.
- Each clock leaf's group of spares takes a ``buf_2`` on the nearest net of
  the reset tree with room, 390 um away at most, so the reset tree gains 14
  loads in all.

Second build
------------

The timing ECO's first round found two hold misses of 37 ps at the fast
corner, both at scan inputs behind a spare (``u_sum.filter_sample[13]``,
``u_sum.total_q[11]``), and repaired them::

   timing: setup func slow   worst slack 0.046 ns
   timing: hold  func fast   worst slack -0.037 ns
   clock: sample clock skew 0.462 ns at the slow corner, target 0.550 ns
   eco: round 1 repairs 2 scene checks: {fast hold -0.037...} {shift_fast hold -0.037...}
   [INFO RSZ-0038] Inserted 13 buffers in 13 nets.
   [INFO RSZ-0032] Inserted 63 hold buffers.
   eco: round 1, every mode and corner meets setup and hold, and the clock its skew target

Against 2.1's final DEF, 2.2 adds 1,164 cells and moves, removes and resizes
none: 1,027 spares and ties, 47 spare clock buffers, 14 reset buffers, and 76
from the ECO's repair (60 ``buf_1``, 6 ``buf_8``, 4 ``buf_2``, 3 ``buf_4``
and 3 delay cells).

=================================  ==========  ==========
Figure                             2.1         2.2
=================================  ==========  ==========
Setup, func slow                   +0.038 ns   +0.046 ns
Hold, func fast                    +0.096 ns   +0.086 ns
Hold, func slow                    +0.132 ns   +0.142 ns
Placed cells                       42,311      43,475
Placed utilization                 63.36%      64.28%
Starting utilization               54.12%      54.96%
Insertion, slow (own check)        2.321 ns    2.415 ns
Skew, slow (own check)             0.428 ns    0.440 ns
Insertion, fast (own check)        1.075 ns    1.119 ns
Skew, fast (own check)             0.263 ns    0.269 ns
=================================  ==========  ==========

Setup, hold and utilization are from the final stage's extraction, the clock
figures from ``make check-clock`` on each final extraction. The spares cost
none of 2.1's setup margin. The tree's insertion rose by about 0.09 ns at the
slow corner and 0.04 ns at the fast one, almost evenly, because the west and
north spare buffers sit at their regions' spares and hang their wires on the
trunk's last net. The skew rose by 12 ps and 6 ps. A buffer beside the trunk
would have kept the insertion, and was not tried.

The change that 2.3 needs
-------------------------

With 2.3 already requested, the nets that it needs were located in 2.1's
final netlist by query before 2.2 was frozen: the D of ``gain_i[11]`` and
``gain_q[11]`` (the rounded sign), the saturation selects formed from it
(``_25324_``, a NAND2 output, and ``_25326_`` and ``_25333_``, OR2 outputs,
for I; ``_25431_`` and ``_25445_``, AND2 outputs, and ``_25432_`` and
``_25437_``, OR2 outputs, for Q), ``u_gain.advance``, ``u_gain.e_valid`` and
the ``e_empty`` register's output ``_00017_``. The metal change was then run
on the second build. The clusters nearest the gain stage, each holding one of
each kind, hold what it takes: six gates and a flip-flop from clusters 13,
22 and 30, with cluster 14's MUX2 in place of cluster 13's, whose output pin
2.2's wiring covers (``033_gain_clip_eco``). Nothing in the plan was sized
for the change.
