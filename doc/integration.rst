Integration notes
=================

Gannet-SFB is delivered as one hard block, ``gannet_sfb``, for the payload
processor's eight beam ports. This page tells you what the chip must provide
around each copy. The ports and their protocols are in *Gannet-SFB interface*, and
the floorplan and clocking in *Gannet-SFB specification*.

Views
-----

``make handoff`` builds the views from the routed database into
``build/gannet_sfb/handoff``.

=================  ==========================================================
View               Contents
=================  ==========================================================
GDS                the merged layout, cells and SRAMs included
LEF                the abstract, with pins on Metal2 to Metal5 and the
                   supply stripes on TopMetal1
Liberty            one timing view for each corner (slow 1.08 V 125 C and
                   fast 1.32 V -40 C), each written in a session of its own
Netlist            the final netlist, with scan chains stitched
SPEF               parasitics at the slow and the fast corner
SDC                the functional and the shift constraints
=================  ==========================================================

Clocks and resets
-----------------

The sample clock ``clk`` must come from the chip's sample-clock spine, which
ends at the block's south-west corner. The block's own tree starts at the
``clk`` pin there. Every slice must get the clock with the same phase at its
pin, because the slices switch on the same output sample only if their
streams are aligned to within the switch network's jitter. ``ring_clk`` is
the 20 MHz clock of the control ring and has no phase relation to ``clk``.

Both resets may be asserted at any time and must be held low for at least four
``ring_clk`` cycles. Each is released inside the block through a two-stage
synchronizer.

Streams, strobe and switching
-----------------------------

The switch network must send every frame to all eight slices with the same
switch flag (bit 30) on its marker word. The payload timing unit must raise
``dwell_strobe`` at least one ``clk`` cycle before the flagged marker word is
accepted in every slice. The output of every slice then switches on the same
output sample, whatever its stalls.

Control ring
------------

The eight slices form one ring: ``ring_out`` of each feeds ``ring_in`` of the
next. A packet is addressed by its hop count, which each slice decrements, so
the first slice after the host is hop 0. A packet takes 21 ``ring_clk``
cycles, and a request is answered within four ``ring_clk`` cycles of its last
nibble, so a host collects each answer with its next packet to the same slice.

Power
-----

The block's supply pins are the TopMetal1 stripes ``VDD`` and ``VSS``, which
run north and south over the whole core. TopMetal2 belongs to the chip, and
its straps must cross the TopMetal1 stripes and connect to them by vias. The
block's drop was analysed with TopMetal2 straps 10 um wide running east and
west, 100 um apart for each net, with the ``VSS`` straps halfway between the
``VDD`` straps, fed where they cross the stripes. At that pitch the static
drop inside the block is 1.5 mV (0.13%) at 26 mW, in the sign-off run of the
routed block. The specification allows 3% on each rail for the block and its
feed together, so the chip's grid may take the rest. A coarser strap pitch
raises the block's share, and must be analysed again.

Scan
----

=======  ============  =========================================
Chains   Clock         Ports
=======  ============  =========================================
0 to 7   ``clk``       ``scan_in[7:0]``, ``scan_out[7:0]``
8        ``ring_clk``  ``scan_in[8]``, ``scan_out[8]``
=======  ============  =========================================

``scan_en`` high shifts the chains and opens every clock gate. ``test_mode``
high makes both internal resets follow their ports. Shift runs at 25 MHz.
