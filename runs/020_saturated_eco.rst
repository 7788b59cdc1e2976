SATURATED by a functional ECO
=============================

Release 1.1 adds the register ``SATURATED`` (0x19, RC, 15:0), which counts
the output samples that clip at the output rounding. It is built as an ECO on
the routed 1.0 database that ``make`` rebuilds byte for byte
(``019_layout_hooks``). The RTL, model and test changes are the patches in
``eco/saturated``. The patch logic (``eco/saturated/patch_logic.sv``) adds the
new registers and widens the response path, and reads only 1.0 register
outputs and the 1.0 next state of the intercepted response registers.
Synthesized on its own, it is 147 cells, 19 of them registers.

``flow/functional_eco.tcl`` opens the routed 1.0 database with every 1.0 cell
locked, removes the fill, and adds the cells by query. The new registers are
scan flops under the names that synthesis of the patched RTL gives them. Each
takes its clock, reset and scan enable from the nearest leaf of the 1.0 trees
with room for one load under the fan-out limit of 8. They are appended to the
nearest scan chains that stay within three flops of the longest. The new
cells are legalized alone, the changed and new nets are routed incrementally,
and the fill goes back. The generic timing ECO (``flow/eco.tcl``) and the
final stage follow. This is an all-layer ECO, because the block has no spare
cells.

Closing the ECO's timing
------------------------

The first layouts met timing only after a repair round of the timing ECO,
which added up to 330 cells beyond the patch's own (rebuffers on the new paths and hold buffers
elsewhere). The paths and the congestion map showed three causes:

- The counter's cells were aimed at the mean of their pins, which fell on the
  SRAM of delay line 3, so the legalizer split them above and below it. Their
  nets then crowded the channel at the SRAM's west end (global route overflow
  of 3 to 9 edges there).
- The cells that drive the intercepted ``data`` pins were legalized up to
  300 um from their registers. Wire caps of 0.06 pF on both sides of them
  took the response paths to -0.12 ns.
- The patch's counter was a ripple carry, which synthesis built for the full
  period. Once spread over 170 um it missed by up to 2.4 ns.

Aims now stay out of every SRAM's halo, the drivers of intercepted pins are
legalized first next to their registers, and the patch logic is built for a
third of the period (``eco/saturated/patch_logic.sdc``).

=============================================  ==============  ==================  =============
Layout (func setup, slow corner)               Route overflow  First ECO query     Cells added
=============================================  ==============  ==================  =============
Mean aim, full-period patch                    0 to 9          -0.60 to -1.35 ns   158 to 234
Placer on the new cells alone (not kept)       n/a             -0.93 ns            n/a
SRAM keep-out, full-period patch               0               -2.27 ns            479
SRAM keep-out, half-period patch               0               -0.36 ns            418
SRAM keep-out, third-period patch              0               -0.12 ns            363
As above, intercept drivers legalized first    0               +0.509 ns           147
As above, fan-out of the read nets held to 8   0               +0.503 ns           148
=============================================  ==============  ==================  =============

The sign-off run of the fifth layout failed one check, the fan-out of
``u_registers.register_step`` (11 pins against the kit's 8), which a repair
round had mended before. The ECO now moves the patch's pins on such a net
behind a new buffer, with one of the net's farthest pins. With that, the
first query of the timing ECO met setup and hold at every mode and corner
and the clock its skew target, so no repair round ran::

   eco: 147 cells added, 19 of them registers
   eco: u_registers.register_step keeps 8 loads, 4 moved behind saturated_patch_fanout_0
   eco: new cells legalized at most 174.0 um from their aim
   eco: CLK of 19 registers on 130 leaves of u_registers.counter\[8\]\[0\]$_DFF_PP0_'s tree, the farthest driver 121.0 um away
   eco: RESET_B of 19 registers on 127 leaves of u_registers.counter\[8\]\[0\]$_DFF_PP0_'s tree, the farthest driver 154.0 um away
   eco: 153 routed nets of the start database to route again, 263 patch nets
   route: global route overflow 0
   route: 0 markers left by the router
   eco: 0 start cells moved
   eco: round 0, every mode and corner meets setup and hold, and the clock its skew target

Sign-off counts 148 cells added, none moved, removed or resized, and 362 of
the 1.0 nets rerouted: the router moved about 200 neighbours of the nets
that the ECO took up.

Before and after
----------------

Worst slack of the final stage in ns, on the flow's own extraction:

=================  ==========  ==========
Check              1.0         1.1 (ECO)
=================  ==========  ==========
Setup func slow    +0.512      +0.503
Setup func fast    +2.708      +2.707
Setup shift slow   +1.642      +1.480
Setup shift fast   +5.065      +5.023
Hold slow          +0.195      +0.201
Hold fast          +0.083      +0.082
=================  ==========  ==========

The sample clock (own check, over every register and SRAM clock pin) went
from 2.316 to 2.328 ns of insertion delay and from 0.489 to 0.498 ns of skew at
the slow corner, and from 1.045 to 1.051 ns and 0.271 to 0.276 ns at the fast
corner. The sample chains are 603 to 607 flops long (603 and 604 in 1.0).

Function
--------

The output rounding cannot clip in this design. The gain stage limits every
bin to 12 bits, so the inverse FFT gives at most 10,574 and the filter
output at most 11,246 in magnitude (the bound that the patched model's check
computes). At the ports ``SATURATED`` therefore always reads 0, and the
top-level case ``saturated`` can only check that it does, that reads and
writes of 0x19 are answered, that a reset by ``rst_n`` alone leaves it 0,
and that every output sample and the switching index are those of 1.0. The
counting itself, the stop at 0xFFFF, the clear with an event in the same
cycle, stalls and a clip in both I and Q are checked by two unit benches on
the patched RTL (``make saturated-unit``). Each check of those benches was
seen to fail on a broken copy of the patched RTL:

=================================================  ====================================================================
Broken copy                                        First failing line
=================================================  ====================================================================
Counts in stalled cycles                           ``filter_saturated 1 in a stalled cycle``
Counts samples without the transmit flag           ``filter_saturated 1 for a clipped sample without the transmit flag``
Wraps at 0xFFFF                                    ``at the stop: SATURATED reads 12 (0000000c), expected 65535``
A write does not clear                             ``traffic: SATURATED reads 25, expected 7``
The clearing write loses the same-cycle event      ``event in the cycle of the write: SATURATED reads 0, expected 1``
A clip in both I and Q counts twice                ``8818 pulses for 7992 clipped samples``
Clip test off by one at either edge                ``filter_saturated 1 for a sample that did not clip``
The reset misses the counter                       ``first cycle after rst_n: SATURATED reads 10, expected 0``
=================================================  ====================================================================

The first gate-level runs of the ``saturated`` case failed on the synthesized
and on the routed netlist (``nibble 20 is 3, expected 0``): the pipeline's data
registers have no reset, the output register took in unknown totals after
power-up, and those clipped. The RTL patch now counts only samples that carry
the transmit flag, which is what the output stream delivers.

Not done
--------

- No top-level test can make the counter count, so a mutant of the counting
  logic could survive the sign-off mutant check if it were drawn. None was
  drawn in the sign-off runs of 1.1.
- The power-up fault above shows only from a random start state. The unit
  bench runner therefore runs the sum bench a second time with the tap sum's
  registers started at random, which fails the copy without the transmit
  flag (``filter_saturated 1 for a total held from before the first load``).
  The top-level bench runs from reset in Verilator, and only the sign-off
  gate-level runs start the whole block at random.
