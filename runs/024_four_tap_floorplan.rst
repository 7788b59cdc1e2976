Four-tap floorplan and its congestion
=====================================

The outline of 2.0 (``023_four_tap_outline``) is 1542.72 um wide, more than
the 1,510 um that the frame buffer and the plan table need side by side, so the
macro stage puts the plan table in the north row, flush with the east edge,
55 um from the frame buffer. No pocket is kept free of cells, unlike 1.x
(``004_three_tap_congestion``). The five delay lines stand in the east column
from the south edge: lines 0 and 1 around the first tap band, lines 2 and 3
around the second, and line 4 with its pins facing the output region. The
bands are 203 um high, and the output region above line 4 is 304 um high::

   macros: plan table in the north_row, core 1542.72 um wide
   macros: g_line\[4\].u_delay_line.u_ram.u_macro           MX at 678.24 699.30
   macros: output region 303.64 um high
   macros: tap bands 203.01 um high
   macros: corridor 20.00 um wide west of the delay lines
   macros: corridor 80.08 um wide east of the delay lines

Three layouts were judged at global routing, each from synthesis with the same
netlist. The detailed-route stage routes globally again on the flow's layer
adjustments and stops on any overflow.

=========================================  ========  ========  ==========  ===============
Layout                                     Placed    Global    Overflow    Hot spot
                                           setup     route     (tracks)
=========================================  ========  ========  ==========  ===============
East corridor 70 um, as 1.x                +0.835    +0.484    3           (1483, 446) um
East corridor 90 um, lines moved up to     +0.983    +0.680    5           (1462, 655) um
align their pin edges with the gcells
East corridor 90 um, soft blockage in it   +1.047    +0.849    0           none
=========================================  ========  ========  ==========  ===============

Setup is the flow's worst functional slack at the slow corner, in ns. The
second and third layouts also priced the clock wires on Metal4 and Metal5
(``025_four_tap_clock_tree``). In the
first two layouts the overflow sat on Metal2 at the mouth of the east corridor,
where a delay line's pin edge meets it. The congestion report named the sum's
band registers, the fifth line's capture bus and clock nets there. The
placement showed the cause: the sum (``u_sum``) and the fifth line's tap sat
in the corridor itself, at about x = 1,485 um and y = 430 to 710 um, so the
tap's 33-bit capture bus ran 300 um down from line 4's pins past line 3's
corner, and the sum's cells took the corridor's Metal2 from the product buses
of the other four lines. Five lines send 300 product bits to the sum, against
240 at three taps.

The second layout also tried moving the delay lines whose pins face up by
up to ten rows, to put each pin edge just inside a gcell. That opened gaps of
38 and 45 um between back-to-back lines, which then had to be kept free of
cells. With the wider corridor it still overflowed by 5 tracks, so the move
was dropped. At three taps line 2's pin edge was not aligned either, and it
routed clean.

The fix keeps the placer out of the east corridor with a soft blockage, as
the west corridor has been since 1.0, and widens it by a quarter to 90 um
between the SRAMs' halos and the core edge (80 um of it blocked). The sum then
moved west into the second band and the output region, and the fifth line's tap
into the output region above its line::

   u_sum.              x 1144 to 1451 um, median 1331   y 268 to 820 um
   g_line[4].u_tap     x 1133 to 1361 um, median 1304   y 559 to 888 um

The detailed-route stage's global route then read, against release 1.0::

   Layer    Usage 2.0   Usage 1.0
   Metal2   35.00%      34.36%
   Metal3   30.74%      30.02%
   Metal4   20.88%      20.45%
   Metal5   18.65%      17.04%
   GRT-9011 Tightest area (1224.0, 475.2) (1252.8, 504.0) um: 92% of what
   detailed routing can fill; 0.0% of the die is above 100%.
   route: global route overflow 0
   route: 0 markers left by the router

The total wire length is 2,672,800 um, 12% more than the 2,390,284 um of 1.0.
After routing and the timing ECO (which had nothing to repair) the block holds
42,115 cells with 708,256 um2 of standard-cell area, 62.81% of the core.

The advance replicas and the broadcast of the branch and rotation index were
left to the timing-driven placer, and no stage places them by script. On the
routed layout the filter control's branch and rotation registers sit in the
second band, at x = 1,096 to 1,207 um and y = 438 to 537 um, so the broadcast
reaches the taps of the outer bands over at most about 450 um. The delay-line
replicas sit 19 to 49 um from their lines' pin edges, and the tap replicas of
lines 0, 2 and 4 within 53 um. The tap replicas of lines 1 and 3 sit across
their macros, 170 um and 257 um from the pin edges, on the same side as the
clock gates that they enable (about 10 um and 120 um from them), so the gated
clock of those taps crosses the macro instead of the enable. The paths stay within the period with room: +1.000 ns into
the replicas and +0.520 ns for the broadcast, the block's worst
(``026_four_tap_signoff``).

Not checked: the corridor widths were not tried below 90 um with the blockage
in place, the west corridor was kept at the 20 um of 1.x without counting the
nets that cross it, and no congestion picture was drawn. The figures above
come from the global router's reports.
