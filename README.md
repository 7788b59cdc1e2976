# Gannet-SFB

Gannet-SFB is the beam-hopping synthesis and switching slice of a regenerative
satellite payload processor, hardened as one flat block (`gannet_sfb`) in IHP
SG13G2 at 137.5 MHz. It takes the 64 subchannels of a frame from the on-board
switch, gives each of 64 output bins a source subchannel and a gain from the
current dwell of a hop plan (with a linear ramp at each switching instant),
and turns the bins into one beam's wideband signal with a streaming 64-point
inverse FFT and a polyphase synthesis filter of three taps (four in release
2.0). A 4-bit control ring on its own 20 MHz clock loads the hop plan and reads
the counters. The payload processor carries eight slices, one per beam port. Release 1.1 adds
the counter `SATURATED`, built as an ECO on the routed 1.0 layout. Release 2.0
is the derivative at four taps, with five delay lines and seven SRAMs in all,
synthesized and laid out from its RTL in its own outline.

![Routed layout](doc/images/gannet_sfb_routed.png)

The routed 1.x block is 1491 x 1157 um: the frame buffer in the north-west, the
plan table at the top of the delay-line column in the east, the four delay
lines below it, crossed by Metal5 wires, and the TopMetal1 supply stripes
running north and south. The pocket east of the frame buffer is kept free of
cells, because it opens only onto narrow corridors. The 2.0 layout is shown
under Releases.

## Targets and results

The 1.1 figures are those of the layout that release 1.1 hands off, from its
release run (`runs/021_release_1_1.rst`, a fresh clone of commit 9409d84).
The 2.0 figures come from the release run of 2.0 (`runs/027_release_2_0.rst`,
a fresh clone of commit 26ba194), built from the RTL with `make signoff`.
Release 1.0's own figures are in `runs/017_release.rst`.

| Target | Specification | 1.1 | 2.0 |
|---|---|---|---|
| Sample clock, setup at 1.08 V 125 C, 5% OCV, 0.22 ns uncertainty | 137.5 MHz (7.2727 ns) | +0.504 ns (func), +1.480 ns (shift) | +0.521 ns (func), +2.811 ns (shift) |
| Hold, 50 ps uncertainty, slow and fast corners | met | +0.201 ns slow, +0.083 ns fast | +0.098 ns slow, +0.076 ns fast |
| Ring clock, scan shift | 20 MHz, 25 MHz (both 40 ns in shift) | met | met |
| Port delays: switch 3.3 ns, DAC 2.9 ns, strobe 3.6 ns, ring 20 ns | met against the mean clock arrival | met | met |
| Sample-clock insertion delay | at most 2.7 ns | 2.328 ns slow, 1.051 ns fast | 2.106 ns slow, 1.017 ns fast |
| Sample-clock skew | at most 0.6 ns | 0.498 ns slow, 0.276 ns fast | 0.370 ns slow, 0.247 ns fast, with no repair after routing |
| Outline | rectangle 1.3:1, 54% starting utilization | die 1491.36 x 1156.68 um, core 1471.20 x 1134.00 um (1.297:1), 53.86% | die 1562.88 x 1209.60 um, core 1542.72 x 1186.92 um (1.300:1), 53.97% |
| Static IR drop | at most 3% per rail | 0.12% (TopMetal2 straps 100 um apart) | 0.15% (the same straps) |
| Latency, marker to first sample | fixed, at most 220 cycles | 216 | 216 |
| Throughput | one sample per cycle | 1.0 | 1.0 |
| Bit-exact under random stalls, same switching sample | every run | 12 runs on the RTL, 96 gate-level runs | 12 runs on the RTL, 96 gate-level runs |
| Size | about 33,000 cells | 31,906 synthesized (three taps), 38,985 placed | 34,655 synthesized (four taps), 42,115 placed |
| Signals on Metal1 to Metal5 | met | met | met |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | 0, clean, 0, 0 |

1.1 was an ECO on the 1.0 layout: 148 cells added, none of 1.0 moved or
removed, and 362 nets of 1.0 rerouted.

## Releases

**2.0**, commit 26ba194, run `runs/027_release_2_0.rst`. The four-tap
derivative: the sources of 1.1 with `TAPS` = 4, five delay lines and a
prototype of 256 coefficients, synthesized and laid out from its RTL in its own
outline. The patches and settings are in `derivative/four_taps/`, which make
applies to a copy of the 1.1 sources in `build/gannet_sfb_four_taps`, so `make`
still rebuilds 1.0 and 1.1 to the final DEFs of their releases
(`make release-checksums`). The outline comes from the first four-tap
synthesis at 54% and 1.3:1 (`runs/023_four_tap_outline.rst`), and the
configuration `signoff/gannet_sfb_four_taps.toml` includes the four-tap limits
unchanged and freezes the die area as a goal. The plan table sits in the north
row, and the corridor at the east end of the delay-line stack is kept free of
placed logic (`runs/024_four_tap_floorplan.rst`). The clock stage prices clock
wires on Metal4 and Metal5, so the routed tree kept its skew within the
specification with no repair (`runs/025_four_tap_clock_tree.rst`). The
register map is 1.1's, and the latency is 216 cycles as in 1.x, so slices of
both products can share a payload. `doc/integration.rst` gives what differs
for the chip.

On the release run `make -j2 signoff SIGNOFF_FLAGS=--record` gave **SIGNOFF
PASS** for all three configurations, the rebuilt 1.0 and 1.1 final DEFs
matched their released checksums, every own check passed, `make
handoff-check` passed, and `signoff run signoff/gannet_sfb_four_taps.toml
--release` gave **SIGNOFF PASS** (30 checks). The figures of all three are in
`runs/signoff.csv`. Later commits change documents and `runs/`, and add the
layout picture and the checksum of the 2.0 final DEF, which
`make four-taps-checksum` compares with a rebuild.

![Routed layout of 2.0](doc/images/gannet_sfb_four_taps_routed.png)

The 2.0 block is 1563 x 1210 um: the frame buffer and the plan table side by
side in the north row, the five delay lines in the east column from the south
edge, the inverse FFT and the gain stage in the west, and the sum, the fifth
line's tap and the output stream in the region above the stack.

**1.1**, commit 9409d84, run `runs/021_release_1_1.rst`. Release 1.0's layout
with the register `SATURATED` (0x19) added by a functional ECO
(`runs/020_saturated_eco.rst`). The RTL, model and test changes are patches in
`eco/saturated/` that the build applies to a copy, so `make` still rebuilds
the 1.0 database byte for byte, and the ECO starts only from a 1.0 layout with
the released checksum (`eco/saturated/release_1.0.sha256`). Its sign-off
configuration, `signoff/gannet_sfb_saturated.toml`, includes the locked limits
unchanged and freezes ports, pins, pin order, outline and placement against
the 1.0 final DEF. The hand-off views are the same set as 1.0's, built from the
ECO's database into `build/gannet_sfb_saturated/handoff`, and
`doc/integration.rst` lists what changes for the chip. The bench of 1.1 runs
the new case `saturated` under the stall profile of seed 4 in place of the
stalls case of that seed, because sign-off takes twelve runs at most.
Later commits change documents and `runs/`, and add a check to the ECO stage
that stops on a patch netlist statement that it would not carry over. A
rebuild with it gave the release's final DEF byte for byte.

On the release run `make signoff` gave **SIGNOFF PASS** for both
configurations (29 checks for 1.0 and 30 for 1.1, none pending),
every own check of both releases passed, `make handoff-check` passed, and
`signoff run signoff/gannet_sfb_saturated.toml --release` gave **SIGNOFF
PASS** (31 checks). The figures of both are in `runs/signoff.csv`.

![Cells added by the 1.1 ECO](doc/images/gannet_sfb_saturated_eco.png)

The picture shows the part of the block that the ECO touched, made by
`make saturated-picture`: the 1.0 cells in grey, the SRAMs in blue-grey, the
new registers in purple and the other new cells in red. Most of the counter
and the response logic stand below the SRAM of delay line 3, next to the
register file, a few of the counter's registers above it, and the clip
detection in the east, next to the tap sum.

**1.0**, commit c6d9154, run `runs/017_release.rst`. The RTL, testbench,
constraints and layout flow at that commit, and the hand-off views that
`make handoff` builds from them: GDS, LEF abstract with antenna areas,
Liberty and SPEF at the slow and fast corners, the final netlist and one SDC
for each mode. On that run `make signoff` gave **SIGNOFF PASS** (29 checks
passed, none pending), every own check passed, `make handoff-check` passed,
and `--release` gave **SIGNOFF PASS** (30 checks). Later commits keep its
database: the flow's tool commands moved behind hooks
(`runs/019_layout_hooks.rst`), and a rebuild gave its final DEF byte for byte.

## Open items

None of these fails a check.

- `SATURATED` cannot count in either product. The gain stage bounds every bin
  to 12 bits, so the output stays within 11,246 at three taps and 13,042 at
  four, and the output rounding never clips. At the ports the register always
  reads 0, so its counting, stop, clear and stall rules are checked only by
  the unit benches on the 1.1 RTL (`make saturated-unit`), which the sign-off
  command does not run.
- Of the twelve survivors of the mutant draws with seeds 2 and 3, six are now
  caught by better tests and five are shown unable to change a port, one by
  a formal proof and four by argument from the RTL and the interface, with no
  proof run. Bit 6 of `ready_next` stays a
  survivor, because it shows only when a plan write meets the switch into
  dwell 6 in one cycle, which the bench cannot aim at through the ring
  (`runs/022_surviving_mutants.rst`). Sign-off's own draw leaves four
  survivors in each product, for the reasons in
  `runs/014_surviving_mutants.rst`.
- Metal density is not checked, because the blocks are not filled. Fill and
  the density rules are the chip's. The SRAMs are black boxes in DRC and LVS.
- The static drop rests on TopMetal2 straps 100 um apart for each net, which
  the chip must provide (`doc/integration.rst`).
- Each mode's hand-off SDC counts its port budgets from one register for both
  corners, so its port slacks differ from sign-off's at the fast corner, by up
  to 2.7 ps (2.19%) in 1.0, 3.3 ps (2.66%) in 1.1 and 1.5 ps (1.08%) in 2.0.
  With sign-off's registers named they are equal.
- The flow's functional setup slack at the fast corner in 1.x reads about
  70 ps under sign-off's, on an input-port path with 2.7 ns of slack, because
  the flow resolves the port budgets before it reads the routed parasitics
  (`runs/018_budget_reread.rst`).
- The routed clock skew of 2.0 is still 0.16 ns above the clock stage's
  estimate, because tree wires that the estimate draws across the delay-line
  stack are routed round its ends (`runs/025_four_tap_clock_tree.rst`).
  Release 1.0 keeps the platform's clock wire values and the repair of its
  routed tree, so that it rebuilds byte for byte.
- In 2.0 the advance replicas and the broadcast of the branch and rotation
  index are left to the timing-driven placer. Two tap replicas sit across
  their macros, with their clock gates, 170 um and 257 um from the pin edges,
  and the broadcast is the block's worst path at +0.520 ns
  (`runs/024_four_tap_floorplan.rst`). No stage places them by script.
- The west corridor of 2.0 keeps the 20 um of 1.x. The nets that cross it were
  not counted.
- No chip-level antenna check has been run with the abstracts' antenna areas.
- The power figures leave out glitches (activity from a zero-delay run).

## Using the repository

The test command that CI runs is

    make ci

It checks the locked limits, the model and its cases, runs the testbench,
coverage and the mutants through the sign-off command for 1.0, 1.1 and 2.0,
runs the 1.0 layout flow through scan stitching with the floorplan and scan
check, proves the stitched netlist equal to the RTL, and runs the sign-off
command's early checks on the stitched layout. On a fresh clone of commit
19b1c2a it took about nine minutes (530 s) on this machine's 15 cores.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs of 1.0 in Verilator |
| `make four-state` | the workload in a four-state simulator, failing on an unknown control output after reset |
| `make flow-place` | synthesis to detailed placement, a saved database per stage |
| `make gds` | the whole 1.0 layout flow to the final GDS |
| `make saturated` | the 1.1 ECO: the patched sources, the patched RTL's synthesis, the functional and timing ECO on the 1.0 database, and the 1.1 GDS |
| `make saturated-unit` | the unit benches of the `SATURATED` counter on the patched RTL |
| `make saturated-picture` | the picture of the cells that the ECO added |
| `make four-taps` | 2.0: the four-tap sources, their synthesis and the layout flow to the final GDS in `build/gannet_sfb_four_taps` |
| `make four-taps-function` | the 2.0 sign-off groups that need only the sources |
| `make four-taps-picture` | the picture of the routed 2.0 layout |
| `make four-taps-stage-STAGE` | one stage or target of the flow in the 2.0 build, such as `four-taps-stage-global_route` |
| `make handoff`, `make saturated-handoff`, `make four-taps-handoff` | the hand-off views of 1.0, 1.1 and 2.0, each timing view compared with its block |
| `make handoff-check` | every hand-off view of the three releases read back, after a full sign-off run |
| `make own-checks`, `make saturated-own-checks`, `make four-taps-own-checks` | the own checks of each release's routed block |
| `make release-checksums` | the rebuilt 1.0 and 1.1 final DEFs against their released checksums |
| `make signoff` | the whole flow, the hand-off views, the full sign-off run and the own checks, for 1.0 and then 1.1, and for 2.0 (`make -j2` runs the two in parallel, `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

`build/` is where every result goes. It may be a link to a folder elsewhere.
The 1.1 build lives in `build/gannet_sfb_saturated` and the 2.0 build in
`build/gannet_sfb_four_taps`. Call their layout steps through the targets
above, which pass them their own RTL, settings and starts.

## Documents

- `doc/specification.rst`: the arithmetic, pipeline, sizes, floorplan and clocking.
- `doc/interface.rst`: ports, stream and ring protocols, registers, resets.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: what the chip must provide around each slice.
- `runs/`: the run table and a record of each run that decided something.
- `eco/saturated/`: the patches, patch logic, connections and unit benches of release 1.1.
- `derivative/four_taps/`: the patches, layout settings and make include of release 2.0.
- `tools/README.rst`: the installed tools that the flow names, their versions and which step each runs.

## Tools you need

The installed sign-off command `signoff` judges the block, and only its
verdict SIGNOFF PASS signs the block off. Synthesis, place and route, the
four-state simulator and the equivalence checker are the installed tools that
`tools/README.rst` lists. OpenROAD (extraction of routed layouts, pictures),
OpenSTA, Verilator, KLayout, Python 3.11 with NumPy, GNU make, `patch` and the
IHP SG13G2 PDK under `$PDK_ROOT` are needed too.
