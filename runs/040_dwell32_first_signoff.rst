First sign-off of release 3.0
=============================

3.0's first full pass was built with the flow's stages in
``build/gannet_sfb_dwell32`` at 8 threads, from the committed settings of
``039_dwell32_floorplan``, and judged with ``signoff run
signoff/gannet_sfb_dwell32.toml`` and the project's own checks. A later make
rebuild from the committed files gave the same final DEF
(``derivative/dwell32/release_3.0.sha256``).

Clock tree
----------

The clock stage builds 2.4's tree: the trunk to the middle of the core,
buffers at the west mouth of every stack region, trees below each clock
gate, and leaf drivers sized to 0.12 ns of slew. The strip between the banks
is a region of its own. Five buffers at its west mouth (x 806.3 um,
y 1106.5 um) take its 105 clock pins, and 832 of 840 leaf drivers were sized
down. 2.4 was routed with 0.503 ns of skew at the slow corner, which left
0.097 ns of the 0.6 ns limit for the new branches and the longer trunk.
The project's clock check (``scripts/check_clock.tcl``) over every register
and SRAM clock pin of ``clk``:

=======================================  =================  =================
Figure                                   Slow corner        Fast corner
=======================================  =================  =================
Insertion, placement wires (9_clock_tree)  2.229 ns         0.998 ns
Skew, placement wires                      0.365 ns         0.172 ns
Insertion, routed (13_final)               2.277 ns         1.053 ns
Skew, routed                               0.417 ns         0.246 ns
2.4 routed, insertion and skew             2.137, 0.503 ns  0.982, 0.258 ns
=======================================  =================  =================

The routed skew is 0.09 ns below 2.4's at the slow corner. The strip's own
branch was not timed apart from the rest.

First sign-off and closure
--------------------------

The first sign-off run on the routed layout failed one item::

    FAIL  electrical   18 of 19 items passed, 103 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

Timing-driven global placement had put a buffer on ``ring_rst_n``, and the
repairs at detailed placement left the port driving that buffer and, beside
it, the reset pins of the ring reset synchronizer's two flops. The timing ECO
on the routed database now looks for an input port that drives logic beside
a buffer or inverter and puts a ``buf_2`` between it and all its loads in the
same round as its timing repair. It found ``ring_rst_n`` alone on 3.0, and
no port on the routed 1.0 to 2.4 layouts::

    eco: input ports without a buffer of their own: ring_rst_n
    eco: round 1 repairs 2 scene checks: {slow setup -0.03934332275390624} {all ports 1}
    route: 0 markers left by the router
    eco: round 1, every mode and corner meets setup and hold, and the clock its skew target

The same round closed the only timing miss after detailed routing, 39 ps of
setup at the slow corner. The sizing stage then resized 748 cells and kept
setup at +0.076 ns.

==========================  ==================  ==================  ==========================
Stage                       Setup, func (ns)    Hold (ns)           Note
==========================  ==================  ==================  ==========================
9_clock_tree                +0.222              n/a                 placement wires
10_global_route             +0.164              +0.122, +0.100      11 edges one track over
11_detail_route             -0.039              n/a                 0 violations, 0 markers
12_eco                      +0.076              +0.079, +0.072      port buffer, one round
13_final (flow)             +0.076              +0.111, +0.072      748 cells resized
Sign-off                    +0.077              +0.110, +0.072      30 checks pass
==========================  ==================  ==================  ==========================

On the buffered layout the sign-off run passed 30 checks, and its ``record``
check failed only because ``runs/signoff.csv`` had no 3.0 row. The run with
``--record`` wrote that row and gave::

    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS gannet_sfb_dwell32: 30 passed; not applicable: rebuilt, levels, faults, record

The goals are the locked throughput (one sample per cycle) and latency
(216 against 220 cycles), the power at full load (120.67 mW against
122.39 mW) and the frozen die area, held from below and above.
``make handoff-check-release`` on 3.0's views against that run passed.

Own checks on the final layout: scan shift through all nine chains
(5,927 scan flops, sample chains of 703 and 704, ring chain 302), the
four-state run on the RTL, the floorplan and scan check (start 54.7% with
1,209 spare cells and ties), the routed netlist equivalent to 3.0's RTL, every
one of 3,255 spare pins reachable, the crossing proofs on 3.0's crossing, and
the ring compatibility with 2.4 all pass.

Power
-----

Sign-off's power check at the typical corner, functional mode, each view in
its own output folder:

=============================================  =========  =========
Window                                         2.4        3.0
=============================================  =========  =========
Full load, own workload (goal 122.39 mW)       117.14 mW  120.67 mW
Full load, 2.4's workload                      117.14 mW  118.16 mW
Whole workload run                             23.89 mW   14.01 mW
Idle part, up to the first output sample       6.35 mW    5.19 mW
=============================================  =========  =========

On 2.4's workload, which stays in bank 0, 3.0 draws 1.02 mW more than 2.4:
the larger tree and wire of the larger outline, and bank 1's idle clock. 3.0's
own workload ramps from frame 4 to frame 67 and reads two dwells for each
word group during a ramp, and its window reads bank 1 for about a third of
its length. Its whole run is longer than 2.4's, with 250 to 550 ring packets
loaded before traffic starts, so its whole-run figure is not comparable with
2.4's. The static drop at full load is 0.29% on ``VDD`` and 0.27% on ``VSS``
against 3%, with the chip's TopMetal2 straps taken 10 um wide and 100 um
apart for each net, as for 2.4::

    PASS  power        4 of 4 items passed, 485 s
            note: activity is counted from 388390 to 426746 ns of the run's 428666
    drop/VDD: 0.28942 % (at most 3), 3.47 mV at u_sum.band_q[2][15]$_DFF_P_ (1636.85, 785.748)
    drop/VSS: 0.26992 % (at most 3), 3.24 mV at u_sum.band_i[0][15]$_DFF_P_ (1430.82, 184.917)

Of the 120.67 mW at full load, the SRAMs take 42.48 mW, the registers
45.34 mW, the clock network 14.42 mW and the rest of the logic 18.43 mW
(2.4: 40.8 mW in its SRAMs and 13.7 mW in its clock network).

Mutants and coverage: coverage passes, and sign-off's draw leaves the same
five survivors as on 2.4 (the crossing's sampled request toggle and the first
synchronizer flop inverted, the frame buffer's clock inverted, ``start_take``
stuck at 1 for ``write_dwell``, ``register_step`` stuck at 1 in
``response_valid``), answered for the 2.x products in
``014_surviving_mutants`` and ``029_open_verification_items``. The plan
switch bench that kills ``start_take`` was not run on 3.0's RTL, whose dwell
ports are five bits wide.

Earlier releases
----------------

The flow changes of 3.0 are settings that are off for the earlier releases,
and the ECO's port check finds no port on their routed layouts. With the flow
as committed at 47349ff, ``make -j3 saturated spares gain-clip low-power``
rebuilt 1.0 to 2.4 in the working build folders at five threads, and
``release-checksums``, ``four-taps-checksum``, ``four-taps-156-checksum``,
``spares-checksum``, ``gain-clip-checksum`` and ``low-power-checksum`` all
printed OK. Their sign-off runs were not repeated.
