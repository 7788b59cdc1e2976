Congestion, clock tree and first sign-off of release 4.0
========================================================

4.0's first full passes ran the flow from synthesis to the final GDS in
``build/gannet_sfb_five_taps`` at eight threads, with the floorplan of
``043_five_taps_floorplan`` (trial B with a 120 um output region). Each
cause below was read from the congestion report, the paths and the
placement, and each fix went into the next pass.

Congestion
----------

=====================================================  ==============  ===============  ==============
Pass                                                   Before repair   After repair     Setup at GR
=====================================================  ==============  ===============  ==============
1. Frame buffer flush with the west edge               106 / 300       289 tracks       -0.226 ns
2. Frame buffer 40 um in, both openings kept free      15 / 16         15 / 14 edges    +0.103 ns
3. Stack's west edge on a gcell line                   5 / 5           9 / 9 edges      -0.237 ns
Trial D: pass 3 with a 30 um west corridor             26 / 29         not routed       -0.180 ns
4. Line clocks in their bands                          12 / 12         14 / 14 edges    +0.236 ns
5. At most 64 loads a mouth buffer (released)          20 / 29         5 / 5 edges      +0.224 ns
=====================================================  ==============  ===============  ==============

Overflow is in tracks over gcell edges, from the global route before the
repairs of ``10_global_route`` and from the route that the detailed routing
stage makes after them. Setup is at the slow corner after the repairs, on
global-route wires, before the clock ECO.

In pass 1 the router ran the nets across the frame buffer's level down the
10 um die margin west of it (19 edges at x 0 to 14 um, usage 21 against
capacity 9 to 17) and through the opening's north end by the stack's west
corridor. 102 nets crossed the frame buffer's level at placement, twice
trial B's, because placement had put 75 of the gain stage's registers south
of the frame buffer. Standing the frame buffer 40 um in from the west edge
gives its level an opening at each end (30 um and 46 um), and soft
blockages keep placed cells out of both, so that their tracks stay free.

In pass 2 eight of the 14 overfull edges lay in the column of gcells from
835.2 to 842.4 um, across which the stack's west edge fell at 839.04 um. The
macro blocked half of that column's vertical tracks (capacity 8 against 17).
Pass 3 stands the stack 86.5 um from the east edge, which puts its west edge
on the gcell line at 842.40 um.

In pass 3 nine edges stay over by one track each after the repairs: six in
the column from 835.2 to 842.4 um beside line 5's west end (921.6 to
964.8 um), where the nets out of the frame buffer's east opening turn north
past the corridor, one at line 3's top west corner and two under bank 1's
east end at the strip's top (x 741.6 and 813.6 um, y 1159 to 1174 um).
Widening the west corridor to 30 um (trial D, ``trials/d_corridor30.tcl``)
made it worse (26 edges before repair), because it narrowed the frame
buffer's east opening to 36 um. After these three attempts, pass 3 let detailed
routing start from guides with nine overfull tracks, and the router left no
marker. The clock changes of passes 4 and 5 moved the repairs, and the
overflow with them. In the released pass 5 five edges stay over by one track
each after the repairs: three at the west end of band 1 under line 3 (x 856.8
to 864.0 um, y 568.8 to 597.6 um), one under bank 1's east end at the
strip's top (x 777.6 um, y 1188.0 um) and one at the stack's east edge beside
line 5 (x 1634.4 um, y 892.8 um). 4.0's settings let detailed routing start
from guides with at most five overfull tracks (``route_overflow_limit``), and
the stage stops on any marker that the router leaves. The router left none::

    route: global route overflow 5
    route: 0 markers left by the router

Clock tree
----------

Before routing, on placement wires priced on Metal4 and Metal5, the own
clock check of ``9_clock_tree`` (pass 3) gave::

    clock: PASS insertion 2.136 ns at the slow corner, limit 2.700 ns
    clock: PASS skew      0.336 ns at the slow corner, limit 0.600 ns
    clock: PASS insertion 0.993 ns at the fast corner, limit 2.700 ns
    clock: PASS skew      0.178 ns at the fast corner, limit 0.600 ns

The band buffers sit at the west mouth of each tap band and of the region
above the stack (26 buffers), and 881 of 890 leaf drivers were sized down to
a slew of 0.12 ns. Both plan banks and the frame buffer lie outside the
stack's regions and take the trunk's tree.

On the routed layout of pass 3 the clock ECO left one miss after three
rounds, line 4's read capture at -0.088 ns. Line 4's clock pin lies on its
pin edge just inside the macro, outside band 2's region, so it stayed on the
trunk's tree and its clock reached the SRAM at 2.29 ns, while its captures'
clock, through band 2's buffer and the line's clock gate, reached them at
1.91 ns::

    clkbuf_leaf_7_clock_trunk_6/X (sg13g2_buf_4)     0.36    2.26 ^
    g_line[4].u_delay_line.u_ram.u_macro/A_CLK       0.04    2.29 ^
    g_line[4].u_delay_line.u_ram.u_macro/A_DOUT[11]  5.52    7.81 ^
    ...
    g_line[4].u_delay_line.capture[11]$_DFF_P_/CLK           8.31 ^
    slack (VIOLATED)                                         -0.09

A new setting of the clock stage (``clock_band_macro_pins``, off for every
earlier release) counts each delay line's clock pin in the band that its
pins face, so that its SRAM and its captures share that band's tree.

On pass 4 the routed layout met setup by +0.232 ns with no ECO round, but
sign-off's electrical check failed the fanout of one mouth buffer::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_band_4/X 12 (at most 8)

The output region's gated clock had 89 loads under one mouth buffer, and the
tree builder hung twelve leaf buffers straight from it. Pass 5 splits a
region's loads of one net, from west to east, among as many mouth buffers as
keep each at 64 or fewer (``clock_band_max_loads``, off for every earlier
release), so every root drives at most eight leaf buffers.

=========================================  ================  ================
Clock, own check                           Slow corner       Fast corner
=========================================  ================  ================
Insertion, ``9_clock_tree`` (pass 3)       2.136 ns          0.993 ns
Skew, ``9_clock_tree`` (pass 3)            0.336 ns          0.178 ns
Insertion, routed (pass 5)                 2.172 ns          0.997 ns
Skew, routed (pass 5)                      0.514 ns          0.262 ns
=========================================  ================  ================

The routed skew exceeds the placement estimate by about 0.18 ns, most of it
in the trunk's tree to the plan banks and the frame buffer, and stays under
the 0.6 ns limit at both corners without a repair after routing.

Closure by class
----------------

On pass 5's routed layout (own path classes on the final extraction, func
mode, slow corner) every class meets, and the clock ECO found nothing to do
(``eco: round 0``). The sizing stage resized no cell: its power recovery
took its one sizing step back.

========================================  ==========  ==========================================================
Class                                     Slack (ns)  Worst path
========================================  ==========  ==========================================================
Tap multiply                              +0.058      ``g_line[5].u_delay_line.capture[18]`` to
                                                      ``g_line[5].u_tap.full_i[25]``
Sum, line pairs                           +0.226      ``g_line[2].u_tap.product_q[1]`` to ``u_sum.band_q[1][30]``
Inverse FFT                               +0.267      ``u_ifft.u_twiddle16.cosine_held[2]`` to ``product_bc[30]``
Branch and rotation index to the ROMs     +0.391      ``u_filter_control.tap_branch[1]`` to
                                                      ``g_line[0].u_tap.coefficient_held[2]``
Frame buffer read capture                 +0.417      ``B_DOUT[15]`` to ``u_frame_buffer.sample[15]``
Plan table read capture                   +0.423      bank 1 ``A_DOUT[62]`` to ``u_plan_table.bank1_captured[62]``
Delay-line read capture                   +0.443      line 4 ``A_DOUT[19]`` to ``capture[19]``
Gain stage                                +0.469      ``u_gain.e_low_q[5]`` to ``u_gain.gain_saturated``
Sum, across the pair sums                 +0.523      ``u_sum.band_i[2][1]`` to ``u_sum.total_i[31]``
SRAM inputs                               +0.584      ``u_plan_table.command[3]`` to bank 0 ``A_MEN``
Advance replicas                          +0.678      ``in_valid`` to ``g_line[2].u_delay_line.advance``
Output register                           +0.738      ``u_sum.total_i[32]`` to ``u_sum.filter_sample[17]``
DAC outputs                               +2.404      ``u_stream_out.out_data[11]`` to ``out_data[11]``
========================================  ==========  ==========================================================

The worst class is slice 5's multiply: placement put most of slice 5 north
of line 5, in the output region, while line 5's captures sit at its pins in
band 2, so the captured word goes round the line's west end. The rotation
broadcast (DR-F5) keeps +0.391 ns. The bank select path (capture, select,
decoder, the gain stage's entry register) is in the gain stage class and
keeps +0.469 ns or more.

First sign-off
--------------

``signoff run signoff/gannet_sfb_five_taps.toml -j 8`` on pass 5's layout
(final DEF ``9d2e8c04``, in the working build, 45 minutes beside the release
run's first stages)::

    PASS  electrical   19 of 19 items passed, 163 s
    PASS  slack        39 of 39 items passed, 167 s
    PASS  power        4 of 4 items passed, 470 s
    PASS  ir           2 of 2 items passed, 697 s
    PASS  lvs          12 of 12 items passed, 891 s
    PASS  drc          3 of 3 items passed, 2714 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gannet_sfb_five_taps: run once with --record, and commit it
    SIGNOFF FAIL gannet_sfb_five_taps (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check passed but ``record``, which needs a row of figures that only a
run with ``--record`` writes. That row comes from the release run
(``046_release_4_0``), which rebuilds this layout from a fresh clone.

====================================  ===========================  ===========================
Figure (sign-off)                     Slow corner                  Fast corner
====================================  ===========================  ===========================
Setup, func                           +0.057 ns (floor +0.038 ns)  +1.859 ns
Hold, func                            +0.172 ns                    +0.061 ns
Setup, shift                          +1.190 ns                    +4.912 ns
Hold, shift                           +0.172 ns                    +0.061 ns
====================================  ===========================  ===========================

At the typical corner setup keeps +1.376 ns and hold +0.117 ns. The power at
full load is 131.25 mW against the goal of 135.99 mW, and the static drop at
that power 0.28% on ``VDD`` and 0.26% on ``VSS``. DRC, LVS, antennas and the
router's own check are clean, the routed netlist is equal to 4.0's RTL
(``equiv``, and ``rtl`` with 725 of 20,731 compare points resting on 20,000
random cycles), and the gate-level group passes (24 of 24 items). Sign-off's mutant draw left four survivors: the crossing's
``request_toggle_sample`` and ``u_sync_request.meta`` inverted, a delay line's
gated clock inverted at the frame buffer's clock pin, and ``start_take`` stuck
at 1 for ``write_dwell``. They are 3.0's (``041_release_3_0``): the first
three are answered for 2.x in runs 014 and 029 and 4.0 does not change those
lines, and the plan switch bench on 4.0's RTL (``make five-taps-units``)
kills the fourth.

Own checks on this layout, at two threads: the clock at both corners (above),
the floorplan and scan (every check passed, 9 chains of 6,148 scan flops,
sample chains of 730 or 731), scan shift through every chain, the routed
netlist's equivalence to 4.0's RTL, and the reach of all 3,395 spare pins
(0 unreachable). On 4.0's RTL: the four-state run, the crossing proofs, 3.0's
plan switch bench (1,505 switches), the case coverage, the ring
compatibility with 3.0, 3.0's ring edge cases with their seven mutants and
the prototype figures, each passing.

Left unchecked
--------------

The record check, until the release run. Routing congestion was judged from
the global router's report, not from the detailed router's own congestion.
The gcell alignment of lines 2 and 3 was out of the search's reach, as in
every earlier release, and the router left no marker at their pins.
