Clock skew on the routed tree
=============================

The first full sign-off of the two-mode layout (``012_two_mode_repair``), run
with ``make signoff`` on a clone of commit 5942f0f, gave **SIGNOFF PASS** (28
checks passed, none pending). The own clock check then failed at the slow
corner::

   clock: earliest 1.610 ns at u_frame_buffer.u_ram.u_macro/B_CLK
   clock: latest 2.275 ns at g_line[0].u_delay_line.advance$_DFF_PP0_/CLK
   clock: PASS insertion 2.275 ns at the slow corner, limit 2.700 ns
   clock: FAIL skew      0.665 ns at the slow corner, limit 0.600 ns

Sign-off's own skew figure, over the registers alone, was 0.628 ns. The same
check on the clock-tree stage, on placement estimates, had read 0.297 ns, and
the tree did not change after that stage. The earlier layouts were measured on
an extraction with a tenth of the vias' resistance (``013_extraction``), which
is why their skew read 0.444 ns. On the routed layout the frame buffer's clock
pins came 0.2 ns earlier than estimated, and the control registers and the
advance-enable replicas of the delay lines and taps 0.2 ns later.

Three repairs were tried, each judged by the own check on the routed layout:

==========================================================  =============  =============  ===========
Change                                                      Skew, slow     Hold, fast     Setup, slow
==========================================================  =============  =============  ===========
none (run of this record)                                   0.665 ns       +0.084 ns      +0.660 ns
vias at the LEF's resistance in the estimates, from the     0.435 ns       +0.068 ns      +0.757 ns
tree on (old placement)
the same from the floorplan on (new placement)              0.660 ns       +0.071 ns      +0.533 ns
``repair_clock_tree`` on the routed layout, judged by       0.489 ns       +0.005 ns      +0.512 ns
skew, aiming at 0.45 ns
==========================================================  =============  =============  ===========

The estimates alone do not cure it, so the ECO stage now measures the sample
clock's skew at the slow corner on the extraction of every round (the latest
rising arrival at each register and SRAM clock pin), and evens out the routed
tree when it exceeds 0.55 ns, the specification's 0.6 ns less 50 ps. The flow
also keeps the LEF's via resistance in its estimates, which predicts the
routed wires better. The evened tree left 5 ps of hold at the fast corner, so
the ECO now also counts hold under 20 ps as a miss and repairs it with its
30 ps margin.

On the layout of this flow the ECO took two rounds::

   clock: sample clock skew 0.693 ns at the slow corner, target 0.550 ns
   eco: round 1 repairs 1 scene checks: {slow skew 0.6927880000000002}
   clock: sample clock skew 0.514 ns at the slow corner, target 0.550 ns
   eco: round 2 repairs 2 scene checks: {fast hold 0.0047...} {shift_fast hold 0.0047...}
   eco: round 2, every mode and corner meets setup and hold, and the clock its skew target

The flow's skew reads 25 ps above the own check's (0.514 against 0.489 ns).
The flow measures in its session of four scenes and the own check in a
session of one corner. The cause of the difference was not traced, and the
flow's reading is the higher one. The own check gave:

=====================  ==========  ==========
Figure                 Slow        Fast
=====================  ==========  ==========
Insertion delay        2.316 ns    1.045 ns
Skew                   0.489 ns    0.271 ns
=====================  ==========  ==========
