Surviving mutants of the probe draws
====================================

Sign-off's mutant check, run as a probe with ``--seed 2`` and ``--seed 3`` on 1.1, left 7 and 5 survivors
(``runs/021_release_1_1.rst``). This run answers each of them, for the three products built from the shared
bench: 1.0 (``signoff/gannet_sfb.toml``), 1.1 (``signoff/gannet_sfb_saturated.toml``) and 2.0
(``signoff/gannet_sfb_four_taps.toml``, four taps). The design was not changed. The bench keeps its twelve runs
for each product. The new checks are in ``tb/gannet_sfb_tb.sv`` and in two cases of ``model/make_cases.py``,
which are shared by all three products. Both sets of patches (``eco/saturated/``, ``derivative/four_taps/``)
still apply unchanged.

The probe was repeated first (``make saturated-source``, then
``signoff run signoff/gannet_sfb_saturated.toml --only mutants --seed 2 -j 4 --out build/mutants_probe/s2_before``,
and the same for seed 3). It gave the survivors of run 021::

   seed 2  all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
           control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   seed 3  all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
           control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

One name in run 021 is wrong. The seed-3 survivor listed there as "bit 6 of ``UNCORRECTABLE`` inverted"
(``u_registers.counter[22]``, ``counter[6]`` in 1.0) is bit 6 of ``REALIGN`` (0x18): in the mutated netlist its
read-out is selected by address 0x18 and its adder takes ``event_bits[7]``, the realignment event. Its Q
inversion makes the bit toggle on every ``clk`` edge, so a read shows the count or the count plus or minus 64,
depending on the cycle in which it is captured.

New checks
----------

All of them follow *Gannet-SFB interface* or the model, and none reads a signal inside ``dut``.

==============================================  =====================================================================
Check                                           What it checks, and the survivors that it catches
==============================================  =====================================================================
``errors`` case: 100 words dropped before the   The empty frame read while frame 0 is written still fills delay
first marker (was 24)                           line 0, and each ``PARITY_INJECT`` window still hits line
                                                (*g* + 1) mod (``TAPS`` + 1) after a run of dropped words longer than
                                                a frame. Catches the inverse FFT's ``input_live`` stuck at 1
                                                (seed 2, 13; seed 3, 94). The pipeline advances on dropped words, and
                                                with 64 or more of them the mutant marks the inverse FFT live before
                                                the first frame, so the filter rotates early and every line
                                                index is off. With 24 dropped words the counter never reached 63 before
                                                the first frame, so no case could see it.
``ramp`` case: dwells 4 to 9 written (5 left    Switches at frames 24 to 52 after ``CONTROL.last_dwell`` is raised to
uncommitted), ``last_dwell`` raised to 9 in     9 in traffic (read back), so that the ramps run through dwells 4 to 9,
traffic, 58 frames (was 37)                     out of muted dwell 5 into dwell 6 and out of dwell 8 into dwell 9,
                                                which keeps half of dwell 8's sources. Catches bit 3 of the dwell
                                                sequencer's ``write_previous`` stuck at 0 (seed 3, 3): no case
                                                switched out of a dwell above 7 before.
Bench, seed-0 runs that check latency:          With the output skid empty the advance enable must not wait for
``out_ready`` low from each segment's start     ``out_ready`` (interface, Flow control), so every frame latency stays
until 8 cycles before its first sample is due   216. Catches ``~(count[0] & push)`` stuck at 0 in ``out_space``
                                                (seed 2, 103): the mutant never advances while ``out_ready`` is low,
                                                and the run hangs (watchdog) in 7 of the 12 runs.
Bench, reset checks (``reset_sample``,          Registers, Resets: every counter of release 1.0 (0x10 to 0x18) reads 0
``reset_ring``): counters after ``rst_n``       after ``rst_n``, read twice. Catches bit 6 of ``REALIGN`` inverted
                                                (seed 3, 93).
Bench, reset checks: request outstanding at     Resets: "A request that was outstanding is answered as refused".
``rst_n``                                       ``rst_n`` falls in the ``clk`` cycle after the ``ring_clk`` edge that
                                                takes nibble 20 of a register read, after a no-operation that
                                                completed unrefused; the next packet after the release must read
                                                refused, data 0, ready, and ``CONTROL`` reads 15. Catches
                                                ``sample_up_ring`` stuck at 1 in the crossing's ``complete``
                                                (seed 2, 106), which drops the outstanding request without an answer,
                                                so the ring keeps reporting the no-operation's success.
==============================================  =====================================================================

Each check failed once, with the mutant switched on. These are the sign-off's own runs (``mutants/runs/N.log``)
of the after-runs below, on 1.1, and the same mutants failed the same way on 1.0 and 2.0::

   13   case=errors        BENCH FAIL sample 1219 is 00ebff82, expected 00edff80 (8 errors)
   94   case=errors        BENCH FAIL sample 1219 is 00ebff82, expected 00edff80 (8 errors)
   3    case=ramp          BENCH FAIL sample 3328 is 009900eb, expected 009a00e8 (8 errors)
   103  case=workload      ERROR at 87387.6 ns: watchdog: no progress for 3000 cycles, 2 of 2656 words taken, sample 0 of 2410
   106  case=reset_ring    BENCH FAIL ring packet 109 (reset check, request outstanding at rst_n, event 110, command 0,
                           address 00) nibble 2 is 9, expected b mask f (1 errors)
   93   case=reset_ring    BENCH FAIL ring packet 78 (reset check, counters after rst_n, event 79, command 0, address 00)
                           nibble 19 is 4, expected 0 mask f (2 errors)

On 2.0 the ``errors`` and ``ramp`` failures are at samples 1223 and 3334, because its cases are generated at four
taps. With no mutant every run of every product passes.

Mutants that no port-level test can kill
----------------------------------------

``!plan_refused`` stuck at 1 in the plan read data (seed 2, 29)
   It changes ``u_registers.data`` only in a cycle with ``plan_done``, ``command == PLAN_READ`` and
   ``plan_refused`` high. That cycle never comes: the plan table loads ``plan_refused`` with 0 for every read
   it completes (``sfb_plan_table.sv``, "Answer the ring"), since a plan read is never refused. Even if it came,
   the response is refused, and ``sfb_ring`` stores 0 for the data of a refused completion
   (``last_data <= complete_refused ? 64'd0 : complete_data``), while the plan table takes ``plan_word`` only with
   ``plan_request``, one cycle after ``request_valid`` has loaded the same request data into both versions. A
   miter of ``sfb_registers`` against the mutant, with ``plan_refused`` and the read word left free and only the
   crossing's one-request-at-a-time protocol assumed, proved with ``abc pdr`` in 27 s that every output is equal
   in every cycle, ``plan_word`` where ``plan_request`` is high, and ``response_data`` after a response unless it
   is refused. Without the last condition the same miter fails at step 4, so the proof is not vacuous. Sign-off's
   own prover proves this mutant equivalent on 2.0 at seed 2, but not on 1.0 and 1.1.
``busy`` stuck at 0, and the value after ``busy <= 1'b1`` stuck at 0 (seed 2, 109 and 92)
   Both leave ``busy`` at 0. It matters only if a new request toggle reaches the sample side while the executor
   still works on the last request. The ring issues nothing while a request is outstanding, so that can only
   follow a ring reset. The interface requires the ring reset to be held for at least four ``ring_clk``
   cycles; the ring then takes two edges to leave reset and a packet of 21 nibbles before it can issue again, so
   the next toggle changes at least 27 ``ring_clk`` cycles (1,350 ns, 185 ``clk`` cycles) after the last one. The
   executor answers a register request in 2 ``clk`` cycles and a plan request in at most 7 (one waiting cycle for
   a pipeline read, as plan reads use only every other advance cycle). Both versions therefore issue and answer
   the same requests at the ports. A bounded model of the crossing made this concrete: with a ring reset pulse
   shorter than a ``clk`` cycle, which the interface forbids, the sample side misses the reset, sees the reset
   toggle as a new request, and the mutant starts it while the original waits. With the reset held for four
   ``ring_clk`` cycles, ``abc pdr`` ran past 20 minutes on a loaded machine without an answer, so there is no
   proof run.
Delay line 0's write enable with ``write_valid`` stuck at 1 (seed 2, 1)
   The mutant also writes line 0 while it is being filled by a frame with ``ifft_valid`` low: the frames before
   the first one after reset, and the empty frame read while frame 0 is written. At position 0 of such a fill
   ``frame_valid[0]`` is loaded with 0 in both versions, and a word of line 0 is read, and reaches a tap, only
   while ``frame_valid[0]`` is set and the line is not filling (``read_enable <= ~filling & frame_valid``,
   ``read_live`` and the tap's ``drop``). ``frame_valid[0]`` is set only at position 0 of a fill with
   ``ifft_valid`` high, which in both versions writes all 64 words before the line is read; ``rst_n`` clears it.
   The mutant's extra writes fall only in filling cycles, when line 0 is never read. So nothing that the mutant
   writes is read, and no output changes. This is an argument from the RTL; the proof would need the delay-line
   memory and was not run.
The inverse FFT's negative clip stuck off in ``sfb_round_saturate`` (seed 3, 30)
   The clip acts only if the 20-bit value of stage 4 is below -131,072 + 2. An inverse-FFT output reaches a port
   only through a delay-line word that is read, that is, from a frame with ``ifft_valid`` high, which the inverse FFT
   computes from one aligned frame of 64 bins of 12 bits. An interval bound over the specification's stages,
   with the stored twiddles and one LSB for every rounding, gives at most 52,471 in magnitude after stage 4, so
   at most 13,119 after the rounding by 4, and the model's tighter bound is 10,574 (``check_model.py``, 1.1 and
   2.0). Both clips are unreachable, and the mutant changes no output. As run 021 says, the inverse FFT cannot
   clip.

Left open
---------

Bit 6 of ``ready_next`` stuck at 1 in the ``not`` of the write clear (seed 3, 29)
   This mutant is not equivalent. In the cycle of any accepted plan write (``write_go``, to any dwell) it clears
   ``ready_next[6]``, and nothing else. It shows only when such a write meets, in that same ``clk`` cycle, the
   acceptance of the flagged marker that switches into a ready dwell 6: the mutant then mutes the new dwell and
   counts ``UNREADY_SWITCH``. The bench times a ring request only to the ``ring_clk`` edge of its nibble 20,
   and the interface bounds the time to execution but does not fix it. Catching the mutant without tuning to the
   crossing's latency would take a switch into dwell 6 for every offset in that window, about 60 rounds of seven
   switches, some 100,000 ``clk`` cycles. The extended ``ramp`` case does switch into a ready dwell 6, but with no
   write in that cycle. It stays a survivor.

Results
-------

``signoff run CONFIG --only bench,coverage,mutants [--seed N] -j 4 --out build/mutants_probe/NAME``, and for the
default draw ``--only lock,design,bench,coverage,mutants --out build/mutants_probe/r10`` (``r11``, ``r20``).
The "before" runs used an untouched copy of the sources (``--only mutants``). Caught counts of the draw of
30 over all modules and 20 in control logic:

=======  =====  ===============  ===============  ====================================================================
Product  Seed   Before           After            Survivors after
=======  =====  ===============  ===============  ====================================================================
1.0      1      27/30, 19/20     27/30, 19/20     11, 23, 26, 108 (the four of run 014)
1.0      2      27/30, 16/20     28/30, 18/20     1, 29, 92, 109
1.0      3      28/30, 18/20     29/30, 20/20     29 (``ready_next``)
1.1      1      27/30, 19/20     27/30, 19/20     11, 23, 26, 108 (the four of run 014)
1.1      2      27/30, 16/20     28/30, 18/20     1, 29, 92, 109
1.1      3      27/30, 18/20     28/30, 20/20     29 (``ready_next``), 30 (clip)
2.0      1      27/30, 19/20     27/30, 19/20     11, 23, 27, 108 (the four of run 014)
2.0      2      28/30, 16/20     29/30, 18/20     1, 92, 109
2.0      3      27/30, 18/20     28/30, 20/20     29 (``ready_next``), 30 (clip)
=======  =====  ===============  ===============  ====================================================================

The mutant numbers are those of each draw. The draws of one seed differ a little between the products, as their
sources differ, but the survivors of 1.1 carry the same numbers in the other two. At seed 2, 2.0's own prover
proved 29 (``!plan_refused``) equivalent, which it did not manage on 1.0 and 1.1. At seed 3, 1.0 has no clip
mutant among its survivors: its draw took another ``sfb_round_saturate`` mutant, which ``ring_stall`` catches.
From the after-runs of 1.1::

   r11          all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
                control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   s2_after_11  all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
                control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   s3_after_11  all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside)
                control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Every run passed lock, design (r10, r11, r20), bench (16 of 16 items, all twelve runs BENCH PASS) and coverage
on every product. Line coverage is 99.111 % on 1.0 (1115 of 1125), 99.117 % on 1.1 (1122 of 1132) and
99.164 % on 2.0 (1186 of 1196). The twelve runs take 2.1 s (1.0), 1.6 s (1.1) and 2.2 s (2.0) together in Verilator (r10, r11, r20). The ``ramp`` case grew
from 14,412 to 33,115 estimated cycles and ``errors`` from 32,121 to 32,196. ``make check-model``,
``python3 model/make_cases.py --check`` and ``make saturated-source four-taps-source`` pass, with the patches
as they were, and the four-state run of the workload (``tools/four_state.sh``) passes with the new bench.

The two proof set-ups ran outside the repository, in ``build/mutants_probe/proofs/``, and are not part of the
build.
