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

The picture shows the routed block (1491 x 1157 um): the frame buffer in the
north-west, the plan table at the top of the delay-line column in the east,
the four delay lines below it, crossed by Metal5 wires, and the TopMetal1
supply stripes running north and south. The empty pocket east of the frame
buffer is kept free of cells on purpose, because it opens only onto narrow
corridors. `doc/images/gannet_sfb_placed.png` shows the placed block, where
the macros are easier to see.

## Targets and results

Figures are from the runs in `runs/` named in the last column, made on the
files of the commit given under "Status".

| Target | Specification | Result | Run |
|---|---|---|---|
| Sample clock, setup at 1.08 V 125 C, 5% OCV, 0.22 ns uncertainty | 137.5 MHz (7.2727 ns) | met, +0.331 ns (func), +2.411 ns (shift) | 009 |
| Hold, 50 ps uncertainty, slow and fast corners | met | +0.167 ns slow, +0.084 ns fast | 009 |
| Ring clock, scan shift | 20 MHz, 25 MHz (both 40 ns in shift) | met | 009 |
| Port delays: switch 3.3 ns, DAC 2.9 ns, strobe 3.6 ns, ring 20 ns | met against the mean clock arrival | met | 009 |
| Sample-clock insertion delay | at most 2.7 ns | 2.044 ns slow, 0.949 ns fast | 009 (own check) |
| Sample-clock skew | at most 0.6 ns | 0.444 ns slow, 0.256 ns fast | 009 (own check) |
| Outline | rectangle 1.3:1, 54% starting utilization | core 1471.20 x 1134.00 um (1.297:1), 53.86% | 006 |
| Static IR drop | at most 3% per rail | 0.13% VDD, 0.12% VSS (straps 100 um apart) | 009 |
| Latency, marker to first sample | fixed, at most 220 cycles | 216 on the RTL, synthesized and routed netlists | 009 |
| Throughput | one sample per cycle | 1.0 | 009 |
| Bit-exact under random stalls, same switching sample | every run | 12 runs on the RTL, 96 gate-level runs | 009 |
| Size | about 33,000 cells | 31,832 synthesized at three taps, 38,496 placed | 009 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | 009 |

## Status

The block passes sign-off. `signoff run signoff/gannet_sfb.toml` gave
**SIGNOFF PASS** (29 checks passed, none pending) on the routed layout of run
007, recorded in
`runs/009_signoff_after_eco.rst`, at commit e599deb. Its figures are in
`runs/signoff.csv`. The project's own checks passed on the same layout: the
four-state run, the scan shift through all nine chains, the clock insertion
and skew check at both corners, and the floorplan and scan check.

The same verdict came from a clean checkout: `make signoff` on a fresh clone
of commit e65e58e rebuilt the block from the RTL to GDS, the hand-off views
and the sign-off run, which gave SIGNOFF PASS with every figure within the
recorded ones (`runs/010_clean_signoff.rst`). Its own checks passed once the
Makefile of commit 039b583 pointed the scan shift at the final netlist. The
figures in the table come from these two runs, which produced the same layout.

The block is one flat level, so flat timing across a hierarchy does not
apply: the sign-off run times the whole layout at once.

The RTL is frozen at the tag `rtl-freeze` (commit b0ed7cc), and no RTL file
has changed since the layout of run 007 was built. The frozen outline is a die of
1491.36 x 1156.68 um (1,725,026 um2) and a core of 1471.20 x 1134.00 um
(1,668,341 um2), which the 54% starting utilization at 1.3:1 gave in run 006.

Open items, none of which fails a check:

- Timing repair in the flow sees only the functional mode. The ring reset's
  shift-mode miss was mended by the scripted ECO stage (`flow/eco.tcl`), and the
  sample reset could meet the same problem after a layout change.
- Metal density is not checked by the DRC run, and the SRAMs are black boxes in
  DRC and LVS.
- The static drop rests on TopMetal2 straps 100 um apart for each net, which the
  chip must provide (`doc/integration.rst`).
- Four mutants survive, each unable to change an output in a zero-delay
  simulation (an inverted SRAM clock, an inverted synchronizer stage and its
  copy, an earlier response of the crossing).

## Using the repository

The test command that CI runs is

    make ci

It checks the locked limits, the model and its cases, runs the testbench,
coverage and the mutants through the sign-off command, runs the layout flow through scan
stitching with the floorplan and scan check, proves the stitched netlist equal
to the RTL, and runs the sign-off command's early checks on the stitched
layout. It took about five minutes on this machine's 15 cores. Other
targets:

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make four-state` | the workload in a four-state simulator, failing on an unknown control output after reset |
| `make flow-place` | synthesis to detailed placement, a saved database per stage |
| `make scan-shift` | a shift through all nine scan chains of the placed netlist |
| `make picture` | the layout picture of the placed design |
| `make check-floorplan` | the floorplan and scan check of a placed stage |
| `make handoff` | the hand-off views: GDS, LEF abstract, Liberty and SPEF at the slow and fast corners, netlist, SDC |
| `make signoff` | the whole flow, the hand-off views, the full sign-off run and the own checks on the routed block |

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
`tools/README.rst` lists. Verilator, OpenROAD (for pictures), KLayout, Python
3.11 with NumPy, GNU make and the IHP SG13G2 PDK under `$PDK_ROOT` are needed
too.
