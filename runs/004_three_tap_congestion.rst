Congestion at three taps
========================

The first run at three taps took the RTL through the existing flow to
detailed placement (``make flow-place``), then through a trial global route
with the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above.
The core came out 1,470 um wide, so the plan table sat at the top of the
delay-line column. Timing after placement was comfortable, but the route was
far worse than at four taps::

   Metal2          148366         47803           32.22%             0 / 14 / 1563
   Total          1173203        274209           23.37%            12 / 16 / 2555

The router put the tightest area at (655.2, 995.4) to (680.4, 1020.6) um, at
143% of what detailed routing can fill.

The overflow sat in two places. About 1,700 tracks were vertical, in the
40 um corridor at the east end of the plan table, and about 550 were
horizontal, in the 20 um channel between the frame buffer and the plan table.
The nets there were the plan table's capture registers (``u_plan_table.captured``),
the register file's data and the filter output. With the plan table in the
column, the area beside the frame buffer and above the plan table (757 x 181 um)
opens only on that corridor and that channel. The placer had put 1,872 cells of
the gain stage, the output skid and the register file there, and every net
between them and the rest of the core went around the plan table.

The pocket was blocked for placement, the channel under the frame buffer was
widened to 40 um, and the tracks were set to the cells' own grid (0.48 um by
0.42 um). The route then overflowed by 19 tracks, all beside the back-to-back
pair of delay lines, where the band sums (``u_sum.band_i``, ``u_sum.band_q``)
climb the east end of the stack. Widening the east corridor to 60 um took the
overflow to zero with ideal clocks.

==============================  ===============  ===============  ===============
Figure                          First run        Pocket blocked   East corridor 60
==============================  ===============  ===============  ===============
Placed cells                    36,412           36,443           36,378
Utilization after placement     60.33%           60.47%           60.63%
Setup WNS after placement       +1.121 ns        +1.041 ns        +0.853 ns
Hold WNS (ideal clocks)         -0.710 ns        -0.706 ns        -0.709 ns
Global-route overflow           2,555            19               0
Setup WNS on global routes      +0.14 ns         +0.42 ns         +0.77 ns
==============================  ===============  ===============  ===============

The pocket's area (about 137,000 um2) is lost to logic, which raises the
density of the rest of the core. The hold misses are all at SRAM inputs and
were left to the repair after the clock tree.
