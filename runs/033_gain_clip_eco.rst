Metal-only change of release 2.3
================================

Release 2.3 makes ``SATURATED`` count the bins that the gain stage transmits
with I or Q clipped (*Gannet-SFB interface*, Registers). The RTL, model and
case changes are ``eco/gain_clip/rtl.patch`` and ``model.patch``, applied to a
copy of 2.1's sources. The layout change is the metal-only stage
``flow/metal_eco.tcl`` with the map ``eco/gain_clip/connections.tcl``, run on
2.2's routed database (``make gain-clip``), then the flow's timing ECO held to
no rounds, so that a miss stops the build instead of adding a cell.

Function
--------

The patched ``saturated`` case drives gains of 255, 200, 128 and 0, with
large and quiet frames, and asserts ``rst_n`` alone in mid-frame while the
gain stage holds clipped bins. Its reads of ``SATURATED`` expect 112, 91, 0
(the first read after the reset), 102 and 0 (after the last clear), where 2.1
reads 0 throughout. All twelve bench runs pass on the patched RTL at 6.4 ns
(``make gain-clip-function``), and ``saturated`` fails on 2.1's RTL. Counting
every clipped bin as it enters the output register, the fault of DR-M2, reads
6 after the reset and fails.

The unit bench ``eco/gain_clip/gain_clip_tb.sv`` (``make gain-clip-unit``)
joins the gain stage to the register file as in the top and checks
``gain_saturated`` every cycle, and ``SATURATED`` through the register port,
against its own model: single bins clipped in I, Q or both, stalls of up to
300 cycles, muted and uncorrectable dwells, 12 sample resets while every bin
clips, the stop at 0xFFFF, and events one cycle before, in and after a
clearing write. A run is about 102,000 cycles. It passes on seeds 1 to 10,
also with the gain stage's unreset registers started at random, and fails on
2.1's RTL and on these hand-made mutants of the patched RTL: the advance term
removed, ``e_valid`` dropped, ``e_valid`` and ``e_empty`` dropped (reads 3
after a reset, the DR-M2 case), ``clip_q`` dropped, the upper bound at 2046,
the flag on the gated clock, the output tied low, and a register file that
drops the event of the clearing cycle. Dropping ``~e_empty`` alone cannot be
seen: a bin of an empty frame is forced to zero and never clips, so that
mutant is equivalent.

Sign-off's mutant draw on the patched RTL caught 45 of 50 (``make
gain-clip-signoff``, group mutants), with 2.1's five survivors (11, 23, 27, 92
and 108, *Releases* in the README). Mutant 101, ``u_gain.b_valid`` stuck at 1,
is caught by the new ``saturated`` case.

Map
---

The nets were located in 2.1's netlist (``032_spare_plan``). The map takes
the saturation selects as the netlist forms them and places each gate on the
nearest free spare of its kind to its inputs' drivers:

==============  ========================  ===================================================  ====
Gate            Spare                     Pins                                                 Out
==============  ========================  ===================================================  ====
``clip_i``      ``spare_13_nand2_1_0``    A ``_25324_``, B ``_25333_``                          Y
``clip_q``      ``spare_14_mux2_1_0``     S ``_25432_``, A0 cluster 14's tie-high, A1            X
                                          ``_25431_``
``no_clip``     ``spare_13_nor2_1_0``     A ``clip_i``, B ``clip_q``                            Y
``gate_n``      ``spare_30_nand2_1_0``    A ``u_gain.advance``, B ``u_gain.e_valid``            Y
``hold``        ``spare_30_mux2_1_0``     S ``_00017_`` (not empty), A0 cluster 30's            X
                                          tie-high, A1 ``gate_n``
``event``       ``spare_22_a21oi_1_0``    A1 and A2 ``hold``, B1 ``no_clip``                    Y
register        ``spare_22_sdfrbpq_1_0``  D ``event``, Q ``u_gain.gain_saturated``, which       Q
                                          also drives ``u_registers.event_bits[8]``
==============  ========================  ===================================================  ====

Each gate's output is a new net ``eco_gain_clip_NAME``. The register's output
net, which already carried its scan link, is renamed to the patched
synthesis's ``u_gain.gain_saturated`` so that sign-off's equivalence pairs the
two registers.

Attempts
--------

Three layouts were built, each to the end of the flow. The first met 6.4 ns
but counted nothing, the second changed one net too many, and the third is
release 2.3.

1. The first map took the ``e_empty`` register's output as empty. That
   register resets to 1 on a flop that resets to 0, so synthesis stores it
   inverted, and its loads (``gain_transmit`` through an AND2) show that its
   output is not-empty. The gate-level run of ``saturated`` on the final
   netlist read 0 at every ``SATURATED`` read, and the equivalence check
   found the spare register unpaired::

      FAIL  gatesim      23 of 24 items passed
            fail final/case=saturated,seed=4,...: ring packet 22 ... nibble 19 is 0, expected 7
      FAIL  equiv        5 of 6 items passed
            fail registers: 1 of 5426 registers' next states differ ...: u_registers.event_bits[8]

2. The second map gates the transmit term with a MUX2 on not-empty, one gate
   fewer, and names the register's net. Both checks then passed. The router,
   though, moved one neighbouring net,
   ``u_ifft.u_first64.g_lane[1].delay_line[3][5]``, by one Metal2 track over
   2.1 um: the output pin of cluster 13's MUX2, which drives nothing in 2.2,
   lies under that net's wire.
3. The stage now holds the wiring of every other net within 40 um of the
   change (13,424 nets): each lends its shapes to special wiring for the
   route and takes its own wire back afterwards. With that wiring fixed, the
   router found no access to cluster 13's MUX2 output (``DRT-0073``), so the
   map passes over that spare and takes cluster 14's. The stage compares the
   wiring of every net before and after, and no other net changed. The DEF
   differs from 2.2's in the changed nets alone.

Routing and timing
------------------

The stage changed 23 nets and routed them on Metal2 to Metal5, with no
overflow, no router marker and no antenna violation. No cell was added,
removed, moved or resized, and the fill stayed.

================================  ====  ==========  ========  ========  ========  ========
Net                               Pins  Length um   Setup     Hold      Setup     Hold
                                                    slow ns   slow ns   fast ns   fast ns
================================  ====  ==========  ========  ========  ========  ========
``_25324_``                       4     61.6        1.189     1.154     4.104     0.472
``_25333_``                       7     74.7        1.030     1.209     4.044     0.453
``_25432_``                       9     142.2       0.410     1.225     3.793     0.455
``_25431_``                       9     147.0       0.593     1.222     3.866     0.457
``eco_gain_clip_clip_i``          2     18.8        1.030     1.154     4.044     0.472
``eco_gain_clip_clip_q``          2     141.3       0.410     1.434     3.793     0.574
``eco_gain_clip_no_clip``         2     255.6       0.410     1.154     3.793     0.472
``u_gain.advance``                5     167.0       4.041     0.649     5.330     0.220
``u_gain.e_valid``                6     329.0       4.474     0.687     5.480     0.252
``_00017_``                       5     320.2       4.557     0.806     5.505     0.268
``eco_gain_clip_gate_n``          2     17.7        4.474     0.894     5.480     0.326
``eco_gain_clip_hold``            3     156.4       4.474     0.893     5.480     0.326
``eco_gain_clip_event``           2     23.1        0.410     0.893     3.793     0.326
``u_gain.gain_saturated``         3     684.5       4.317     1.034     5.533     0.298
``u_sum.filter_saturated``        2     150.6       5.240     0.500     5.848     0.119
================================  ====  ==========  ========  ========  ========  ========

The tie nets of clusters 13, 14, 22 and 30 lost or gained pins and carry no
timing. Slack is the worst through each net's driver in the functional mode,
on the final extraction (``make gain-clip-paths``). The worst new path, from
the Q select through the clip gates into the event register, has 0.410 ns at
the slow corner, and the worst hold through the change is 0.119 ns at the
fast corner. Each layout met 6.4 ns in metal alone:

=================================  ==========  ==========
Figure (final stage extraction)    2.2         2.3
=================================  ==========  ==========
Setup, func slow                   +0.046 ns   +0.041 ns
Hold, func fast                    +0.086 ns   +0.086 ns
Hold, func slow                    +0.142 ns   +0.142 ns
Setup, shift slow                  +2.766 ns   +2.766 ns
=================================  ==========  ==========

The block's worst path stays a delay-line read capture, 5 ps worse than in
2.2 on the added loads near it.

Spares left
-----------

The change used seven spares in four clusters of the west region (13, 14, 22
and 30). 783 logic spares are left: 34 or 35 of each kind in the west (33
NAND2 and 33 MUX2), 14 of each in the first tap band, 12 in the second, 6
above the stack and 12 in the north row
(``reports/11_gain_clip_spares_left.txt``).

GDS
---

``make gain-clip-gds-compare`` reads both GDS files and compares them layer by
layer. Every cell, SRAM and fill is the same, in the same place. 59 vias were
removed and 97 added. The layers that differ are Metal1 (only through the
enclosures of Via1 vias), Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and
Metal5. No base layer and nothing above Metal5 differs.
