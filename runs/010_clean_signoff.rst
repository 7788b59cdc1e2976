Sign-off from a clean checkout
==============================

A fresh clone of commit e65e58e was built from the RTL with ``make signoff
THREADS=8``: synthesis, every layout stage with the reset ECO, the GDS, the
hand-off views of both corners, the whole sign-off run and the own checks. The
flow took about four minutes to GDS and the sign-off run 38 minutes, most of
it DRC with the kit's extra rules. The layout came out the same as in
``007_reset_eco`` (38,496 cells, 658,678 um2, setup +0.564 ns and hold +0.098
and +0.088 ns by the flow's own extraction), and the sign-off figures matched
the recorded ones::

   PASS  slack        39 of 39 items passed, 178 s
   PASS  gatesim      24 of 24 items passed, 326 s
   PASS  ir           2 of 2 items passed, 683 s
   PASS  lvs          12 of 12 items passed, 703 s
   PASS  drc          3 of 3 items passed, 2294 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gannet_sfb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable only because the clone had no locked limits
beside it; CI runs it against them. The own checks then failed once: the scan
shift looked for a stage netlist that the final stage does not write. The
Makefile of commit 039b583 gives it the final netlist and the final parasitics
to the clock check, and the own checks, run again on the same build, passed:

=============================  =============================================
Own check                      Result on the routed block
=============================  =============================================
Four-state workload            PASS, no unknown control output after reset
Scan shift                     PASS, nine chains (603 or 604 flops on clk,
                               302 on ring_clk), 128 bits each
Clock insertion and skew       PASS, 2.044 ns and 0.444 ns slow, 0.949 ns and
                               0.256 ns fast
Floorplan and scan check       PASS, every item
=============================  =============================================
