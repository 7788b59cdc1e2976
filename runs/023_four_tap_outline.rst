Four-tap synthesis and outline
==============================

Release 2.0 is the derivative at four taps. Its sources are release 1.1's with
``TAPS`` = 4 and the prototype generated again for 256 coefficients
(``make four-taps-source``). The first synthesis of them (``make
four-taps-synth``, slow-corner libraries, the same script and effort as 1.x)
gave::

   FLOW-040 34662 cells, 5427 of them registers, area 988046.0; the clock of
   7.27 ns is met with 0.02 ns to spare, by an estimate of the layout

==========================  ===============  ===============
Figure                      Release 1.0      Release 2.0
==========================  ===============  ===============
Taps, delay-line macros     3, 4             4, 5
Cells (SRAMs included)      31,838           34,662
Registers                   5,129            5,427
Cell area (floorplan)       507,168 um2      546,285 um2
Macro area                  391,404 um2      441,893 um2
Slack by the estimate       +0.008 ns        +0.020 ns
==========================  ===============  ===============

The count is 5% above the 33,000 estimate and far within the locked ceiling
of 66,000. The latest path by the estimate is still the inverse FFT's
twiddle multiply, as at three taps. In the path list of the same report the
tap multipliers and the first level of the sum come next, about 90 ps behind it, so the RTL was left as it is, and
placed timing decided (``024_four_tap_floorplan``): +1.047 ns at the slow
corner after detailed placement, with scan flops, clock gates, OCV and
uncertainty in.

The floorplan stage measured 546,285 um2 of cells and 441,893 um2 of macros,
988,178 um2 together. At 54% that is a core of 1,829,959 um2, which at 1.3:1
is 1542.3 um by 1186.4 um. Rounded up to 3,214 sites of 0.48 um and 314 rows
of 3.78 um, the core is 1542.72 um by 1186.92 um (1.300:1, 53.97%), and with
the margins of 1.x the die is 1562.88 um by 1209.60 um (1,890,460 um2). These
figures are set in ``derivative/four_taps/settings.tcl``, and the floorplan
stage printed::

   floorplan: core_width_um 1542.72
   floorplan: core_height_um 1186.92
   floorplan: die_width_um 1562.88
   floorplan: die_height_um 1209.60
   floorplan: utilization_pct 53.97
   floorplan: aspect_ratio 1.300

The model's checks on the 2.0 sources passed. The branch sums lie from 8,161
to 8,228 with the Kaiser window of beta 4.5, and the output bound is 13,042,
so the output rounding cannot clip at four taps either::

   tables: peak coefficient 8169, branch sums 8161 to 8228
   check: clipping at the output rounding
     largest filter output magnitude 13042, inverse FFT 10574

The case generator stopped on the ``errors`` case at first, because its
parity inversions were timed for four lines (``output depends on ring
timing``). The derivative's model patch steps the inversion through
(frame + 1) mod 5, and the twelve bench runs of 2.0 then passed in sign-off's
bench check, with latency 216 cycles and the switch on sample 640.
