Gannet-SFB specification
========================

Gannet-SFB is the beam-hopping synthesis and switching slice of a
regenerative payload processor. The payload processor carries eight slices,
one per beam port. Each slice is hardened as one flat block, ``gannet_sfb``,
in IHP SG13G2 at 137.5 MHz (7.2727 ns), and as a faster grade at 156.25 MHz
(6.4 ns). The ports, registers and protocols
are in *Gannet-SFB interface*. This page gives the arithmetic, the pipeline, the
sizes, the floorplan and the clocking.

Arithmetic
----------

Every rounding in the block is to nearest with ties away from zero. Where a
value *p* is divided by 2\ :sup:`k`, the result is
sign(*p*) x floor((\|\ *p*\ \| + 2\ :sup:`k-1`) / 2\ :sup:`k`). Saturation
clips to the range of the stated two's-complement width.

Gain stage
~~~~~~~~~~

For bin *b* of frame *f* the stage reads the source sample *x* (12-bit I and
Q) from the frame buffer and forms the weight *W* = *old* x (4 - *s*) +
*new* x *s* during ramp step *s*, or 4 x *new* outside a ramp, as
*Gannet-SFB interface* defines *old* and *new*. *W* is 0 for a muted bin and at most
1020. Each of I and Q becomes sat12(round(*x* x *W* / 2\ :sup:`9`)). An empty
frame gives zero.

Inverse FFT
~~~~~~~~~~~

The inverse FFT is a 64-point radix-2\ :sup:`2` decimation-in-frequency
transform with single-path delay feedback. It takes the 64 gain-stage outputs
of a frame in bin order and delivers them in bit-reversed order: output
position *p* holds time index bitrev6(*p*). Three stages of length *L* = 64,
16 and 4 are applied in turn, each to consecutive blocks of *L* positions.
Within a block, with *m* running from 0 to *L*/4 - 1:

1. First butterfly: *y*\ [*n*] = *x*\ [*n*] + *x*\ [*n* + *L*/2] and
   *y*\ [*n* + *L*/2] = *x*\ [*n*] - *x*\ [*n* + *L*/2], for *n* < *L*/2.
2. Trivial rotation: *y*\ [3\ *L*/4 + *m*] is multiplied by +j, so that
   (*a* + j\ *b*) becomes (-*b* + j\ *a*).
3. Second butterfly, in each half *h* (offset *h* x *L*/2):
   *z*\ [*h* *L*/2 + *m*] = *y*\ [*h* *L*/2 + *m*] + *y*\ [*h* *L*/2 + *L*/4 + *m*]
   and *z*\ [*h* *L*/2 + *L*/4 + *m*] = *y*\ [*h* *L*/2 + *m*] - *y*\ [*h* *L*/2 + *L*/4 + *m*].
4. Twiddle, for *L* = 64 and 16 only: position *q* *L*/4 + *m* (quarter *q*)
   is multiplied by *W* = exp(+j 2 pi *m* *e* / *L*) with *e* = 0, 2, 1, 3
   for *q* = 0, 1, 2, 3.

The butterflies are exact. Each twiddle is stored as *c* = round(cos x 16384)
and *s* = round(sin x 16384), 16-bit signed, and the product
(*a* + j\ *b*)(*c* + j\ *s*) gives round((*ac* - *bs*) / 2\ :sup:`15`) and
round((*as* + *bc*) / 2\ :sup:`15`), including where *W* = 1. The widths are:

===================  ======
Point                Bits
===================  ======
gain-stage output    12
after stage 64       14
after twiddle 64     15
after stage 16       17
after twiddle 16     18
after stage 4        20
inverse FFT output   16
===================  ======

The output is sat16(round(*y* / 4)). The transform is therefore the inverse
DFT scaled by 1/16.

Polyphase filter
~~~~~~~~~~~~~~~~

The prototype has ``TAPS`` x 64 coefficients *h*, 14-bit signed, written by
the generator beside the model. Sample *n* of output frame *f* is

   *S* = sum over *t* = 0 to ``TAPS`` - 1 of *h*\ [64 *t* + *n*] x *v*\ :sub:`f-t`\ [*n*]

for I and Q alike, where *v*\ :sub:`g` is inverse-FFT frame *g* in time order
and a frame that is empty, not yet written since reset, or whose word fails
parity, gives zero. The output is sat16(round(*S* / 2\ :sup:`13`)).

Pipeline
--------

The sample path is one lock-step pipeline, so latency is a fixed number of
advance cycles.

====  ==========================================================  ======
Step  Work                                                        Cycles
====  ==========================================================  ======
1     input skid, frame-buffer write register, write of word 0    2
2     words 1 to 63 written                                       63
3     frame-buffer read by source subchannel, capture at pins     2
4     gain stage: weight, multiply, round, saturate               3
5     inverse FFT fill (32 + 16 + 8 + 4 + 2 + 1)                  63
6     inverse FFT pipeline registers                              9
7     FFT frame fills its delay-line slot                         64
8     delay-line write register, read, capture at pins            3
9     tap multiply                                                2
10    sum across the taps, in two levels                          2
11    round, saturate, output register                            1
12    output skid, delivery                                       2
\     marker accepted to sample 0 delivered                       216
====  ==========================================================  ======

The front end (steps 1 to 4) presents bin 0 of a frame at the gain-stage
output 70 advance cycles after its marker is accepted. The back end (steps 5
to 11) presents sample 0 of the output frame at the output register 144
advance cycles later.

From release 1.1, step 11 also flags each delivered sample whose I or Q
result clipped, and the register ``SATURATED`` counts the flags through a
registered event pulse, as the other event counters count theirs. The gain stage bounds every bin to 12
bits, so the inverse FFT stays within 10,574 and the output within 11,246 in
magnitude, and step 11 cannot clip in this design. At four taps (release 2.0)
the largest sum of a branch's coefficient magnitudes grows from 8,712 to
10,104, so the output stays within 13,042, and step 11 still cannot clip.

The sum of step 10 adds the lines in pairs and then adds the pairs, whatever
the tap count: two pairs at three taps, two pairs and a single line at four.
The latency is therefore 216 cycles in every release, and slices of release
1.x and 2.0 switch on the same output sample.

Release 2.1 runs the same pipeline at 6.4 ns, with the same cycles in every
step of the table. Each step closes at the shorter period without a register
added (``030_grade_timing_plan``), so no cycle moves between steps and the
latency stays 216 cycles, 1,382.4 ns at 156.25 MHz against 1,570.9 ns at
137.5 MHz. A grade slice and a 2.0 slice switch on the same output sample.

When the input stops, the pipeline stops with it, because advance needs a
word in the input skid. Samples already built stay in the pipeline until the
input resumes.

A frame is read from the frame buffer only after all 64 of its words are in,
because any bin can take any subchannel. The delay-line slot is read only
after the whole FFT frame is written, because the FFT delivers its outputs in
bit-reversed order and the slot is the reorder buffer.

Units
-----

=========================  ==================================================
Unit                       Contents
=========================  ==================================================
Stream ports and advance   two-entry skid buffers at each stream edge, the
                           frame counter and the advance enable with its
                           replicas (``sfb_stream_in``, ``sfb_advance``,
                           ``sfb_stream_out``)
Frame buffer               ``RM_IHPSG13_2P_256x32_c2_bm_bist``, port A write,
                           port B read, four slots with written flags
                           (``sfb_frame_buffer``)
Dwell sequencer            armed flag, switch on the flagged marker, ramp step
                           (``sfb_dwell_sequencer``)
Plan table                 ``RM_IHPSG13_1P_256x64_c2_bm_bist``, SEC-DED
                           decode, ready bits, written masks, holding
                           register for ring reads (``sfb_plan_table``)
Gain stage                 weight and 12 x 10 multiply (``sfb_gain``)
Inverse FFT                radix-2\ :sup:`2` single-path delay feedback with
                           two twiddle multipliers (``sfb_ifft``)
Polyphase filter           ``TAPS`` + 1 ``RM_IHPSG13_1P_64x64_c2_bm_bist``
                           delay lines, one tap slice at each, rotation index
                           broadcast, two-level sum (``sfb_filter_control``,
                           ``sfb_delay_line``, ``sfb_tap``, ``sfb_sum``)
Control ring               nibble receiver on ``ring_clk``, crossing, register
                           file and counters (``sfb_ring``,
                           ``sfb_ring_crossing``, ``sfb_registers``)
=========================  ==================================================

The advance enable is one register, replicated by region. Every replica takes
the same next-state logic, and none is pipelined. Each region clocks its
pipeline registers through its own ``sg13g2_slgcp_1`` clock gate, enabled by
its replica, with ``scan_en`` as the test enable. The strobe capture, the
armed flag, the counters and the ring access to the plan table run on the free
clock, so they keep working while a stream is stopped.

Sizes
-----

``TAPS`` is the number of taps per polyphase branch. The architecture accepts
3 to 5, with ``TAPS`` + 1 delay lines. It is set to the value whose
synthesized cell count comes nearest 33,000. The first synthesis gave 32,113
cells at three taps, 34,541 at four and 37,350 at five, so ``TAPS`` is 3, with
four delay lines and a prototype of 192 coefficients.

===============================  ================  ==============
Macro                            Size (um)         Area (um2)
===============================  ================  ==============
Frame buffer (256 x 32, 2P)      702.83 x 136.97   96,267
Plan table (256 x 64, 1P)        784.48 x 118.78   93,180
Delay line (64 x 64, 1P), each   784.48 x 64.36    50,489
===============================  ================  ==============

At three taps the six macros take 391,400 um2 and the standard cells about
506,000 um2, 897,700 um2 together. Starting utilization is the synthesized
netlist's cell area plus the macro area over the core area, before scan
flip-flops are swapped in. At 54% the core takes 1,662,000 um2, which at an
aspect ratio of 1.3:1 is about 1,470 um by 1,131 um. Rounded up to whole
sites and rows, that gave the outline frozen with the RTL: a core of
1471.20 um by 1134.00 um (1.297:1, 53.86%) at 10.08 um and 11.34 um from the
edges of a 1491.36 um by 1156.68 um die. The floorplan stage builds exactly
this outline from fixed figures, whatever the netlist, and prints the starting
utilization. The frame buffer and
the plan table side by side need 1,487 um plus a pin channel, so the plan table
could sit in the north row only in a core at least 1,510 um wide. At three taps
it therefore sits at the top of the delay-line column, with its pins facing
the output region.

Release 2.0 is the derivative at four taps, with five delay lines and a
prototype of 256 coefficients. The same Kaiser window of beta 4.5 keeps its
branch sums from 8,161 to 8,228 (within 0.44% of 8,192). Its first synthesis
gave 34,662 cells, 5,427 of them registers. The seven macros take
441,893 um2 and the standard cells 546,285 um2, 988,178 um2 together. At
54% the core takes 1,830,000 um2, which at 1.3:1 is about 1,542 um by
1,187 um. Rounded up to whole sites and rows, that gives a core of
1542.72 um by 1186.92 um (1.300:1, 53.97%) at the same margins, in a die of
1562.88 um by 1209.60 um (1,890,460 um2). The core is wider than 1,510 um, so
the plan table sits in the north row beside the frame buffer.

Timing budgets
--------------

The SRAMs deliver read data 5.15 to 5.40 ns after the clock at the slow corner.
With the 5% late derate that is up to 5.67 ns, which leaves about 1.1 ns of the
7.27 ns period for the capture register's setup, the 0.22 ns uncertainty and
the wire. Every SRAM read-data bit is therefore captured by a register placed at
its pin, with no logic in front.

The advance enable starts from ``in_valid`` (3.3 ns input delay) and
``out_ready`` (2.9 ns) at the two stream edges and must reach every replica
register in the same cycle. Its next-state logic is two or three gates deep,
and each replica sits with its loads, so the net never crosses the die after
its register.

The sample clock enters at the south-west corner. The path to the far corner
is 2.7 to 2.8 mm, so the clock is carried by a designed trunk of strong
buffers to the middle of the core before the tree builder takes over. The
insertion delay must stay within 2.7 ns and the skew within 0.6 ns, measured
over every register and SRAM clock pin of ``clk``. The tree is built on
placement estimates and evened out again on the routed layout's extraction
when its skew at the slow corner exceeds 0.55 ns. In release 2.0 the clock
stage prices clock wires on Metal4 and Metal5, where the router puts the
trunk and the tree's upper levels, and the routed tree stays within the limits
without that repair.

Release 2.1 is the four-tap product at 156.25 MHz (6.4 ns), in 2.0's die with
2.0's pins. Only the period of ``clk`` in the functional mode changes. At
6.4 ns the SRAMs' read data, derated, leaves 0.24 to 0.79 ns for wire and
skew, and the capture registers stay at the pins. The clock stage gives the
loads of each clock net in a tap band, or in the region above the stack, a
buffer of their own at the region's west mouth, so that no tree wire is drawn
across a delay line. The routed tree then stays within 0.05 ns of its skew
estimate at both corners, against 0.16 ns in 2.0.

Floorplan
---------

The data flow runs west to east. The SRAMs block Metal1 to Metal4 and Metal5
runs east and west, so no signal crosses a macro from north to south. Traffic
between macro rows goes through corridors at the ends of the macros, and each
macro's pins face the logic that uses them.

=================  ======================  ===================================
Region             Place                   Contents
=================  ======================  ===================================
Input row          north edge, west        frame buffer, pins facing south,
                                           with input skid, write register,
                                           read capture and gain stage below
Plan table         top of the delay-line   plan table, pins facing south,
                   column, east half       capture and SEC-DED decode below
Inverse FFT        west half, middle       inverse FFT
Delay-line stack   east half, from the     pairs of delay lines facing a
                   south edge              shared band of tap slices (R0
                                           above MX), back to back between
                                           pairs
Output             east edge, above the    rounding, output skid, DAC pins
                   stack
Control            placed by the placer    ring, register file and crossing
                                           beside the plan table, dwell
                                           sequencer by the input stream
=================  ======================  ===================================

The control ring and register file are left to the placer. Pinned to the
south-west corner, they raised the wire length by 8.5% and the global-route
overflow from 359 to 2,012 tracks in a trial at four taps, because the register
file's busiest nets run to the plan table and the counters' event sources. The
ring's own nibble path to the corner pins is timed at 50 ns and has slack to
spare. The switch-stream pins sit on the west edge just below the frame
buffer's south edge. The DAC pins sit on the east edge level with the output region.
``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``dwell_strobe``, ``ring_in``
and ``ring_out`` sit at the south-west corner, and the scan ports on the west
part of the south edge. Signals route on Metal1 to Metal5.

In release 2.0 the plan table sits in the north row, flush with the east
edge, with a 55 um channel between it and the frame buffer, so no pocket is
kept free of cells. The five delay lines stand in the east column from the
south edge: lines 0 and 1 around the first tap band, lines 2 and 3 around the
second, and line 4 with its pins facing the output region. A delay line whose
pins face up may move up by as many as ten rows to put its pin edge just
inside a gcell of the global router, and the gap that this opens between two
back-to-back lines is kept free of cells, because a strip there can be reached
only from its ends.

In release 2.1 the tap bands take heights in shares of 2, 2 and 1: 242 um for
each band with two tap slices, and 121 um plus the output region above line 4.
Before global placement the flow tiles the registers of each line pair's sum
at the east end of its own band, the last one above line 4. The products of
each tap slice then pull it into the band of its line, and no slice's read
data crosses a corridor. The west corridor keeps its 20 um: in the routed
grade at most 72 nets run north and south through any 50 um of it (with its
halo), against 75 usable tracks. The grade's signal pins are 2.0's, taken from
2.0's final DEF on the same layers, places and shapes.

Power grid
----------

The standard cells take Metal1 followpins. TopMetal1 stripes run north and
south and are the block's supply pins. Each SRAM has its own grid, set by its
orientation, with Metal5 stripes placed inside the windows of its ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins and joined to TopMetal1, because a uniform
pitch would miss the 18.9 um ``VDDARRAY!`` pins of the delay lines. TopMetal2
belongs to the chip. The static drop must stay within 3% on each rail.

Clocks and modes
----------------

=========  ===========  =====================  ================================
Mode       ``clk``      ``ring_clk``           Case analysis
=========  ===========  =====================  ================================
func       7.2727 ns    50 ns, asynchronous    ``scan_en`` 0, ``test_mode`` 0
shift      40 ns        40 ns                  ``scan_en`` 1, ``test_mode`` 1
=========  ===========  =====================  ================================

Release 2.1 runs ``clk`` at 6.4 ns in the functional mode
(``constraints/gannet_sfb_func_156.sdc``), and bounds the resets and the
crossing's bundles by that period. In the same mode its scan ports keep a
quarter of each clock's period (1.6 ns on ``clk``). Every other figure below is
the same in all releases.

The uncertainty is 0.22 ns for setup and 0.05 ns for hold. Setup is checked at
the slow corner (1.08 V, 125 C) and hold at the slow and fast corners, with 5%
OCV. Port delays count from the mean clock arrival at the registers: 3.3 ns for
the switch stream, 2.9 ns for the DAC stream, 3.6 ns for the strobe, 20 ns for
the ring and, in shift mode, 10 ns for the scan ports. Every port is driven by
``sg13g2_buf_2`` (clocks by ``sg13g2_buf_8``) and every output carries 20 fF.
The only paths between ``clk`` and ``ring_clk`` are the crossing's held bundles
and synchronizers, which are bounded by a maximum delay.

Test cases and clock ratio
~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench starts a ring packet when the word that triggers it is accepted,
and ``model/make_cases.py`` bounds in ``clk`` cycles when each packet acts. A
set of cases is therefore generated for one ratio of ``ring_clk`` to ``clk``
and holds only in a band around it. You set the ratio with
``--sample-period-ns``, the ``clk`` period at a ``ring_clk`` of 50 ns. The
default of 7.2727 ns gives 6.875 ``clk`` cycles per ``ring_clk`` cycle and the
committed cases of 1.0, 1.1 and 2.0. Release 2.1 runs ``clk`` at 6.4 ns (7.8125
cycles), so its sources generate their cases with ``--sample-period-ns 6.4``
after the patches of 1.1 and 2.0 are applied, and check them with the same
option and ``--check``.

Some ring traffic must act before a given frame marker: the rewrite and commit
of dwell 1 before the switch into it in ``reset_sample``, and the rewrite of
dwell 0 after ``rst_n`` before the next marker in ``saturated``. The generator
stops with an error if such a packet could act after its marker with
``ring_clk`` 5% slower than 50 ns. At a ratio where the check fails, these two
cases move the marker later, by whole frames in ``reset_sample`` (9 at 6.4 ns)
and by 64 filler words at a time in ``saturated`` (320 at 6.4 ns). At 7.2727 ns
neither moves. The ``saturated`` case of release 2.3 rewrites dwell 0 with 19
ring packets in place of 17, so its marker moves by 768 filler words at 6.4 ns
and by 192 at 7.2727 ns. In ``errors`` each parity write is placed by the arrival of its
last nibble, 21 ``ring_clk`` cycles after its trigger.

The bench was run over a range of ``clk`` periods with ``ring_clk`` at 50 ns
(run ``028_clock_ratio_cases``, and for 3.0 run ``041_release_3_0`` with
``verification/clock_period.sh``):

=================  ============  ====================  ================================================
Cases              Generated at  All twelve runs pass  First failures outside that range
=================  ============  ====================  ================================================
1.0, 1.1 and 2.0   7.2727 ns     6.75 to 9.0 ns        ``reset_sample`` at 6.72 ns, ``errors`` at 9.5 ns
2.1                6.4 ns        6.0 to 7.8 ns         ``reset_sample`` at 5.8 ns, ``errors`` at 8.0 ns
3.0                6.4 ns        6.2 to 7.8 ns         ``reset_sample`` at 6.0 ns, ``errors`` at 8.0 ns
=================  ============  ====================  ================================================

3.0's ``reset_sample`` carries 351 ring events against 2.1's 67. At 6.0 ns its
ring packet 331 reports the packet before it refused, the same kind of failure
as 2.1's at 5.8 ns, so its band ends 0.2 ns higher.

Only the ratio matters. The 2.0 cases at 7.2727 ns pass with ``ring_clk`` from
45 to 53 ns and fail ``reset_sample`` at 54 ns. Note that the cases of 1.0, 1.1
and 2.0 must not be run at 6.4 ns, while the cases of 2.1 also pass at
7.2727 ns.

Spare cells and metal-only changes
----------------------------------

Release 2.2 is release 2.1 with spare cells, so that a later change can be
made in the metal masks alone. Release 2.3 is the first such change. Both keep
2.1's RTL ports, register map, latency, die, pins and clock period. 2.2's RTL
is 2.1's, and 2.3's differs only in the new meaning of ``SATURATED``.

Spare plan (release 2.2)
~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage (``flow/spares.tcl``, settings in ``eco/spares/settings.tcl``)
adds the spares to 2.1's routed database in free sites. No 2.1 cell moves or
is removed, so 2.1's placement and tree stay, and only the nets that the stage
rewires are routed again.

The core is divided into squares of 140 um from its lower left corner, and
each square that holds 8 registers or more gets one cluster, 79 in all. A
cluster is aimed at its square's centre, pulled inside the extent of the
square's registers, and then moved to the nearest point with three times the
cluster's area of free sites within 30 um and no cell of a 2.1 path with
under 0.1 ns of slack (any mode or corner) within 10 um. Every register then
lies within 108 um of a cluster's centre. The clusters follow the logic of
each region:

==============================  ===========  ========
Region                          Logic cells  Clusters
==============================  ===========  ========
West of the stack               18,794       35
First tap band                  7,180        14
Second tap band                 8,156        12
Output region above the stack   4,170        6
North row under the SRAMs       4,011        12
==============================  ===========  ========

The north row is the strip within 70 um of the lower edge of the two north
SRAMs. Its long, narrow shape gives it more squares for its logic than the
other regions.

The kinds and their shares come from 2.1's synthesized netlist
(``scripts/spare_mix.py``). A cluster of 15 cells in these shares, with at
least one of each kind and the buffers in two strengths, would hold:

=============================  ============  =====  ================  ========================
Kind                           Cells in 2.1  Share  15 in proportion  Each cluster of 2.2
=============================  ============  =====  ================  ========================
NAND2 (``nand2``, ``nand2b``)  4,123         15.0%  2                 1
NOR2 (``nor2``, ``nor2b``)     4,061         14.8%  2                 1
Inverter                       2,939         10.7%  1                 1
XOR2                           1,297         4.7%   1                 1
XNOR2                          2,714         9.9%   1                 1
AND-OR-invert                  6,113         22.3%  3                 1 (``a21oi``)
MUX2                           5             0.0%   1                 1
Buffer                         730           2.7%   2                 2 (``buf_2``, ``buf_8``)
Scan flip-flop with reset      5,427         19.8%  2                 1
=============================  ============  =====  ================  ========================

The proportional cluster is 268 um2 and needs four ties for its 29 inputs,
298 um2 in all. At 79 clusters that is 23,500 um2, which would raise the
starting utilization from 54.12% to 55.41%, past the floorplan check's bound
of 55% (the target of 54% and its tolerance of a point). Each cluster
therefore holds one of each kind, 172 um2, with three ties for its 18 logic
inputs (one tie-high and two tie-low, at most eight pins each, the kit's
fan-out limit). The 79 clusters add 1,027 cells and 15,337 um2, and the start
counted with them is 54.96%. The inputs of NAND2, XNOR2 and ``buf_8`` go to
the tie-high and the rest to the tie-low, so both levels stand in every
cluster. A spare's output drives nothing.

Each spare flip-flop keeps its scan enable, reset and clock on the sample
domain's trees, so that a change that takes one keeps the chains whole and the
reset and clock right:

- Scan enable: the nearest leaf of the ``scan_en`` tree with fewer than eight
  loads, at most 112 um away.
- Reset: a ``buf_2`` for each group of up to eight spare flip-flops, hung on
  the nearest net of the sample reset tree with room, so no reset leaf gains
  more than one load.
- Clock: one ``buf_8`` for each region, hung on the region's ungated mouth
  buffer in the stack (``clock_band_15``, ``clock_band_13`` and
  ``clock_band_14``) or on the trunk's last net ``clock_trunk_6`` outside it,
  with leaves of up to eight spare flip-flops. No existing leaf gains a load.
  Hung that high, the spare flip-flops were clocked 1 ns early, so each
  region's spare clock has ``buf_4`` delay buffers in series below its buffer
  until the median arrival of its spare flip-flops reaches that of the
  region's registers: 7 in the west, 3 and 5 in the tap bands, 5 above the
  stack and 8 in the north row.
- Scan: each spare is stitched in ahead of a chain flop of the sample domain,
  on a link whose net carries no path with under 0.1 ns of slack and, where a
  register drives it, with 0.3 ns plus 2 ns a millimetre of the added wire in
  setup slack. The chains run in strips from west to east, and the stack's
  column holds more clusters than its three chains can take, so the spares
  are taken from east to west up to a common ceiling and the shortest chains
  then take those that cost them least wire. The sample chains end at 648 to
  654 flip-flops, within the floorplan check's 1%.

The clock, reset and scan add 61 buffers. The timing ECO then adds 76 cells
for hold and capacitance repair (run ``032_spare_plan``).

Clip count (release 2.3)
~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.3, ``SATURATED`` counts clipping at step 4 in place of step
11. The gain stage scales each bin by *W* / 2\ :sup:`9`, where *W* reaches
1020, and saturates the rounded result to 12 bits, so a large input at a gain
above 128 clips. The stage flags a transmitted bin whose rounded I or Q lies
outside the 12-bit range, from the same rounded value that the saturation
selects on. The event is ``advance & e_valid & ~e_empty & (clip_i | clip_q)``,
so stalls, muted bins, empty frames and the unreset stage contents after
``rst_n`` add nothing. It is registered beside the gain stage and carried to
the register file in the next cycle, because the register file is 500 to
900 um away. Step 11 still forms its own clip flag, which nothing reads. The
latency stays at 216 cycles.

The change is a metal-only ECO on 2.2 (``flow/metal_eco.tcl``, with the map
in ``eco/gain_clip/connections.tcl``). It taps the selects that 2.1's
netlist forms from the rounded value's sign (the D of ``gain_i[11]`` and
``gain_q[11]``) and its next bit. For I these are a NAND2, low on a negative
clip, and an OR2, low on a positive clip. For Q they are an AND2, high on a
negative clip, and an OR2. The clip is not rebuilt from the product terms. The
patch logic is:

============  ==============  ============================================  =======
Gate          Kind            Function                                      Cluster
============  ==============  ============================================  =======
``clip_i``    NAND2           ~(``negative_i_low`` & ``positive_i_low``)    13
``clip_q``    MUX2            ``positive_q_low`` ? ``negative_q_high`` : 1  14
``no_clip``   NOR2            ~(``clip_i`` | ``clip_q``)                    13
``gate_n``    NAND2           ~(``advance`` & ``e_valid``)                  30
``transmit``  NOR2            ~(``gate_n`` | ``e_empty``)                   30
``hold``      inverter        ~``transmit``                                 30
``event``     AND-OR-invert   ~(``hold`` | ``no_clip``)                     22
register      scan flip-flop  ``event``, reset by the sample reset          22
============  ==============  ============================================  =======

The register's output, which already carries its scan link, drives the D of
``u_registers.event_bits[8]`` in place of the sum's ``filter_saturated``. The
sum's output-clip logic (``u_sum.filter_saturated`` and the ``clipped`` terms
of ``u_sum.u_scale_i`` and ``u_sum.u_scale_q``) stays in the layout with
nothing but its scan link reading it.


Power recovery (release 2.4)
----------------------------

Release 2.4 is 2.3's function laid out anew for lower power, in 2.0's die
with 2.0's pins, pin order, ports, register map and latency of 216 cycles, so
that it drops into a 2.1, 2.2 or 2.3 slot. Its power is taken at full load:
the workload run from its first output sample to its last, in functional mode
at the typical corner. The event register of ``SATURATED`` and its gates are
ordinary RTL (2.3's patch), so every spare is free again.

Clock gating by activity
~~~~~~~~~~~~~~~~~~~~~~~~

Registers that are clocked every cycle but load rarely sit behind clock gates
(``sfb_clock_gate``, with ``scan_en`` as the test enable), in groups of eight
or more. Each gate's enable is its registers' own load condition, so a gate
replaces the hold multiplexers of its group. Where a group's condition holds
the registered advance enable, the stall rule stands as before. Registers that
load with the stream stopped (ring accesses to the plan table, the register
file, the strobe capture) keep conditions with no advance term. A gate on
``ring_clk`` takes ring-domain terms only, so no new crossing appears.

===============  ======================  ============  =============================================  =====
Unit             Gate                    Clock         Enable                                         Flops
===============  ======================  ============  =============================================  =====
Plan table       ``u_request_gate``      ``clk``       ``plan_request``                               76
Plan table       ``u_mask_gate``         ``clk``       ``write_go | write_refused | commit_go``       272
Register file    ``u_request_gate``      ``clk``       ``request_valid``                              22
Register file    ``u_data_gate``         ``clk``       ``request_valid | register_step | plan_done``  64
Register file    ``u_control_gate``      ``clk``       a write of ``CONTROL`` or ``PARITY_INJECT``    9
Register file    ``u_counter_gate``      ``clk``       a counter clear, or any event or parity bit    160
Dwell sequencer  ``u_tag_gate``          ``clk``       ``accept_take | accept_first | accept_start``  8
Filter control   ``u_frame_gate``        ``clk``       ``advance`` at positions 63 and 0              9
Stream input     ``u_realign_gate``      ``clk``       an accepted word at a frame end or a marker    14
Stream input     ``u_tail_gate``         ``clk``       one word held while the pipeline stalls        34
Stream output    ``u_tail_gate``         ``clk``       one sample held while the output stalls        32
Ring crossing    ``u_held_gate``         ``ring_clk``  ``issue``                                      76
Ring             ``u_header_gate``       ``ring_clk``  packet nibbles 2 to 4                          12
Ring             ``u_data_gate``         ``ring_clk``  packet nibbles 5 and on                        64
Ring             ``u_inject_low_gate``   ``ring_clk``  a write of the low injection word              32
Ring             ``u_inject_high_gate``  ``ring_clk``  a write of the high injection word             32
Ring             ``u_last_gate``         ``ring_clk``  a local access done or a crossing completed    65
===============  ======================  ============  =============================================  =====

The 17 gates hold 981 flops, 700 on ``clk`` and 281 on ``ring_clk``. Registers
that load almost every cycle at full load (the input skid's head, the output
register) and groups of fewer than eight stay as they were.

Clock tree and spares
~~~~~~~~~~~~~~~~~~~~~

The spare clusters of 2.2 (same grid, threshold, kinds and ties) are counted
from 2.4's netlist and placed after global placement, before scan stitching
(``flow/spare_cells.tcl``). The stitcher chains the spare flip-flops and the
tree takes them as ordinary sinks, so 2.2's spare clock buffers are gone. The
router keeps one via place free on every spare output, a Metal2 pad held by
an obstruction from global routing to the final stage.

The tree keeps 2.1's trunk and mouth buffers, and each gate on ``ring_clk``
gets a tree of its own below it. The tree builder drives each
leaf cluster of eight clock pins with a ``buf_16`` or an ``inv_16``. The clock
stage then sizes every leaf driver down to the smallest of its kind whose slew
at its loads stays within 0.12 ns at the slow corner, below the 150 ps that
sign-off allows at the typical corner. The upper levels keep their cells,
because sizing them too widened the skew from 0.37 to 0.97 ns.

Sizing
~~~~~~

After the timing ECO, a sizing stage (``flow/size.tcl``) gives the setup slack
above 0.1 ns to power on the routed layout. It resizes cells and removes none,
adds a hold buffer only where a smaller cell sped a hold path up, keeps the
clock network as it is, reroutes what changed, and stops if setup at the slow
corner falls below +0.038 ns or hold below its floor.

32-dwell plan (release 3.0)
---------------------------

Release 3.0 is 2.4's product with a hop plan of 32 dwells, so that one slice
can follow a hop pattern twice as long before the ring rewrites it. Its
ports, clocks, modes, pin order, arithmetic, latency of 216 cycles and every
target are 2.4's. Three things are its own and depart from the requirements'
text, which describes the 2.x products: the plan table holds 32 dwells in two
256 x 64 SRAMs instead of 16 dwells in one, the block has eight SRAMs instead
of seven, and the register map gains the commands and registers of
*Gannet-SFB interface*, section "32-dwell plan (release 3.0)". Every other
requirement holds for 3.0 unchanged.

Plan banks
~~~~~~~~~~

The kit's 512 x 64 SRAM gives its read data 6.42 ns after the clock at the
slow corner by its Liberty, more than the 6.4 ns period before setup,
uncertainty or wire, while the 256 x 64 SRAM gives it in 5.15 ns. A 512 x 64
table read over two cycles would need a multicycle path and its proof, and
during a ramp the pipeline's 32 reads a frame would hold it for every cycle.
The plan table is therefore two banks of ``RM_IHPSG13_1P_256x64_c2_bm_bist``
(``u_bank0`` with dwells 0 to 15, ``u_bank1`` with dwells 16 to 31), each read
in one cycle.

The pipeline keeps 2.4's read schedule. The dwell's bit 4 selects the bank of
a pipeline read, and a ring request's command selects its bank. Each read
enables only its own bank, and both banks take their enables from the one
advance replica in the plan table. Each bank has its own capture register,
clocked in the cycle after its read, stalled or not, and a select register
loaded with the capture picks the capture that the SEC-DED decoder takes.
The select adds a multiplexer in front of the decoder and no register, so the
gain stage and the latency are unchanged. Both banks share the word format,
the injection mask and the error counters. A ring read is held in a
register of its own bank, at that bank's pins, and the register file takes
the one that the request named. A multiplexer in front of one shared
register missed setup by 0.18 ns at global routing in the first layout,
because the read data leaves a bank about 5.2 ns after the clock.

Each dwell's 16-bit written mask and ready bit sit behind a clock gate of its
bank, enabled by that bank's own load condition. The RTL's other gates are
2.4's.

===========  ==========================  ===============================================  =====
Unit         Gate                        Enable                                           Flops
===========  ==========================  ===============================================  =====
Plan table   ``u_bank0_mask_gate``       ``write_go | write_refused | commit_go`` in       272
                                         bank 0
Plan table   ``u_bank1_mask_gate``       the same in bank 1                               272
Plan table   ``u_bank0_capture_gate``    a pipeline read of bank 0 issued                 64
Plan table   ``u_bank1_capture_gate``    a pipeline read of bank 1 issued                 64
Plan table   ``u_bank0_response_gate``   a ring read of bank 0 issued                     64
Plan table   ``u_bank1_response_gate``   a ring read of bank 1 issued                     64
===========  ==========================  ===============================================  =====

Outline
~~~~~~~

3.0's synthesis gave 37,045 cells, 5,834 of them registers, with 584,781 um2
of cells, about 38,500 um2 more than 2.0's (the 16 new written masks and
ready bits with their write decode, and each bank's capture and ring read
register). The eight SRAMs take 535,073 um2, 1,119,854 um2 together. At 54%
the core takes 2,073,800 um2, which at 1.3:1 is about 1,642.0 um by
1,263.0 um. Rounded up to whole sites and rows, that gives a core of
1642.08 um by 1266.30 um (1.297:1, 53.86%) at 2.0's margins, in a die of
1662.24 um by 1288.98 um (2,142,594 um2). The outline is frozen as a goal on
``die_area_um2`` in 3.0's sign-off configuration. The 93 spare clusters
(1,209 cells and ties, 18,055 um2) bring the start to 54.72%, within the
floorplan check's 55% bound.

Floorplan
~~~~~~~~~

The frame buffer and bank 0 keep the north row. Bank 1 has no room beside
them, and west of the stack it would not fit (about 723 um for a 784 um
macro), so it stands in the east column mirrored under bank 0 (MX), and both
banks' pins face one strip between them. The strip holds both captures, the
bank selects, the decoder and each bank's ring read register, so only
registered data and decoded entries leave it. Each bit's bank select is
placed between the bit's two captures, which the mirrored banks put one above
the other, so one wire a bit runs along the strip instead of two.

The strip is a tunnel: the banks block Metal1 to Metal4 above and below it,
so its nets leave only at its ends, on the horizontal Metal3 and Metal5. Its
height is sized from the nets that leave it, about 300 in 3.0's placement.
With the banks flush with the east edge, a 62.66 um strip had one mouth of
about 200 usable tracks, and global routing overflowed it by 236 tracks and
ran nets down the die margin. The banks therefore stand 40 um back from the
east edge, so that the strip also opens east into a corridor down the east
side, and the banks are 100.46 um apart, which gives each mouth about 320
usable tracks. A soft blockage 30 um wide keeps cells out of the apron in
front of the west mouth, where the strip's nets turn. Bank 1, the gap and
the halos take about 230 um of the column.

The output region above the stack shrinks from 110 um to 90 um, because the
captures and the decoder have moved into the strip. The tap bands then take
192.78 um for each band with two tap slices and 94.50 um plus the output
region above line 4, against 2.4's 241.92 um and 120.96 um. Line 3 moves
down five rows to put its pin edge inside a gcell of the global router, so
the second band is 173.78 um between its macros. Placement keeps the slices
of lines 0, 1 and 4 in their bands, and places about 8% of the slices of
lines 2 and 3 (680 um2 and 760 um2) west of the stack beside the second
band's west mouth. The switch-stream pins move up with the frame buffer and
the DAC pins down with the output region, each edge keeping 2.4's order.

The clock stage treats the strip as a region of its own, reached only from
its ends, and gives its loads a buffer at its west mouth.

Five-tap filter (release 4.0)
-----------------------------

Release 4.0 is 3.0's product with ``TAPS`` = 5, the top of the range that the
architecture accepts, for beam ports that need a longer polyphase filter than
four taps give. Its ports, clocks, modes, pin order, arithmetic, 32-dwell plan,
latency of 216 cycles and targets are 3.0's, apart from the outline, which is
its own, and the power at full load, held to at most 135.99 mW (2.3's figure
in the same window) where 3.0 is held to 122.39 mW. Its register map is 3.0's
with the two differences given in *Gannet-SFB interface*, section "Five-tap
filter (release 4.0)". What 3.0's section states as its own holds
for 4.0 as well (the 32-dwell plan table in two banks, with its commands and
registers). Beside that, 4.0 has nine SRAMs where the requirements count
seven. Every other requirement holds for 4.0 unchanged.

Delay lines and sum
~~~~~~~~~~~~~~~~~~~

The filter keeps six delay lines of ``RM_IHPSG13_1P_64x64_c2_bm_bist``
(``g_line[0]`` to ``g_line[5]``), each with its own tap slice at its pins, so
the block holds nine SRAMs:

=============================  ======  ================  ==============
Macro                          Number  Size (um)         Area (um2)
=============================  ======  ================  ==============
Frame buffer (256 x 32, 2P)    1       702.83 x 136.97   96,267
Plan bank (256 x 64, 1P)       2       784.48 x 118.78   93,180 each
Delay line (64 x 64, 1P)       6       784.48 x 64.36    50,489 each
All SRAMs                      9                         585,562
=============================  ======  ================  ==============

The rotation index is 3 bits wide and counts from 0 to 5, wrapping after 5. It
names the line being filled and is broadcast to all six lines and all six tap
slices. The other five lines are read at the output branch index, and each
slice addresses its coefficient ROM by its line's age and the branch. The
slice of the line being filled contributes zero.

The sum of step 10 adds the lines of each band in pairs (lines 0 and 1, 2 and
3, 4 and 5) into three registered partial sums, and then adds the three
partial sums into one registered total. At four taps the third band holds
line 4 alone, so the second level is a three-term sum there too. Step 10
therefore keeps its two cycles, no other step depends on ``TAPS``, and the
latency stays 216 cycles. A 4.0 slice delivers the first sample of a new dwell
in the same cycle as a 2.x or 3.0 slice.

Prototype
~~~~~~~~~

The prototype has 320 coefficients from the generator beside the model: a
sinc cut off at 1/128 of the sample rate under a Kaiser window of beta 4.5,
the same window as at three and four taps. At five taps the scale is limited
by the 14-bit coefficient range (peak 8,191), so the branch sums lie slightly
below 8,192 on average. ``scripts/prototype_figures.py`` computes the figures
below from the generator of the first source tree that you give it, at 3, 4
and 5 taps, checks that the coefficients committed in every tree given equal
the generator's at that tree's ``TAPS``, and with ``--check`` compares its
output with the committed copy (``doc/prototype_figures.txt``). Run on 4.0's
tree with the trees of 1.0, 1.1, 2.0, 2.1, 2.3, 2.4 and 3.0, it finds every
release's coefficients equal to 4.0's generator (2.2 uses 2.1's sources).

===================================================  ========  ========  ========
Figure                                               3 taps    4 taps    5 taps
===================================================  ========  ========  ========
Coefficients                                         192       256       320
Lowest branch sum                                    8,146     8,161     8,096
Highest branch sum                                   8,204     8,228     8,193
Worst branch-sum deviation from 8,192 (%)            0.56      0.44      1.17
Largest branch magnitude sum                         8,712     10,104    11,272
Output bound, magnitude                              11,246    13,042    14,550
Largest response at \|f\| >= 1/64 (dB)               -49.73    -53.64    -51.66
Response at f = 1/64 (dB)                            -65.38    -53.64    -51.66
Energy at \|f\| >= 1/64 over \|f\| < 1/128 (dB)      -46.98    -57.59    -51.54
Start of the -50 dB stopband (channel spacings)      1.088     0.969     0.790
===================================================  ========  ========  ========

The model's own check holds the branch sums within 1.2% of 8,192 at five taps,
against 1% at three and four. The output bound is worked out as in the model's
check: full-scale bins keep the inverse FFT output within 10,574 in magnitude,
so the filter output stays within 10,574 x 11,272 / 8,192, rounded up, plus
one LSB for rounding, which is 14,550. Step 11 saturates at 32,767, so it
cannot clip at five taps either.

The stopband is measured on the response \|H(f)\| of the 14-bit prototype
against its response at DC, with f in units of the output sample rate. The
channel spacing is 1/64, so \|f\| >= 1/64 is the stopband from the adjacent
channel's centre outwards, and the -50 dB stopband starts at the lowest f
above which \|H\| stays below -50 dB. Note that with the generator's window
five taps do not deepen the stopband. The largest response at and beyond
one channel spacing is -51.66 dB against -53.64 dB at four taps, 1.98 dB less
rejection, and the energy there is 6.05 dB higher. What five taps give is a
narrower transition: the response stays below -50 dB from 0.790 channel
spacings outwards, against 0.969 at four taps. At an odd tap count the window
ends where the sinc is near a peak (2.5 of its zero spacings from the centre
at five taps), while at four taps it ends near a zero, so the five-tap
response keeps a larger truncation step and sidelobes that fall by only about
6 dB an octave. The response at exactly f = 1/64 depends on the branch sums
alone, because equal sums would put a null at every multiple of 1/64. The
1.17% spread of the five-tap sums sets the -51.66 dB there.

Group delay
~~~~~~~~~~~

Every prototype is symmetric, so each product's filter delays its signal by
(64 x ``TAPS`` - 1) / 2 output samples at every frequency, given here also in
nanoseconds at the product's ``clk`` period:

==========  ====  ==========  =====================  ==================  =========================
Releases    TAPS  ``clk``     Group delay (samples)  Group delay (ns)    Against four taps
==========  ====  ==========  =====================  ==================  =========================
1.0, 1.1    3     137.5 MHz   95.5                   694.5               32 samples earlier
2.0         4     137.5 MHz   127.5                  927.3
2.1 to 3.0  4     156.25 MHz  127.5                  816.0
4.0         5     156.25 MHz  159.5                  1,020.8             32 samples later
==========  ====  ==========  =====================  ==================  =========================

The first sample of a new dwell leaves every product 216 cycles after its
frame marker, but the filter spreads the switch over ``TAPS`` frames and
centres it on its group delay. A 4.0 slice's signal and its gain ramps are
therefore centred 32 samples (0.20 us at 156.25 MHz) later than those of a
2.1 to 3.0 slice fed with the same frames.

Where one hop group mixes products on one sample clock, the payload delays
each slice's output stream by 32 x (*T* - ``TAPS``) samples after the slice,
where *T* is the largest tap count in the group, so that every slice of the
group has the group delay of the longest filter. Beside 4.0 slices, each 2.1
to 3.0 slice is delayed by 32 samples (204.8 ns). You can instead keep every
hop group to one product, which needs no delay. The slices themselves still
switch on the same output sample, and the testbench's first-sample latency
check is unchanged.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

4.0's synthesis gave 40,161 cells, 6,051 of them registers, with 619,861 um2
of cells, 35,080 um2 more than 3.0's (the sixth tap slice with its ROM and
captures, and the sum's third pair). The nine SRAMs take 585,562 um2,
1,205,423 um2 together. At 54% the core takes 2,232,265 um2, which at 1.3:1
is about 1,703.5 um by 1,310.4 um. Rounded up to whole sites and rows, that
gives a core of 1703.52 um by 1311.66 um (1.299:1, 53.95%) at 3.0's margins,
in a die of 1723.68 um by 1334.34 um (2,299,975 um2), frozen as a goal on
``die_area_um2`` in 4.0's sign-off configuration. The 97 spare clusters (1,261
cells and ties, 18,832 um2) bring the start to 54.80%, within the floorplan
check's 55% bound.

3.0's east column cannot hold six lines with both plan banks: with bank 1
mirrored under bank 0 the three tap bands shrink to about 150 um, and a trial
placement put 47,000 um2 of tap slices west of the stack. 4.0 therefore moves
the frame buffer out of the north row:

=====================  ===============================  =============================================
Region                 Place                            Contents
=====================  ===============================  =============================================
North row              both plan banks side by side,    ``u_bank1`` west, ``u_bank0`` east, 40 um
                       R0, pins south                   apart and 40 um from the east edge
Strip                  100 um under the north row,      both banks' captures, the bank selects, the
                       across the core                  decoder, the ring read registers
West region            frame buffer flat at the west    the input skid, write register, read capture,
                       edge, MX, its pin edge 180 um    gain stage, register file, ring and dwell
                       below the strip                  sequencer between it and the strip, the
                                                        inverse FFT below it
East column            six delay lines from the south   three two-slice tap bands, the output region
                       edge, MX below R0                (120 um) above line 5
=====================  ===============================  =============================================

Lying flat, the frame buffer blocks Metal1 to Metal4 and Metal5 across its
702.83 um, so every unit that exchanges wide buses with the strip sits on
the strip's side of it. Only narrow buses (the gain stage's samples to the
inverse FFT, the ring nibbles and event flags) pass the opening between its
east end and the stack's west corridor, 86 um or 179 tracks on each
vertical layer, which about 100 nets cross at placement. The two banks'
captures of a bit lie about 825 um apart, so the bank select sits between
them and feeds the decoder directly, and the first register after the
decoder is the gain stage's entry register. Capture, wire, select, decoder
and the wire to the gain stage are one cycle.

The switch-stream pins sit on the west edge just above the frame buffer's
pin edge, and the DAC pins on the east edge in the middle of the output
region, each edge in 3.0's order. The floorplan check holds both edges to
those regions. The three tap bands are 186.47 um each before each line's
pin edge is aligned with the global router's gcells. The trials, their
figures and the choice are in ``runs/043_five_taps_floorplan.rst``.
