# Gannet-SFB

Gannet-SFB is the beam-hopping synthesis and switching slice of a regenerative
satellite payload processor, hardened as one flat block (`gannet_sfb`) in IHP
SG13G2 at 137.5 MHz. It takes the 64 subchannels of a frame from the on-board
switch, gives each of 64 output bins a source subchannel and a gain from the
current dwell of a hop plan (with a linear ramp at each switching instant),
and turns the bins into one beam's wideband signal with a streaming 64-point
inverse FFT and a polyphase synthesis filter of three taps. A 4-bit control
ring on its own 20 MHz clock loads the hop plan and reads the counters. The
payload processor carries eight slices, one per beam port. Release 1.1 adds
the counter `SATURATED`, built as an ECO on the routed 1.0 layout.

![Routed layout](doc/images/gannet_sfb_routed.png)

The routed block is 1491 x 1157 um: the frame buffer in the north-west, the
plan table at the top of the delay-line column in the east, the four delay
lines below it, crossed by Metal5 wires, and the TopMetal1 supply stripes
running north and south. The pocket east of the frame buffer is kept free of
cells, because it opens only onto narrow corridors.

## Targets and results

The figures are those of the layout that release 1.1 hands off, from its
release run (`runs/021_release_1_1.rst`): a fresh clone of commit 9409d84
built from the RTL with `make signoff`. Release 1.0's own figures are in
`runs/017_release.rst`.

| Target | Specification | Result |
|---|---|---|
| Sample clock, setup at 1.08 V 125 C, 5% OCV, 0.22 ns uncertainty | 137.5 MHz (7.2727 ns) | met, +0.504 ns (func), +1.480 ns (shift) |
| Hold, 50 ps uncertainty, slow and fast corners | met | +0.201 ns slow, +0.083 ns fast |
| Ring clock, scan shift | 20 MHz, 25 MHz (both 40 ns in shift) | met |
| Port delays: switch 3.3 ns, DAC 2.9 ns, strobe 3.6 ns, ring 20 ns | met against the mean clock arrival | met |
| Sample-clock insertion delay | at most 2.7 ns | 2.328 ns slow, 1.051 ns fast (own check) |
| Sample-clock skew | at most 0.6 ns | 0.498 ns slow, 0.276 ns fast (own check) |
| Outline | rectangle 1.3:1, 54% starting utilization | die 1491.36 x 1156.68 um, core 1471.20 x 1134.00 um (1.297:1), 53.86% |
| Static IR drop | at most 3% per rail | 0.12% VDD, 0.12% VSS (TopMetal2 straps 100 um apart) |
| Latency, marker to first sample | fixed, at most 220 cycles | 216 on the RTL, synthesized and routed netlists |
| Throughput | one sample per cycle | 1.0 |
| Bit-exact under random stalls, same switching sample | every run | 12 runs on the RTL, 96 gate-level runs |
| Size | about 33,000 cells | 31,906 synthesized at three taps (patched RTL), 38,985 placed |
| ECO of 1.1 on the 1.0 layout | no 1.0 cell moved or removed, at most 220 added | 148 added, 0 moved, 0 removed, 0 resized, 362 nets of 1.0 rerouted |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 |

## Releases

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

- `SATURATED` cannot count in this design. The gain stage bounds every bin to
  12 bits, so the output stays within 11,246 and the output rounding never
  clips. At the ports the register always reads 0, so its counting, stop,
  clear and stall rules are checked only by the unit benches on the patched
  RTL (`make saturated-unit`), which the sign-off command does not run.
- Mutant draws other than sign-off's own (seeds 2 and 3 on 1.1) passed the
  bars but left 7 and 5 survivors, none in the new counting logic
  (`runs/021_release_1_1.rst`). No better test was written for them in this
  release.
- Metal density is not checked, because the block is not filled. Fill and
  the density rules are the chip's. The SRAMs are black boxes in DRC and LVS.
- The static drop rests on TopMetal2 straps 100 um apart for each net, which
  the chip must provide (`doc/integration.rst`).
- Four mutants of sign-off's draw survive. No port-level test can kill them,
  for the reasons in `runs/014_surviving_mutants.rst`.
- Each mode's hand-off SDC counts its port budgets from one register for both
  corners, so its port slacks differ from sign-off's at the fast corner, by up
  to 2.7 ps (2.19%) in 1.0 and 3.3 ps (2.66%) in 1.1. With sign-off's
  registers named they are equal.
- The flow's functional setup slack at the fast corner reads about 70 ps under
  sign-off's, on an input-port path with 2.7 ns of slack, because the flow
  resolves the port budgets before it reads the routed parasitics
  (`runs/018_budget_reread.rst`).
- No chip-level antenna check has been run with the abstract's antenna areas.
- The power figure leaves out glitches (activity from a zero-delay run).

## Using the repository

The test command that CI runs is

    make ci

It checks the locked limits, the model and its cases, runs the testbench,
coverage and the mutants through the sign-off command for both releases, runs
the layout flow through scan stitching with the floorplan and scan check,
proves the stitched netlist equal to the RTL, and runs the sign-off command's
early checks on the stitched layout. It took about eight minutes (452 s) on this machine's 15
cores.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs of 1.0 in Verilator |
| `make four-state` | the workload in a four-state simulator, failing on an unknown control output after reset |
| `make flow-place` | synthesis to detailed placement, a saved database per stage |
| `make gds` | the whole 1.0 layout flow to the final GDS |
| `make saturated` | the 1.1 ECO: the patched sources, the patched RTL's synthesis, the functional and timing ECO on the 1.0 database, and the 1.1 GDS |
| `make saturated-unit` | the unit benches of the `SATURATED` counter on the patched RTL |
| `make saturated-picture` | the picture of the cells that the ECO added |
| `make handoff`, `make saturated-handoff` | the hand-off views of 1.0 and of 1.1, each timing view compared with its block |
| `make handoff-check` | every hand-off view of both releases read back, after a full sign-off run |
| `make own-checks`, `make saturated-own-checks` | the own checks of each release's routed block |
| `make signoff` | the whole flow, the hand-off views, the full sign-off run and the own checks, for 1.0 and then 1.1 (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

`build/` is where every result goes. It may be a link to a folder elsewhere.
The 1.1 build lives in `build/gannet_sfb_saturated`. Call its layout steps
through the targets above, which pass it the patched RTL and its own ECO start.

## Documents

- `doc/specification.rst`: the arithmetic, pipeline, sizes, floorplan and clocking.
- `doc/interface.rst`: ports, stream and ring protocols, registers, resets.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: what the chip must provide around each slice.
- `runs/`: the run table and a record of each run that decided something.
- `eco/saturated/`: the patches, patch logic, connections and unit benches of release 1.1.
- `tools/README.rst`: the installed tools that the flow names, their versions and which step each runs.

## Tools you need

The installed sign-off command `signoff` judges the block, and only its
verdict SIGNOFF PASS signs the block off. Synthesis, place and route, the
four-state simulator and the equivalence checker are the installed tools that
`tools/README.rst` lists. OpenROAD (extraction of routed layouts, pictures),
OpenSTA, Verilator, KLayout, Python 3.11 with NumPy, GNU make, `patch` and the
IHP SG13G2 PDK under `$PDK_ROOT` are needed too.
