Synthesis and outline of release 4.0
====================================

Release 4.0 is 3.0's RTL at ``TAPS`` = 5: six delay lines, six tap slices
and a three-band sum. Its sources are 3.0's with the patches in
``derivative/five_taps`` (the ``TAPS`` default, the model's tables at five
taps and the model's own checks), built by ``make five-taps-source``.

First synthesis
---------------

``make five-taps-synth`` (``build/gannet_sfb_five_taps/synth/results.txt``)::

    cells 40170
    registers 6051
    area 1205423.056
    worst slack -1.0572

====================  ============  ============  ==============
Figure                3.0           4.0           4.0 estimate
====================  ============  ============  ==============
Cells                 37,045        40,161        about 40,000
Registers             5,834         6,051
Cell area (um2)       584,781       619,861       about 628,000
SRAMs                 8             9             9
SRAM area (um2)       535,073       585,562       585,562
====================  ============  ============  ==============

The cell counts leave out the SRAMs. One tap slice with its ROM, its
capture registers and its share of the sum adds 3,116 cells and 35,080 um2,
against 2,809 cells from four taps to five in 1.0's first synthesis and
about 40,300 um2 for the fifth line of 2.0. The count stays under the
80,000 of the configuration. The slack is synthesis's own estimate on ideal
clocks and fan-out wires, before any repair, as in every earlier release.

Outline
-------

The outline follows from the cell and SRAM area alone: 1,205,423 um2 at 54%
is a core of 2,232,265 um2, which at 1.3:1 is 1,703.5 um by 1,310.4 um.
Rounded up to whole sites (0.48 um) and rows (3.78 um) that is a core of
1703.52 um by 1311.66 um (3,549 sites, 347 rows, 1.299:1, 53.95%), at 3.0's
margins of 10.08 um and 11.34 um, in a die of 1723.68 um by 1334.34 um
(2,299,975 um2). The plan estimated 1,709 um by 1,315 um.

The floorplan trials of ``043_five_taps_floorplan`` ran in this outline. The
rotation broadcast to the six tap slices kept +0.89 ns or more at every
trial placement, so no broadcast registers went into the RTL, and the
outline stands as derived. It is frozen as a goal on ``die_area_um2`` in
``signoff/gannet_sfb_five_taps.toml``.

With the spares of 2.2's kinds placed (97 clusters, 1,261 cells and ties,
18,832 um2, in the released layout of ``044_five_taps_first_signoff``), the
floorplan check counts a start of 54.80% against its bound of 55%
(``build/gannet_sfb_five_taps/floorplan.txt``).
