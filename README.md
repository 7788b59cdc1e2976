# Gannet-SFB

Gannet-SFB is the beam-hopping synthesis and switching slice of a regenerative
satellite payload processor, hardened as one flat block (`gannet_sfb`) in IHP
SG13G2 at 137.5 MHz. It takes the 64 subchannels of a frame from the on-board
switch, gives each of 64 output bins a source subchannel and a gain from the
current dwell of a hop plan (with a linear ramp at each switching instant),
and turns the bins into one beam's wideband signal with a streaming 64-point
inverse FFT and a polyphase synthesis filter of three taps. A 4-bit control
ring on its own 20 MHz clock loads the hop plan and reads the counters. The
payload processor carries eight slices, one per beam port.

![Routed layout](doc/images/gannet_sfb_routed.png)

The routed block is 1491 x 1157 um: the frame buffer in the north-west, the
plan table at the top of the delay-line column in the east, the four delay
lines below it, crossed by Metal5 wires, and the TopMetal1 supply stripes
running north and south. The pocket east of the frame buffer is kept free of
cells, because it opens only onto narrow corridors.

## Targets and results

All figures come from the release run (`runs/017_release.rst`), a fresh
clone of commit c6d9154 built from the RTL with `make signoff`.

| Target | Specification | Result |
|---|---|---|
| Sample clock, setup at 1.08 V 125 C, 5% OCV, 0.22 ns uncertainty | 137.5 MHz (7.2727 ns) | met, +0.512 ns (func), +1.643 ns (shift) |
| Hold, 50 ps uncertainty, slow and fast corners | met | +0.195 ns slow, +0.083 ns fast |
| Ring clock, scan shift | 20 MHz, 25 MHz (both 40 ns in shift) | met |
| Port delays: switch 3.3 ns, DAC 2.9 ns, strobe 3.6 ns, ring 20 ns | met against the mean clock arrival | met |
| Sample-clock insertion delay | at most 2.7 ns | 2.316 ns slow, 1.045 ns fast (own check) |
| Sample-clock skew | at most 0.6 ns | 0.489 ns slow, 0.271 ns fast (own check) |
| Outline | rectangle 1.3:1, 54% starting utilization | die 1491.36 x 1156.68 um, core 1471.20 x 1134.00 um (1.297:1), 53.86% |
| Static IR drop | at most 3% per rail | 0.12% VDD, 0.12% VSS (TopMetal2 straps 100 um apart) |
| Latency, marker to first sample | fixed, at most 220 cycles | 216 on the RTL, synthesized and routed netlists |
| Throughput | one sample per cycle | 1.0 |
| Bit-exact under random stalls, same switching sample | every run | 12 runs on the RTL, 96 gate-level runs |
| Size | about 33,000 cells | 31,832 synthesized at three taps, 38,837 placed |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 |

## Releases

**1.0**, commit c6d9154, run `runs/017_release.rst`. The RTL, testbench,
constraints and layout flow at that commit, and the hand-off views that
`make handoff` builds from them: GDS, LEF abstract with antenna areas,
Liberty and SPEF at the slow and fast corners, the final netlist and one SDC
for each mode. `doc/integration.rst` tells the chip team what it must
provide. Later commits change only documents, the layout pictures and
`runs/` (a flow change that was tried after the release was reverted).

On that run `make signoff` gave **SIGNOFF PASS** (29 checks passed, none
pending) with the locked limits beside it, every own check passed,
`make handoff-check` passed, and `signoff run signoff/gannet_sfb.toml
--release` gave **SIGNOFF PASS** (30 checks passed, the recorded figures
included, nothing open). Its figures are in `runs/signoff.csv`.

## Open items

None of these fails a check.

- Metal density is not checked, because the block is not filled. Fill and
  the density rules are the chip's. The SRAMs are black boxes in DRC and LVS.
- The static drop rests on TopMetal2 straps 100 um apart for each net, which
  the chip must provide (`doc/integration.rst`).
- Four mutants survive. No port-level test can kill them, for the reasons in
  `runs/014_surviving_mutants.rst`.
- Each mode's hand-off SDC counts its port budgets from one register for both
  corners, so its port slacks differ from sign-off's by up to 2.7 ps (2.19%)
  at the fast corner. With sign-off's registers named they are equal.
- The flow's functional setup slack at the fast corner reads 68 ps under
  sign-off's, on an input-port path with 2.7 ns of slack, because the flow
  resolves the port budgets before it reads the routed parasitics. Every
  other slack of the flow is within 1 ps of sign-off's. Reading the budgets
  again was tried, and its clean run stopped at one hand-off Liberty arc
  1.5 ps off (`runs/018_budget_reread.rst`), so it is not in release 1.0.
- No chip-level antenna check has been run with the abstract's antenna areas.
- The power figure leaves out glitches (activity from a zero-delay run).

## Using the repository

The test command that CI runs is

    make ci

It checks the locked limits, the model and its cases, runs the testbench,
coverage and the mutants through the sign-off command, runs the layout flow
through scan stitching with the floorplan and scan check, proves the stitched
netlist equal to the RTL, and runs the sign-off command's early checks on the
stitched layout. It took about six minutes on this machine's 15 cores.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make four-state` | the workload in a four-state simulator, failing on an unknown control output after reset |
| `make flow-place` | synthesis to detailed placement, a saved database per stage |
| `make gds` | the whole layout flow to the final GDS |
| `make handoff` | the hand-off views, each timing view compared with the block |
| `make handoff-check` | every hand-off view read back, after a full sign-off run |
| `make signoff` | the whole flow, the hand-off views, the full sign-off run and the own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

`build/` is where every result goes. It may be a link to a folder elsewhere.

## Documents

- `doc/specification.rst`: the arithmetic, pipeline, sizes, floorplan and clocking.
- `doc/interface.rst`: ports, stream and ring protocols, registers, resets.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: what the chip must provide around each slice.
- `runs/`: the run table and a record of each run that decided something.
- `tools/README.rst`: the installed tools that the flow names, their versions and which step each runs.

## Tools you need

The installed sign-off command `signoff` judges the block, and only its
verdict SIGNOFF PASS signs the block off. Synthesis, place and route, the
four-state simulator and the equivalence checker are the installed tools that
`tools/README.rst` lists. OpenROAD (extraction of routed layouts, pictures),
OpenSTA, Verilator, KLayout, Python 3.11 with NumPy, GNU make and the IHP
SG13G2 PDK under `$PDK_ROOT` are needed too.
