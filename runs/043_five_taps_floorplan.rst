Floorplan trials of release 4.0
===============================

Six delay lines do not fit 3.0's east column with both plan banks in it, so
three arrangements were laid out on 4.0's first netlist in the outline of
``042_five_taps_synthesis_outline``, each in a build folder of its own with
the flow's stages up to ``10_global_route`` at four threads. Each trial's
settings are in ``derivative/five_taps/trials``:

A. 3.0's arrangement: frame buffer in the north-west corner, bank 0 in the
   north row, bank 1 mirrored under it in the east column, the six lines
   below (``a_dwell32.tcl``).
B. Both banks side by side in the north row, pins facing south onto one
   100 um strip across the core, the frame buffer flat in the west region
   with its pins facing the strip, 180 um below it, the six lines alone in
   the east column (``b_row_flat.tcl``).
C. As B, with the frame buffer standing in R90 along the west edge, pins
   facing east, its top 30 um below the strip (``c_row_column.tcl``).

The flow gained the settings for these sites (``plan_banks_in_row``,
``frame_buffer_site`` and their sizes); every earlier release keeps its
default. The figures come from ``make floorplan-trial`` and
``make path-classes`` at ``6_global_place`` and from the stage reports of
``10_global_route``.

Figures
-------

=====================================  ==================  ==================  ==================
Figure                                 A                   B                   C
=====================================  ==================  ==================  ==================
Tap bands between their lines (um)     147 / 159 / 159     212 / 200 / 200     212 / 200 / 200
Tap slices outside their band (um2)    49,823              10,651              25,828
of it west of the stack (um2)          47,362              0                   0
Nets across the frame buffer's level   0 (north row)       50                  1
Opening beside the frame buffer (um)   n/a                 86 (179 tracks)     652
Overflow before repair (edges/tracks)  13 / 17             14 / 14             2 / 3
Rotation broadcast at placement (ns)   +0.972              +0.887              +1.051
Inverse FFT at placement (ns)          -0.030              +0.484              +0.022
Worst setup at global route (ns)       -0.168              -0.012              -0.411
=====================================  ==================  ==================  ==================

Placement slack is on placement estimates at the slow corner, func mode,
worst path of each class. Setup at global route is after the stage's repair
on global-route wires, before the clock ECO. In all three the worst path at
global route is a delay line's read capture (line 2, line 4 and line 5), the
class that the clock ECO evens out on the routed tree.

In A the three bands come out at 147 to 159 um, and placement put 87% of
slice 1's cells and 22% of slice 4's west of the stack, as the plan
predicted. In B and C every slice but the top one stays in its band. Slice 5
spills north of line 5 into the output region (33% in B, 86% in C), inside
the column, where no tap band mouth is involved.

In B 50 nets cross the frame buffer's level west of the stack, and the
opening between the frame buffer's halo and the stack's west corridor is
86 um, 179 tracks on each vertical layer. The gain stage, the register file,
the ring and the dwell sequencer placed between the frame buffer and the
strip, as intended, so the wide buses stay north of it. None of the
overflow in B lies at the opening: it sits at the stack's east halo edge
beside the output region and under the east bank's halo.

C opens the west region, and its overflow is the lowest. Its supply grid
puts Metal5 straps of both nets across the standing macro's Metal4 bars, and
every supply pin reaches the grid (the stage's supply check passed). Its
read captures tile along the east pin edge. But its worst setup at global
route is 0.4 ns worse, and slice 5 spills more.

.. image:: ../doc/images/five_taps_trial_c_frame_buffer.png
   :width: 45%

*Trial C at ``5_pdn``: the frame buffer standing along the west edge (left),
Metal5 straps across it, TopMetal1 stripes, the pin keep-out on its east
edge. Drawn by* ``make picture-area PICTURE_AREA="0 600 260 800"`` *in the
trial's build.*

Choice
------

B is chosen: the bands hold their slices, no slice spills west, the setup at
global route is the best of the three, and the frame buffer's opening
carries its 50 nets with room. The floorplan check on B failed on its first
run (``8_detail_place``)::

    check: FAIL pins    out_data[8] at 1723.32 1094.72, out_data[9] at 1723.32 1096.82, out_ready at ...

because the 35 DAC pins span 73 um and B's output region left only 56 um
between the top line's halo and the strip. 4.0's settings
(``derivative/five_taps/settings.tcl``) therefore take B with a 120 um output
region, which gives the DAC pins 120 um (974.00 to 1094.48 um) and bands of
186.47 um before the lines' gcell alignment. On that layout at placement:

====================================  ===========================================
Figure                                4.0 (B, output region 120 um)
====================================  ===========================================
Tap bands between their lines (um)    212 / 174 / 166
Tap slices outside their band (um2)   27,410 (25,494 of them slice 5's, none west)
Nets across the frame buffer's level  104, against 179 tracks a vertical layer
Rotation broadcast at placement (ns)  +0.976
Tap multiply at placement (ns)        +0.090
====================================  ===========================================

Rotation broadcast
------------------

The rotation and branch index reach six ROMs and six multiplier pairs across
the stack. At every trial placement their class kept +0.89 ns or more, the
largest margin of any register-to-register class but the DAC outputs and the
SRAM inputs, so no per-band broadcast registers were added and the outline
was not changed. The routed sign-off names the class's worst path.

Left unchecked
--------------

The trials stopped at global routing. Detailed routing, the clock ECO and
sign-off were run only on the chosen floorplan. Trial C's pin access was
judged by its captures and the global router, not by a detailed route of
the pin edge.
