Sign-off after the reset ECO
============================

The whole sign-off ran again on the layout of ``007_reset_eco``, with
``--record`` so that ``runs/signoff.csv`` holds its figures
(``signoff run signoff/gannet_sfb.toml --out build/signoff/full2 -j 8 --record``,
38 minutes)::

   PASS  slack        39 of 39 items passed, 162 s
   PASS  ir           2 of 2 items passed, 548 s
   PASS  lvs          12 of 12 items passed, 692 s
   PASS  drc          3 of 3 items passed, 1850 s
           note: density was not checked
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gannet_sfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================  ============  ============  ============
Slack (ns)             slow          typical       fast
=====================  ============  ============  ============
Setup, func            +0.331        +1.973        +2.604
Setup, shift           +2.411        +4.317        +5.388
Hold, func and shift   +0.167        +0.154        +0.084
=====================  ============  ============  ============

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Clock latency, skew (sign-off)     1.847 ns, 0.527 ns at the slow corner
Insertion, skew (own check)        2.044 ns, 0.444 ns slow; 0.949 ns, 0.256 ns fast
Utilization, cells                 62.94%, 38,496 placed, 658,678 um2
Power, static drop                 26.3 mW, 1.53 mV (0.13%)
DRC, LVS, router violations        0, clean, 0
=================================  ==========================================

This is one pass of the command on the block, not the sign-off of the
project, which also needs ``make signoff`` from a clean checkout and the
project's own scripts. The drop depends on the assumed strap pitch of the
chip (``008_first_signoff``), the SRAMs are black boxes in DRC and LVS, and
metal density was not checked. The fast-corner hold slack of 0.084 ns is the
tightest timing figure.
