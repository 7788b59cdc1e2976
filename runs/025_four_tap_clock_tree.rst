Clock tree estimate against the routed wires
============================================

In release 1.0 the clock stage balanced the tree to 0.297 ns of skew on
placement estimates, but the routed, extracted tree read 0.660 ns at the slow
corner, and the ECO stage had to even it out (``016_clock_skew``). The frame
buffer's clock pins came about 0.2 ns earlier than estimated, and the control
registers and the advance replicas of the delay lines and taps about 0.2 ns
later.

Cause
-----

The routed tree of 1.0 kept every cell of the clock stage: the same 908 clock
cells, none resized, and the same path to all 4,841 sinks. The gap is wire
alone, and it has two parts.

The clock stage priced clock wires with the platform's clock values, 2.49 ohm
and 0.145 fF per um, which are close to Metal2's. The router puts the trunk and
the tree's upper levels on Metal4 and Metal5:

=============================  ==========  ========  ========  =============  =============
Nets (1.0, routed DEF)         Length      Metal4    Metal5    Ohm/um routed  Ohm/um priced
=============================  ==========  ========  ========  =============  =============
Trunk, 5 nets                  2,045 um    45%       55%       1.00           2.04
Upper levels with the NDR, 86  18,655 um   35%       63%       1.36           2.39
Other clock nets, 874          107,635 um  20%       26%       3.34           3.28
=============================  ==========  ========  ========  =============  =============

The resistances include vias. The other nets lie 27% on Metal2 and 27% on
Metal3. The error grows with wire length, so the estimate made the long
branches, the frame buffer's among them, too slow, and the tree builder
balanced them against the short ones with that error. Over all sinks the
routed arrival came 0.202 ns earlier than estimated on average. Priced on
Metal4 and Metal5 (``set_wire_rc -clock -layers {Metal4 Metal5}``) the mean
error is -0.003 ns with a spread of 0.070 ns.

The second part is the detours. The SRAMs block Metal1 to Metal4 for
north-south wires, so a tree wire that the estimate draws straight across a
delay-line stack is routed round the stack's end. On the path to
``g_line[1].u_tap.advance`` five such nets doubled their capacitance
(``clknet_1_0__f_clock_trunk_5``: 53.7 fF estimated, 120.6 fF routed), which
made that sink 0.193 ns later than estimated. This part is not modelled by any
setting of the estimate.

Other causes were measured on the 1.0 tree and ruled out: the vias'
resistance (0.273 ns against 0.275 ns of estimated skew), the SRAM pins' load
and the leaf wires (2 ps or less), the buffer choice (unchanged by routing),
the placement moves and repairs after the tree (none reached it), and the
non-default rule (0.106 against 0.112 fF per um). A cluster size of 6 gave no
gain. A global route of the clock-stage database with
``estimate_parasitics -global_routing`` followed the routed extraction within
18 ps a sink, and served as a quick stand-in for routing.

Fix
---

The clock stage now prices clock wires on the layers that the setting
``clock_wire_layers`` names, and the own clock check estimates a clock-stage
database the same way. Release 1.0 keeps the platform's values, so that it
rebuilds byte for byte. Release 2.0 sets ``{Metal4 Metal5}``.

On the 1.0 placement, built and routed again with the fix in a study folder
(4 threads, ``scripts/check_clock.tcl`` on each corner's extraction, no repair
of any kind):

=============================  =====================  =====================  ==============
Tree                           Clock-stage estimate   Routed, extracted      ECO stage
                               skew slow / fast       skew slow / fast
=============================  =====================  =====================  ==============
1.0 as released                0.275 / 0.241 ns       0.660 / 0.303 ns       tree repaired
Clock wires on Metal4, Metal5  0.283 / 0.199 ns       0.430 / 0.228 ns       round 0 passes
=============================  =====================  =====================  ==============

A tree with its own subtree for each SRAM band matched its estimate (0.495 ns
estimated, 0.503 ns routed) but balanced the bands worse, and was left out.

Release 2.0
-----------

The first 2.0 layout, on the platform's clock values, estimated 0.257 ns of
skew at the slow corner and 0.233 ns at the fast. Its routing stopped on
overflow (``024_four_tap_floorplan``), so it has no routed figure. The layout
with the fix gave, with no repair of the routed tree (the ECO stage's first
query passed, and it changed nothing)::

   clock: sample clock skew 0.389 ns at the slow corner, target 0.550 ns
   eco: round 0, every mode and corner meets setup and hold, and the clock its skew target

=====================  ==========================  ==========================
Figure                 Clock-stage estimate        Routed, extracted
                       slow / fast                 slow / fast
=====================  ==========================  ==========================
Insertion delay        1.890 / 0.873 ns            2.106 / 1.017 ns
Skew                   0.208 / 0.122 ns            0.370 / 0.247 ns
Earliest sink (slow)   ``g_line[1]`` SRAM clock    frame buffer ``A_CLK``
Latest sink (slow)     ``u_filter_control``        ``g_line[1].u_tap`` register
=====================  ==========================  ==========================

Both are within the specification's 2.7 ns and 0.6 ns with no repair. The
flow's skew reads 5% above the own check's (0.389 against 0.370 ns), which is
the 5% late derate that the flow keeps and the own check takes out. The routed
skew is still 0.16 ns above the estimate: the latest sinks are the tap
registers of the first band, whose tree wires go round the ends of the stack,
the detour that the estimate does not see. The repair of the routed tree stays
in the ECO stage for a layout whose skew exceeds 0.55 ns, and it did not run.

Not checked: the fix was not tried with other cluster sizes or buffer lists,
and the stack detours were not modelled in the estimate.
