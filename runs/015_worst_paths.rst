Worst paths of the signed-off layout
====================================

These are the ten worst setup paths of the functional mode at the slow corner
and the ten worst hold paths at the fast corner, one path to an endpoint, on
the routed layout of ``016_clock_skew``. They were read in the flow's timer on
the final stage's corner SPEFs, whose worst slacks equal sign-off's
(``013_extraction``).

Setup, ``func``, slow corner
----------------------------

====  ========  ========================================  ========================================  ==============  ==============================================
Rank  Slack     Start                                     End                                       Class           What limits it
====  ========  ========================================  ========================================  ==============  ==============================================
1     +0.512    ``g_line[3].u_delay_line.capture[6]``     ``g_line[3].u_tap.full_q[28]``            tap multiplier  27 cells of the 16 x 14 bit product and its
                                                                                                                    rounding, 0.81 ns of it in the capture
                                                                                                                    register's fan-out
2     +0.539    ``g_line[3].u_delay_line.capture[6]``     ``g_line[3].u_tap.full_q[26]``            tap multiplier  as rank 1
3     +0.567    ``g_line[3].u_delay_line.capture[6]``     ``g_line[3].u_tap.full_q[29]``            tap multiplier  as rank 1
4     +0.589    ``g_line[3].u_delay_line.capture[6]``     ``g_line[3].u_tap.full_q[24]``            tap multiplier  as rank 1
5     +0.607    ``g_line[3].u_delay_line.capture[20]``    ``g_line[3].u_tap.full_i[28]``            tap multiplier  as rank 1, 1.09 ns in the capture register
6     +0.607    ``g_line[3].u_delay_line.capture[6]``     ``g_line[3].u_tap.full_q[27]``            tap multiplier  as rank 1
7     +0.614    ``g_line[1].u_delay_line.capture[20]``    ``g_line[1].u_tap.full_i[29]``            tap multiplier  28 cells, 0.84 ns in the capture register
8     +0.655    ``g_line[3].u_delay_line.capture[20]``    ``g_line[3].u_tap.full_i[29]``            tap multiplier  as rank 5
9     +0.660    ``g_line[1].u_delay_line.capture[20]``    ``g_line[1].u_tap.full_i[25]``            tap multiplier  as rank 7
10    +0.672    ``g_line[1].u_delay_line.capture[20]``    ``g_line[1].u_tap.full_i[27]``            tap multiplier  as rank 7
====  ========  ========================================  ========================================  ==============  ==============================================

Every one of the ten is the first half of a tap's multiply: the delay line's
capture register, placed at the SRAM's pins, feeds the partial products of
the product's top bits. The capture register is a 1x scan flip-flop that
drives its whole fan-out across the tap band (0.81 to 1.09 ns from its clock
pin). The coefficient broadcast and the SRAM reads, the limits of the earlier
layouts, are no longer among the ten worst.

Hold, fast corner
-----------------

====  ========  ===========================================  ============================================  ==============  ===============================================
Rank  Slack     Start                                        End                                           Class           What limits it
====  ========  ===========================================  ============================================  ==============  ===============================================
1     +0.083    ``u_ifft.u_first16...delay_line[2][7]``      ``scan_out[0]``                               port            output hold against a 0 ns budget, the chain's
                                                                                                                           last flip-flop and two buffers
2     +0.083    ``u_stream_in.write_data[14]``               frame-buffer SRAM ``A_DIN[14]``               SRAM write      the macro's hold time, padded by delay cells
3     +0.086    ``u_gain.d_start``                           ``u_stream_in.candidate_position[5]``         scan path       a neighbour's ``Q`` straight into ``SCD``
4     +0.088    ``u_plan_table.word[29]``                    plan-table SRAM ``A_DIN[29]``                 SRAM write      as rank 2
5     +0.088    ``u_stream_in.write_data[1]``                frame-buffer SRAM ``A_DIN[1]``                SRAM write      as rank 2
6     +0.091    ``u_stream_in.write_data[0]``                frame-buffer SRAM ``A_DIN[0]``                SRAM write      as rank 2
7     +0.092    ``u_stream_in.write_data[3]``                frame-buffer SRAM ``A_DIN[3]``                SRAM write      as rank 2
8     +0.094    ``u_gain.e_start``                           ``u_registers.event_bits[3]``                 scan path       as rank 3
9     +0.094    ``u_stream_in.write_data[2]``                frame-buffer SRAM ``A_DIN[2]``                SRAM write      as rank 2
10    +0.094    ``u_stream_in.write_subchannel[4]``          frame-buffer SRAM ``A_DIN[4]``                SRAM write      as rank 2
====  ========  ===========================================  ============================================  ==============  ===============================================

Hold is set by the repairs' margins (0.1 ns after the tree, 30 ps in the
ECO), at the SRAMs' data inputs, whose Liberty asks about 1 ns of hold, at
the scan inputs, where the chain joins neighbouring flip-flops with no logic,
and at the scan outputs.

None of the classes advance-enable fan-out, broadcast rotation index, FFT or
sum tree reaches the ten worst at either check.

Next improvement
----------------

The next gain in setup is in the taps. A 2x capture register, or a buffer
tree behind it, would take 0.3 to 0.5 ns off the delay-line capture
register's fan-out into the multiplier. That is a change of the flow's repair
(the registers at the SRAM pins are placed by script and repair leaves them
at 1x), not of the RTL.
