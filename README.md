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
synthesized and laid out from its RTL in its own outline. Release 2.1 is 2.0
closed at 156.25 MHz, a faster grade in 2.0's die with 2.0's pins, ports,
register map and latency. Release 2.2 is 2.1 with 79 clusters of spare cells
for its base-layer tapeout, and release 2.3 the first change made on them in
the metal layers alone: `SATURATED` counts the bins that the gain stage
clips. Release 2.4 is 2.3's function laid out anew for power in the same slot:
rarely loaded registers behind clock gates, the clock tree's leaf drivers
sized to what they drive, spares placed before scan stitching, and a sizing
stage after routing. Release 3.0 is 2.4 with a hop plan of 32 dwells in two
plan-table SRAMs, eight SRAMs in all, laid out in its own outline. It shares
a ring and a payload with 2.x slices. Release 4.0 is 3.0 at five taps: a
320-coefficient prototype, six delay lines and nine SRAMs, laid out in an
outline of its own with both plan banks in the north row and the frame
buffer in the west region. Releases 1.0.1 to 4.0.1 are those nine releases
with one metal-only ECO each, which takes the register file's refusal off the
sample reset, so that a refused request is answered refused whenever `rst_n`
falls. These are the layouts that the repository hands off.

![Routed layout](doc/images/gannet_sfb_routed.png)

The routed 1.x block is 1491 x 1157 um: the frame buffer in the north-west, the
plan table at the top of the delay-line column in the east, the four delay
lines below it, crossed by Metal5 wires, and the TopMetal1 supply stripes
running north and south. The pocket east of the frame buffer is kept free of
cells, because it opens only onto narrow corridors. The 2.0 and 2.1 layouts
are shown under Releases, with the spare clusters of 2.2 and the nets that
2.3 changed.

## Targets and results

The 1.1 figures are those of the layout that release 1.1 hands off, from its
release run (`runs/021_release_1_1.rst`, a fresh clone of commit 9409d84).
The 2.0 figures come from the release run of 2.0 (`runs/027_release_2_0.rst`,
a fresh clone of commit 26ba194), the 2.1 figures from the release run of
2.1 (`runs/031_release_2_1.rst`, a fresh clone of commit ba1c433), and the 2.2
and 2.3 figures from their release run (`runs/034_release_2_2_2_3.rst`, a
fresh clone of commit e2dabba), and the 2.4 figures from its release run
(`runs/037_release_2_4.rst`, a fresh clone of commit ca09703), each built with
`make signoff`. Release 1.0's own figures are in `runs/017_release.rst`. The
3.0 figures come from its release run (`runs/041_release_3_0.rst`, a fresh
clone of commit 8037f3d), whose layout and figures equal those of its first
full pass (`runs/040_dwell32_first_signoff.rst`). The 4.0 figures come from
its release run (`runs/046_release_4_0.rst`, a fresh clone of commit
49245ee), whose layout and figures equal those of its first full pass
(`runs/044_five_taps_first_signoff.rst`).

Every release is handed off with the response reset ECO (releases 1.0.1 to
4.0.1, see Releases). Its release run (`runs/048_release_response_reset.rst`,
a fresh clone of commit a309a94 built with `make -j3 signoff`, 1.1.1 and the
proofs at c58f0a7) gave the same
figures as the table below but for these, and moved no cell:

| Release | Setup, func slow | Hold, slow and fast | Power on the workload | Timed endpoints | Nets changed, wire (um) | GDS layers changed |
|---|---|---|---|---|---|---|
| 1.0.1 | +0.512 ns | as released | as released | 2 fewer | 2, 5.3 and 48.4 | Metal2, Via2, Metal3 |
| 1.1.1 | as released | as released | as released | 2 fewer | 2, 576 and 48.4 | Metal1 to Metal5 and Via1 to Via4 |
| 2.0.1 | +0.521 ns | as released | as released | 2 fewer | 2, 349 and 141.5 | Metal2 to Metal5 and Via2 to Via4 |
| 2.1.1, 2.2.1, 2.3.1 | +0.038, +0.046, +0.041 ns | as released | as released | 2 fewer | 2, 3.3 and 120.4 | Metal2 to Metal5 and Via2 to Via4 |
| 2.4.1 | +0.118 ns (2.4: +0.114) | as released | as released (117.14 mW at full load) | 2 fewer | 2, 205 and 111.0 | Metal2 to Metal5 and Via2 to Via4 |
| 3.0.1 | +0.077 ns | as released | as released | 2 fewer | 2, 155 and 511.4 | Metal2 to Metal5 and Via2 to Via4 |
| 4.0.1 | +0.057 ns | as released | as released | 1 fewer | 2, 0 and 151.8 | Metal1 to Metal5 and Via1 to Via4 |

| Target | Specification | 1.1 | 2.0 | 2.1 | 2.2 | 2.3 | 2.4 | 3.0 | 4.0 |
|---|---|---|---|---|---|---|---|---|---|
| Sample clock, setup at 1.08 V 125 C, 5% OCV, 0.22 ns uncertainty | 137.5 MHz (7.2727 ns); 2.1: 156.25 MHz (6.4 ns) | +0.504 ns (func), +1.480 ns (shift) | +0.521 ns (func), +2.811 ns (shift) | +0.038 ns (func), +3.486 ns (shift) | +0.046 ns (func), +2.766 ns (shift) | +0.041 ns (func), +2.766 ns (shift) | +0.114 ns (func), +0.186 ns (shift, a reset's maximum delay) | +0.077 ns (func), +2.837 ns (shift) | +0.057 ns (func), +1.190 ns (shift) |
| Hold, 50 ps uncertainty, slow and fast corners | met | +0.201 ns slow, +0.083 ns fast | +0.098 ns slow, +0.076 ns fast | +0.132 ns slow, +0.096 ns fast | +0.142 ns slow, +0.086 ns fast | +0.142 ns slow, +0.086 ns fast | +0.199 ns slow, +0.097 ns fast | +0.110 ns slow, +0.072 ns fast | +0.172 ns slow, +0.061 ns fast |
| Ring clock, scan shift | 20 MHz, 25 MHz (both 40 ns in shift) | met | met | met | met | met | met | met | met |
| Port delays: switch 3.3 ns, DAC 2.9 ns, strobe 3.6 ns, ring 20 ns | met against the mean clock arrival | met | met | met | met | met | met | met | met |
| Sample-clock insertion delay | at most 2.7 ns | 2.328 ns slow, 1.051 ns fast | 2.106 ns slow, 1.017 ns fast | 2.321 ns slow, 1.075 ns fast | 2.415 ns slow, 1.119 ns fast | the same | 2.137 ns slow, 0.982 ns fast | 2.277 ns slow, 1.053 ns fast | 2.172 ns slow, 0.997 ns fast |
| Sample-clock skew | at most 0.6 ns | 0.498 ns slow, 0.276 ns fast | 0.370 ns slow, 0.247 ns fast, with no repair after routing | 0.428 ns slow, 0.263 ns fast, with no repair, within 0.05 ns of the estimate | 0.440 ns slow, 0.269 ns fast, spare clocks delayed to their regions' median | the same | 0.503 ns slow, 0.258 ns fast, leaf drivers sized to 0.12 ns of slew | 0.417 ns slow, 0.246 ns fast, the strip a region of its own | 0.514 ns slow, 0.262 ns fast, each delay line's clock pin in its band's tree |
| Outline | rectangle 1.3:1, 54% starting utilization; 2.1: 2.0's die; 3.0 and 4.0: their own | die 1491.36 x 1156.68 um, core 1471.20 x 1134.00 um (1.297:1), 53.86% | die 1562.88 x 1209.60 um, core 1542.72 x 1186.92 um (1.300:1), 53.97% | 2.0's die, core and pins, 54.12% | 2.1's, 54.96% with the spares and ties | 2.2's | 2.1's die, core and pins, 54.75% with the spares and ties | die 1662.24 x 1288.98 um, core 1642.08 x 1266.30 um (1.297:1), 53.86%, 54.72% with the spares and ties | die 1723.68 x 1334.34 um, core 1703.52 x 1311.66 um (1.299:1), 53.95%, 54.80% with the spares and ties |
| Static IR drop | at most 3% per rail | 0.12% (TopMetal2 straps 100 um apart) | 0.15% (the same straps) | 0.17% VDD, 0.16% VSS (the same straps) | 0.20% (the same straps) | 0.20% | 0.49% at full load (the same straps) | 0.29% VDD, 0.27% VSS at full load (the same straps) | 0.28% VDD, 0.26% VSS at full load (the same straps) |
| Latency, marker to first sample | fixed, at most 220 cycles | 216 | 216 | 216 | 216 | 216 | 216 | 216 | 216 |
| Throughput | one sample per cycle | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 |
| Bit-exact under random stalls, same switching sample | every run | 12 runs on the RTL, 96 gate-level runs | 12 runs on the RTL, 96 gate-level runs | 12 runs on the RTL at 6.4 ns, 96 gate-level runs | as 2.1 | 12 runs on the patched RTL at 6.4 ns, 96 gate-level runs | 12 runs on the gated RTL at 6.4 ns, 96 gate-level runs | 12 runs on the 32-dwell RTL at 6.4 ns, 96 gate-level runs | 12 runs on the five-tap RTL at 6.4 ns, 96 gate-level runs |
| Size | about 33,000 cells | 31,906 synthesized (three taps), 38,985 placed | 34,655 synthesized (four taps), 42,115 placed | 34,975 synthesized (four taps, 6.4 ns), 42,311 placed | 2.1's netlist with 1,027 spares and ties and 137 buffers, 43,475 placed | 43,475 placed, none added, moved or resized | 34,685 synthesized (981 flops behind 17 new gates), 43,165 placed with 1,014 spares and ties | 37,045 synthesized (eight SRAMs), 46,452 placed with 1,209 spares and ties | 40,161 synthesized (nine SRAMs), 50,265 placed with 1,261 spares and ties |
| Power on the workload | not specified | 24.8 mW | 28.3 mW | 31.9 mW | 33.4 mW | 33.4 mW | 23.9 mW | 14.0 mW (3.0 workload, longer ring load) | 14.7 mW (3.0's stimulus) |
| Power at full load, first to last output sample (typical) | 2.4: at most 90% of 2.3's 135.99 mW, 122.39 mW; 3.0: 2.4's goal; 4.0: 2.3's 135.99 mW | n/a | n/a | n/a | n/a | 135.99 mW | 117.14 mW (86.1%) | 120.67 mW (goal 122.39 mW), 118.16 mW on 2.4's workload | 131.25 mW (goal 135.99 mW, 2.3's figure), on 3.0's stimulus |
| Signals on Metal1 to Metal5 | met | met | met | met | met | met, 23 nets rerouted | met | met | met |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 |

1.1 was an ECO on the 1.0 layout: 148 cells added, none of 1.0 moved or
removed, and 362 nets of 1.0 rerouted.

## Releases

**1.0.1 to 4.0.1**, the response reset ECO on every release, built from commit
a309a94 (1.1.1's sign-off target and the proofs from c58f0a7), runs `runs/047_response_reset_eco.rst` and
`runs/048_release_response_reset.rst`. The register file cleared its
response's refusal with the sample reset, while the ring half reads that
refusal without a synchronizer. A refused request (a write to `IDENT`,
`STATUS` or `READY`, a read of an address with no register, or a commit with
an incomplete mask) was answered done when `rst_n` fell between about 100 and
250 ns after the edge that took nibble 20, on every release. The refusal now
has no reset, like the response data (`eco/response_reset/rtl.patch`, applied
over each release's sources, so that `rtl/` and every release's patches stay as
released and make still rebuilds each released layout). Each released layout
takes it as a metal-only change: the refusal register's reset pin moves to the
nearest logic-one net, two nets are rerouted, and no cell is added, removed,
moved or resized (`flow/response_eco.tcl`). The response bench (`make
response-reset`, in CI) answers done at 143 of 716 reset times for every kind
of refused request on every released RTL, and refused at all of them on every
patched one. The crossing proofs now take in the register file and both reset
synchronizers with the resets free (`verification/crossing_response.sv`):
a held response that a sample reset changes, and a refused request captured
as done, are found on every release's RTL and proved impossible with the
patch. From a fresh clone of a309a94, `make -j3 signoff
SIGNOFF_FLAGS=--record` rebuilt every released layout to its checksum and
gave **SIGNOFF PASS** for eight configurations. It stopped on 1.1, whose
sign-off target it lacked. In the same clone at c58f0a7, `make
response-1.1-signoff` gave **SIGNOFF PASS** for 1.1 and the proofs passed on
every release. `signoff run ... --release` gave **SIGNOFF PASS** with 31
checks for all nine, and `make handoff-check` passed for all nine (1.1's
read-back run again once its views existed).
Each configuration is frozen against its release's own final DEF (base
layers, ports, pins, pin order, outline), with goals of no cell added,
removed, moved or resized.

![4.0.1: the refusal register (blue) and the logic-one net that now drives its reset pin (red)](doc/images/gannet_sfb_five_taps_response.png)

On 4.0.1 the logic-one net runs 151.8 um from its tie at the edge of an SRAM
(grey, top) down to the refusal register (`make response-4.0-picture`). The reset
net that lost the pin has no wire left, since the pin was its only load.

**4.0**, built from commit 49245ee, runs `runs/042_five_taps_synthesis_outline.rst`,
`runs/043_five_taps_floorplan.rst`, `runs/044_five_taps_first_signoff.rst`,
`runs/045_five_taps_power.rst` and `runs/046_release_4_0.rst`.
3.0's product at five taps (`derivative/five_taps/`): a 320-coefficient
prototype, six delay lines, six tap slices and a sum of three line pairs and
one three-term add, so the latency stays 216 cycles. The register map is
3.0's but for `IDENT` (0x5FB10105) and `PARITY_INJECT` (bits 5:0), and a
4.0 slice shares a ring and a payload with 3.0 and 2.x slices
(`make five-taps-compatibility`). Its signal is centred 32 samples later than
a four-tap slice's, which a payload that mixes products in one hop group
takes up (*Gannet-SFB specification*, section "Five-tap filter (release
4.0)"). With the generator's window five taps narrow the transition band but
do not deepen the stopband beyond one channel spacing (-51.66 dB against
-53.64 dB at four taps, `doc/prototype_figures.txt`). The outline is derived
from 4.0's synthesis at 54% and 1.3:1 (die 1723.68 x 1334.34 um) and keeps
3.0's pins in their order. Both plan banks stand side by side in the north
row over one strip, the frame buffer lies flat in the west region with its
pins facing the strip, and the six lines fill the east column with three
tap bands. It meets setup by +0.057 ns at the slow corner and draws
131.25 mW at full load (goal 135.99 mW). From a fresh clone of 49245ee,
`make -j3 signoff SIGNOFF_FLAGS=--record` gave **SIGNOFF PASS** for all nine
configurations (4.0 with 30 checks), every rebuilt final DEF equal to its
checksum and every own check passing, `signoff run
signoff/gannet_sfb_five_taps.toml --release` gave **SIGNOFF PASS** with 31
checks (the recorded figures included), and `make handoff-check` passed for
all nine releases. The working build's first sign-off had failed only
`record`, for want of the row that the release run wrote.

![4.0 routed, plan banks, strip and frame buffer marked](doc/images/gannet_sfb_five_taps.png)

The two plan banks (teal) fill the north row, the cells placed in the strip
under them are orange, inside its red edge, and the frame buffer (purple)
lies flat in the west region with the gain stage, register file and ring
between it and the strip (`make five-taps-picture`). The six delay lines
stand in the east column.

**3.0**, commit 8037f3d, runs `runs/038_dwell32_banks_outline.rst`,
`runs/039_dwell32_floorplan.rst`, `runs/040_dwell32_first_signoff.rst` and
`runs/041_release_3_0.rst`.
2.4's product with a hop plan of 32 dwells in two 256 x 64 plan-table SRAMs
(`derivative/dwell32/`), because the kit's 512 x 64 SRAM reads in 6.42 ns,
past the 6.4 ns period. A 2.x host sees a 16-dwell slice, and dwells 16 to 31
are reached only through new commands and registers that 2.x slices refuse,
so 3.0 and 2.x slices share a ring and a payload (`make
dwell32-compatibility`). The outline is derived from 3.0's synthesis at 54%
and 1.3:1 (die 1662.24 x 1288.98 um) and keeps 2.4's pins in their order.
Bank 1 stands mirrored under bank 0, both banks' pins facing a 100 um strip
that holds their captures, bank selects, decoder and ring read registers and
opens at both ends. At full load it draws 120.67 mW (goal 122.39 mW), and
118.16 mW on 2.4's workload against 2.4's 117.14 mW. From a fresh clone
of 8037f3d, `make -j3 signoff SIGNOFF_FLAGS=--record` gave **SIGNOFF PASS**
for all eight configurations (3.0 with 30 checks), every rebuilt final DEF
equal to its checksum and every own check passing, `signoff run
signoff/gannet_sfb_dwell32.toml --release` gave **SIGNOFF PASS** with 31
checks (the recorded figures included), and `make handoff-check` passed
for all eight releases.

![3.0 routed, plan banks and the strip marked](doc/images/gannet_sfb_dwell32.png)

The two plan banks (teal) stand at the top of the east column, bank 0 in the
north row and bank 1 mirrored under it, and the cells placed in the strip
between them are orange, inside its red edge (`make dwell32-picture`). The
frame buffer is in the north-west and the five delay lines below the banks.

**2.4**, commit ca09703, runs `runs/035_power_baseline.rst`,
`runs/036_power_recovery.rst` and `runs/037_release_2_4.rst`. 2.3's function
laid out anew for power in 2.0's die with 2.0's pins, pin order, ports,
register map and latency, so that it drops into a 2.1 to 2.3 slot. At full
load, the workload from its first output sample to its last, it draws
117.14 mW at the typical corner against 2.3's 135.99 mW (86.1%, goal 90%).
Seventeen clock gates (`derivative/low_power/rtl.patch`) hold 981 rarely
loaded registers, each gate enabled by its group's own load condition, and
a lockstep run of every changed unit beside 2.3's shows them equal. The
clock stage sizes the tree builder's `buf_16` and `inv_16` leaf drivers down
to a 0.12 ns slew, which took the clock network from 27.6 to 13.7 mW. The
spare clusters are placed before scan stitching, so their flip-flops are
ordinary chain members and tree sinks, and one via place is kept free on
every spare output, so all 2,730 spare pins are reachable in metal alone. A
sizing stage after routing gives the slack above 0.1 ns to power.
`signoff/gannet_sfb_low_power.toml` freezes ports, pins, pin order and outline
against 2.1's final DEF and holds the power goal.

![2.4 routed, gated registers marked](doc/images/gannet_sfb_low_power.png)

The registers below the new gates are marked a colour a unit: the plan
table's masks and staging (orange) south of the frame buffer, the register
file (purple) beside them and along the north row, the ring (teal) and the
crossing (red) under the plan table's SRAM, the output skid (pink) at the east
edge, the input unit (brown) at the west edge, and the filter control's frame
registers (green) in the tap bands.

**2.3**, commit e2dabba, runs `runs/033_gain_clip_eco.rst` and
`runs/034_release_2_2_2_3.rst`. The first metal-only change on 2.2:
`SATURATED` (0x19) counts the bins that the gain stage transmits with I or Q
clipped, once a bin, so that stalls, muted bins, empty frames and the stage
contents after a sample reset never count (*Gannet-SFB interface*,
Registers). The RTL, model and case changes are patches in `eco/gain_clip/`
over a copy of 2.1's sources, and a unit bench there covers the counter's
stop, clear and stall rules. The layout change (`flow/metal_eco.tcl` with
`eco/gain_clip/connections.tcl`) taps the saturation selects that the
netlist forms, maps six gates and the event register onto seven spares of
four clusters near the gain stage, and reroutes the 23 changed nets on
Metal2 to Metal5, with the wiring of every other net held. No cell is added,
removed, moved or resized, and the fill stays. Each of the three layouts met
6.4 ns in metal alone, the released one with 0.410 ns through the new paths.
`signoff/gannet_sfb_gain_clip.toml` freezes base layers, ports, pins, pin order and outline against 2.2's final
DEF, and proves the routed netlist equal to the patched RTL's synthesis. The
GDS layers that differ from 2.2's are Metal1 (Via1 enclosures only) and Via1
to Metal5 (`make gain-clip-gds-compare`, `doc/integration.rst`).

![Nets changed by 2.3](doc/images/gannet_sfb_gain_clip.png)

The picture (`make gain-clip-picture`) shows the west region around the gain
stage: the changed nets in red and the seven spares that the change took in
blue. The long wire to the east carries the event to the register file's
`event_bits[8]`, and the short one at the right is the sum's
`filter_saturated`, which lost that load.

**2.2**, commit e2dabba, runs `runs/032_spare_plan.rst` and
`runs/034_release_2_2_2_3.rst`. Release 2.1 with spare cells for its
base-layer tapeout. The spare stage (`flow/spares.tcl`, settings in
`eco/spares/`) adds 79 clusters to 2.1's routed database in free sites, one in
each 140 um square with registers, away from 2.1's paths with under 0.1 ns of
slack: one NAND2, NOR2, inverter, XOR2, XNOR2, `a21oi`, MUX2, `buf_2`,
`buf_8` and scan flip-flop with reset each, with three ties of at most eight
pins. Fifteen cells in 2.1's proportions would have crossed the floorplan
check's bound of 55%, so the clusters hold one of each kind: 1,027 cells,
15,337 um2, a start of 54.96%. The spare flip-flops take scan enable and reset
from the sample domain's trees, sit in the scan chains, and take their clock
from one buffer for each region on the region's mouth buffer or the trunk,
delayed to the region's median arrival. No 2.1 cell moved, and 2.2 keeps
2.1's setup margin (+0.046 ns against +0.038 ns). The configuration
`signoff/gannet_sfb_spares.toml` freezes ports, pins, pin order, outline and
placement against 2.1's final DEF and proves 2.2 equal to 2.1's synthesized
netlist.

![Spare clusters of 2.2](doc/images/gannet_sfb_spares.png)

The picture (`make spares-picture`) shows 2.1's cells in grey, the SRAMs in
blue-grey, the spare flip-flops in purple and the other added cells in red.

On the release run of both, a fresh clone of commit e2dabba, `make -j3
signoff SIGNOFF_FLAGS=--record` gave **SIGNOFF PASS** for all six
configurations (2.2 and 2.3 with 30 checks each, frozen included, none
pending), the rebuilt final DEFs of 1.0 to 2.3 matched their checksums, and
every own check passed, with the unit benches and the crossing proofs, and
`make handoff-check` passed for all six. `signoff run` with `--release` gave
**SIGNOFF PASS** for both `signoff/gannet_sfb_spares.toml` and
`signoff/gannet_sfb_gain_clip.toml` (31 checks each, nothing open). The
figures of all six are in `runs/signoff.csv`. Later commits change documents,
`runs/`, the two pictures and the 2.3 picture script.

**2.1**, commit ba1c433, run `runs/031_release_2_1.rst`. The four-tap product
closed at 156.25 MHz (6.4 ns) as a drop-in replacement for a 2.0 slice: 2.0's
die, signal pins and pin order, ports, modes, register map and latency, with
2.0's RTL unchanged. The configuration `signoff/gannet_sfb_four_taps_156.toml`
includes the grade's locked limits unchanged and freezes ports, pins, pin order
and outline against the 2.0 final DEF. Its functional SDC
(`constraints/gannet_sfb_func_156.sdc`) sets the period and the one-clock
bounds at 6.4 ns, and the bench's cases are generated at the grade's clock
ratio (`runs/028_clock_ratio_cases.rst`). The layout settings in
`derivative/four_taps_156/` take 2.0's pins from its released DEF, give the tap
bands heights in shares of 2, 2 and 1, tile each line pair's sum in its own
band before placement, and give each stack region's clock loads a buffer at
the region's west mouth, so that no tree wire crosses a delay line. With these
every tap slice stands in the band of its line, global routing has no
overflow, and the routed skew stays within 0.05 ns of its estimate
(`runs/030_grade_timing_plan.rst`). Releases 1.0, 1.1 and 2.0 still rebuild
to the final DEFs of their releases.

On the release run `make -j3 signoff SIGNOFF_FLAGS=--record` gave **SIGNOFF
PASS** for all four configurations (2.1 with 30 checks, frozen included, none
pending), the rebuilt final DEFs of 1.0, 1.1, 2.0 and 2.1 matched their
checksums, every own check passed, as did the unit bench and the crossing
proofs, `make handoff-check` passed for all four, and `signoff run
signoff/gannet_sfb_four_taps_156.toml --release` gave **SIGNOFF PASS** (31
checks, and again 31 on a second run). The figures of all four are in
`runs/signoff.csv`. Later commits change documents, `runs/` and
`verification/` (the held switches of the plan switch bench, and the bench with
`ring_clk` off 50 ns), and a comment in the 2.1 settings, after which a rebuild
gave the same 2.1 final DEF (`make four-taps-156-checksum`).

![Routed layout of 2.1](doc/images/gannet_sfb_four_taps_156_routed.png)

The 2.1 block has 2.0's outline and pins. The delay lines stand higher than in
2.0, because the two lower tap bands are 242 um high, and the region above the
fifth line holds its tap slice, the sum's third pair and the output stream.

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

None of these fails a sign-off check.

- The response bench (`make response-reset`) does not check the ready bit of
  the answer that it collects. A no-operation sent as soon as `in_ready` rises
  can reach the ring before the ring has seen the sample reset's release, and
  about a quarter of the answers on the patched RTL then read `1010`; the
  interface gives no bound on that delay. The commit case leaves one word of
  the dwell unwritten, not fifteen, and the `clk` phase at R0 drifts from point
  to point rather than being swept apart from *t* (every one of 64 phase bins
  is met by the falling reset). The bench runs on the RTL, not on a netlist,
  and not on 2.2, whose RTL is 2.1's.
- The response proofs (`verification/crossing_response.sv`) take "refused"
  as the register file's own answer and do not check the address decode
  against the interface's rules. They model the ring side and the plan table
  rather than reading `sfb_ring` and `sfb_plan_table`, hold `scan_en` and
  `test_mode` low, and were checked for vacuity once by hand (cover
  statements), not in the script. A stronger property that ties each answer
  to the ring's outstanding request did not finish in about 15 minutes.
  Without the packet spacing, a request issued before the ring saw a sample
  reset can still be executed after it and complete the next request
  (`runs/029_open_verification_items.rst`); the spacing rules that out.
- A packet refused for busy at its nibble 20 does not show its refusal in the
  next packet when the earlier request completes later: that request's outcome
  overwrites bit 1, so a host cannot tell from the status alone whether a busy
  packet ran. The integration notes say that busy is no refusal and that a
  packet sent again on busy alone can run twice, and the design is unchanged.
- After `ring_rst_n` rises, the dropped packet's later nibbles are idle
  positions, so a 0xA among them starts a packet, which can issue a request
  that the host never sent when the nibble after it reads 0. *Gannet-SFB interface*,
  Resets, now says so; the design is unchanged.
- In 4.0 the reset buffer whose only load was the refusal register drives
  nothing after the response reset ECO and stays in place. In 3.0 the
  logic-one net that took the refusal register's reset pin runs 511 um.
- The 2.4 power baseline keeps 2.3's register file as released, without the
  response reset ECO, since it serves only as the reference of 2.4's power.
- The separate power views (`make gain-clip-power`, `low-power-power`,
  `dwell32-power`, `five-taps-power`) were not run again on the layouts with
  the response reset ECO. Each sign-off run's own power check was.
- 4.0's own checks added with its sources ran in the release run; 4.0's
  mutant draw left four survivors, the same as 3.0's, the fourth killed by
  `make five-taps-units`.

- 4.0's stopband: with the generator's Kaiser window of beta 4.5, the
  five-tap prototype rejects less beyond one channel spacing than the
  four-tap one (-51.66 dB against -53.64 dB at the peak, 6.05 dB more energy
  there), although it narrows the transition band (below -50 dB from 0.790
  channel spacings against 0.969). The product's reason, a longer filter for
  adjacent-beam rejection, would need another window or cutoff in the
  generator, which the specification of 4.0 does not name.
- 4.0's branch sums lie within 1.2% of unity (8,096 to 8,193), so the model's
  own check holds them to 1.2% at five taps instead of 1%.
- 4.0's detailed routing starts from guides with five gcell edges one track
  over (limit 5), after three attempts to clear them, and the router left no
  marker (`runs/044_five_taps_first_signoff.rst`).
- 4.0's worst class is slice 5's multiply (+0.058 ns in the flow): most of
  slice 5 is placed north of line 5, in the output region (about 90% of its
  area, none of it west of the stack), while its captures sit in band 2.
- 4.0's sizing stage resized no cell: its power recovery took its one sizing
  step back.
- 4.0's ring compatibility with 3.0 lists a third difference beside `IDENT`
  and `PARITY_INJECT`: on 3.0's errors case `PARITY` counts 0x500 where 3.0
  counts 0x400, because each frame is read at five ages. The case's four
  injections are aimed at the lines that the same frames fill at six lines.
  2.4's ignored-bit cases were not run on 4.0; a 2.x host that sets bit 5 of
  `PARITY_INJECT` inverts line 5's parity on 4.0.
- 4.0's case coverage runs no filter mutant at five taps, and its rotation
  monitor watches only the rotation index, not the taps' copies of it.
- Lockstep runs were not run on 4.0, whose units differ from 3.0's only by
  `TAPS`.

- The own checks added after 3.0's release commit (`make dwell32-units`,
  `make dwell32-edge-cases-mutants`, `make verify-clock-period`) were run on
  the working build, not in the release run (`runs/041_release_3_0.rst`),
  and CI runs `dwell32-units` and `dwell32-edge-cases`. They touch no RTL,
  flow or setting.
- Sign-off's mutant draw differs from run to run. On 3.0 the recorded run left
  four survivors and the `--release` run five, with `start_take` stuck at 1
  for `write_dwell` the fifth.
- 3.0's detailed routing starts from guides with eleven gcell edges one track
  over (limit 12), all at the banks' west halo edge, and the router left no
  marker (`runs/039_dwell32_floorplan.rst`). About 8% of the tap slices of
  lines 2 and 3 sit west of the stack, because line 3's gcell alignment made
  the second band 173.78 um high.
- Three interface rules that 3.0's twelve cases leave out, a `LAST_DWELL`
  write with data bits above 4, a plan read of a word whose bit 63 the
  injection mask set and a bank-1 commit refused for an incomplete mask alone,
  are sent by an own check on the RTL (`make dwell32-edge-cases`, in CI), whose
  seven mutants each fail their own rule. The sign-off command's bench does
  not run these cases. Plan writes with data bits 63:56 set are sent only
  before traffic, and a commit refused both for an incomplete mask and for its
  own dwell in progress is not sent (`verification/dwell32_cases/README.rst`).
- The plan switch bench now runs on 3.0's RTL over 32 dwells (`make
  dwell32-units`, in CI) and kills `start_take` stuck at 1 for `write_dwell`,
  but sign-off's draw may still list it. Its rounds with pipeline reads never
  stall the stream, so a ring read waiting in the holding register is not
  placed at a switch edge. Held switches and the wraps of lowered plans carry
  only writes and commits, and `last_dwell` changes only between rounds.
- The lockstep runs of the gated units were not run on 3.0. The units that
  3.0 changed have five-bit dwell ports, so no earlier unit can run beside
  them, and only the top-level runs (2.4's twelve on 3.0's RTL in `make
  dwell32-compatibility`, 3.0's own twelve and its gate-level runs) check
  them with the gates in place.
- 3.0's cases pass from 6.2 to 7.8 ns of `clk` and with `ring_clk` at 48.5 and
  51.5 ns, a band 0.2 ns narrower than 2.1's at its low end because
  `reset_sample` carries more ring traffic (`make verify-clock-period`,
  specification, "Test cases and clock ratio").

- 2.1 meets 6.4 ns with 38 ps of setup slack. Delay line 3's read capture, the
  inverse FFT's twiddle multiply and line 3's tap multiply all lie within
  0.11 ns of the period. No layout with a wider margin was tried, and the two
  RTL trials that replicated the broadcast index added area and were not
  routed (`runs/030_grade_timing_plan.rst`).
- `SATURATED` cannot count in releases 1.1 to 2.2. The gain stage bounds every
  bin to 12 bits, so the output stays within 11,246 at three taps and 13,042
  at four, and the output rounding never clips. There the register always
  reads 0, and its rules are checked only by the unit benches on the 1.1 RTL
  (`make saturated-unit`). In 2.3 it counts the gain stage's clips, and the
  cases reach its counting, clearing and the reset rule, but not the stop at
  0xFFFF or an event in the clearing cycle, which only the unit bench
  (`make gain-clip-unit`) checks. The sign-off command runs neither bench.
- The 2.3 unit bench cannot see the `~e_empty` term dropped: a bin of an
  empty frame is forced to zero and never clips, so that mutant is
  equivalent. Sign-off's draw on the 2.3 RTL put no mutant in the new event
  logic. The unit bench's hand-made mutants cover it
  (`runs/033_gain_clip_eco.rst`).
- 2.3 keeps the sum's output-clip logic (`u_sum.filter_saturated` and the
  `clipped` terms of `u_sum.u_scale_i` and `u_scale_q`), which only its scan
  link now reads.
- The spare clusters of 2.2 are one of each kind, not 2.1's proportions, so a
  change that needs several gates of one kind draws on several clusters, as
  2.3's does. Every register lies within 108 um of a cluster's centre, against
  about 100 um, at the edges of the logic. 2.3 passed over cluster 13's MUX2,
  whose output pin 2.2's wiring covers, and other unused spares may have the
  same fault; it shows only when a change routes to them.
- 2.2's spare clocks hang on the trunk's last net and the mouth buffers, which
  made the whole tree about 0.09 ns later at the slow corner and 0.04 ns at
  the fast one, and raised the clock power by 0.9 mW (9.9 against 9.0 mW). A
  buffer beside the trunk for the west and north regions would have kept most
  of the insertion and was not tried. Some spare links and reset hangs are
  long (up to 297 um and 390 um), on nets with setup slack for them. The
  reset hangs set 2.2's worst shift-mode figure, 2.77 ns against 2.1's 3.49 ns.
- The structure check does not see the spares as constant outputs, since
  their outputs drive no net, and an `[[allow]]` entry that named them matched
  nothing and failed. They are listed in the spare stage's report
  (`reports/11_spares_cells.txt`) instead.
- Of the nets that 2.2 rerouted, four carry 2.1 paths with under 0.1 ns of
  slack: the trunk's last net and a mouth net, which the plan hangs spare
  clocks on, and `out_data[16]` and `[18]`, which the timing ECO's hold repair
  moved, raising their fast hold slack from 0.098 to 0.131 and 0.141 ns
  (`runs/034_release_2_2_2_3.rst`).
- Bit 6 of `ready_next` (seed 3) is now killed by the plan switch bench on
  1.0, 1.1 and 2.0, and the two `busy` mutants of the crossing (seed 2) are
  proved unable to change a port under the interface's reset and issue rules
  (`runs/029_open_verification_items.rst`, `make verify-units`). The sign-off
  command's own draws run only the top-level bench, so they still list all
  three as survivors. The `busy` proof also assumes an executor that answers
  within 10 cycles when requests come back to back (40 with the interface's
  packet spacing); the executor's real latency, 2 to 7 cycles, rests on a
  reading of the RTL. Two more seed-2 survivors rest on argument from the RTL
  (`runs/022_surviving_mutants.rst`), and sign-off's default draw leaves four
  survivors in each product (`runs/014_surviving_mutants.rst`). On 2.1 the
  default draw leaves a fifth, `start_take` stuck at 1 for `write_dwell`,
  which the 2.0 cases killed through a realignment under stalls and the 2.1
  cases no longer reach. The plan switch bench now kills it on every RTL
  (`runs/029_open_verification_items.rst`), but sign-off's draw still lists it.
- Sign-off takes twelve bench runs at most, so 2.1 keeps 2.0's list. The
  `saturated` case without stalls (seed 0), which fails with the 137.5 MHz
  cases at 6.4 ns, was run only in `runs/028_clock_ratio_cases.rst`.
- The bench's `ring_clk` is fixed at 50 ns. A wrapper top outside `tb/` sets it
  (`make verify-ring-period`, 2.0, 2.1 and 3.0 at 48.5 and 51.5 ns), and the sweep
  from 45 to 55 ns is in `runs/028_clock_ratio_cases.rst`. The sign-off
  command's bench does not run it.
- Metal density is not checked, because the blocks are not filled. Fill and
  the density rules are the chip's. The SRAMs are black boxes in DRC and LVS.
- The static drop rests on TopMetal2 straps 100 um apart for each net, which
  the chip must provide (`doc/integration.rst`).
- Each mode's hand-off SDC counts its port budgets from one register for both
  corners, so its port slacks differ from sign-off's at the fast corner, by
  up to 2.7 ps (2.19%) in 1.0, 3.3 ps (2.66%) in 1.1 and 1.5 ps (1.08%) in 2.0.
  In 2.1 they are within 0.9 ps (0.34%), in 2.2 and 2.3 within 2.6 ps
  (2.32%), and in 2.4 within 5.7 ps (3.52%). With sign-off's registers named
  they are equal.
- The hand-off arc comparison takes arcs within 5 ps as agreeing, since
  2.1's setup arcs near zero differ by a few percent on 2 to 4 ps.
- The flow's functional setup slack at the fast corner in 1.x reads about
  70 ps under sign-off's, on an input-port path with 2.7 ns of slack, because
  the flow resolves the port budgets before it reads the routed parasitics
  (`runs/018_budget_reread.rst`).
- The routed clock skew of 2.0 is still 0.16 ns above the clock stage's
  estimate, because tree wires are routed round the delay-line stack
  (`runs/025_four_tap_clock_tree.rst`). 2.1's band buffers bring the gap to
  0.03 to 0.04 ns, but 2.0 keeps its tree so that it rebuilds byte for byte,
  as 1.0 keeps the platform's clock wire values and its routed-tree repair.
- In 2.0 two tap replicas sit across their macros and the west corridor's nets
  were not counted (`runs/024_four_tap_floorplan.rst`). In 2.1 every tap slice
  stands in its own band, and the corridor carries at most 72 nets through
  any 50 um against 75 usable tracks.
- No chip-level antenna check has been run with the abstracts' antenna areas.
- The power figures leave out glitches (activity from a zero-delay run).
- 2.4's sample-clock skew is 0.503 ns at the slow corner, against 0.440 ns in
  2.3 and the limit of 0.6 ns, because the leaf drivers were sized after the
  tree builder balanced the tree. Sizing the upper levels as well widened it
  to 0.97 ns, and the builder's own evening-out of the placed tree changed
  nothing, so those levels keep the builder's cells
  (`runs/036_power_recovery.rst`). The band buffers that closed 2.1 stay; no
  run without them was made.
- 2.4's mouth buffers keep 2.1's `buf_8`, whatever they drive. Sizing them
  to their regions' trees before the trees above were built stopped the tree
  builder ("the tree does not reach its root"), and sizing them after the
  tree shifts their regions' arrival as the upper levels did, so that was
  left. The 18 mouth buffers drew 0.77 mW at full load in 2.3. The tree
  builder's own balancing buffers were kept as built, and no delay cell was
  taken out of the tree by hand.
- The builder's buffer list and slew aim did not move its choice of `buf_16`
  and `inv_16` leaf drivers, so the sizing is the flow's own stage, on
  placement estimates, with the slew aim of 0.12 ns at the slow corner.
- The 2.4 layout starts detailed routing from guides that overflow two gcell
  edges by a track each, at the west edge of the stack where an SRAM leaves
  three vertical tracks (`route_overflow_limit 4` in its settings), and the
  baseline from guides that overflow one. Both routed with no marker, and the
  stage now stops on any marker.
- The sizing stage resized 818 cells and added 49 hold buffers, and its power
  share is within the noise (combinational power 17.69 against 17.70 mW in
  2.3). Most of 2.4's recovery is the clock network and the gates.
- The gated units are shown equal to 2.3's by the twelve bench runs and the
  gate-level runs, by equivalence of the routed netlist to 2.4's RTL, and by
  lockstep runs of each changed unit beside 2.3's on random stimulus (three
  seeds, every new gate opened and closed at least 100 times, two deliberate
  faults caught). The lockstep runs hold `scan_en` and `test_mode` low, drive
  no protocol but the ring's, and do not reach counter wrap or saturation.
  Only the output skid of the stream output was proved equal to 2.3's by
  induction, in a scratch run that is not part of the build. The crossing
  proofs run on 2.4's gated crossing in the functional mode only.
- The ten counters of the register file share one gate, so every counter is
  clocked when any of them counts or is cleared.
- 2.4's own power figures in the idle part and the whole run are not targets;
  the stalled view is the traffic window of the `ring_stall` run, which holds
  `out_ready` low while ring reads repeat, not a stall of fixed length.

## Using the repository

The test command that CI runs is

    make ci

It checks the locked limits, the model and its cases, and runs the testbench
through the sign-off command on the sources of every release with the response
reset ECO's patch (1.0 and 1.1 at 137.5 MHz with coverage and mutants for 1.0,
2.0, and 2.1, 2.3, 2.4, 3.0 and 4.0 at 6.4 ns). It runs the response bench on
the released and patched RTL of every release, the ring compatibility check of
3.0 with 2.4, 3.0's plan switch bench and its ring edge cases, and 4.0's case
coverage, plan switch bench, group delay and prototype figures. It runs the
1.0 layout flow through scan stitching with the floorplan and scan check,
proves the stitched netlist equal to the RTL, and runs the sign-off command's
early checks on the stitched layout. On a fresh clone of commit c58f0a7,
with an empty HOME, `.ci/run` passed in 2,180 s, at low priority beside the
release run. Later commits change only documents, run records and
`runs/signoff.csv`.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs of 1.0 in Verilator |
| `make four-state` | the workload in a four-state simulator, failing on an unknown control output after reset |
| `make flow-place` | synthesis to detailed placement, a saved database per stage |
| `make gds` | the whole 1.0 layout flow to the final GDS |
| `make saturated` | the 1.1 ECO: the patched sources, the patched RTL's synthesis, the functional and timing ECO on the 1.0 database, and the 1.1 GDS |
| `make saturated-unit` | the unit benches of the `SATURATED` counter on the patched RTL |
| `make saturated-picture` | the picture of the cells that the ECO added |
| `make five-taps` | the 4.0 sources, synthesis and layout to the final GDS (3.0's layout first, for its pins) |
| `make five-taps-signoff` | 4.0's hand-off views, sign-off run and own checks |
| `make five-taps-function` | the 4.0 sign-off groups that need only the sources |
| `make five-taps-case-coverage`, `make five-taps-compatibility`, `make five-taps-edge-cases-mutants`, `make five-taps-group-delay`, `make five-taps-units`, `make five-taps-prototype-figures` | 4.0's cases against their coverage items, 3.0's cases on 4.0's RTL against the listed differences, 3.0's ring edge cases and their mutants on 4.0's RTL, the group delay at three to five taps, 3.0's plan switch bench on 4.0's RTL, and the specification's prototype figures against their generator |
| `make floorplan-trial`, `make picture-area` | band heights, tap slices outside their bands and the nets across the frame buffer's level at a stage, and a picture of one area of a stage |
| `make five-taps-power`, `make five-taps-picture` | 4.0's power at full load, over the whole run and idle, and the picture with the plan banks, strip and frame buffer marked |
| `make dwell32` | the 3.0 sources, synthesis and layout to the final GDS (2.4's layout first, for its pins) |
| `make dwell32-signoff` | 3.0's hand-off views, sign-off run and own checks |
| `make dwell32-compatibility` | 2.4's bench runs on 3.0's RTL, a 2.x host's ignored bits on both RTLs, and 3.0's new commands refused by 2.4's RTL |
| `make dwell32-edge-cases`, `make dwell32-edge-cases-mutants` | 3.0's cases for `LAST_DWELL` bits above 4, plan reads with bit 63 injected and bank-1 commits refused for an incomplete mask, and the same with each of its seven mutants, which must fail |
| `make dwell32-units` | the plan switch bench over 3.0's 32 dwells, and its five mutants |
| `make dwell32-power` | 3.0's power at full load on its own and on 2.4's workload, over the whole run and idle |
| `make dwell32-picture` | the picture of 3.0 with the plan banks and the strip marked |
| `make four-taps` | 2.0: the four-tap sources, their synthesis and the layout flow to the final GDS in `build/gannet_sfb_four_taps` |
| `make four-taps-function` | the 2.0 sign-off groups that need only the sources |
| `make four-taps-picture` | the picture of the routed 2.0 layout |
| `make four-taps-stage-STAGE` | one stage or target of the flow in the 2.0 build, such as `four-taps-stage-global_route` |
| `make four-taps-156` | 2.1: the grade's sources, with cases at 6.4 ns, their synthesis and the layout flow to the final GDS in `build/gannet_sfb_four_taps_156`, after 2.0's layout |
| `make four-taps-156-function`, `make four-taps-156-picture`, `make four-taps-156-stage-STAGE` | as for 2.0, in the 2.1 build |
| `make path-classes` | the worst setup path of each path class at a stage (`CLASSES_STAGE`, `CLASSES_SPEF`) |
| `make verify-units` | the plan switch bench on 1.0, 1.1 and 2.0 and on the mutant of each, and the crossing's property checks |
| `make verify-ring-period` | the 2.0, 2.1 and 3.0 bench runs with `ring_clk` at 48.5 and 51.5 ns |
| `make verify-clock-period` | the 3.0 bench runs at 6.2 and 7.8 ns of `clk`, and at 6.0 and 8.0 ns, where `reset_sample` and `errors` must fail |
| `make handoff`, `make saturated-handoff`, `make four-taps-handoff`, `make four-taps-156-handoff`, `make spares-handoff`, `make gain-clip-handoff` | the hand-off views of 1.0, 1.1, 2.0, 2.1, 2.2 and 2.3, each timing view compared with its block |
| `make spares` | 2.2: the spare stage on 2.1's routed database, the timing ECO and the final GDS in `build/gannet_sfb_spares`, after 2.1's layout |
| `make spares-picture`, `make spares-stage-STAGE` | the picture of 2.2's clusters, and one stage or target of the flow in the 2.2 build |
| `make gain-clip` | 2.3: the patched sources, their synthesis, the metal-only change on 2.2's database and the final GDS in `build/gannet_sfb_gain_clip` |
| `make gain-clip-function`, `make gain-clip-unit`, `make gain-clip-paths`, `make gain-clip-gds-compare`, `make gain-clip-picture` | the 2.3 sign-off groups that need only the sources, the unit bench of the new count, the slack through the changed nets, the GDS comparison with 2.2 and the picture of the changed nets |
| `make low-power` | 2.4: the gated sources, their synthesis, the layout with the spare stage before stitching and the sizing stage, and the final GDS in `build/gannet_sfb_low_power`, after 2.0's layout |
| `make low-power-baseline` | 2.3's sources laid out with 2.1's settings in `build/gannet_sfb_low_power_baseline`, the baseline of 2.4's timing, area and power |
| `make gain-clip-power`, `make low-power-power` | sign-off's power check of 2.3 and of 2.4 at full load, over the whole run, in the idle part and with the DAC stream held, each in its own output folder |
| `make low-power-function`, `make low-power-lockstep`, `make low-power-proofs`, `make low-power-spare-access`, `make spares-spare-access-known-bad`, `make low-power-picture` | the 2.4 sign-off groups that need only the sources, the lockstep runs of the gated units against 2.3's with their deliberate faults, the crossing proofs on 2.4's crossing, the spare pin access check on 2.4 and on 2.2 (where it must fail), and the picture of the gated registers |
| `make response-reset` | the response bench: every request that the rules refuse, with `rst_n` falling over ten ring cycles after nibble 20, on the released and the patched RTL of every release |
| `make response-R`, `make response-R-signoff`, `make response-R-function`, `make response-R-handoff-check`, `make response-R-checksum`, `make response-R-gds-compare` | for release R (1.0 to 4.0): its layout as released, then the response reset ECO on it in `build/..._response`; the same with its hand-off views, sign-off run, own checks, checksums and GDS comparison; its source-only sign-off groups on the patched sources; the hand-off read-back; the final DEF against its checksum; the GDS against the release's |
| `make response-layouts`, `make response-checksums` | every release with the ECO, and every changed DEF against its checksum |
| `make handoff-check` | every hand-off view of the nine releases with the response reset ECO read back, after a full sign-off run |
| `make own-checks`, `make saturated-own-checks`, `make four-taps-own-checks`, `make four-taps-156-own-checks`, `make spares-own-checks`, `make gain-clip-own-checks`, `make low-power-own-checks`, `make dwell32-own-checks`, `make five-taps-own-checks` | the own checks of each release's routed block |
| `make release-checksums`, `make four-taps-checksum`, `make four-taps-156-checksum`, `make spares-checksum`, `make gain-clip-checksum`, `make low-power-checksum`, `make dwell32-checksum`, `make five-taps-checksum` | the rebuilt final DEFs of 1.0 and 1.1, 2.0, 2.1, 2.2, 2.3, 2.4, 3.0 and 4.0 against their released checksums |
| `make signoff` | every release's layout as released, the response reset ECO on it, its hand-off views, sign-off run and own checks, the GDS comparison and both checksums, for every release after those that it starts from, and `make verify-units` and `make response-reset` (`make -j3` runs three at a time, `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

`build/` is where every result goes. It may be a link to a folder elsewhere.
The 1.1 build lives in `build/gannet_sfb_saturated`, the 2.0 build in
`build/gannet_sfb_four_taps`, the 2.1 build in
`build/gannet_sfb_four_taps_156`, the 2.2 build in `build/gannet_sfb_spares`
the 2.3 build in `build/gannet_sfb_gain_clip` and the 2.4 build in
`build/gannet_sfb_low_power`. Each release with the response reset ECO has
its own build beside its release's, with `_response` added to the folder's
name, and its patched sources in that build's `source/`. Call their layout
steps through the targets above, which pass them their own RTL, settings and
starts. The targets of a release without `response-` build and check the
layout as released.

## Documents

- `doc/specification.rst`: the arithmetic, pipeline, sizes, floorplan and clocking.
- `doc/interface.rst`: ports, stream and ring protocols, registers, resets.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: what the chip must provide around each slice.
- `runs/`: the run table and a record of each run that decided something.
- `eco/saturated/`: the patches, patch logic, connections and unit benches of release 1.1.
- `derivative/four_taps/`: the patches, layout settings and make include of release 2.0.
- `derivative/four_taps_156/`: the design file, layout settings, make include and DEF checksum of release 2.1.
- `eco/spares/`: the spare plan's settings, make include and DEF checksum of release 2.2.
- `eco/gain_clip/`: the patches, design file, connections, unit bench, make include and DEF checksum of release 2.3.
- `eco/response_reset/`: the response reset ECO's patch, its make include, the generator of its design files and the DEF checksums of 1.0.1 to 4.0.1.
- `verification/response_reset/`: the response bench and its driver.
- `derivative/low_power/`: the gating patch, design files, layout settings of 2.4 and its baseline, make include and DEF checksum of release 2.4.
- `derivative/five_taps/`: the patches, design file, layout settings, floorplan trials, make include and DEF checksum of release 4.0.
- `signoff/power/`: the power views of 2.3, the 2.4 baseline, 2.4, 3.0 and 4.0, each a configuration with its window.
- `verification/five_taps/`: 4.0's case coverage, ring compatibility with 3.0 and group delay checks.
- `verification/`: the plan switch bench, the crossing's property checks, the bench with `ring_clk` off 50 ns, and the lockstep generator and its deliberate faults.
- `tools/README.rst`: the installed tools that the flow names, their versions and which step each runs.

## Tools you need

The installed sign-off command `signoff` judges the block, and only its
verdict SIGNOFF PASS signs the block off. Synthesis, place and route, the
four-state simulator and the equivalence checker are the installed tools that
`tools/README.rst` lists. OpenROAD (extraction of routed layouts, pictures),
OpenSTA, Verilator 5.046 or later, KLayout, SymbiYosys with Yosys and Yices
(the crossing's property checks), Python 3.11 with NumPy, GNU make, `patch` and
the IHP SG13G2 PDK under `$PDK_ROOT` are needed too. Under Verilator 5.032, the
Debian package, the testbench builds and then delivers no output sample, so CI
stops before the tests when it finds no newer Verilator on the path.
