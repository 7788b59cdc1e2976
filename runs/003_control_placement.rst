Control logic at the south-west corner
======================================

The plan puts the control ring, the registers and the dwell sequencer at the
south-west corner, beside the clock and ring pins. A run at four taps pinned
``u_ring`` and the register file there with a region, and was compared with
the same run left to the placer.

===========================  ================  ==================
Figure                       Placer's choice   Pinned south-west
===========================  ================  ==================
Wire length                  reference         +8.5%
Global-route overflow        359               2,012
Setup after global route     +0.71 ns          +0.13 ns
===========================  ================  ==================

The register file's widest nets are the plan-table access (a 64-bit word each
way) and the event pulses from every unit, and the plan table sits in the
north-east, so a pinned register file pulls about 140 nets across the core.
The ring's own path to its pins is a 4-bit nibble at 50 ns with tens of
nanoseconds of slack. The control logic was therefore left to the placer,
which puts the ring and the register file beside the plan table and the dwell
sequencer beside the input stream. The specification's floorplan table says
so.
