Integration notes
=================

Gannet-SFB is delivered as one hard block, ``gannet_sfb``, for each of the
payload processor's eight beam ports. It holds about 38,800 placed cells and
six SRAMs of the kit. This page tells you what the chip must provide around
each copy and what it may rely on. The ports and their protocols are specified
in *Gannet-SFB interface*, and the floorplan and clocking in *Gannet-SFB
specification*. Unless a figure names another source, it comes from the
release run of version 1.0 (``runs/017_release.rst``). The last three sections
give what release 1.1 changes, from its release run
(``runs/021_release_1_1.rst``), what differs in release 2.0, the four-tap
derivative, from its release run (``runs/027_release_2_0.rst``), what
differs in release 2.1, 2.0's 156.25 MHz grade, from its release run
(``runs/031_release_2_1.rst``), and what releases 2.2 (2.1 with spare cells)
and 2.3 (the first metal-only change) differ in, from their release run
(``runs/034_release_2_2_2_3.rst``).

Views
-----

``make response-1.0-signoff`` writes the views from the routed database with
the response reset ECO (see the last section) into
``build/gannet_sfb_response/handoff``, and ``make handoff-check`` reads them
back.

========================  ===================================================
File                      Contents
========================  ===================================================
``gannet_sfb.gds``        merged layout, standard cells and SRAMs included
``gannet_sfb.lef``        abstract with pins, antenna areas and obstructions
``gannet_sfb.v``          final netlist, with the scan chains stitched
``gannet_sfb_func.sdc``   functional constraints of the routed block
``gannet_sfb_shift.sdc``  scan shift constraints of the routed block
``gannet_sfb_slow.lib``   timing model at the slow corner (1.08 V, 125 C)
``gannet_sfb_fast.lib``   timing model at the fast corner (1.32 V, -40 C)
``gannet_sfb_slow.spef``  parasitics at the slow corner
``gannet_sfb_fast.spef``  parasitics at the fast corner
========================  ===================================================

Each Liberty file is a stand-alone abstraction of the block's boundary paths
in the functional mode at one corner. It carries no crosstalk, and no typical
corner is delivered, although sign-off also timed the block at 1.20 V and
25 C. The SDCs are written from the final database, so the clocks propagate
through the built tree. The port budgets count from one reference register
for each clock, chosen near the mean clock arrival at both corners, and suit
this layout only. Sign-off chooses the register nearest the mean at each
corner alone, so with these files the port slacks differ from sign-off's by
up to 1.3 ps at slow and 2.7 ps at fast, and with sign-off's registers named
they are equal. Both SPEF files come from one nominal extraction, with only
the capacitance scaled, by 1.12 at slow and 0.88 at fast, as sign-off reads
the corners (242.7 pF of wire nominal, 271.8 pF slow and 213.5 pF fast). The
LEF obstructs Metal1 to TopMetal1 over the whole outline.

Outline and pins
----------------

The die is 1491.36 um by 1156.68 um and the core 1471.20 um by 1134.00 um,
leaving margins of 10.08 um on the west and east and 11.34 um on the south
and north. The pins are 0.20 um by 0.72 um and touch the outline. Spans run
between pin centres, with x from the west edge and y from the south edge.

=====  ======  ====  ==================================================  ==================
Side   Layer   Pins  Ports                                               Span (um)
=====  ======  ====  ==================================================  ==================
West   Metal3  34    ``in_data[31:0]``, ``in_valid``, ``in_ready``       y 896.28 to 986.58
East   Metal3  34    ``out_data[31:0]``, ``out_valid``, ``out_ready``    y 736.68 to 824.88
South  Metal2  13    ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``,   x 129.12 to 157.92
                     ``dwell_strobe``, ``ring_in``, ``ring_out``
South  Metal2  3     ``scan_in[1:0]``, ``test_mode``                     x 169.92 to 174.72
South  Metal2  17    ``scan_in[8:2]``, ``scan_out[8:0]``, ``scan_en``    x 385.92 to 467.52
North          0
=====  ======  ====  ==================================================  ==================

The supply pins are 19 ``VDD`` and 20 ``VSS`` stripes on TopMetal1, 5 um
wide and 75.6 um apart for each net, running north and south over the full
height of the die. The first ``VSS`` stripe is centred at x = 30.08 um, the
first ``VDD`` stripe at 67.88 um and the last ``VSS`` stripe at 1466.48 um.
The SRAM array supply is tied to ``VDD`` inside the block.

Placing the slices
------------------

Signals in the block route on Metal1 to Metal5 (the 1.69 m of routed wire
lies on Metal2 to Metal5), and the grid uses Metal1 followpins, Metal5 stripes
over the SRAMs and the TopMetal1 stripes. TopMetal2 is the only layer on which
the chip may route over the block. Keep chip signals there few and quiet,
because sign-off saw no wire above the block.

Slices must not abut on the west, east or south sides. The margins hold no
cells, but the pins on those sides reach the outline, and the router may run
the block's own wires through the margins. A neighbour at
such an edge would leave the pins without access. The north margin holds only
the ends of the TopMetal1 stripes.

A gap of at least 35 um between slices placed side by side is recommended. The
gap carries the DAC stream of the western slice and the switch stream of the
eastern one, 68 wires that turn from the Metal3 pins onto the vertical layers
Metal2 and Metal4. At their 0.48 um pitch, 34 tracks on each layer take
16.3 um, and using half of the tracks, to leave room for the turns, the vias
and the chip's other nets, gives about 33 um. The TopMetal2 straps cross the
gap without taking width, but repeaters placed in it add their width and
supply. The south side needs a channel for the clock spine, the strobe, the
resets, the ring and the scan ports.

Clocks
------

The sample clock ``clk`` enters on Metal2 at the south edge, centred at
x = 129.12 um, y = 0.36 um, where the chip's sample-clock spine ends beside
the payload timing unit. The block's tree starts at that pin. The Liberty
carries the insertion delay as the clock-tree-path arcs of ``clk``, so read it
from the release Liberty for your clock tree. The figures below are for
planning.

=============================================  ========  ========
Clock figure                                   Slow      Fast
=============================================  ========  ========
``clk`` mean arrival at the registers          1.968 ns  0.835 ns
``clk`` port register furthest from the mean   0.348 ns  0.209 ns
``clk`` latest arrival (insertion delay)       2.316 ns  1.045 ns
``clk`` skew over registers and SRAMs          0.489 ns  0.271 ns
``ring_clk`` mean arrival at the registers     0.907 ns  0.421 ns
=============================================  ========  ========

The ``clk`` pins of the eight slices must see the same phase, because the
beams must switch on the same output sample. The switching instant travels
with the flagged frame and the latency is fixed, so a slice whose port misses
a cycle can put its stream one sample off the others, and nothing downstream
realigns it. The port budgets in
*Gannet-SFB specification*, section Clocks and modes, count from the mean
clock arrival at the slice's registers. Balance the chip's tree so that the
registers of all eight slices, and the chip registers at the other end of
their ports, are clocked within 0.22 ns of each other at the slow corner. That
is the setup uncertainty that sign-off reserved at each port, and a larger
spread comes out of the chip's side of the budgets. Check hold across the
boundary with the fast Liberty, because the input budgets start at 0 ns.

Resets and start-up
-------------------

Both resets may be asserted at any time. Hold each low for at least four
``ring_clk`` cycles while both clocks run, because each domain also takes the
other's reset through a synchronizer. ``in_ready`` and ``out_valid`` stay low
until the release of ``rst_n`` has passed its synchronizer, and the first word
offered is accepted as soon as ``in_ready`` is high. The first nibble of a
ring packet is sampled at the third ``ring_clk`` edge after ``ring_rst_n``
rises, or later, provided the rise comes at least a setup time before the
first of those edges.

After ``rst_n`` the ready bits of all dwells are clear. The host must
therefore write and commit each dwell it uses, and set ``CONTROL.last_dwell``,
before the switch network sends the first marker.

Streams, strobe and switching
-----------------------------

The switch network must send each frame to all eight slices with the same
switch flag (bit 30) on its marker word. ``dwell_strobe`` is one net from the
payload timing unit to all eight slices, sampled on each rising edge of
``clk``. A rising edge of the strobe (a high sample after a low one) arms the
switch, and a flagged marker word takes it only if the strobe was sampled high
at an edge strictly before the edge at which that word is accepted. The timing
unit must therefore raise the strobe at least one ``clk`` cycle before the
flagged marker word is accepted in any slice. All slices then switch on the
same output sample whatever their stalls. The strobe is sampled on the
free-running clock, so a stall cannot lose it. A second rising edge before the
switch is taken is merged and counted in ``STROBE_MERGED``. An armed switch
waits while a ramp is in progress, so a dwell lasts at least four frames.

Control ring
------------

The eight slices and the host form one ring, ``ring_out`` of each feeding
``ring_in`` of the next. A packet is 21 nibbles long and passes each slice in
one ``ring_clk`` cycle. Each slice decrements the hop count (nibble 1), and the
slice that receives hop count 0 acts on the packet, so the first slice after
the host is addressed with 0. That slice replaces nibble 2 with its status
and nibbles 5 to 20 with response data, both from the last completed request.
A host therefore reads a value with one packet and collects it with the next
packet to the same slice, for which a no-operation is enough.

In the status nibble, bit 3 is always 1 and shows that the packet was
answered. Bit 2 (busy) shows that a request was still outstanding when
nibble 2 passed. Bit 1 shows that the last completed request was refused,
and bit 0 (ready) that the sample domain is out of reset. Busy does not mean
that the packet was refused. Its own command is refused for busy only if a
request is still outstanding when its nibble 20 arrives, and it runs if the
earlier request completes in between. A packet sent again on busy alone can
therefore run its command twice.

The link from one slice to the next is a register-to-register path on
``ring_clk``. Time it with the two slices' Liberty models, and balance
``ring_clk`` between neighbours or fix hold on the link at the fast corner.

Power
-----

The chip's TopMetal2 straps must cross the block's TopMetal1 stripes and
connect to them by vias. The drop was analysed with straps 10 um wide running
east and west, 100 um apart for each net, with the first ``VDD`` strap 50 um
above the south edge and the ``VSS`` straps halfway between. Ideal supplies
fed the block at the 228 ``VDD`` and 220 ``VSS`` crossings.

==================================  ============================
Figure at the typical corner        Value
==================================  ============================
Power on the sustained workload     24.6 mW (clock tree 4.3 mW)
Static drop, ``VDD``                1.48 mV (0.12%)
Static drop, ``VSS``                1.40 mV (0.12%)
==================================  ============================

The power leaves out glitches, because the activity came from a simulation
without cell delays. The specification allows 3% on each rail for the block
and its feed together. The block takes 0.12%, so the chip's grid may take the
rest, up to 34.5 mV on each rail at 1.20 V. A coarser strap pitch raises the
block's share and must be analysed again.

Scan
----

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. Its length is that of
the scan stitching of the routed block.

=============  ============  ==========
Chains         Clock         Flip-flops
=============  ============  ==========
0, 2, 5        ``clk``       604 each
1, 3, 4, 6, 7  ``clk``       603 each
8              ``ring_clk``  302
=============  ============  ==========

Shift runs at 25 MHz on both clocks, with ``scan_en`` and ``test_mode`` high.
``scan_en`` opens all clock gates, and ``test_mode`` makes both internal
resets follow their ports directly, so hold both resets high while you shift.
Tie both low in functional use. Sign-off timed the functional and the shift
mode only, so a capture cycle with ``test_mode`` high was not timed.

Antennas
--------

The LEF gives each input pin the gate area that it reaches inside the block
(``ANTENNAGATEAREA``) and each output pin the diffusion area of its driver
(``ANTENNADIFFAREA``), with the partial metal and cut areas of the block's
wire on each layer. The chip's antenna check adds its wire to those partial
areas and divides by the gate area. An output is discharged by its driver, but
an input has no diode inside the block, which needed none. A long chip wire to
a block input may therefore need a diode, or a jump to a higher layer, next
to the pin.

What sign-off did not check
---------------------------

Metal density was not checked, because the block is not filled. Fill is the
chip's job, and the kit's density rules must run on the chip layout with the
block in it. The inside of the SRAMs was not checked either, because the
kit's macros stand as black boxes in DRC and LVS, which checked their edges.
Within those limits sign-off found no DRC error, a clean LVS and no antenna
violation.

Release 1.1
-----------

Release 1.1 is the 1.0 layout with the register ``SATURATED`` added by an
ECO (*Gannet-SFB interface*, section Registers). The ports, the pin shapes and
their order, the outline and the place of every 1.0 cell are unchanged, so a
chip floorplan made for 1.0 takes 1.1 as it is. The build writes the same set
of views as for 1.0 into ``build/gannet_sfb_saturated_response/handoff``, and
``make handoff-check`` reads back both releases. Use the 1.1 views as a set,
because the ECO rerouted about 360 nets of the 1.0 layout besides its own.

========================================  ==================  ==================
Figure                                    1.0                 1.1
========================================  ==================  ==================
Placed cells                              38,837              38,985
``clk`` insertion delay, slow and fast    2.316, 1.045 ns     2.328, 1.051 ns
``clk`` skew, slow and fast               0.489, 0.271 ns     0.498, 0.276 ns
Sample scan chains 0 to 7                 603 or 604 flops    603 to 607 flops
Worst setup, func slow (sign-off)         +0.512 ns           +0.504 ns
Worst hold, fast (sign-off)               +0.083 ns           +0.083 ns
Power on the workload                     24.6 mW             24.8 mW
========================================  ==================  ==================

The chain lengths of 1.1 are, in order, 604, 603, 607, 607, 607, 607, 607 and
604, and chain 8 keeps 302. The Liberty arcs of the ports moved by a median of
4 ps. The largest changes are on ``ring_in[3]``, whose setup arc at the slow
corner grew by 85 ps (to 3.95 ns), because the router moved the wire behind
its input buffer (15 fF more on 210 fF), and ``ring_in[1]`` (36 ps). Time the
ring link again with the 1.1 models. As in 1.0, the SDC of each mode counts its port
budgets from one reference register, so its port slacks differ from
sign-off's by up to 2.0 ps at the slow corner and 3.3 ps at the fast corner,
and with sign-off's registers named they are equal.

Release 2.0
-----------

Release 2.0 is the same block and function as 1.1 at four taps, with five
delay-line SRAMs, seven SRAMs in all, laid out in its own outline. The
register map is 1.1's, ``SATURATED`` included, and ``IDENT`` reads
0x5FB10004. The latency is 216 cycles, as in 1.x, so slices of 1.1 and 2.0
can share one payload and switch on the same output sample, although their
filters differ. The build writes the same set of views into
``build/gannet_sfb_four_taps_response/handoff``, and ``make handoff-check`` reads them
back with those of 1.0 and 1.1. A chip floorplan made for 1.x does not take
2.0: the outline, the pins and the supply stripes all move.

The die is 1562.88 um by 1209.60 um and the core 1542.72 um by 1186.92 um,
with the margins of 1.x.

=====  ======  ====  ==================================================  ===================
Side   Layer   Pins  Ports                                               Span (um)
=====  ======  ====  ==================================================  ===================
West   Metal3  34    ``in_data[31:0]``, ``in_valid``, ``in_ready``       y 957.18 to 1043.28
East   Metal3  34    ``out_data[31:0]``, ``out_valid``, ``out_ready``    y 959.28 to 1028.58
South  Metal2  13    ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``,   x 129.12 to 157.92
                     ``dwell_strobe``, ``ring_in``, ``ring_out``
South  Metal2  3     ``scan_in[1:0]``, ``test_mode``                     x 169.92 to 174.72
South  Metal2  17    ``scan_in[8:2]``, ``scan_out[8:0]``, ``scan_en``    x 407.52 to 467.52
=====  ======  ====  ==================================================  ===================

The supply pins are 20 ``VDD`` and 21 ``VSS`` stripes on TopMetal1, 5 um wide
and 75.6 um apart for each net, over the full height of the die. The first
``VSS`` stripe is centred at x = 30.08 um, the first ``VDD`` stripe at
67.88 um and the last ``VSS`` stripe at 1542.08 um. With the chip's TopMetal2
straps as for 1.x, 10 um wide and 100 um apart for each net, the block meets
them at 240 ``VDD`` and 252 ``VSS`` crossings.

========================================  ==================  ==================
Figure                                    1.1                 2.0
========================================  ==================  ==================
Placed cells                              38,985              42,115
``clk`` mean arrival, slow and fast       1.974, 0.838 ns     1.923, 0.896 ns
``clk`` insertion delay, slow and fast    2.328, 1.051 ns     2.106, 1.017 ns
``clk`` skew, slow and fast               0.498, 0.276 ns     0.370, 0.247 ns
``ring_clk`` mean arrival, slow and fast  0.910, 0.422 ns     0.790, 0.390 ns
Sample scan chains 0 to 7                 603 to 607 flops    640 or 641 flops
Worst setup, func slow (sign-off)         +0.504 ns           +0.521 ns
Worst hold, fast (sign-off)               +0.083 ns           +0.076 ns
Power on the workload (typical)           24.8 mW             28.3 mW
Static drop, worst rail                   0.12%               0.15%
========================================  ==================  ==================

The sample chains of 2.0 hold 641, 641, 640, 641, 641, 640, 641 and 640
flops in order, and chain 8 keeps 302. As in 1.x, the SDC of each mode counts its port budgets
from one reference register, so its port slacks differ from sign-off's by up to
1.5 ps (1.08%) at the fast corner, and with sign-off's registers named they
are equal. The clock tree of 2.0 was balanced on clock wires priced on Metal4
and Metal5 and needed no repair after routing (``runs/025_four_tap_clock_tree.rst``).


Release 2.1
-----------

Release 2.1 is release 2.0 closed at 156.25 MHz, a faster grade that drops
into a 2.0 slot. The die, the signal pins and their order, the supply stripes,
the ports, the modes, the register map (``IDENT`` reads 0x5FB10004, as in
2.0) and the latency of 216 cycles are 2.0's, and the function is the same.
What changes for the chip is the period of ``clk`` in the functional mode,
6.4 ns, and the views. The build writes the same set of views into
``build/gannet_sfb_four_taps_156_response/handoff``, from the grade's functional SDC
(``constraints/gannet_sfb_func_156.sdc``), and ``make handoff-check`` reads
them back with those of the other releases.

The block inside the outline is laid out again, so its timing views, SPEF,
netlist, GDS and LEF obstructions differ from 2.0's, while the LEF's pins are
2.0's. Take the 2.1 Liberty and SDC for a slot that runs at 156.25 MHz: the 2.0
views say nothing about 6.4 ns. The scan ports of the functional SDC keep a
quarter of each clock's period, 1.6 ns on ``clk``. At 137.5 MHz a 2.1 slice
also works, since every path that meets 6.4 ns meets 7.2727 ns, but the
sign-off run covers only 6.4 ns.

========================================  ==================  ==================
Figure                                    2.0                 2.1
========================================  ==================  ==================
``clk`` period, functional mode           7.2727 ns           6.4 ns
Placed cells                              42,115              42,311
``clk`` mean arrival, slow and fast       1.923, 0.896 ns     2.143, 0.962 ns
``clk`` insertion delay, slow and fast    2.106, 1.017 ns     2.321, 1.075 ns
``clk`` skew, slow and fast               0.370, 0.247 ns     0.428, 0.263 ns
``ring_clk`` mean arrival, slow and fast  0.790, 0.390 ns     0.738, 0.358 ns
Sample scan chains 0 to 7                 640 or 641 flops    640 or 641 flops
Worst setup, func slow (sign-off)         +0.521 ns           +0.038 ns
Worst hold, fast (sign-off)               +0.076 ns           +0.096 ns
Power on the workload (typical)           28.3 mW             31.9 mW
Static drop, worst rail                   0.15%               0.17%
========================================  ==================  ==================

The ``clk`` arrivals are later than 2.0's by about 0.2 ns at the slow corner,
because the loads of each stack region hang on a buffer of their own at the
region's west mouth (``runs/030_grade_timing_plan.rst``). A chip that balances
its own clock against the block's mean arrival must take 2.1's figures. The
sample chains hold the same counts as 2.0's, in the same order. The SDC of each
mode puts each port's slack within 0.9 ps (0.34%) of sign-off's as written,
and equal to it with sign-off's registers named.

Release 2.2
-----------

Release 2.2 is release 2.1 with spare cells, the version that goes to the
base-layer tapeout. Its RTL, function, ports, register map, latency, die,
pins, pin order, modes and clock period are 2.1's, and every 2.1 cell stands
where it stood. The spare stage adds 79 clusters in free sites, each with one
NAND2, NOR2, inverter, XOR2, XNOR2, ``a21oi``, MUX2, ``buf_2``, ``buf_8`` and
scan flip-flop with reset, and three tie cells (*Gannet-SFB specification*,
Spare plan). A spare's inputs are tied and its output drives nothing. The
build writes the same set of views into ``build/gannet_sfb_spares_response/handoff``.

Three things change for the chip:

- The scan chains hold the spare flip-flops, so their lengths change, and a
  test program written for 2.1 does not fit 2.2. The sample chains hold 648
  to 654 flip-flops (``build/gannet_sfb_spares/scan_chains.txt``) and the
  ring chain 302. A spare flip-flop shifts like any other and captures 0.
- The spare clocks hang on the trunk and on the mouth buffers, so the
  sample clock reaches the block's registers about 0.09 ns later at the slow
  corner and 0.04 ns later at the fast one. Take 2.2's Liberty and SDC.
- The cell count and area rise by 1,164 cells (1,027 spares and ties, 61
  buffers for the spares' clock and reset, and 76 from the timing ECO's
  repair).

A later change in metal alone keeps every base layer of 2.2. 2.2's final DEF
has the checksum in ``eco/spares/release_2.2.sha256``, and a metal-only
release starts only from a rebuilt 2.2 with that checksum.

Release 2.3
-----------

Release 2.3 changes the meaning of ``SATURATED`` (0x19). It counts the bins
that the gain stage transmits with the I or the Q result clipped to 12 bits,
once a bin, and no longer the output samples clipped at the output rounding,
which could never clip (*Gannet-SFB interface*, Registers). Everything else
at the ports is 2.2's, including the latency of 216 cycles and ``IDENT``
(0x5FB10004). Firmware that reads ``SATURATED`` on 2.3 sees nonzero counts
whenever a hop plan drives a gain above 128 with large inputs.

The change is made in metal alone, on spare cells of 2.2
(``runs/033_gain_clip_eco.rst``). For the chip's metal-only revision:

- Every cell, SRAM and fill of 2.2 stays, in the same place and the same
  orientation. The layer-by-layer comparison of the two GDS files
  (``make gain-clip-gds-compare``) finds these layers changed:

  =============  ==================================================
  Layer          Change
  =============  ==================================================
  Metal1 (8/0)   enclosures of the Via1 vias that changed, only
  Via1 (19/0)    22 vias added or removed
  Metal2 (10/0)  wires, and the enclosures of changed vias
  Via2 (29/0)    74 vias added or removed
  Metal3 (30/0)  wires, and the enclosures of changed vias
  Via3 (49/0)    46 vias added or removed
  Metal4 (50/0)  wires, and the enclosures of changed vias
  Via4 (66/0)    14 vias added or removed
  Metal5 (67/0)  wires, and the enclosures of changed vias
  =============  ==================================================

  No base layer, no TopVia1 or TopMetal1 shape and no pin differs, so the
  masks up to the contacts and the supply stripes are 2.2's.
- Only the 23 changed nets are rerouted: the other nets keep 2.2's wiring
  exactly, as the change's stage checks.
- The scan chains keep 2.2's order and lengths. The spare flip-flop that now
  holds the event is still in its chain.
- Take 2.3's views from ``build/gannet_sfb_gain_clip_response/handoff``: the netlist,
  Liberty, SPEF and SDC differ from 2.2's, the LEF's pins do not.

783 logic spares are left for later changes, at least 33 of each kind in the
west region and 6 to 14 of each in every other region.


Release 2.4
-----------

Release 2.4 is 2.3's function laid out anew for lower power. It drops into a
2.1, 2.2 or 2.3 slot: the die, the signal pins and their order, the supply
stripes, the ports, the modes, the register map (``IDENT`` 0x5FB10004), the
meaning of ``SATURATED`` and the latency of 216 cycles are 2.3's, and the bench
and model are 2.3's unchanged. The build writes the same set of views into
``build/gannet_sfb_low_power_response/handoff``, from the grade's functional SDC.

Take 2.4's figures for the payload's supply and thermal budgets. The power
that earlier releases reported was taken over the whole workload, about 80% of
it with the stream stopped while the ring loads three dwells. 2.4 is judged at
full load, from the first output sample to the last, which is the figure a
slice draws in service:

=======================================  =========  =========
Power, typical corner, functional mode   2.3        2.4
=======================================  =========  =========
Full load (first to last output sample)  135.99 mW  117.14 mW
Whole workload run                       33.36 mW   23.89 mW
Idle part (ring loads, stream stopped)   13.76 mW   6.35 mW
DAC stream held in mid-traffic           89.52 mW   75.20 mW
Static drop at full load, worst rail     n/a        0.49%
=======================================  =========  =========

The 2.3 figures come from sign-off's power check on 2.3's released netlist
with the same window added (``runs/035_power_baseline.rst``). The static drop
assumes the same TopMetal2 straps as 2.1, 10 um wide and 100 um apart for
each net. Eight slices at full load draw about 937 mW from the core supply, against
1,088 mW for eight 2.3 slices.

What changes for the chip beside the power:

- 17 new clock gates hold 981 registers: 700 on ``clk`` and 281 on
  ``ring_clk``. Scan reaches them through each gate's test enable, so the
  chains shift as before. The sample chains hold 650 or 651 flip-flops and
  the ring chain 302, the 78 spare flip-flops among them, so a 2.2 or 2.3 test
  program does not fit 2.4.
- The clock arrives earlier: insertion 2.137 ns at the slow corner and
  0.982 ns at the fast one, against 2.3's 2.415 and 1.119 ns, with a skew of
  0.503 and 0.258 ns. Take 2.4's Liberty and SDC.
- 78 spare clusters of 2.2's kinds, counted from 2.4's netlist, with every
  spare pin reachable in metal alone (``runs/036_power_recovery.rst``). 2.4's
  final DEF has the checksum in ``derivative/low_power/release_2.4.sha256``,
  and a metal-only change on 2.4 starts only from a rebuilt 2.4 with that
  checksum.

Release 3.0
-----------

Release 3.0 is 2.4 with a hop plan of 32 dwells in two plan-table SRAMs, in
an outline of its own. Its ports, modes, clocks, latency of 216 cycles and
the order of its pins on each edge are 2.4's, so its boundary timing and
power are budgeted as 2.4's, but it needs a larger slot. The build writes the
same set of views into ``build/gannet_sfb_dwell32_response/handoff``, from the grade's
functional SDC. Its figures come from its first full pass
(``runs/040_dwell32_first_signoff.rst``), and its release run
(``runs/041_release_3_0.rst``) rebuilt the same layout and gave the same
sign-off figures.

The die is 1662.24 um by 1288.98 um and the core 1642.08 um by 1266.30 um, at
2.0's margins. Each edge keeps 2.4's pins on their layers, in their order and
with their spacing. The switch-stream pins move up with the frame buffer and
the DAC pins down with the output region:

=====  ======  ====  ==================================================  ====================
Side   Layer   Pins  Ports                                               Span (um)
=====  ======  ====  ==================================================  ====================
West   Metal3  34    ``in_data[31:0]``, ``in_valid``, ``in_ready``       y 1036.56 to 1122.66
East   Metal3  34    ``out_data[31:0]``, ``out_valid``, ``out_ready``    y 819.42 to 888.72
South  Metal2  33    as in 2.4                                           x 129.12 to 467.52
North          0
=====  ======  ====  ==================================================  ====================

The supply pins are 21 ``VDD`` and 22 ``VSS`` stripes on TopMetal1 at 2.4's
width and pitch, the last ``VSS`` stripe centred at x = 1617.68 um.

3.0 and 2.x slices share a ring and a payload. A 2.x host sees a 3.0 slice as
a 16-dwell slice: every command, register and ignored bit behaves as in 2.4,
``last_dwell`` resets to 15, and only ``IDENT`` differs (0x5FB10104, bit 8 set).
Dwells 16 to 31 are reached only through commands 0x6 to 0x8 and registers
0x07 (``LAST_DWELL``) and 0x08 (``READY_HIGH``), which every 2.x slice
refuses, so a host can send them on a shared ring only to slices whose
``IDENT`` bit 8 is set (*Gannet-SFB interface*, section "32-dwell plan
(release 3.0)"). The latency and throughput are 2.x's, so 3.0 and 2.x slices
switch on the same output sample.

=======================================  =========  ==============
Power, typical corner, functional mode   2.4        3.0
=======================================  =========  ==============
Full load, 2.4's workload                117.14 mW  118.16 mW
Full load, 3.0's workload                n/a        120.67 mW
Whole workload run                       23.89 mW   14.01 mW
Idle part (ring loads, stream stopped)   6.35 mW    5.19 mW
Static drop at full load, worst rail     0.49%      0.29%
=======================================  =========  ==============

3.0's own workload ramps through most of its window and reads bank 1 for
about a third of it, so take 120.67 mW for a slice that follows long hop
plans, within the 122.39 mW that 2.4's budget allows. Its whole run loads
many more plan words with the stream stopped than 2.4's, so the whole-run
figures do not compare. Eight 3.0 slices at full load draw about 965 mW
from the core supply (``runs/040_dwell32_first_signoff.rst``).

What changes for the chip beside the outline and the power:

- Eight SRAMs: the frame buffer, two 256 x 64 plan banks and five delay
  lines. The SRAMs' own supply pins are tied to ``VDD`` and ``VSS`` inside the
  block as before.
- The clock arrives a little later: insertion 2.277 ns at the slow corner and
  1.053 ns at the fast one, with a skew of 0.417 and 0.246 ns. Take 3.0's
  Liberty and SDC.
- Scan: nine chains as before, the sample chains of 703 or 704 flip-flops and
  the ring chain of 302, 5,927 scan flip-flops in all, so a 2.4 test program
  does not fit 3.0.
- 93 spare clusters of 2.2's kinds, counted from 3.0's netlist and placed
  before scan stitching, with every one of 3,255 spare pins reachable in
  metal alone. 3.0's final DEF has the checksum in
  ``derivative/dwell32/release_3.0.sha256``.

Release 4.0
-----------

Release 4.0 is 3.0 at five taps: six delay-line SRAMs, nine SRAMs in all, and
a polyphase prototype of 320 coefficients, in an outline of its own. Its
ports, modes, clocks and the order of its pins on each edge are 3.0's. The
build writes the same set of views into ``build/gannet_sfb_five_taps_response/handoff``,
from the grade's functional SDC.

The stream function is 3.0's apart from the filter:

==================================  ===========================================
Figure                              Release 4.0
==================================  ===========================================
Latency, frame marker to sample 0   216 cycles (1,382.4 ns at 156.25 MHz)
Throughput                          one sample per cycle at full load
Filter group delay                  159.5 samples (1,020.8 ns), against 127.5
                                    samples (816.0 ns) for 2.1 to 3.0
Power at full load, typical corner  at most 135.99 mW (goal)
==================================  ===========================================

Every release delivers the first sample of a new dwell 216 cycles after its
frame marker, so 4.0, 3.0 and 2.x slices switch on the same output sample. The
longer filter, however, centres a 4.0 slice's signal and gain ramps 32 samples
(0.20 us) later than a four-tap slice's, and 64 samples later than a three-tap
slice's. Where one hop group mixes products on one sample clock, delay each
slice's output stream after the slice by 32 x (*T* - ``TAPS``) samples, where
*T* is the largest tap count in the group: 32 samples for each 2.1 to 3.0
slice beside 4.0 slices. A hop group of one product needs no delay. The
group delays of every product are in *Gannet-SFB specification*, section
"Five-tap filter (release 4.0)", from ``scripts/prototype_figures.py``.

The register map is 3.0's with two differences (*Gannet-SFB interface*,
section "Five-tap filter (release 4.0)"):

- ``IDENT`` reads 0x5FB10105 (3.0 reads 0x5FB10104, 2.x 0x5FB10004), with
  ``TAPS`` in bits 7:0.
- ``PARITY_INJECT`` holds bits 5:0, and bit 5 inverts the parity of line 5,
  which 3.0 ignores. A test program that writes all ones to it on a 4.0 slice
  also corrupts line 5.

A 2.x or 3.0 host drives a 4.0 slice as it drives a 3.0 slice in every other
respect.

The power at full load (first to last output sample of the workload, typical
corner, functional mode) is held to at most 135.99 mW, a goal in 4.0's sign-off
configuration. That is 2.3's figure in the same window
(``runs/035_power_baseline.rst``), so a 4.0 slice fits the supply and thermal
budget of a 2.1 to 2.3 slot, though not the 122.39 mW that 2.4 and 3.0 are
held to. Eight 4.0 slices at that goal draw at most 1,088 mW from the core
supply.

Layout
~~~~~~

4.0's figures come from its first full pass
(``runs/044_five_taps_first_signoff.rst``) and its power record
(``runs/045_five_taps_power.rst``). The die is 1723.68 um by 1334.34 um and
the core 1703.52 um by 1311.66 um, at 3.0's margins. Each edge keeps 3.0's
pins on their layers, in their order and with their spacing. The
switch-stream pins sit just above the frame buffer's pin edge and the DAC
pins in the middle of the output region above the delay lines:

=====  ======  ====  ==================================================  ====================
Side   Layer   Pins  Ports                                               Span (um)
=====  ======  ====  ==================================================  ====================
West   Metal3  34    ``in_data[31:0]``, ``in_valid``, ``in_ready``       y 927.43 to 1013.53
East   Metal3  34    ``out_data[31:0]``, ``out_valid``, ``out_ready``    y 999.59 to 1068.89
South  Metal2  33    as in 3.0                                           x 129.12 to 467.52
North          0
=====  ======  ====  ==================================================  ====================

=======================================  =========  ==============
Power, typical corner, functional mode   3.0        4.0
=======================================  =========  ==============
Full load, 3.0's stimulus                120.67 mW  131.25 mW
Whole workload run                       14.01 mW   14.66 mW
Idle part (ring loads, stream stopped)   5.19 mW    5.32 mW
Static drop at full load, worst rail     0.29%      0.28%
=======================================  =========  ==============

Eight 4.0 slices at full load draw about 1,050 mW from the core supply.

What changes for the chip beside the outline and the power:

- Nine SRAMs: the frame buffer, two 256 x 64 plan banks and six delay lines,
  their own supply pins tied to ``VDD`` and ``VSS`` inside the block.
- The clock: insertion 2.172 ns at the slow corner and 0.997 ns at the fast
  one, with a skew of 0.514 and 0.262 ns. Take 4.0's Liberty and SDC from
  ``build/gannet_sfb_five_taps_response/handoff``.
- Scan: nine chains, the sample chains of 730 or 731 flip-flops and the ring
  chain of 302, 6,148 scan flip-flops in all.
- 97 spare clusters of 2.2's kinds, counted from 4.0's netlist and placed
  before scan stitching, with every one of 3,395 spare pins reachable in
  metal alone. 4.0's final DEF has the checksum in
  ``derivative/five_taps/release_4.0.sha256``.

Response reset ECO
------------------

Every release is handed off with one metal-only change, releases 1.0.1 to
4.0.1, which takes the register file's refusal off the sample reset. On the
layouts as released, a request that the rules refuse could be answered done
when ``rst_n`` fell between about 100 ns and 250 ns after the ``ring_clk``
edge that took the packet's nibble 20. With the change it is answered refused
whenever ``rst_n`` falls (*Gannet-SFB interface*, Resets). Every other
function, ``IDENT`` included, is the release's, so a host needs no change.

For the chip's metal-only revision of each release:

- Every cell, SRAM and fill stays in place, with its orientation. The
  layer-by-layer comparison of the release's GDS with the changed one
  (``make response-R-gds-compare`` for release R) finds only Metal1 to
  Metal5 and Via1 to Via4 changed (Metal2, Via2 and Metal3 alone on 1.0.1),
  with 5 vias added or removed on 1.0.1 and at most 52, on 1.1.1. No base
  layer, no TopVia1 or TopMetal1 shape and no pin differs.
- Two nets change. The refusal register's reset pin leaves its net of the
  reset tree for the nearest logic-one net with room, and the router moves no
  other net (``runs/047_response_reset_eco.rst``).
- The scan chains keep their order and lengths.
- Take the views from the ``_response`` build beside each release's build,
  such as ``build/gannet_sfb_five_taps_response/handoff``. Their setup and hold
  slack equal the release's, but for 2.4.1, whose setup slack is 4 ps better
  (+0.118 ns). The refusal register's reset pin is no longer timed, so each
  view has two fewer timed endpoints (one on 4.0.1).
- The changed final DEFs have the checksums in
  ``eco/response_reset/release_R.sha256``. The released DEFs keep theirs, as
  the start of each change.
