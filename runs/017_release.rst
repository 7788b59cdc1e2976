Release 1.0
===========

The release run started from a fresh clone of commit c6d9154, with the locked
limits beside it and an empty build folder, on this machine's 15 cores
(``THREADS=8``). It ran, in order:

#. ``make signoff SIGNOFF_FLAGS=--record``: synthesis, every layout stage with
   the ECO, the GDS, the hand-off views, the whole sign-off run (which wrote
   ``runs/signoff.csv``) and the own checks, in 51 minutes, 41 of them the
   sign-off run and most of that DRC with the kit's extra rules.
#. ``make handoff-check``, which read every hand-off view back against that
   sign-off run.
#. ``signoff run signoff/gannet_sfb.toml --release``, which compared the run's
   figures with the ``runs/signoff.csv`` just written.

The layout came out the same as in the working tree (the final DEF was equal
byte for byte): 38,837 cells, 643,247 um2 of cells, 62.02% of the core.

Verdicts
--------

``make signoff``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 191 s
   PASS  clocks       16 of 16 items passed, 293 s
   PASS  gatesim      24 of 24 items passed, 296 s
   PASS  ir           2 of 2 items passed, 712 s
   PASS  lvs          12 of 12 items passed, 940 s
   PASS  drc          3 of 3 items passed, 2432 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gannet_sfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/gannet_sfb.toml --release``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 229 s
   PASS  gatesim      24 of 24 items passed, 330 s
   PASS  drc          3 of 3 items passed, 834 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          12 of 12 items passed, 848 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gannet_sfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves the kit's extra DRC rules out for a block of this
size. They ran, and passed, in the ``make signoff`` run before it.

``make handoff-check``::

   handoff: PASS gannet_sfb.gds box 0.000 0.000 1491.360 1156.680 against the abstract's 0.000 0.000 1491.360 1156.680 um
   handoff: PASS gannet_sfb.lef signal pins: 101 netlist ports, 101 pins
   handoff: PASS gannet_sfb_slow.lib pins: 101 netlist ports, 101 pins
   handoff: PASS gannet_sfb.lef antenna figures on 101 of 101 signal pins
   handoff: PASS gannet_sfb_slow_arcs.txt compares 308 arcs, 0 failed
   handoff: NOTE func fast port slacks within 1% of sign-off's at 146 of 187 ports and checks (worst 2.19%, scan_in[6] hold, at most 2.7 ps apart), ..., as written
   handoff: PASS func fast port slacks within 1% of sign-off's at 187 of 187 ports and checks (worst 0.00%, ...), with sign-off's reference registers
   handoff: all checks pass

As written, each mode's SDC counts its port budgets from one register for
each clock, chosen near the mean clock arrival at both corners, while
sign-off chooses the register nearest the mean at each corner alone. The
written files therefore give port slacks within 0.21% (1.3 ps) of sign-off's
at the slow corner and within 2.19% (2.7 ps) at the fast corner. With
sign-off's registers named in their place, every port slack in both modes and
at both corners equals sign-off's. The 1% bound therefore holds only in the
second reading, and the first is listed as open.

Own checks
----------

=============================  ====================================================
Own check                      Result on the routed block
=============================  ====================================================
Four-state workload            PASS, no unknown control output after reset
Scan shift                     PASS, all nine chains (604, 603 and 302 flip-flops),
                               128 bits compared at each output
Clock, slow corner             PASS, insertion 2.316 ns, skew 0.489 ns
Clock, fast corner             PASS, insertion 1.045 ns, skew 0.271 ns
Floorplan and scan             PASS, every item, the frozen die and core among them
=============================  ====================================================

Timing, flow against sign-off
-----------------------------

=================  ==================  ==================  ======
Check              Flow, final stage   Sign-off            Gap
=================  ==================  ==================  ======
Setup, func slow   +0.512 ns           +0.512 ns           0 ps
Setup, func fast   +2.708 ns           +2.776 ns           68 ps
Setup, shift slow  +1.642 ns           +1.643 ns           1 ps
Setup, shift fast  +5.065 ns           +5.065 ns           0 ps
Hold, func slow    +0.195 ns           +0.195 ns           0 ps
Hold, func fast    +0.083 ns           +0.083 ns           0 ps
Hold, shift slow   +0.195 ns           +0.195 ns           0 ps
Hold, shift fast   +0.083 ns           +0.083 ns           0 ps
=================  ==================  ==================  ======

The one gap over 25 ps is the functional setup at the fast corner, where the
worst path starts at the input port ``in_data[31]``. The final stage reads
the corner SPEFs after the constraints, so the port budgets still count from
the reference register chosen on the unextracted tree. Read again after the
SPEFs, the same layout gave +2.78 ns, as sign-off does. The flow's figure is
the lower one, and the path has 2.7 ns of slack. The change that reads them
again was tried and left out of the release (``018_budget_reread``).

Other figures
-------------

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Die, core                              1491.36 x 1156.68 um, 1471.20 x 1134.00 um
Sample clock mean arrival (sign-off)   1.968 ns slow, 0.835 ns fast
Port register furthest from the mean   0.348 ns slow, 0.209 ns fast
Static drop                            1.48 mV (0.124%) VDD, 1.40 mV (0.117%) VSS
Power, sustained workload              24.6 mW (clock tree 4.3 mW)
Wire, vias                             1.69 m, 285,014
Router violations, DRC, LVS            0, clean, clean
Latency, throughput                    216 cycles, 1.0 sample per cycle
Gate-level runs                        96 (12 cases, synthesized and routed
                                       netlists, four start states each)
Mutants                                27 of 30 (90%), control 19 of 20 (95%)
=====================================  ==========================================

Hand-off views
--------------

=========================  ===========  ============================================
View                       Size         Contents
=========================  ===========  ============================================
``gannet_sfb.gds``         44.7 MB      merged layout, cells and SRAMs included
``gannet_sfb.lef``         48.6 kB      abstract with antenna areas on all 101 pins
``gannet_sfb.v``           6.6 MB       final netlist, scan stitched
``gannet_sfb_func.sdc``    42.3 kB      functional constraints of the routed block
``gannet_sfb_shift.sdc``   42.3 kB      shift constraints of the routed block
``gannet_sfb_slow.lib``    322.7 kB     timing model, slow corner
``gannet_sfb_fast.lib``    322.5 kB     timing model, fast corner
``gannet_sfb_slow.spef``   39.3 MB      parasitics, slow corner (capacitance x 1.12)
``gannet_sfb_fast.spef``   39.3 MB      parasitics, fast corner (capacitance x 0.88)
=========================  ===========  ============================================

Each Liberty's 156 setup and hold arcs agree with the block's own timing
within 0.50% (slow) and 0.25% (fast). Its 152 clock-to-output arcs carry no
derate and agree with the block timed without derates within 0.09% and 0.13%,
so a top that applies its own 5% late derate reads them as the block does.

Not checked in this run: metal density (the block is not filled), the inside
of the SRAMs (black boxes in DRC and LVS), and a chip-level antenna check with
the new LEF.
