Response reset ECO
==================

Fault
-----

*Gannet-SFB interface*, Resets, answers a request that a sample reset cuts as
refused, and a request that the rules refuse must be answered refused whatever
the timing of ``rst_n``. The register file cleared ``response_refused``
asynchronously with ``rst_n``, and the ring half reads it without a
synchronizer (``complete_refused = !sample_up_ring || response_refused`` in
the crossing, captured into ``last_refused`` by the ring). The sample side
flips the response toggle one cycle after the response and the ring side
captures the answer about four ring edges later. A reset that fell in between
cleared the refusal while the ring's copy of the sample reset still read 1, so
the request was recorded as done. The sign-off crossing entries took the held
response as stable until the next request, which the reset made false.

The directed bench of ``verification/response_reset`` sends each request that
the rules refuse and drops ``rst_n`` at R0 + *t* after the edge that takes
nibble 20, for *t* from 0 to 500.5 ns in 0.7 ns steps. On the RTL of every
release the next packet read ``1001`` (done) at 143 of the 716 points of each
kind:

===================================================  =========================  ==============================
Request                                              1.0, 1.1, 2.0 (7.2727 ns)  2.1 to 4.0 (6.4 ns)
===================================================  =========================  ==============================
write ``IDENT``, ``STATUS`` or ``READY``, read 0x0C  *t* = 100.1 to 199.5 ns    *t* = 100.1 to 199.5 ns
commit of a dwell with an incomplete mask            *t* = 150.5 to 249.9 ns    100.1 to 244.3 ns, in 17 parts
===================================================  =========================  ==============================

Fix
---

The refusal loses its reset, as the response data already had, so that a
sample reset leaves the answer that the ring reads as it is. The ring already
answers a request that the reset cut as refused through its synchronized copy
of the sample reset. The RTL change is ``eco/response_reset/rtl.patch``, made
over each release's own sources, and every release's layout takes it as a
metal-only change. ``flow/response_eco.tcl`` moves the refusal register's
``RESET_B`` from its reset-tree net to the nearest logic-one net with room
under the fan-out limit of 8 (a design tie, never a spare cluster's), and
reroutes the two nets with the wiring within 40 um held. The timing ECO then
runs with no rounds, so it times the layout and stops on any miss, and the
final stage writes the views. Each start is checked against its release's DEF
checksum before the stage runs.

On 2.4 the first attempt chose a spare cluster's tie and stopped on an
overflow of two tracks that the layout's first global route had left in the
congestion report. The stage now skips the spares' ties and clears the old
markers before its own incremental route.

Results in the working build
----------------------------

The working build started empty at commit d3b4984 and rebuilt all nine
released layouts, each equal to its release's checksum, in 35 minutes. The
ECO then ran on each:

=======  ============  ========  ======================  =====================  =============================
Release  Pin moved to  Distance  Nets, pins and um       Setup, func slow (ns)  Hold, func slow and fast (ns)
=======  ============  ========  ======================  =====================  =============================
1.0      ``net7942``   31.4 um   2 and 5.3, 3 and 48.4   +0.512, as released    +0.195, +0.083, as released
1.1      ``net7942``   31.4 um   8 and 576, 3 and 48.4   +0.503, as released    +0.200 (0.201), +0.082
2.0      ``net8982``   122.2 um  6 and 349, 3 and 141.5  +0.520, as released    +0.098, +0.071, as released
2.1      ``net9073``   95.7 um   2 and 3.3, 3 and 120.4  +0.037, as released    +0.132, +0.087, as released
2.2      ``net9073``   95.7 um   2 and 3.3, 3 and 120.4  +0.046, as released    +0.142, +0.086, as released
2.3      ``net9073``   95.7 um   2 and 3.3, 3 and 120.4  +0.041, as released    +0.142, +0.086, as released
2.4      ``net9051``   87.2 um   6 and 205, 3 and 111.0  +0.117 (0.110)         +0.199, +0.097, as released
3.0      ``net9805``   151.9 um  6 and 155, 3 and 511.4  +0.076, as released    +0.111, +0.072, as released
4.0      ``net11537``  130.7 um  1 and 0, 3 and 151.8    +0.058, as released    +0.172, +0.062, as released
=======  ============  ========  ======================  =====================  =============================

These are the flow's final-stage figures. Every stage left no router marker,
no antenna, no overflow and no cell added, removed, moved or resized, and the
router moved no other net. The first net of each pair is the reset net that
lost the pin, the second the logic-one net that took it, and a figure in
parentheses is the released layout's. The ECO's 1.0 sign-off in the working
build passed every check but ``record`` (excepted endpoints 2418 against the
recorded 2420, since the refusal register's reset pin is no longer timed), own
checks included.

Sign-off in the working build
-----------------------------

The working build's sign-off runs of 1.0, 2.0, 2.1 and 2.4 passed every check
but ``record`` (excepted endpoints two fewer than recorded, since the refusal
register's reset pin is no longer timed) and, on 2.0 and 2.1, ``equiv``. Its
reference was then the patched RTL's own synthesis, which maps the twiddle
multipliers afresh, and 50 registers of ``u_ifft.u_twiddle64`` were still
undecided after about 2,000 s::

    ERROR equiv        5 of 6 items passed, 2010 s
            error registers: 50 of 5427 registers' next states are undecided: u_ifft.u_twiddle64.product_ac[10], ...

The reference is now the release's synthesized netlist with the refusal
register's reset tied high, the ECO's one change (``eco/response_reset/
reference.py``), and the ``rtl`` check compares the layout with the patched
RTL. 2.0's equivalence then passed in 26 s. Against the release's netlist as
it was, it fails on exactly that register, as it must::

    FAIL  equiv        4 of 6 items passed, 74 s
            fail registers: 1 of 5427 registers' next states differ from the synthesised netlist: u_registers.response_refused
            fail resets: 1 of 5427 registers' resets and sets differ from the synthesised netlist: u_registers.response_refused

2.4's lockstep runs compare its gated units with 2.3's, and with 2.3's units as
released ``sfb_registers`` and the top mismatched on all three seeds. They now
take 2.3's units with the same ECO, pass, and still catch the plan-table fault
on 3 of 3 seeds. The runs of 1.1, 2.2, 2.3, 3.0 and 4.0 were stopped before
their verdicts, and the release run signs them off.

Left open
---------

In 4.0 the reset buffer whose net lost the pin now drives nothing, and it
stays in place, as a metal-only change must leave it. In 3.0 the logic-one
net that took the pin runs 511 um, since its tie sits far from its first load.
The refusal register keeps its synthesized name, whose suffix still shows a
reset. The equivalence and RTL checks match registers by function, and the
frozen check needs the name unchanged.
