Power baseline of release 2.4
=============================

Release 2.4 is judged on the power at full load: the workload run from its
first output sample to its last, in functional mode at the typical corner.
Before any change, sign-off's power check was run in that window on release
2.3's final netlist, with 2.3's configuration left as released
(``signoff/power/gannet_sfb_gain_clip_full_load.toml`` includes it and adds only
the window), and on the first 2.4 layout, which carries 2.3's function in RTL
with no power change. Each view is ``signoff run ... --only power`` in its own
output folder (``make gain-clip-power``), and the breakdowns come from each
run's instance report with ``scripts/power_breakdown.py``.

The idle part is the window from time zero to the first output sample: reset,
three dwells loaded over the ring and the stream stopped, with the last 216
cycles of pipeline filling at its end. The stalled view is the traffic window
of the ``ring_stall`` run, in which the bench holds ``out_ready`` low while ring
reads repeat.

Figures
-------

===========================  =========  ==========  =======  =========
View                         2.3 (mW)   Baseline    Window   Workload
===========================  =========  ==========  =======  =========
Full load                    135.99     144.55      67.1 to  workload
                                                    82.6 us
Whole run                    33.36      33.62       0 to     workload
                                                    84.5 us
Idle part                    13.76      12.18       0 to     workload
                                                    67.1 us
DAC stream stalled           89.52      n/a         traffic  ring_stall
===========================  =========  ==========  =======  =========

The 2.4 target is therefore at most 90% of 135.99 mW, that is 122.39 mW.

By group, at full load and in the idle part (mW):

===============================  ========  ========  ==========  ==========
Group                            2.3 full  2.3 idle  Base full   Base idle
===============================  ========  ========  ==========  ==========
Clock network (buffers, gates)   27.61     5.97      36.76       4.92
Sequential                       49.93     7.07      49.45       6.55
Combinational                    17.70     0.28      17.58       0.28
SRAM macros                      40.75     0.43      40.75       0.43
Leakage                          0.01      0.01      0.01        0.01
Clock buffers alone              27.35     5.92      36.50       4.86
Clock gates alone                0.26      0.05      0.26        0.05
Register clock pins (estimate)   16.79     3.51      16.53       3.24
===============================  ========  ========  ==========  ==========

Register clock pins are inside the sequential group. Their share is estimated
from each register's clock-pin toggle rate in the run's activity and the
typical Liberty's clock-pin energy of the scan flop (10.7 fJ an edge at
0.1 ns slew).

By unit at full load, 2.3: delay lines 33.06 mW (their SRAMs included),
clock tree 26.50, inverse FFT 25.43, logic with flattened names (mostly
repair buffers and synthesized gates outside the registers) 17.70, frame
buffer 9.74, taps 6.64, plan table 5.04, sum 3.63, gain 2.40, register file
1.86, spares 1.45, stream input 1.25, stream output 0.60, and under 0.3 mW
each for the filter control, ring, crossing and dwell sequencer.

In the idle part the clock tree takes 5.07 mW, the plan table 2.39, the
register file 1.83, the spares 1.38 (their clock branches and flip-flops),
the stream input 0.66, the inverse FFT 0.54, the stream output 0.45 and the
frame buffer 0.31, nearly all of it in registers clocked every cycle while the
stream is stopped.

Clock gates of 2.3 and their open fraction:

=================================================  =========  =======  ====
Gate                                               Full load  Idle     Regs
=================================================  =========  =======  ====
``u_ifft``, ``u_sum``, ``u_gain``, taps, lines,    1.000      0.024    2,362
frame buffer, stream input, filter control                              to 24
``u_gain.u_new_gate``, ``u_gain.u_old_gate``       0.250      0.006    57
``u_plan_table.u_capture_gate``                    0.290      0.004    63
``u_plan_table.u_response_gate``                   0.000      0.000    64
``u_dwell.u_clock_gate``                           0.015      0.000    27
=================================================  =========  =======  ====

Causes, by mW at full load
--------------------------

1. The clock buffers, 27.3 mW in 2.3 and 36.5 mW in the baseline. Of 2.3's
   1,263 clock cells, 382 leaf drivers are buf_16 and 259 are inv_16, each
   driving at most eight register clock pins; the leaf buf_16 alone take
   11.2 mW. The tree builder aims at an 84 ps slew at the registers and picks
   the largest cells for it, and the same RTL with 2.1's settings came out
   9 mW higher only by where the builder put its cells, so this figure moves
   from one layout to the next. Sign-off allows 150 ps of clock slew at the
   typical corner.
2. Register clock pins of registers that load rarely: about 835 sample-clock
   and 302 ring-clock flops are clocked every cycle. At 3.35 uW each for the
   pin and a share of about 5 uW of leaf buffer each, the sample-clock ones
   are worth about 5 mW.
3. Combinational logic and repair buffers, 17.7 mW, of which about 3.9 mW are
   setup, fanout and hold buffers. Sizing on paths with slack takes a share.
4. The SRAMs, 40.8 mW, are enabled only for used accesses already, and the
   sequential data power of the pipeline registers moves with the data.
   Neither is a source here.

Plan
----

- Size the tree's buffers down to what they drive, within a slew aim below
  sign-off's 150 ps, with the spares placed before stitching so that their
  flops are ordinary sinks and 2.2's 47 spare clock buffers are gone.
- Gate the rarely loaded registers in groups of eight or more, each gate
  enabled by its group's own load condition.
- Size down cells with slack on the routed layout, keeping setup at or above
  +0.038 ns at the slow corner.

Baseline layout
---------------

The baseline is ``make low-power-baseline``: 2.3's sources with 2.1's
settings. Its guides overflowed one Metal3 gcell edge by one track after the
repairs at global route, so its settings let detailed routing start from
them (``route_overflow_limit 1``), and the router left no marker.

=============================  ===============
Figure                         Baseline
=============================  ===============
Setup, slow, func              +0.135 ns
Hold, slow and fast            +0.124, +0.079 ns
Cells, cell area               42,555, 732,778 um2 (64.15%)
Router markers, antennas       0, 0
=============================  ===============
