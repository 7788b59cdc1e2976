Open verification items of release 2.0
======================================

Run 022 left two items open. One was the seed-3 survivor in the plan table's ``ready_next``, which the top-level
bench cannot reach. The other was the seed-2 pair of ``busy`` mutants in the ring crossing, whose equivalence was
argued from interface timing but never proved. Both units are the same in all three products (1.0, 1.1 and 2.0),
because neither release patch touches ``sfb_plan_table.sv``, ``sfb_dwell_sequencer.sv``, ``sfb_stream_in.sv``,
``sfb_ring_crossing.sv``, ``sfb_sync.sv`` or ``sfb_reset_sync.sv``. The design was not changed, and ``tb/`` was
not touched.

Plan write on the switch edge
-----------------------------

The mutant sits in ``sfb_plan_table`` and not in the register unit. It is Yosys's ``$not`` of the write clear
(``ready_next[dwell] = 1'b0``) with pin A bit 6 stuck at 1, so every accepted plan write (``write_go``) also clears
``ready_next[6]``. Only the dwell sequencer reads ``ready_next``, at the acceptance of a flagged marker. *Gannet-SFB
interface* fixes the outcome (sections "Plan table" and "Dwell switching"): the check is made in the cycle of the
write, a plan request in the same cycle as a switch acts first, and a switch into a dwell that is not ready is
muted and counted in ``UNREADY_SWITCH``.

The new bench ``verification/plan_switch_tb.sv`` wires ``sfb_stream_in``, ``sfb_advance``,
``sfb_dwell_sequencer`` and ``sfb_plan_table`` as ``gannet_sfb`` does, with the output stream always ready and
``last_dwell`` at 15. It sends real switch-stream frames, raises the strobe before each flagged marker, and puts
plan requests on the plan port one at a time, as the register unit does. Every dwell is written and committed
before the first marker. Each round then switches into the next dwell *d*, with one request placed from two cycles
before to two cycles after the edge that accepts the flagged marker. The bench measures the distance from the
request's edge (the edge that loads ``plan_done``) to the switch edge, and checks the refusal, the
``REFUSED_WRITE`` and ``UNREADY_SWITCH`` events, the frame record that reaches the write register
(``write_dwell``, ``write_mute``) and the ready bits against a reference of the interface's rules.

===========================  ========================  ===============================================
Request in the round         Request edge              Outcome the bench expects
===========================  ========================  ===============================================
write to dwell *d* + 8       any                       accepted, new dwell *d* not muted, no event
write to the new dwell *d*   on or before the switch   accepted, *d* muted, ``UNREADY_SWITCH`` counted
write to the new dwell *d*   after the switch          refused, ``REFUSED_WRITE`` counted, not muted
commit of the new dwell *d*  on or before the switch   accepted, *d* not muted
commit of the new dwell *d*  after the switch          refused, *d* muted, ``UNREADY_SWITCH`` counted
===========================  ========================  ===============================================

Each of the three kinds runs at each of the five offsets for all 16 dwells (240 switches), and then twice more
with pipeline reads in random even cycles, which delay a ring request by one cycle (96 switches). The bench fails
unless every kind met every dwell on the switch edge itself. The mutant is applied as
``verification/mutants/ready_next_bit_6.patch`` to a scratch copy of each release's RTL. The patch adds the
extra clear inside the ``write_go`` branch, which is the behaviour of the sign-off's netlist mutant. It is not the
sign-off's own mutated netlist.

Commands::

   verification/check_units.sh build/verify_units/units
   UNIT_BENCHES=plan_switch tools/unit_bench.sh build/verify_units/units/source_1.0/rtl build/verify_units/seed_2 2
   tools/unit_bench.sh build/verify_units/units/source_1.1/rtl build/verify_units/unit_all_1.1

``check_units.sh`` copies ``rtl/`` and applies the release patches (none for 1.0, ``eco/saturated/rtl.patch``
for 1.1, and ``derivative/four_taps/rtl.patch`` after it for 2.0), then runs the bench on the release and on its
mutant. The 1.1 copy matched ``build/gannet_sfb_saturated/source/rtl`` file for file. The 2.0 copy differs from
``build/gannet_sfb_four_taps/source/rtl`` only in ``sfb_prototype_rom.sv``, which the derivative's make rule
generates and which the bench does not read.

=======  ==========================================  ======================================================
Release  Bench on the release                        Bench on the mutant
=======  ==========================================  ======================================================
1.0      BENCH PASS, 336 switches, 48 of 48 pairs    BENCH FAIL, 6 errors
1.1      BENCH PASS, 336 switches, 48 of 48 pairs    BENCH FAIL, 6 errors
2.0      BENCH PASS, 336 switches, 48 of 48 pairs    BENCH FAIL, 6 errors
=======  ==========================================  ======================================================

The first errors of the mutant runs are the same on all three releases::

   ERROR at cycle 10557: switch into dwell 6, write to another dwell, offset 0, request 0 cycles from the switch:
     1 unready-switch events, expected 0
   ERROR at cycle 10557: switch into dwell 6, write to another dwell, offset 0, request 0 cycles from the switch:
     frame record dwell 6 mute 1, expected dwell 6 mute 0

The other four errors are the same case in the runs with pipeline reads. Seeds 2 and 3 gave the same pass and the
same first error. The bench takes under a second for 86,845 cycles. With all four unit benches, the 1.1 copy gave
``unit_bench: PASS``.

Busy in the ring crossing
-------------------------

Both mutants (``busy`` read as 0, and ``busy <= 1'b1`` loading 0) remove the only thing that ``busy`` does, which
is to hold back ``request_valid``. The proof model ``verification/crossing_busy_miter.sv`` drives the crossing
through the two ``sfb_reset_sync`` instances of ``gannet_sfb`` in functional mode, and runs in
``verification/crossing_busy.sby`` (multiclock, ``abc pdr`` for proofs, ``smtbmc yices`` for bounded searches).
Two checks are made:

- Miter: the original crossing and the mutant, with the RTL synchronizers, take the same inputs, and
  ``request_valid``, ``sample_ready``, ``outstanding`` and ``complete`` must be equal in every step, with
  ``complete_refused`` equal where ``complete`` is high and the command and address where ``request_valid`` is
  high.
- Overlap: the mutant alone, with synchronizers whose first stage may take a changed input one edge late (as
  after metastability, ``verification/sync_uncertain.sv``), must never raise ``request_valid`` while the executor
  still works on the last request. The original's ``busy`` is set and cleared exactly as the executor's pending
  request is, so the original and the mutant then pass on the same requests.

The data fields are not compared, since no path leads from ``busy`` to them.

======================================  ===================================================================
Assumption                              Where it comes from
======================================  ===================================================================
Each ring_clk half period is at least   Clocks of 20 MHz and 137.5 MHz (*Gannet-SFB interface*, "Ports"),
six clk half periods, with no upper     so a ring_clk period is at least 6 and in fact 6.875 clk periods.
bound and with any phase                Time is modelled in clk half periods.
Both port resets low at power-up, and   "Resets": hold each reset low for at least four ring_clk cycles.
each held low over four ring_clk        The model counts the rising edge at the assertion, so it allows
rising edges                            slightly less than four full cycles.
The ring issues only out of reset,      "Control ring": a command is issued unless a request is still
with ``sample_ready`` high and nothing  outstanding or the sample domain is in reset (``sfb_ring``:
outstanding                             ``issue = request_end && to_sample``)
The executor answers each request       Run 022: 2 cycles for a register request, at most 7 for a plan
once, 1 to 8 clk cycles after           request. ``rst_n`` drops a pending request, and no response
``request_valid``                       comes without one.
``test_mode`` low                       Functional mode. The ``direct`` tasks take both resets straight from
                                        the ports, as test mode does.
======================================  ===================================================================

Command::

   verification/run_proofs.sh build/verify_units/proofs

The runner makes both mutants from a scratch copy of ``rtl/sfb_ring_crossing.sv``
(``verification/mutants/busy_stuck_0.patch``, ``busy_set_0.patch``) and fails if a release patch touches one of
the three crossing sources. It runs 15 tasks, four at a time with 1,200 s each, and exits nonzero unless every task
reaches its expected verdict. A time-out or a crash leaves no status and counts as undecided. This happened once
while the bad inputs were being set up: an ``abc pdr`` search for the slow-executor counterexample in the miter
reached the limit, and the runner ended with ``UNDECIDED 1201`` and ``run_proofs: FAIL``. That search is now a
bounded one on the overlap check. The table is ``build/verify_units/proofs/summary.txt`` of the final run
(5 min 13 s in all).

========================================  ========  =======  ====  ===============================================
Task                                      Expected  Verdict  s     Change from the assumptions above
========================================  ========  =======  ====  ===============================================
``miter_busy_stuck_0``                    PASS      PASS     91
``miter_busy_set_0``                      PASS      PASS     63
``miter_busy_stuck_0_any_reset``          PASS      PASS     44    resets of any length after power-up
``miter_busy_stuck_0_direct_held``        PASS      PASS     133   resets straight from the ports
``miter_busy_stuck_0_direct_reset``       FAIL      FAIL     77    straight from the ports, any length
``overlap_busy_stuck_0``                  PASS      PASS     6
``overlap_busy_set_0``                    PASS      PASS     6
``overlap_busy_stuck_0_any_reset``        PASS      PASS     6     resets of any length after power-up
``overlap_busy_stuck_0_direct_held``      PASS      PASS     6     resets straight from the ports
``overlap_busy_stuck_0_direct_reset``     FAIL      FAIL     27    straight from the ports, any length
``overlap_busy_stuck_0_slow_executor``    FAIL      FAIL     45    executor up to 63 cycles
``overlap_busy_stuck_0_executor_10``      PASS      PASS     5     executor up to 10 cycles
``overlap_busy_stuck_0_executor_12``      FAIL      FAIL     102   executor up to 12 cycles
``overlap_busy_stuck_0_packets``          PASS      PASS     192   executor up to 40 cycles, requests at least
                                                                   21 ring_clk cycles apart (one packet)
``overlap_busy_stuck_0_packets_slow``     FAIL      FAIL     15    the same with the executor up to 63 cycles
========================================  ========  =======  ====  ===============================================

The miter proof that run 022 stopped after 20 minutes now ends in about 90 s. This model has no data
comparison, places ``clk`` on every step as a register of the global clock, and leaves out the ring's packet
counters except in the ``packets`` tasks. Which of these made the difference was not tested.

Seen failing
------------

The direct reset with no hold fails in both checks at step 97. The counterexample is the one that run 022
described. The ring issues, and a ring reset pulse that falls between two clk edges returns ``request_toggle`` to
0 without ``ring_up_sample`` ever going low. The sample side takes the issued toggle as a request, and then the
reset's toggle change as a second one. The mutant passes the second one on while the executor is still busy,
where the original holds it. With the reset synchronizer in the path the same pulse lasts at least until the
second ring_clk edge after its release, the sample side sees it, and the proof holds for any reset length.

The executor bound is where the argument is thin. Without packet spacing the overlap check holds for an executor
of up to 10 cycles and fails at 12. Its counterexample (step 221, and step 171 in a trial with a bound of 32) needs a
sample reset of the minimum length that starts on a ring_clk edge, a late capture in the ring side's reset
synchronizer, and a ring request issued just before the ring sees that reset. The sample side then executes the
request after its own reset is released, while the ring has counted it as refused. Its response toggle reaches
the ring after the ring has linked again and issued the next request, so it completes that request, and the ring
issues a third one while the executor still works on the second. With the ring's packet spacing of 21 ring_clk
cycles the check holds for an executor of up to 40 cycles and fails at 63.

What remains argued or open
---------------------------

- The executor's latency (2 cycles for a register request, at most 7 for a plan request) is still run 022's
  reading of ``sfb_registers`` and ``sfb_plan_table``. It is not proved here. The proof needs at most 10 cycles,
  or 40 with the packet spacing, which the interface's 21-nibble packet gives.
- The ring's issue rule and its packet spacing are assumptions taken from the interface and ``sfb_ring``, not
  proved on ``sfb_ring``.
- The model counts the rising edge at a reset's assertion, so it admits resets slightly shorter than four full
  ring_clk cycles. This makes the proofs stronger, but the counterexample of the 12-cycle executor may not be
  reachable with a reset that meets the interface. Where it is reachable, the original design completes the
  ring's second request with the response of the first, which the interface does not allow. This was not
  examined further and needs a check of its own.
- Clock edges are placed on a grid of clk half periods. The data fields of the requests and responses are not
  compared.
- The sign-off's mutant check runs only the top-level bench, so its seed-3 draw will still list the
  ``ready_next`` mutant as a survivor, and its seed-2 draw the two ``busy`` mutants. Sign-off was not run for this
  record. The mutant in the unit bench is the source-level patch, not the sign-off's netlist.
- ``verification/verification.mk`` (target ``verify-units``) is not yet included by the ``Makefile``. Until it
  is, ``make -f verification/verification.mk verify-units`` runs it, and ``make saturated-unit`` runs the new
  bench on 1.1 only.

Later commit: the start-of-frame window
---------------------------------------

Release 2.1 has the RTL of 2.0, and sign-off's default mutant draw on it leaves one control survivor that the
2.0 draw caught::

   survivor 92 (control): rtl/sfb_dwell_sequencer.sv:141: u_dwell.start_take stuck at 1 as the condition of
     'if (start_take) begin', in the logic of u_dwell.write_dwell

Under this mutant the write frame record takes the dwell of the last accepted switch (``tag_dwell``) at every frame
start that enters the write register, and not only at the start of the switching frame. For a flagged marker at
position 0 this changes nothing, because the next frame start to reach the write register is that marker's own.
The mutant acts only when the frame cut short by a realignment at position 1 still waits in the input skid while
the flagged marker that completes the realignment is accepted. The cut-short frame then starts with the new dwell,
so ``STATUS`` shows it through the whole hold of 63 advance cycles, and at the switch the dwell being left is
recorded as the new one. The ramp then starts from the wrong dwell, and the old dwell is no longer in progress
during the ramp. The 2.0 draw caught it in exactly this case (``case=stalls``, seed 1), with output errors after
the realignment::

   [bench] realigned frame 77 latency 377 cycles, 63 of them the realignment hold
   ERROR at 121726.0 ns: sample 5313 is 04910179, expected 0491017a

The 2.1 cases were generated again for the new clock ratio, and their stalls no longer fall on that realignment,
so the top-level bench does not see the mutant.

``verification/plan_switch_tb.sv`` now ends with 32 held switches, one into each dwell at a frame boundary and one
into each dwell after a realignment. The output stream is held full (``out_ready`` and ``out_space`` low) from
the cycle that drives the first word of the hold, for 12 cycles, so the flagged marker is accepted and waits in
the skid. For a realigned switch the stream repeats one word a frame ahead, so a misplaced marker at position 1
arms the realignment, and the word at position 0 of the switching frame (no marker) is held in the skid ahead of
the flagged marker that realigns. The bench counts advance edges from the registered next state of the advance
enable and checks the following against the interface's rules.

=====================================  ===========================================================================
Time                                   Expected
=====================================  ===========================================================================
during the hold                        ``STATUS`` dwell is the old dwell, a plan write to the old dwell is
                                       refused and counted in ``REFUSED_WRITE``
after the release, before the frame    ``STATUS`` dwell is the old dwell until advance edge 1 (boundary) or 64
start can be reached                   (realignment at position 1, which waits 64 - *p* = 63 edges)
one edge later at the latest           ``STATUS`` shows the new dwell and ramp step 1
ramp step 1                            a plan write to the old dwell is refused, since the dwell being left is
                                       in progress until the end of ramp step 4
end of the round                       one switch, one ``REALIGN`` event for a realigned switch, no
                                       ``UNREADY_SWITCH``, frame record of the new dwell, not muted, ready bits
                                       as the reference
=====================================  ===========================================================================

The bench's two new processes are declared after the main sequence, because a process declared ahead of it changes
its random draws. The sweep therefore runs exactly as before (the same cycles, and the same six errors on the
``ready_next`` mutant). ``verification/check_units.sh`` now applies each mutant of a list
(``ready_next_bit_6.patch`` and ``start_take_write_dwell.patch``) to each release and requires the bench to pass
on the release and to end in ``BENCH FAIL`` with that mutant's own error. The 2.0 copy differs from
``build/gannet_sfb_four_taps_156/source/rtl`` only in the generated ``sfb_prototype_rom.sv``, which the bench
does not read, so 2.0's results stand for 2.1.

Commands::

   verification/check_units.sh OUT/units
   verification/check_units.sh OUT/units_seed2 2
   verification/check_units.sh OUT/units_seed3 3
   tools/unit_bench.sh OUT/units/source_1.1/rtl OUT/unit_all_1.1

=======  ==============================  ============================  ================================
Release  Bench on the release            ``ready_next_bit_6``          ``start_take_write_dwell``
=======  ==============================  ============================  ================================
1.0      BENCH PASS, 368 switches        BENCH FAIL, 6 errors          BENCH FAIL, 32 errors
1.1      BENCH PASS, 368 switches        BENCH FAIL, 6 errors          BENCH FAIL, 32 errors
2.0      BENCH PASS, 368 switches        BENCH FAIL, 6 errors          BENCH FAIL, 32 errors
2.1      as 2.0 (same RTL)               as 2.0                        as 2.0
=======  ==============================  ============================  ================================

Each run ended with ``check_units: PASS`` in about 10 s, and every release run met all 48 kind and dwell pairs on
the switch edge. The first errors on the new mutant are the same on all three releases::

   ERROR at cycle 92487: held switch into dwell 1 by realignment: status dwell 1 after 1 advance cycles,
     expected 0 until the frame start
   ERROR at cycle 92554: held switch into dwell 1 by realignment, old dwell written in the ramp: plan write to
     dwell 0 accepted, expected refused

The 32 errors are these two checks in each of the 16 realigned rounds. The 16 held switches at a frame boundary
pass on the mutant, as the cause above predicts. Seeds 2 and 3 gave the same pass on every release and the same
32 errors on the new mutant. The ``ready_next`` mutant gave 4 and 2 errors there, because the passes with pipeline
reads draw their offsets at random. All four unit benches passed on the 1.1 copy.

Seen failing. Before the bench was extended, the new ``check_units.sh`` ended with
``check_units: release 1.0, start_take_write_dwell FAIL (the mutant passes the bench)``, the same for 1.1 and 2.0,
and ``check_units: FAIL``. A trial copy of the bench without the repeated word took no realignment and reported
``held switch into dwell 1 by realignment: 0 realignments, expected 1``, so a slip that does not realign cannot
pass unnoticed.

Not done. Sign-off was not run for this record, and its default draw of 2.1 will still list mutant 92, because
its mutant check runs only the top-level bench. The top-level cases were not changed. The mutant here is the
source patch, not sign-off's mutated netlist. Only a realignment at position 1 and one hold length were tried, and
no hold was placed inside the realignment hold itself.
