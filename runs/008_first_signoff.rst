First full sign-off
===================

The whole sign-off ran once on the routed layout before the reset ECO
(``signoff run signoff/gannet_sfb.toml --out build/signoff/full -j 8``, 42
minutes, DRC with the kit's extra rules most of it). Two checks failed::

   FAIL  slack        38 of 39 items passed, 128 s
           fail recovery/shift/slow_1p08V_125C: -0.72536 ns (at least 0), ring_rst_n to
           u_ring.last_data[56]$_DFFE_PP0P_/RESET_B; 15 of 892 endpoints miss, by 7.93 ns in all
   PASS  lvs          12 of 12 items passed, 627 s
   PASS  ir           2 of 2 items passed, 645 s
   PASS  drc          3 of 3 items passed, 2117 s
           note: density was not checked
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for gannet_sfb: run once with --record, and commit it
   SIGNOFF FAIL gannet_sfb (not signed off): 28 passed; failed: slack, record

The slack item is the ring reset in shift mode, mended by the ECO of
``007_reset_eco``. The record item only asks for a first row of figures, which
the next whole run writes with ``--record``. Everything else passed, among it
crossings with the six entries of the configuration, equivalence, gate-level
simulation, routing, antennas, the grid, LVS and DRC.

==============================  =============================================
Figure                          Value
==============================  =============================================
Die, core                       1491.36 x 1156.68 um, 1471.20 x 1134.00 um
Utilization                     62.91% (658,166 um2 of cells, 38,416 placed)
Setup slack, func, slow         +0.214 ns (fast +2.599 ns)
Hold slack, fast and slow       +0.082 ns, +0.167 ns
Clock latency, skew (sign-off)  1.847 ns, 0.528 ns
Power                           26.3 mW (clock tree 5.9 mW)
Static drop                     1.53 mV, 0.13% of VDD
Router violations, DRC, LVS     0, 0, clean
Wire                            1.70 m, 284,393 vias
==============================  =============================================

The drop rests on feed points where the chip's TopMetal2 straps would cross
the block's TopMetal1 stripes, with the straps taken as 100 um apart for each
net. A coarser strap pitch will raise it, so the integration notes must state
the pitch. The SRAMs are black boxes in DRC and LVS, and metal density was not
checked.
