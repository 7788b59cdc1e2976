First placement at four taps
============================

The first full-size netlist (34,541 cells, ``TAPS`` = 4) was taken through
the floorplan, scan swap, grid, global placement, scan stitching and detailed
placement, with placement parasitics and ideal clocks at the slow corner.

=======================================  ======================================
Figure                                   Value
=======================================  ======================================
Die, core (um)                           1561.44 x 1209.60, 1541.28 x 1186.92
Starting utilization                     53.92%
Placed cells, area                       39,470, 658,879 um2 (60.17%)
Setup WNS, TNS                           +0.825 ns, 0
Hold WNS                                 -0.705 ns, 283 endpoints
Global placement overflow                0.099
Global route (trial)                     359 tracks over, 332 of them on
                                         Metal2 in the tap bands
Setup after the trial route              +0.71 ns
=======================================  ======================================

Every hold miss is at an SRAM data or address input, where the macro's hold
requirement is about 1 ns at the slow corner and the clock is still ideal::

   g_line[0].u_delay_line.u_ram.u_macro/A_DIN[8]  1.00  0.29  -0.70 (VIOLATED)

These are left to the repair after the clock tree, which is where the
specification's budget puts the delay cells. The longest setup paths are the
two twiddle multipliers, the carry chain of the cross-band sum and the 16 x 14
tap multiply, each 33 to 40 cells deep with 0.78 to 0.81 ns of slack. They meet
the period, so the RTL was left alone. The Metal2 congestion in the tap bands
was carried to the run at three taps, which has one delay-line pair fewer.

The SRAM read paths had 1.12 to 1.19 ns of slack with the capture registers
tiled at the read pins, which matches the 1.1 ns that the specification
derives.
