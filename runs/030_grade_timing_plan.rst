Timing plan and floorplan of the 156.25 MHz grade
=================================================

Release 2.1 is the four-tap product with ``clk`` at 6.4 ns, in 2.0's die with
2.0's pins. Its functional SDC (``constraints/gannet_sfb_func_156.sdc``) sets
the period and the one-clock bounds of the resets and the crossing at 6.4 ns,
and the scan ports of the functional mode at a quarter of it (1.6 ns). Every
other budget is 2.0's, in nanoseconds. Each layout below was built with the
flow's 8 threads in ``build/gannet_sfb_four_taps_156`` (two in scratch
folders), and judged at placement and at global routing before any detailed
routing. Layout 8 below is release 2.1.

First synthesis
---------------

The 2.0 RTL synthesized at 6.4 ns gives 34,982 cells (5,427 registers) and
549,159 um2 of standard cells, against 546,285 um2 at 7.2727 ns. In 2.0's
core of 1,831,085 um2 with 441,894 um2 of macros that is a starting
utilization of 54.12%, against 53.97% for 2.0, and it leaves 16,041 um2 below
the 565,200 um2 at which the start would leave 54% by more than a point
(*Design review*, DR-S3). The floorplan check's bound is 55%.

SRAM budgets at 6.4 ns
----------------------

From the kit's slow Liberty (1.08 V, 125 C), over the whole table of input
slew and load. With the 5% late derate, 0.22 ns of uncertainty and about
0.1 ns for the capture flop's setup, what is left of the period for wire and
skew is:

=================================  ================  ===========  ==================  =====================
Macro                              Clock to read     Input setup  Left for read wire  Worst read capture,
                                   data (ns)         (ns, most)   and skew (ns)       routed 2.1 (ns)
=================================  ================  ===========  ==================  =====================
Frame buffer, 256 x 32, 2P         5.145 to 5.567    0.974        0.24 to 0.68        +0.406
Plan table, 256 x 64, 1P           5.041 to 5.460    0.974        0.35 to 0.79        +0.234
Delay line, 64 x 64, 1P            5.043 to 5.464    0.974        0.35 to 0.79        +0.037
=================================  ================  ===========  ==================  =====================

The setup figure is the largest of the enables (``A_MEN``); address and data
need at most -0.073 ns. The delay lines' read capture is the block's
worst path in the routed layout (+0.037 ns at ``g_line[3]``), as the plan's
review expected. The capture registers stay tiled at the pins as in 2.0.

Worst path of each class
------------------------

Slow corner, functional mode, scan flops, clock gates, 5% OCV and 0.22 ns of
uncertainty in, from ``make path-classes`` (``scripts/path_classes.tcl``). The
first column is the starting point that the plan derived from 2.0's first
sign-off by taking 0.873 ns off every slack. The placed and clock-stage columns
are the first layout, 2.0's floorplan and clock tree at 6.4 ns, after the
flow's repair at each stage. The last column is the routed layout of 2.1
(layout 8) on the flow's extraction, with the clock tree of this grade.

===============================================  ========  ========  ===========  ===========
Class                                            Plan      Placed    Clock stage  Routed 2.1
===============================================  ========  ========  ===========  ===========
Branch and rotation index to the tap ROMs        -0.35     +1.047    +0.766       +0.257
Sum, across the pair sums                        -0.14     +0.486    +0.303       +0.540
Sum, line pairs                                  -0.04     +0.349    +0.204       +0.338
Inverse FFT                                      -0.02     +0.357    +0.232       +0.060
Tap multiply                                     +0.01     +0.348    +0.244       +0.103
Advance replicas                                 +0.13     +1.047    +0.697       +0.649
Gain stage                                       +0.13     +0.593    +0.514       +0.725
Output register                                  +0.19     +1.553    +1.257       +0.706
Delay-line read capture                          +0.33     +0.293    +0.274       +0.037
SRAM inputs                                      +0.43     +1.434    +0.922       +1.771
DAC outputs                                      n/a       +2.319    +2.228       +2.383
===============================================  ========  ========  ===========  ===========

Synthesis at the new period and the flow's repair at each stage closed every
class that the plan expected to fail, with no RTL change and 549,159 um2 of
cells. No class failed at placement, so no class was fixed in the RTL. The
routed limit is the read capture of delay line 3 (``A_DOUT[30]`` to its
capture register, +0.037 ns), then the inverse FFT's twiddle multiply
(+0.060 ns) and line 3's tap multiply (+0.103 ns). On layout 7, with the pins
placed afresh, the limit was the broadcast of the branch and rotation index to
the five slices' ROMs (+0.032 ns), and the read capture had +0.222 ns, so
these classes trade a few tens of picoseconds between layouts.

Layouts
-------

=====================================================  ==========  ========  ========  ==========  ========
Layout                                                 Start       Placed    Clock     Global      Overflow
                                                       util.       setup     stage     route       (tracks)
=====================================================  ==========  ========  ========  ==========  ========
1. 2.0's floorplan and clock tree                      54.12%      +0.242    +0.240    +0.122      not run
2. 1, with band buffers in the clock tree              54.12%      +0.242    +0.268    +0.265      6
3. 2, fences for taps, line logic and pair sums        54.12%      -0.390    -0.588    -0.829      not run
4. 2, RTL: age and branch registered in each tap       55.15%      +0.253    +0.214    +0.016      not run
5. 2, tap bands in shares of 2, 2 and 1                54.12%      +0.250    +0.119    +0.013      3
6. 5, RTL: branch and rotation registered per band     54.64%      +0.266    +0.151    -0.090      8
7. 5, pair sums tiled in their bands                   54.12%      +0.265    +0.255    +0.284      0
8. 7, with 2.0's signal pins                           54.12%      +0.244    +0.072    -0.072      0
=====================================================  ==========  ========  ========  ==========  ========

Setup is the flow's worst functional slack at the slow corner in ns, and the
overflow that of the detailed-route stage's own global route after the repair
(layouts 1, 3 and 4 stopped at global routing, layout 3 with 6,039 congested
gcells in its first global route). Layout 8 is 2.1.

The second layout added the clock fix (below) and overflowed by 6 tracks at
the west end of the second tap band, at x = 670 um, y = 417 to 439 um, where
line 2's pin edge meets the west corridor. The congestion report named line 2's
capture nets and write data, and the placement showed the cause. The slices of
lines 2 and 3 stood west of the stack (101 and 62 of their 138 registers), and
the last line's slice stood in the second band, not above its line. Every
region of the stack was filled to the placer's density (59% of the band
area), and the sums, the filter control and the last line's slice took the
second band. Line 2's read data then ran west along the band's bottom and
through the corridor.

Three tries at the cause failed:

* Fences (layout 3) hold their members inside but spread them over the whole
  band, so every tap's multiply was drawn out and routing congested
  everywhere. A fence around the tap slices alone was no better at placement
  (-0.680 ns).
* The coefficient ROMs of all five slices share their branch decoding, since
  one broadcast register feeds them. Registering the age and branch in each
  slice (layout 4) separated them, but added 1,949 cells and 18,771 um2,
  a start of 55.15%, beyond the floorplan check's 55%, and it did not move
  line 2's slice. One register for each band (layout 6) added 9,388 um2 and
  still left 103 of that slice's registers west of the stack.
* Band heights in shares of 2, 2 and 1 (layout 5) gave the two bands with two
  slices each 242 um, and left 121 um plus the output region above line 4.
  Alone it lowered the overflow to 3 tracks.

The fix that worked anchors each line pair's sum in its own band. The flow
tiles the 62 registers of each pair sum at the east end of its band before
global placement (``pair_sums_in_bands``), and releases them after it. Each
slice's products then pull it into its own band::

   place: 62 pair sum registers of band 0 tiled from 198.5 um up
   place: 62 pair sum registers of band 1 tiled from 584.1 um up
   place: 62 pair sum registers of band 2 tiled from 888.4 um up

============  ===============  =====================  ========================
Slice         Layout 2         Layout 7               Region of its line
============  ===============  =====================  ========================
Line 0, 1     band 1           band 1                 band 1
Line 2        101 west, 37 in  band 2, all 138        band 2
Line 3        62 west, 73 in   band 2, all 138        band 2
Line 4        band 2           above the stack, 136   above the stack
============  ===============  =====================  ========================

With equal bands and the pair sums tiled, global routing had no overflow
either, but setup read -0.038 ns there, so the shares stay. Layout 7 routed
with no overflow and no marker from the router, met setup by 0.032 ns, and
sign-off's slack agreed to the picosecond. Sign-off's frozen check then failed
on it: the pin stage had placed the grade's pins afresh, and 52 pins stood
elsewhere than in the 2.0 final DEF, 45 of them in another order. The pin stage
now takes every signal pin from a released DEF that the settings name, with
its sha256 (``pins_from_def``), on the same layer, place and shape, and stops
if the DEF is not the released one. Layout 8 is layout 7 with 2.0's pins. Its
setup read -0.072 ns on global-route wires after the repair there, and
+0.037 ns once routed and extracted. It routed with no overflow and no
marker, and the ECO stage found nothing to repair::

   route: global route overflow 0
   route: 0 markers left by the router
   eco: round 0, every mode and corner meets setup and hold, and the clock its skew target

Clock tree at the stack
-----------------------

2.0's routed tree came 0.16 ns later than estimated at the first band's
sinks, because tree wires drawn straight across a delay line are routed round
the end of the stack (``025_four_tap_clock_tree``). With
``clock_band_buffers`` the clock stage sorts the loads of each clock net, the
gated ones included, by the stack region that they lie in: each tap band, and
the region above the stack. Where a net has loads in more than one region,
each region's loads move to a buffer of their own (``sg13g2_buf_8``) placed
at the region's west mouth, and the tree below each such buffer is built
before its parent. No tree wire then crosses a delay line::

   clock: clock_band_20 at 657.0 783.7 takes 640 loads of clock_trunk_6 in region 2
   clock: 18 buffers at the mouths of the stack's regions

The own clock check (``scripts/check_clock.tcl``), on placement wires priced
on Metal4 and Metal5 for the clock stage and on each corner's extraction for
the routed layout, with no repair of the routed tree:

==============================  ==============  ==============  ==============  ==============
Tree                            Skew, slow      Insertion,      Skew, fast      Insertion,
                                (ns)            slow (ns)       (ns)            fast (ns)
==============================  ==============  ==============  ==============  ==============
2.0, clock stage                0.208           1.890           0.122           0.873
2.0, routed                     0.370           2.106           0.247           1.017
2.1, clock stage                0.397           2.288           0.220           1.064
2.1, routed                     0.428           2.321           0.263           1.075
==============================  ==============  ==============  ==============  ==============

The routed skew now exceeds its estimate by 0.031 ns at the slow corner and
0.043 ns at the fast one, against 0.162 and 0.125 ns in 2.0, and insertion by
0.033 and 0.011 ns. The skew itself is larger than 2.0's, because each band's
sinks hang one buffer and a band's length of wire below the tree: the latest
sinks are the sum's registers at the east end of the second band (2.321 ns)
and the earliest the frame buffer's clock (1.893 ns). Both corners keep the
specification's 0.6 ns and 2.7 ns. Layout 7 gave the same picture (estimate
0.403 and 0.217 ns, routed 0.449 and 0.279 ns).

West corridor
-------------

``scripts/corridor_nets.py`` reads the routed DEF and counts, for each 50 um of
height, the nets that run north and south through the 30 um strip west of the
delay lines (20 um of corridor and 10 um of halo), and the nets that cross
into the stack there::

   corridor: x 648.2 to 678.2 um, 42609 routed nets read
   corridor: 62 tracks on each of Metal2 and Metal4 across the strip, 75 after the global router's adjustments
   corridor: at most 72 nets run through a 50 um slice, against 75 usable vertical tracks

The most nets run beside lines 1 and 2, at y = 300 to 450 um (70 to 72), and
beside lines 3 and 4, at 700 to 850 um (60 to 66). Layout 7 gave at most 67,
and the 2.0 layout 65. The corridor stays 20 um wide, with 4% of its usable
tracks to spare at its busiest, and routes with no overflow. The script fails
when the count exceeds the tracks, which it does on a 2 um corridor (37 nets
against 30 tracks).

Sign-off of the timing
----------------------

On layout 7, ``signoff run signoff/gannet_sfb_four_taps_156.toml --only
slack,electrical,clocks,corners`` gave setup +0.0329 ns and hold +0.0339 ns,
the flow's +0.032 and +0.034 ns. On layout 8, with the frozen check and the
layout checks added (``--only frozen,slack,electrical,clocks,corners,placement,macros,routing,antenna``)::

   PASS  placement    3 of 3 items passed, 23 s
   PASS  antenna      1 of 1 items passed, 58 s
   PASS  frozen       4 of 4 items passed, 100 s
   PASS  electrical   19 of 19 items passed, 249 s
   PASS  slack        39 of 39 items passed, 252 s
   PASS  corners      12 of 12 items passed, 252 s
   PASS  routing      6 of 6 items passed, 328 s
   PASS  macros       15 of 15 items passed, 333 s
   PASS  clocks       16 of 16 items passed, 425 s
   figures: ... cell_area_um2=7.1819e+05 wire_length_um=1.8752e+06 period_ns=6.4 setup_slack_ns=0.037792 hold_slack_ns=0.09603

The flow's own figures were +0.037 ns of setup and +0.087 ns of hold at the
fast corner. The grade meets 6.4 ns with no ECO, on a setup margin of 38 ps.

Not done
--------

The broadcast index was not replicated, because both RTL trials added area
beyond what any class needed, and neither trial was routed. The margin of
38 ps is thin: the read capture, the twiddle multiply and the tap multiply all
lie within 0.11 ns of the period, and no layout was tried that widens it, such
as an ECO with a setup margin above zero. The band buffers were not tried without
the shares and the pair sums on a routed layout, so the skew figures of 2.1 do
not separate the three changes. The corridor count uses the global router's
layer adjustments as the capacity; the detailed router was not asked for its
own use of the corridor's tracks.
