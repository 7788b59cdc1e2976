Worst paths of the signed-off layout
====================================

These are the ten worst setup paths of the functional mode at the slow corner
and the ten worst hold paths at the fast corner, one path to an endpoint, on
the routed layout of ``012_two_mode_repair``. They were read in the flow's
timer on the final stage's corner SPEFs, whose worst slacks equal sign-off's
(``013_extraction``).

Setup, ``func``, slow corner
----------------------------

====  ========  ===================================  ==========================================  ==========================  ===============================================
Rank  Slack     Start                                End                                         Class                       What limits it
====  ========  ===================================  ==========================================  ==========================  ===============================================
1     +0.660    ``u_filter_control.tap_branch[4]``   ``g_line[2].u_tap.coefficient_held[2]``     broadcast rotation index    one ``o21ai_1`` drives 142 fF across the die,
                                                                                                                             1.74 ns of the path
2     +0.719    ``u_filter_control.tap_branch[1]``   ``g_line[2].u_tap.coefficient_held[4]``     broadcast rotation index    one ``o21ai_1`` drives 150 fF, 1.82 ns
3     +0.741    ``g_line[2]`` delay-line SRAM        ``g_line[2].u_delay_line.capture[28]``      SRAM read                   5.49 ns clock to ``A_DOUT``, then a ``buf_1``
4     +0.759    ``g_line[2]`` delay-line SRAM        ``g_line[2].u_delay_line.capture[27]``      SRAM read                   as rank 3
5     +0.759    ``g_line[2]`` delay-line SRAM        ``g_line[2].u_delay_line.capture[31]``      SRAM read                   as rank 3
6     +0.764    ``g_line[2]`` delay-line SRAM        ``g_line[2].u_delay_line.capture[25]``      SRAM read                   as rank 3
7     +0.768    ``g_line[2]`` delay-line SRAM        ``g_line[2].u_delay_line.capture[20]``      SRAM read                   as rank 3
8     +0.769    ``g_line[2]`` delay-line SRAM        ``g_line[2].u_delay_line.capture[21]``      SRAM read                   as rank 3
9     +0.773    ``g_line[2]`` delay-line SRAM        ``g_line[2].u_delay_line.capture[22]``      SRAM read                   as rank 3
10    +0.773    ``g_line[2]`` delay-line SRAM        ``g_line[2].u_delay_line.capture[17]``      SRAM read                   as rank 3
====  ========  ===================================  ==========================================  ==========================  ===============================================

The two worst paths carry the prototype coefficient that the filter control
selects by the rotated branch index, through ten levels of logic, to the
coefficient register of tap 2. Their last gate is a 1x ``o21ai`` that repair
left to drive the whole wire, because the path met its target. The SRAM reads
are bound by the macro's access time (5.49 ns of the 7.27 ns period at the
slow corner, with the late derate). The capture registers sit at the pins, as
the specification plans, but repair put a ``buf_1`` in front of each for the
macro pin's capacitance limit.

Hold, fast corner
-----------------

====  ========  ========================================  ========================================  ====================  ==================================================
Rank  Slack     Start                                     End                                       Class                 What limits it
====  ========  ========================================  ========================================  ====================  ==================================================
1     +0.084    ``u_plan_table.word[28]``                 plan-table SRAM ``A_DIN[28]``             SRAM write            the macro's hold time, padded by two delay cells
2     +0.086    ``g_line[2].u_delay_line.address[1]``     ``g_line[1].u_delay_line.write_word[29]``  scan path (``SCD``)   a neighbour's ``Q`` straight into the scan input
3     +0.089    ``g_line[3].u_tap.full_q[29]``            ``g_line[2].u_tap.product_i[13]``         scan path (``SCD``)   as rank 2
4     +0.091    ``u_stream_in.head[14]``                  ``u_stream_in.write_data[8]``             scan path (``SCD``)   as rank 2
5     +0.092    ``u_plan_table.word[34]``                 plan-table SRAM ``A_DIN[34]``             SRAM write            as rank 1
6     +0.092    ``u_ring.last_data[24]``                  ``u_ring.inject[56]``                     scan path (``SCD``)   as rank 2, on ``ring_clk``
7     +0.092    ``u_plan_table.word[30]``                 plan-table SRAM ``A_DIN[30]``             SRAM write            as rank 1
8     +0.092    ``u_frame_buffer.sample[2]``              ``u_stream_in.write_data[1]``             scan path (``SCD``)   as rank 2
9     +0.093    ``u_plan_table.word[46]``                 plan-table SRAM ``A_DIN[46]``             SRAM write            as rank 1
10    +0.093    ``u_plan_table.word[53]``                 plan-table SRAM ``A_DIN[53]``             SRAM write            as rank 1
====  ========  ========================================  ========================================  ====================  ==================================================

Hold is set by the repair's margin (0.1 ns after the tree, 0.03 ns in the ECO)
at the plan table's data inputs, whose Liberty asks about 1 ns of hold, and at
the scan inputs, where the chain joins neighbouring flops with no logic.

None of the classes advance-enable fan-out, FFT, sum tree or stream port
reaches the ten worst at either check. The worst port path is the input
``in_valid`` to the advance register at 2.69 ns of setup slack at the fast
corner and 2.18 ns of output setup slack at ``in_ready`` at the slow corner.

Next improvement
----------------

The next gain in setup is on the coefficient broadcast. Sizing or buffering
the last gate of the two coefficient paths to tap 2 would take about 1 ns off
them, after which the SRAM reads bind at about +0.74 ns. Beyond that, the
``buf_1`` in front of each delay-line capture register is the only cell
between the macro and its register (0.12 ns on rank 3), and a capture
register that stays within the pin's capacitance limit without it would save
that. Hold has margin that is set by repair, not by the layout.
