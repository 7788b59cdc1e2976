Clock tree from the south-west corner
=====================================

The clock stage places five ``sg13g2_buf_16`` trunk buffers, 240 um apart,
on the way from the ``clk`` pin to the middle of the core, hangs every sink of
the port on the last trunk net, and has the tree builder work below it with
clusters of at most eight sinks and a skew bound of 0.25 ns. The first version
named the tap net, the ring clock and the 19 gated clock nets in one call.
``scripts/check_clock.tcl`` failed it::

   clock: earliest 1.263 ns at u_frame_buffer.u_ram.u_macro/A_CLK
   clock: latest 2.840 ns at u_ifft.ifft_sample[17]$_DFF_P_/CLK
   clock: FAIL insertion 2.840 ns at the slow corner, limit 2.700 ns
   clock: FAIL skew      1.577 ns at the slow corner, limit 0.600 ns

Trees built in the same call do not see each other, so the tree below the tap
balanced the clock gates' input pins against the free registers and the SRAMs,
and every gated register came one gate and one whole tree later. The trees
below the 19 clock gates are now built first, and the tree below the tap and
the ring clock's tree in a second call, which counts the gated trees'
insertion delay at the gates. The SRAM clock pins stay on the register tree.

============================  ====================  ====================
Figure (slow corner)          One call              Gated trees first
============================  ====================  ====================
Insertion delay               2.840 ns              1.994 ns
Skew at registers and SRAMs   1.577 ns              0.294 ns
Insertion, skew (fast)        1.505 ns, 0.849 ns    1.069 ns, 0.260 ns
============================  ====================  ====================

A variant that hung each SRAM clock pin one stage higher in the tree, to give
the SRAM inputs some of their 1 ns of hold, added 0.18 ns of skew and saved no
hold cells (599 against 574), and was dropped.

After the tree the SDC is read again with the clocks propagated, and setup and
hold are repaired with a hold margin of 0.1 ns. On placement wires the stage
ends at +0.742 ns of setup at the slow corner and +0.185 and +0.100 ns of hold
at the slow and fast corners, with about 600 hold cells.

The check is measured without the OCV derates, on the sample clock's
register clock pins and the SRAMs' ``A_CLK`` and ``B_CLK``. It was also run
with limits of 0.5 ns and 0.05 ns on the final layout, and failed on all four
figures as it should.
