Test cases at the clock ratio of 156.25 MHz
===========================================

Release 2.1 is the 2.0 product with ``clk`` at 6.4 ns and ``ring_clk`` still at 50 ns. The bench takes
``+period_ns=6.4``, but the cases of 1.0, 1.1 and 2.0 were generated for 6.875 ``clk`` cycles per ``ring_clk``
cycle, and at 6.4 ns (7.8125 cycles) one of the twelve runs fails on correct RTL. This run confirms the cause,
gives the case generator the ratio as an option, and measures over which ``clk`` periods each set of cases holds.
The RTL and the bench were not changed.

Every simulation below is the bench in Verilator, built with the options of ``tb/run_bench.sh`` into
``build/cases_ratio/``, one build for each of the 1.0, 1.1 and 2.0 RTL, and run four at a time with the plusargs of
the product's ``design.json`` plus ``+cases=`` and ``+period_ns=``. The 1.1, 2.0 and 2.1 sources were made there
by hand with the recipe of ``eco/saturated/saturated.mk``, ``derivative/four_taps/four_taps.mk`` and
``derivative/four_taps_156/four_taps_156.mk``: copy ``rtl model tb tests``, apply the patches in the order of
the make files, run ``model/tables.py``, then ``model/make_cases.py`` (2.1: ``--sample-period-ns 6.4``) and the
same with ``--check``.

Cause
-----

With the 1.0 RTL and cases, the bench passes all twelve runs at 6.75 ns and above and fails ``reset_sample`` at
6.72 ns and below. At 6.4 ns::

   [bench] case reset_sample: 5712 words in, 5242 samples out, 67 events, switch at sample 5008
   ERROR at 80903.1 ns: ring packet 62 (event 62, command 5, address 01) nibble 2 is b, expected 9 mask b
   ERROR at 81638.4 ns: sample 5008 is 00000000, expected ffff0002
   BENCH FAIL ring packet 62 (event 62, command 5, address 01) nibble 2 is b, expected 9 mask b (8 errors)

Nibble 2 of a response is the status of the request before it, so the refused bit reports packet 61, the last
plan write of dwell 1 (address 0x1F). In this case dwell 1 is written again after the ``rst_n`` pulse, 17 ring
packets queued behind 10 others, and the strobe before frame 82 (marker at word 5264) switches into it. A top
module around the unchanged bench traced the plan table's executed requests and the sequencer's unready-switch
event by hierarchical reference::

   7.2727 ns  cycle 11319 word 4916 ring 1646 plan command 5 address 01 busy 0 mask_full 1 refused 0
   6.4 ns     cycle 12541 word 5266 unready switch
   6.4 ns     cycle 12588 word 5313 ring 1611 plan command 3 address 1f busy 1 mask_full 0 refused 1

At 7.2727 ns the commit of dwell 1 executes at word 4916, 348 words before the marker. At 6.4 ns the ring needs
13.6% more ``clk`` cycles for the same traffic, so the switch comes first. Dwell 1 is then in progress with 15
of its 16 words written and not ready, so the switch mutes it and counts ``UNREADY_SWITCH``. Its last write is
refused because the dwell is busy, and the outputs from sample 5008 are zero. That is the specified behaviour
(*Gannet-SFB interface*, Dwell switching and Plan table), and the model predicts the same order. The generator's
own bound on the commit's last nibble leads the marker by 360 words at 6.875 cycles per ``ring_clk`` cycle and
trails it by 225 words at 7.8125. With the 2.1 cases at 6.4 ns the commit executes at word 5508, which puts the
old marker 244 words before it. The fault is in the placement of the case, not in the RTL.

Generating the cases at 7.8125 cycles before any fix showed two more cases tied to the old ratio. ``errors``
stopped (``output depends on ring timing (variant 1, segment 0, sample 1360)``), because the first parity-inject
write could land after a delay line's fill had started. ``saturated`` stopped at segment 1, sample 8, because
dwell 0's rewrite after ``rst_n`` could land after the next marker. The bench list runs ``saturated`` with
``+seed=4``, whose input stalls give the ring more time, so it passes at 6.4 ns with the 2.0 cases. Without stalls
(``+seed=0``) the same case fails from 6.45 ns down on 2.0 (``sample 2840 is 00000000, expected ffbe0000``) and
at 6.4 ns on 1.1.

Fix
---

``model/make_cases.py`` takes ``--sample-period-ns`` (default 7.2727). A case can name packets that must act
before a given frame marker (``before_frame``). Before the model runs, the generator places the packets again
with ``ring_clk`` 5% slower and stops if one of them can act at or after its marker. ``reset_sample`` switches at
frame 72 after the reset, or at the first later frame at which its rewrite passes that check, and keeps six frames
after the switch. ``saturated`` (in ``eco/saturated/model.patch``) takes 4200 filler words after the reset, or
more in steps of 64 words. In ``errors`` each parity write is placed by the arrival of its last nibble,
round(21 x ratio) cycles after the trigger: the set arrives 86 words before the line's fill and the clear 27
words after it. At the default ratio every trigger is the same as before.

At 7.2727 ns ``make_cases.py --check`` passes on the committed 1.0 cases and, in the patched copies, on the 1.1
cases of ``eco/saturated/bench.patch``. The 2.0 cases generated again are byte for byte those that the old
generator gave, which were those of ``build/gannet_sfb_four_taps/source``, so no committed case changed and
``make cases`` was not needed. The make_cases.py hunks of ``eco/saturated/model.patch`` and
``derivative/four_taps/model.patch`` were generated again against the new base, and all five patches apply with no
offset or fuzz. The four-tap hunk keeps its two changed lines. The saturated hunk keeps its content and adds the
loop over the filler length.

At 6.4 ns the 2.1 generator prints::

   make_cases: clk period 6.4 ns, 7.8125 clk cycles per ring_clk cycle
   make_cases: reset_sample
     6288 words, 5818 samples, 67 events, first switch at 5584, about 13716 cycles
   make_cases: saturated
     10676 words, 5690 samples, 57 events, first switch at none, about 16760 cycles
   make_cases: PASS

Against the 2.0 cases only ``errors`` (events), ``reset_sample``, ``saturated`` and the README differ. In the
2.1 ``reset_sample`` the switch is at the marker of frame 91 (word 5840), 332 words after the commit.

Results
-------

Each entry gives the runs that passed out of the product's twelve, ``ring_clk`` at 50 ns. The 1.0 cases run on
the 1.0 RTL, the 1.1 cases on the 1.1 RTL, and the 2.0 and 2.1 cases on the 2.0 RTL (2.1 has no RTL patch yet).

==========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
clk (ns)    5.6     5.8     6.0     6.4     6.72    6.75    7.0     7.2727  7.8     8.0     9.0     9.5     10.0
==========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
1.0 cases   10      11      11      11      11      12      12      12      12      12      12      11      11
1.1 cases   10      11      11      11      11      12      12      12      12      12      12      11      11
2.0 cases   10      11      11      11      11      12      12      12      12      12      12      11      11
2.1 cases   10      11      12      12      12      12      12      12      12      11      11      11      11
==========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

The failing runs are ``reset_sample`` at the short end (with ``reset_ring`` at 5.6 ns, and ``errors`` at 5.4 ns
for the 1.x and 2.0 cases) and ``errors`` at the long end. The sweep also ran 5.4, 6.2, 6.5, 6.6, 6.7, 6.8,
7.6, 8.2 and 8.5 ns, and every result fits the ranges above. The 2.1 cases therefore pass at both 6.4 and 7.2727 ns, and the 1.x and 2.0 cases only at 7.2727 ns.
``saturated`` without stalls passes with the 2.1 cases at 6.4 ns (``+seed=0``, ``1`` and ``4``) and at 7.2727 ns.

The twelve runs of 2.1 at 6.4 ns all end with ``BENCH PASS``, with every sample compared except in the two
cases with an ``rst_n`` pulse, which stop comparing at the reset, as in 2.0::

   workload        compared 2410 samples of 2410, 38 frames latency-checked   switch 640, latency 216
   reset_sample    compared 5809 samples of 5818, 92 frames latency-checked   switch 5584, latency 216
   saturated       compared 5679 samples of 5690 (+seed=4)

Ring clock off 50 ns
--------------------

The bench has no plusarg for the ring period. A top module in the build folder instantiates
``gannet_sfb_tb`` unchanged and, at time 0, sets the bench's own ``ring_period`` variable from
``+ring_period_ns``::

   gannet_sfb_tb tb ();
   initial if ($value$plusargs("ring_period_ns=%f", period)) tb.ring_period = period;

The bench's clock loop reads ``ring_period`` for every half period after its 3.101 ns start, so this is a true
change of the ring clock's period, not a scaling of ``clk``. The bench's own line and a count of 1000
``ring_clk`` edges both show it::

   [bench] case reset_sample seed 0, clk period 7.2727 ns, ring_clk period 51.5 ns
   [wrapper] ring_clk measured 51.5000 ns over 1000 cycles, clk 7.2727 ns

==============  =======  =======  =======  =======  =======  =======  =======  =======
ring_clk (ns)   45.0     47.0     48.5     50.0     51.5     53.0     54.0     55.0
==============  =======  =======  =======  =======  =======  =======  =======  =======
2.0 at 7.2727   12       12       12       12       12       12       11       11
2.1 at 6.4      12       12       12       12       12       12       11       11
==============  =======  =======  =======  =======  =======  =======  =======  =======

The 2.0 cases pass with the ring 3% fast and 3% slow, and fail ``reset_sample`` at 54 ns, the same ratio
(about 7.43 cycles) at which they fail with ``clk`` at 6.72 ns. The ring period moves the start of traffic
(``reset_sample`` starts at cycle 5744, 5922 and 6099 for 48.5, 50 and 51.5 ns), so the runs were not the same
run three times. The 2.1 cases at 6.4 ns also fail ``reset_sample`` at 54 ns, 8% slow: the 5% check holds with
some margin, but not beyond that.

Checks seen to fail
-------------------

The order check was run on the old placement at 7.8125 cycles, in a scratch copy whose ``reset_sample`` keeps
the switch at frame 72::

   make_cases: reset_sample: packet 60 must act before the marker at word 5264, but with ring_clk 1.05 times
   slower it may act after word 5397
   make_cases: FAIL

At the default ratio the same copy passes. The same check on ``saturated`` with its 4200 filler words at
7.8125 cycles names its last two packets after the reset, the write of word 15 and the commit of dwell 0. ``--sample-period-ns 6.4 --check`` on the 2.1 cases with one word of
``reset_sample/out.hex`` changed reports ``reset_sample/out.hex differs from the generator's output`` and FAIL.
``--check`` at the default period on the 2.1 cases lists nine files, the README among them, and FAIL.

Not run
-------

``make four-taps-156-source`` was not run, because its folder was in use by a layout run. Its recipe was run by
hand as above, and ``derivative/four_taps_156/design.json`` still points at that folder. The sign-off bench check
of 2.1, its coverage and mutants, gate-level runs and the four-state run with the 2.1 cases were not run. The
runs did not use ``tb/run_bench.sh`` or ``build/bench``, and ``make_cases.py --check`` ran in copies, not in the
working tree. The order check covers only the packets that a case names. The commit of dwell 1 in ``ring`` must
land after a switch, and the parity writes of ``errors`` must land between fills. Those orders rest on the
generator's bounds and on the sweep above. The bound on each clear in ``errors`` leaves only about 8 words after
the fill, and with a relatively faster ring the clear lands inside it, which sets the long end of each range.
The twelve runs of 2.1 run ``saturated`` only with stalls (``+seed=4``), which hid its fault on the 2.0 cases.

Later commit
------------

The wrapper top is now committed as ``verification/ring_period_top.sv``, with
``verification/ring_period.sh``, which builds the bench of a ``design.json``
under it and runs all of its runs at each ring period given, failing unless
every run passes and the bench's own line reports that period. ``make
verify-ring-period`` runs the 2.0 and the 2.1 runs at 48.5 and 51.5 ns, and all
48 passed in the working tree. At 54 ns the 2.1 runs fail ``reset_sample``, as
above.
