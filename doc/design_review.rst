Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. Each finding below was
shown with a concrete failing case. The plan and *Gannet-SFB interface* were changed
as the fix column says, and each fix is held by the named testbench run or
flow run. Runs are named by their ``+case`` plusarg in ``design.json``.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The strobe was tied to a frame by time. A strobe at a fixed cycle lands
       in frame 31 with no stalls and in frame 23 with ``out_ready`` low one
       cycle in four.
     - high
     - The strobe only arms the switch. The marker word with the switch flag
       applies it, so the switching instant rides with the data (see DR-11).
     - ``stalls`` runs, seeds 1 to 4, with strobes placed by input-word
       position up to two words before the flagged marker and on it
   * - DR-2
     - Start-up frames from unwritten frame-buffer slots entered the filter
       history, giving X in four-state simulation and stale data after a
       reset in traffic.
     - high
     - Each slot has a written flag cleared by reset. A frame from an
       unwritten slot is empty and its delay-line slot reads as zero.
     - ``reset_sample`` run against a model that starts empty; gate-level
       runs from random and all-ones starts
   * - DR-3
     - After a reset of one domain alone, the crossing's toggles could replay a
       held request and pair later requests with old responses.
     - high
     - Both halves are cleared on either reset, each reset reaches the other
       domain through a synchronizer, and the side leaving reset takes the
       other side's toggle before it acts (see DR-12).
     - ``reset_sample`` and ``reset_ring`` runs, each with a ring access in
       flight and one in the first cycle after the reset
   * - DR-4
     - A ring read of the plan table in a stall cycle overwrote a pipeline
       read before its capture.
     - medium
     - A pipeline word that waits for its capture is kept in a holding
       register, so ring reads and pipeline reads never share the read data
       (see DR-13).
     - ``stalls`` and ``ring_stall`` runs with plan reads during traffic
   * - DR-5
     - Framing followed markers in one place and the word count in another,
       so a repeated word left every later frame one word off.
     - medium
     - One frame counter drives slots, switch and ramp. Two misplaced markers
       at the same position in consecutive frames realign it, and the broken
       frame is defined.
     - ``framing`` run: lost marker with a strobe armed, misplaced marker,
       repeated word, realignment
   * - DR-6
     - A switch during a dwell rewrite put a half-written plan on air.
     - medium
     - Each dwell has a ready bit set only by a commit. A switch into a dwell
       that is not ready mutes it and is counted.
     - ``ring`` run: switch into a dwell in mid-rewrite and into one never
       committed
   * - DR-7
     - A strobe during a ramp restarted it from a gain never applied.
     - medium
     - A switch is not taken while a ramp is in progress and stays armed, so
       a dwell lasts at least four frames.
     - ``ramp`` run: a strobe armed in each of the four ramp frames
   * - DR-8
     - The north row of frame buffer and plan table did not fit the outline at
       three taps and only just at four.
     - medium
     - The fit is computed for the chosen ``TAPS`` before the outline is
       frozen. The plan table moves to the top of the delay-line column where
       the core is narrower than about 1,510 um.
     - floorplan stage and the floorplan checker (macro positions and pin
       sides)
   * - DR-9
     - Uniform Metal5 stripes could miss the 18.9 um VDDARRAY! pins of the
       64x64 macros.
     - medium
     - Each SRAM gets its own grid with Metal5 stripes inside its supply-pin
       windows.
     - grid stage, ``signoff`` grid and LVS checks, floorplan checker
   * - DR-10
     - Input pins level with the frame buffer could only leave over the macro
       on Metal5.
     - low
     - The switch-stream pins sit on the west edge just below the frame
       buffer's south edge.
     - floorplan checker (pin sides and positions)

Findings on the revised plan
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - With a strobe tied to input-word acceptance, two slices whose streams
       differ by a few cycles of jitter take the switch one frame apart, so
       the beams switch 64 samples apart.
     - high
     - The switch is applied by the marker word whose switch flag (bit 30) is
       set, which the switch network sends with the same frame to every
       slice. The strobe must precede that word by at least one cycle.
     - ``stalls`` runs (same switching sample under every stall pattern) and
       ``framing`` (strobe armed across a lost marker)
   * - DR-12
     - An asynchronous clear from the other domain's reset could change the
       plan table's write enable inside the macro's setup window and corrupt
       the live plan.
     - high
     - The foreign reset is synchronized and used only as a synchronous clear
       of the crossing, and the toggle path is delayed to match.
     - ``reset_ring`` run in mid-traffic with a plan write in flight, bit-exact
       output after it; crossing check of the sign-off command
   * - DR-13
     - A ring read of the plan table waited for a cycle with advance while a
       pipeline read was pending, so it hung for as long as a stream stayed
       stopped and blocked every later request.
     - medium
     - The pending pipeline word is copied into a holding register in the
       first stalled cycle, and the ring read uses any later stalled cycle.
     - ``ring_stall`` run: a plan read answered while the DAC stream is held
       stopped
   * - DR-14
     - A commit after refused writes, or a commit to a dwell in progress, put
       a plan of mixed old and new words on air.
     - medium
     - A commit is refused for a dwell in progress, and a commit needs all 16
       words written since the last commit. A refused write clears the
       dwell's written mask.
     - ``ring`` run: refused commit in progress, refused commit with an
       incomplete mask
   * - DR-15
     - The ramp out of a muted dwell started from gains that were never on
       air, so a bin could step from silence to full gain in one frame.
     - medium
     - The dwell being left carries its muted flag. When it is set, or the
       old word has an uncorrectable error, every bin ramps from zero.
     - ``ramp`` and ``reset_sample`` runs

Risks of release 2.0
--------------------

Release 2.0 carries the design to four taps in its own outline. Each new risk
below has the run or check that covers it. The run records named are in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Risk
     - Severity
     - Fix or design
     - Covered by
   * - DR-2.1
     - The rotation index and the advance enable must reach five delay-line
       macros and four tap multipliers in one cycle, a fifth more loads spread
       over a taller stack than at three taps.
     - high
     - The advance enable stays one register replicated by region, with one
       replica at each delay line and each tap slice, placed with its loads.
       The rotation index is registered once in the filter control and
       broadcast.
     - The twelve bench runs of 2.0 (bit-exact under random stalls, so every
       macro enable and every coefficient age is right in every cycle), the
       gate-level runs on the routed netlist, and sign-off setup at the slow
       corner on the paths into the replicas and the ROM address registers
       (``026_four_tap_signoff``)
   * - DR-2.2
     - The four-tap sum adds a fifth product, which could lengthen the sum's
       path or add a pipeline stage and change the latency.
     - high
     - The sum keeps two levels: the lines in pairs, then the three pair sums.
       The latency stays 216 cycles.
     - The bench's latency check (216 cycles in every run that checks it),
       gate-level latency on the routed netlist, and sign-off setup on the
       paths into ``u_sum`` (``026_four_tap_signoff``)
   * - DR-2.3
     - The 256-coefficient prototype could raise the output beyond 16 bits or
       spread the branch sums.
     - medium
     - Kaiser window of beta 4.5 kept. Branch sums 8,161 to 8,228, output
       bound 13,042, so the rounding cannot clip and ``SATURATED`` reads 0.
     - ``make check-model`` on the 2.0 sources (the clipping bound and the
       branch sums), and the ``saturated`` run of 2.0
   * - DR-2.4
     - A parity error on the fifth delay line could go uncounted or drop the
       wrong tap.
     - medium
     - The parity inversion of the ``errors`` case steps through every line
       by the fill order, line (frame + 1) mod 5 at four taps.
     - ``errors`` run of 2.0 against the model
   * - DR-2.5
     - Seven macros in an outline sized for 54% starting utilization could
       crowd the corridors between the macro rows.
     - medium
     - Plan table in the north row, no pocket, gaps between back-to-back
       delay lines kept free of cells.
     - Global-route overflow and the congestion map of the first full pass
       (``024_four_tap_floorplan``), and sign-off's routing check

Findings on the speed grade
---------------------------

The plan's section on the 156.25 MHz grade (release 2.1) was reviewed once,
before any work on it, with the requirements, the whole plan and the run
records of release 2.0. The first three rows are that review's findings, and the
rest the grade's own risks. Each has the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Finding or risk
     - Severity
     - Fix or design
     - Covered by
   * - DR-S1
     - The slack estimates at 6.4 ns rested on 2.0's clock arrivals, whose
       first band came 0.16 ns late from tree wires routed round the stack.
       The broadcast and ``in_valid`` paths end there, and the line-pair path
       starts there.
     - high
     - The clock stage gives each stack region's loads a buffer at the
       region's west mouth, so no tree wire crosses a delay line, and every
       class was read again on the grade's own tree.
     - Estimate against routed skew and insertion at both corners, and the
       worst path of each class placed, at the clock stage and routed
       (``030_grade_timing_plan``), and sign-off's slack
   * - DR-S2
     - The cases carry the 137.5 MHz ratio of ``ring_clk`` to ``clk``, so
       ``reset_sample`` fails at 6.4 ns on correct RTL.
     - high
     - The grade's cases are generated at its own ratio, and the generator
       refuses a case whose ring traffic could land after the switch that it
       must precede with ``ring_clk`` 5% slow.
     - The twelve bench runs of 2.1 at 6.4 ns, the period sweep of every
       set of cases, and the 2.0 cases with ``ring_clk`` from 45 to 55 ns
       (``028_clock_ratio_cases``)
   * - DR-S3
     - The frozen die leaves about 3.5% of cell growth before the start leaves
       54% by more than a point.
     - medium
     - RTL left as 2.0's. Two RTL trials that added 9,388 and 18,771 um2 were
       dropped.
     - The grade's first synthesis, 549,159 um2 and a start of 54.12%
       (``030_grade_timing_plan``), and the floorplan check
   * - DR-S4
     - Five tap slices in three stack regions could leave a slice outside the
       band of its line, with its read data through a corridor.
     - high
     - Tap bands in shares of 2, 2 and 1, and each pair sum tiled in its own
       band before placement.
     - Placement of each slice by region, global-route overflow and the
       corridor count (``030_grade_timing_plan``), and sign-off's routing
       check
   * - DR-S5
     - At 6.4 ns the SRAMs' read data leaves 0.24 to 0.79 ns for wire and skew
       after the derate and the uncertainty.
     - medium
     - Capture registers tiled at the SRAM pins, as in 2.0.
     - The SRAM budget table and the routed read-capture class
       (``030_grade_timing_plan``), and sign-off's slack
   * - DR-S6
     - Hold at the fast corner could fall with the upsizing that a shorter
       period needs.
     - medium
     - Hold repair in every stage with a 0.1 ns margin, as in 2.0.
     - Sign-off hold at both corners in both modes
   * - DR-S7
     - ``ring_clk`` is asynchronous, so ring traffic can land at any ratio
       near the nominal one.
     - medium
     - Cases placed with the 5% slow check, and the crossing's timing from
       the interface.
     - The 2.0 and 2.1 cases with ``ring_clk`` off 50 ns
       (``028_clock_ratio_cases``), and the crossing proofs
       (``029_open_verification_items``)

Findings on the spare plan and the metal-only change
----------------------------------------------------

The plan's section on spare cells and the first metal-only change (releases
2.2 and 2.3) was reviewed once, before any work on it, with the requirements,
the whole plan and the run records of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-M1
     - If the 2.1 netlist held no clip net, rebuilding the clip from
       ``e_low``, ``e_high`` and ``e_negative`` would take about 100 cells
       with 15 MUX2 in series, about 6.5 ns against 6.4 ns, where the
       clusters near the gain stage hold 5 to 10 MUX2.
     - high
     - The change taps the saturation selects that the netlist forms from
       the rounded sign and its next bit. The nets were located in 2.1's
       netlist before 2.2 was frozen and the nearest clusters checked to
       hold the change. The rebuild is dropped.
     - The nets found and the spares used (``032_spare_plan``,
       ``033_gain_clip_eco``), each new net's length, and 2.3's routed
       slack through every changed net and its sign-off
   * - DR-M2
     - Counting each bin that enters the gain-stage output register counts
       stale contents after a sample reset: with every bin clipping and
       ``rst_n`` asserted alone in mid-frame, ``SATURATED`` reads 3 where
       the model reads 0.
     - medium
     - The event is ``advance & e_valid & ~e_empty & (clip_i | clip_q)``,
       the next state of ``gain_transmit`` with the clip.
     - The 2.3 ``saturated`` run, whose plan clips and which asserts
       ``rst_n`` in mid-traffic, on the RTL and on both netlists, and the
       unit bench ``gain_clip`` with its mutants (``033_gain_clip_eco``)
   * - DR-M3
     - About 19 tied inputs per cluster on one tie cell break the kit's
       fan-out of 8, and a tied scan enable makes a spare flop load D in
       shift mode and cuts its chain.
     - medium
     - At most eight pins to a tie cell, three ties a cluster. Scan enable
       from the ``scan_en`` tree and the spare flops stitched into the
       chains. Clock, scan and reset pins are never tied.
     - 2.2 sign-off (fan-out in ``electrical``) and the scan shift through
       every chain of 2.2 and 2.3 with the spares in it
   * - DR-M4
     - Spare flip-flops on existing clock leaves spend the 38 ps margin: a
       clock pin and 60 um of wire delay a leaf by 9 to 36 ps, and a full
       leaf pushes a spare across a delay line.
     - medium
     - One new buffer for each region on the region's mouth buffer or the
       trunk, with its own leaves, so no existing leaf gains a load. Delay
       buffers bring each region's spare clock to its registers' median
       arrival. Clusters kept 10 um from cells of 2.1 paths with under
       0.1 ns of slack.
     - 2.2's clock check at both corners beside 2.1's, and its sign-off
       timing (+0.046 ns against +0.038 ns, ``032_spare_plan``)
   * - DR-M5
     - About 700 cells cannot cover the 100 um rule with every kind in each
       cluster.
     - low
     - About 70 clusters of about 15 cells, within the floorplan check's
       bound. At 79 clusters, 15 cells in 2.1's proportions would cross the
       bound (55.41%), so each cluster holds one of each kind with three
       ties: 1,027 cells, 15,337 um2.
     - 2.2's record of clusters by region and kind, placement and
       utilization (``032_spare_plan``), and the floorplan check

Noted without a fault: the event is registered at the gain stage in a spare
flip-flop, because the register file is 500 to 900 um away. The spare
flip-flop's reset is the sample reset, since the equivalence check compares
each register's reset. The sum's output-clip logic, which no longer feeds the
counter, stays in the layout with only its scan link reading it.

Findings on the power recovery
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-P1
     - Adding the advance enable to every new gate freezes control
       registers that must load while the stream is stopped. The workload
       loads three dwells over the ring with ``in_valid`` low, so gated plan
       staging, masks, ready bits and the executor's data never load and
       every bin stays muted. A strobe in a stalled cycle is lost
       (``stalls``), a plan read under ``out_ready`` low is never answered
       (``ring_stall``), and the first access after a sample reset is never
       answered (``reset_sample``).
     - high
     - Each gate's enable is its registers' own load condition in 2.3's
       RTL. Pipeline registers' conditions already hold the registered
       advance enable, so the stall rule stands as the requirements word
       it. Registers that load with the stream stopped keep their
       conditions.
     - The twelve bench runs on the RTL and both netlists of 2.4, the
       lockstep runs of every changed unit against 2.3's, and the lockstep
       mutant that adds ``advance`` to the plan table's request gate
       (``036_power_recovery``)
   * - DR-P2
     - Gating the ring-side request bundle (``held_command``,
       ``held_address``, ``held_data``, 76 flops on ``ring_clk``, loaded on
       ``issue``) by the sample-clock advance register makes an
       unsynchronized crossing into a latch enable, and advance is low
       during every ring load.
     - high
     - A gate on ``ring_clk`` takes ring-domain terms only. The bundle's
       gate is enabled by ``issue``.
     - 2.4's sign-off crossings check, and the ``ring`` and ``reset_ring``
       runs
   * - DR-P3
     - 2.2's spare stage cannot run before the clock tree: it reads the
       final stage's parasitics, hangs spare clocks on the mouth buffers
       and the trunk, and splices flops into existing chains. Run after the
       tree, it rebuilds the 0.9 mW of spare clock branches. Cluster 13's
       multiplexer, the known case of a covered spare pin, is not in 2.4.
     - medium
     - Only the siting and the cell set are reused. The spares are placed
       after global placement and before scan stitching, so they are
       chained and clocked as ordinary sinks. The access check is shown
       failing on 2.2's routed layout, then run on 2.4's.
     - 2.4's spare report, chain lengths and clock figures, and the access
       check on both layouts (``036_power_recovery``)
   * - DR-P4
     - The setup floor and the 55% start bound leave no room. The only
       build of this RTL from its own synthesis at 6.4 ns (2.1) reached
       +0.038 ns, and 2.2's start of 54.96% leaves about 730 um2 of the
       bound, about 24 clock-gate cells.
     - medium
     - The floor is 2.1's +0.038 ns. The first 2.4 build, 2.3's function
       with no power change, is the baseline for timing, area and power.
       Gates replace their groups' hold multiplexers, and sizing pays for
       added area.
     - The baseline's record (``035_power_baseline``), 2.4's floorplan
       check and sign-off timing
   * - DR-P5
     - Memory enables and operand holding give almost nothing, and the
       whole-run figure is mostly idle: advance is high for about 20% of
       the workload, 2.3 enables each SRAM only for used accesses, and no
       dwell of the workload is muted.
     - medium
     - The power is taken at full load, from the first output sample to
       the last. The target is at most 90% of 2.3's figure in that window.
       The tree, gating by activity and sizing are the budgeted sources,
       with the first measurement split by group, unit and window.
     - The baseline run of 2.3 in the window (``035_power_baseline``), and
       2.4's sign-off power and record

Findings on the 32-dwell plan
-----------------------------

The plan's section on the 32-dwell derivative (release 3.0) was reviewed once,
before any work on it, by reviewers who had the requirements, the whole plan,
the released interface, the plan-table RTL and the 2.4 figures.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-D1
     - Dwells 16 to 31 reached through bits that 2.4 ignores misroute a 2.x
       host's packets. 2.4 ignores commit address bits 7:4 and plan-write
       data bits 63:56, so a 2.x host may commit dwell 2 as address 0x12
       (3.0 would commit dwell 18, refuse it for an empty mask and mute
       dwell 2 at its switch), or write back a word it read with its check
       bits in 63:56 (the write would land in dwell *d* + 16). A 2.x slice on
       the same ring would carry out a bank-1 packet on dwell *d* - 16.
       ``STATUS`` bit 4 is the ramp step's low bit.
     - high
     - Every 2.4 command, register, field and ignored bit behaves as on 2.4.
       Dwells 16 to 31 are reached only through new command codes (0x6 to
       0x8), ``last_dwell``'s fifth bit and the upper ready bits only
       through new register addresses (0x07, 0x08), all refused by 2.x
       slices. The fifth dwell bit of ``STATUS`` is bit 9.
     - 2.4's twelve bench runs on 3.0's RTL, cases of a 2.x host setting the
       ignored bits on both RTLs, and 3.0's commands sent to 2.4's RTL and
       refused (``make dwell32-compatibility``)
   * - DR-D2
     - Bank 1 has no place in the outline as 2.4's floorplan stands. The
       north row holds the frame buffer, a channel and bank 0, west of the
       stack there are about 723 um for a 784 um macro, and in the east
       column bank 1 shrinks the two-slice tap bands from 242 um to about
       206 um, where 2.0's stack was already filled to the placer's density
       (DR-S4). A core tall enough to keep 242 um bands would start near 48%.
     - high
     - Bank 1 sits mirrored under bank 0, both banks' pins facing one strip
       with both captures, the bank select and the decoder. The band heights
       are derived again for that column and shown by placement to hold the
       tap slices before the outline is derived at 54%, and the outline is
       never grown to make room.
     - 3.0's floorplan record (``039_dwell32_floorplan``: bank 1's site,
       band heights and their placed density, the strip's congestion), the
       outline's derivation (``038_dwell32_banks_outline``) and the first
       sign-off (``040_dwell32_first_signoff``)
   * - DR-D3
     - The requirements name one 256x64 plan table of 16 dwells and seven
       macros, so a 3.0 specification that departs from them silently reads
       as a missed requirement.
     - medium
     - 3.0's specification states its plan table, macro count and register
       additions as its own, beside the requirements' text, and every other
       requirement holds for 3.0 unchanged.
     - The specification's section on the 32-dwell plan and this row

Noted without a fault: the 512x64 macro gives its read data 6.42 ns after the
clock at the slow corner, so it cannot be read in one 6.4 ns cycle. The two
256x64 banks keep 2.4's read schedule, capture timing and latency.

Findings on the five-tap filter
-------------------------------

The plan's section on the five-tap derivative (release 4.0) was reviewed once,
before any work on it, by a reviewer who had the requirements, the whole plan,
the locked limits and 3.0's released sources, interface and run records.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-F1
     - With the frame buffer lying flat below the two plan banks, the strip's
       nets have too narrow a way past it. West of the stack's halo about
       825 um remain, and the macro with its halo takes about 713 um, which
       leaves about 112 um at its two ends, some 320 usable tracks a layer.
       3.0's strip sends 295 nets out, and a strip with about 400 usable
       tracks at its mouths still overflowed 26 gcell edges
       (``039_dwell32_floorplan``). The bank select drives the decoder
       directly, so its 825 um span is not a register-to-register path.
     - high
     - Every unit that trades wide buses with the strip sits on the strip's
       side of the frame buffer, so only narrow buses pass its ends. The nets
       crossing the frame buffer's level are counted against the opening
       before the outline is derived, and the macro in R90 along the west
       edge is one of the trials. Capture, select, decoder and the wire to
       the gain stage are budgeted as one cycle.
     - 4.0's floorplan record (``043_five_taps_floorplan``: net count at the
       frame buffer's level, overflow, setup by class at trial placement and
       global route)
   * - DR-F2
     - The frame buffer's pins cannot face two ways. All pins of the
       256 x 32 two-port macro lie on one 702.83 um edge, write and read data
       alternating bit by bit, so its write pins cannot face the west edge
       while its read pins face the gain stage. 3.0's pin step also puts the
       DAC pins level with the lowest plan bank, which in 4.0 is the strip's
       level, far from the output region.
     - medium
     - The input skid, write register, read capture and gain stage sit on the
       frame buffer's pin side, with the switch-stream pins at that level.
       The DAC pins follow the output region, and the floorplan check holds
       both stream edges against the regions that they serve.
     - 4.0's pin report and floorplan check (``043_five_taps_floorplan``,
       ``044_five_taps_first_signoff``)
   * - DR-F3
     - ``PARITY_INJECT`` is not 3.0's. It holds bits ``TAPS``:0, so on 4.0
       bit 5 inverts line 5's parity where 3.0 ignores the bit, and a 3.0
       host or a compatibility check that writes all ones sees a difference.
     - medium
     - ``PARITY_INJECT`` bits 5:0 stand beside ``IDENT`` as 4.0's own
       differences, as 2.0 widened the register from 1.x's, and the
       compatibility check expects exactly these two.
     - ``make five-taps-compatibility`` on 4.0's RTL, and *Gannet-SFB
       interface*, section "Five-tap filter (release 4.0)"
   * - DR-F4
     - Equal latency does not keep 4.0's signal in step with four-tap
       slices. The linear-phase prototype is centred at 127.5 samples at four
       taps and 159.5 at five, so a 4.0 slice's signal and ramps are centred
       32 samples (0.20 us) later than a 2.x or 3.0 slice's, although the
       first sample of the new dwell leaves at cycle 216 in both.
     - medium
     - The specification and the integration notes give each product's
       group delay and the rule by which a payload that mixes products in one
       hop group takes up the offset. The testbench's first-sample latency
       check stays.
     - *Gannet-SFB specification*, section "Five-tap filter (release 4.0)",
       the integration notes' section on release 4.0, and
       ``make five-taps-group-delay``
   * - DR-F5
     - The rotation index reaches six slices, and its remedy would find no
       room once the outline is set. Each of the six lines has its own
       slice, so the index feeds six ROMs and six multiplier pairs over about
       991 um, against 942 um in 2.1, where this class limited one layout at
       +0.032 ns. 2.1's per-band broadcast registers cost 9,388 um2 and its
       per-slice registers 18,771 um2, 0.4 to 1.0 point of 4.0's core, with
       the start already about 54.8% with spares.
     - medium
     - Six slices, not five multipliers. The class is judged at the first
       trial placement, and any per-band broadcast registers go into the RTL
       before the outline is derived, so that the 54% includes them.
     - 4.0's trial placement (``043_five_taps_floorplan``) and sign-off
       timing by class (``044_five_taps_first_signoff``)

Noted without a fault: about 40,000 cells and 628,000 um2, nine SRAMs of
585,562 um2, a core of about 1,709.76 x 1,315.44 um (a die of about
2.31 mm2), both plan banks in 1,609 to 1,630 um of the north row, tap bands of
about 197 um, insertion near 2.3 to 2.4 ns, the advance enable's farthest
replica about 2.05 mm from ``in_valid`` against 2.18 mm in 3.0, about 131 mW
at full load against the 135.99 mW goal, a latency of 216 cycles, a 3-bit
rotation index that wraps at 5, and a largest branch magnitude sum of 11,272,
which keeps the output within about 14,550, so step 11 cannot clip.

Figures found within budget
---------------------------

The review recomputed these figures and found them within budget. They are
watched in the run records. The read data of every SRAM leaves about 1.1 ns for
wire and skew after the 5% derate. The advance enable's worst path, from
``in_valid`` to the farthest replica, is about 2.0 to 2.4 ns against about
3.0 ns. The clock trunk from the south-west corner is estimated at 2.0 to 2.5 ns
against the 2.7 ns insertion limit. The latency sums to 216 cycles against
220.
