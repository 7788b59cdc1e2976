Repair in both modes and a generic ECO
======================================

Until this run the flow timed and repaired the functional mode alone. In shift
mode ``test_mode`` bypasses both reset synchronizers, so ``ring_rst_n`` and
``rst_n`` reach every register of their domain through the synchronizer's mux
under the 7.27 ns bound on the resets. Functional repair does not see those
paths: it had strung the ring reset through 36 buffers (7.69 ns, recovery
-0.725 ns at sign-off, run ``008_first_signoff``), and the ECO of
``007_reset_eco`` mended that one tree through a register found by name.

Every stage now reads both SDCs as modes. The functional mode keeps the
corners' own scenes (``slow``, ``fast``), shift gets ``shift_slow`` and
``shift_fast``, and every repair, after the clock tree and after global
routing, works on all four. The first check of the idea was on the old
global-route database, where one setup repair over the four scenes took shift
setup from -0.83 ns to +2.04 ns and functional setup from +0.49 ns to
+0.67 ns in 10 seconds.

The ECO stage no longer names an instance. It writes the routed layout,
extracts it as sign-off does (``013_extraction``), times the four scenes and
lists each scene whose setup or hold misses. If there is one, it removes the
fillers, repairs on the extracted wires, legalizes, routes the changed nets,
fills again, checks the router's markers and the antenna rules, and extracts
again. A miss left after three rounds stops the flow with an error.

============================================  ======================  ======================
Figure                                        Functional repair only  Both modes (this run)
============================================  ======================  ======================
Shift setup and recovery WNS, global route    -0.83 ns                +4.075 ns
Ring reset arrival, shift, slow, routed       7.69 ns (before ECO)    2.45 ns
Ring reset recovery, shift, slow, routed      -0.725 ns (sign-off)    +4.54 ns (flow)
Sample reset recovery, shift, slow, routed    n/a                     +4.22 ns (sign-off)
ECO rounds needed on the routed layout        1, by instance name     0
Functional setup WNS, slow, routed            +0.331 ns (sign-off)    +0.660 ns (sign-off)
Cells, utilization                            38,496, 62.94%          38,698, 63.45%
============================================  ======================  ======================

On this layout the ECO found nothing to repair::

   timing: setup shift slow  worst slack 3.745 ns
   timing: hold  func fast   worst slack 0.084 ns
   eco: round 0, every mode and corner meets setup and hold

It was seen to fail once, on a copy of the routed database in which the 479
``sg13g2_dlygate4sd3_1`` hold cells had been swapped to ``sg13g2_dlygate4sd1_1``
and the rounds set to zero (``ECO_ROUNDS=0``)::

   timing: hold  func slow   worst slack -0.455 ns
   timing: hold  func fast   worst slack -0.217 ns
   Error: eco.tcl, 60 eco: 4 scene checks still miss after 0 rounds: {slow hold -0.455...} {fast hold -0.217...} ...

With its three rounds on the same copy it resized 429 cells, added 217 hold
buffers, routed them with no marker and no antenna fault, and met every scene
in one round (hold +0.116 ns slow and +0.083 ns fast). That copy was for the
test only. Its swapped cells have other pin shapes than the routed wires
expect, so it was never checked for opens or taken further.

The electrical limits are not part of the ECO's query. The SRAMs' read-data
pins show capacitance beyond their Liberty limit in the flow's reports, which
sign-off's electrical check passes, so the query would never be clean. Sign-off
checks slew, capacitance and fan-out.
