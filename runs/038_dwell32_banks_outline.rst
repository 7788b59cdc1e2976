Plan banks, synthesis and outline of release 3.0
================================================

Release 3.0 doubles the hop plan to 32 dwells. These runs chose the plan
table's SRAMs, counted 3.0's cells and derived its outline.

Bank choice
-----------

The kit's slow-corner Liberty was read for the read data of the two
single-port SRAMs that could hold the plan (``A_DOUT`` after ``A_CLK`` at the
smallest load and slew of each table):

==================================  ===============  ===================
SRAM                                Read data (ns)   Against 6.4 ns
==================================  ===============  ===================
``RM_IHPSG13_1P_512x64_c2_bm_bist``  6.42 to 6.56     past the period
``RM_IHPSG13_1P_256x64_c2_bm_bist``  5.15 to 5.29     1.1 ns left
==================================  ===============  ===================

The 512 x 64 SRAM cannot be read in one cycle, so the plan table is two
256 x 64 banks, each read on 2.4's schedule and captured at its own pins.

First synthesis
---------------

The first 3.0 RTL took the ring's read data of both banks through one
multiplexer into a single read register. It synthesized to 38,409 cells
(5,770 registers) and 588,248 um2 of cells. Its first layout missed setup by
0.179 ns at global routing on that multiplexer::

    u_plan_table.u_bank0.u_macro/A_DOUT[12]    5.46   7.66 ^
    rebuffer3258/X (sg13g2_buf_1)              0.12   7.78 ^
    _63576_/Y (sg13g2_inv_2)                   0.06   7.84 v
    remap11964/Y (sg13g2_nand2b_1)             0.13   7.98 v
    remap11462/Y (sg13g2_a22oi_1)              0.12   8.10 ^
    u_plan_table.plan_read_word[12]$_DFF_P_/D         8.10
    slack (VIOLATED)                                  -0.18

A bank's read data leaves 5.2 to 5.5 ns after the clock, which leaves no
room for logic in front of a register. Each bank now holds a ring read in a
register of its own at its pins, behind its own clock gate, and the register
file takes the one that the request named, a register-to-register path. The
RTL with that change, as released in the RTL patch, synthesized to:

====================  ============  ============  ==========
Figure                2.4           3.0 first     3.0
====================  ============  ============  ==========
Cells                 34,678        38,409        37,045
Registers             5,427         5,770         5,834
Cell area (um2)       545,536       588,248       584,781
SRAMs                 7             8             8
SRAM area (um2)       441,893       535,073       535,073
====================  ============  ============  ==========

The 38,500 um2 over 2.0's cells are the 16 new written masks and ready bits,
their write decode and the second bank's captures, against an estimate of
about 20,000 um2 for the masks and ready bits alone. The cell count stays
under the 66,000 of the configuration. The second synthesis has fewer cells
than the first with 64 more registers. Synthesis restructured the timing
paths of the inverse FFT differently (its estimate met the clock with 10 ps
to spare in both).

Outline
-------

At 54% of the core, 1,119,854 um2 of cells and SRAMs need 2,073,800 um2,
about 1,642.0 um by 1,263.0 um at 1.3:1. Rounded up to whole sites (0.48 um)
and rows (3.78 um), the core is 1642.08 um by 1266.30 um (1.297:1, 53.86%),
at 2.0's margins of 10.08 um and 11.34 um, in a die of 1662.24 um by
1288.98 um (2,142,594 um2). The floorplan stage prints::

    floorplan: cells 37045
    floorplan: cell_area_um2 584781
    floorplan: macro_area_um2 535073
    floorplan: core_width_um 1642.08
    floorplan: core_height_um 1266.30
    floorplan: utilization_pct 53.86
    floorplan: aspect_ratio 1.297

The outline was derived once, from this synthesis, and is frozen as a goal on
``die_area_um2`` in ``signoff/gannet_sfb_dwell32.toml``. With the spares and
ties the floorplan check reads a start of 54.7%, within its 55% bound. A
trial outline of 1627.68 um by 1251.18 um, from the plan's estimate, was used
only for the floorplan trials of ``039_dwell32_floorplan`` before the RTL
existed.
