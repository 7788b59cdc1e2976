Tap count from the first synthesis
==================================

The specification lets ``TAPS`` be 3 to 5 and asks for the value whose
synthesized cell count comes nearest 33,000. The full RTL was synthesized at
each value with the project's synthesis script, the slow-corner libraries, the
technology LEF and registers kept by name (``make synth TAPS=N``). Each count
includes the SRAM macros.

======  ======  =========  ==============  ===============================
TAPS    Cells   Registers  Area (um2)      Distance from 33,000
======  ======  =========  ==============  ===============================
3       32,113  5,126          900,757     887
4       34,541  5,405          986,243     1,541
5       37,350  5,625        1,072,336     4,350
======  ======  =========  ==============  ===============================

``TAPS`` is therefore 3, with four delay-line macros. At four taps the netlist
met 7.27 ns by the synthesis estimate with 0.003 ns to spare, and at five taps
with 0.03 ns. The runs at three and four taps were made before the delay-line
rotation fix, which adds two registers, and the run at five taps used a
prototype regenerated for 320 coefficients in a scratch copy of the RTL. The
RTL as committed, with the rotation fix and the three-tap prototype, gives
31,858 cells and 5,129 registers (897,742 um2).

At three taps the core is about 1,473 um wide, narrower than the 1,510 um
that the frame buffer and the plan table need side by side with a pin channel,
so the plan table sits at the top of the delay-line column, as the floorplan
section of the specification allows.

The prototype was regenerated for 192 coefficients. With the Kaiser window of
beta 5 used at four taps, the branch sums spread from 7,983 to 8,192 (2.6%),
so the window was set to beta 4.5, which keeps every branch sum within 0.6% of
8,192.
