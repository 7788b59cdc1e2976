Bank 1's site and the floorplan of release 3.0
==============================================

Bank 1 stands in the east column, mirrored under bank 0, so that both banks'
pins face one strip between them. Its site was laid out and judged at global
placement and global routing before 3.0's RTL existed, on 2.4's netlist with
a second plan SRAM added beside the first (its inputs on bank 0's nets, its
outputs open) in a trial outline from the plan's estimate, and then on 3.0's
own netlists. Every layout was built with the flow's stages up to
``10_global_route`` in a folder of its own, at 6 or 8 threads.

Band heights
------------

With bank 1 in the column the two-slice tap bands shrink. In the first trial
(strip 47.5 um between the banks) they were 200.34 um against 2.4's
241.92 um, and placement kept every tap slice in its band but for 127 um2 of
line 3's. In 3.0's released floorplan they are 192.78 um, and line 3 moves
down five rows to align its pin edge with the router's gcells, so the second
band is 173.78 um between its macros. There, about 8% of the slices of lines
2 and 3 (680 um2 and 760 um2) are placed west of the stack beside the band's
west mouth, and global routing shows no overflow at that mouth.

The strip
---------

The banks block Metal1 to Metal4 above and below the strip, so its nets leave
only at its ends on Metal3 and Metal5. ``scripts/strip_nets.py`` counts them
on a placed DEF::

    strip: x 827.52 to 1612.00 um, y 1056.22 to 1156.68 um (100.46 um between the banks)
    strip: 295 nets leave the strip, 1863 stay inside it
    strip: 323 usable horizontal tracks at each mouth, 239 on each of Metal3 and Metal5

==========================================================  ===========  ============  ===============
Layout (global route)                                       Gap (um)     Overflow      Setup (ns)
==========================================================  ===========  ============  ===============
Trial netlist, banks flush with the east edge               47.5         221 / 638     +0.109
Trial netlist, output region 90 um                          70.2         187 / 465     -0.096
Trial netlist, banks 40 um back from the east edge          62.7         26 / 28       +0.061
3.0 first RTL, captures beside gates tiled                  62.7         183 / 261     -0.179
3.0 RTL, a ring read register at each bank                  62.7         129 / 157     +0.209
Bank selects tiled between their captures                   62.7         155 / 236     -0.145
Gap widened                                                 85.3         71 / 77       -0.077
Gap widened, bank 1 40 um west of bank 0                    85.3         50 / 54       -0.304
Gap widened again                                           100.5        22 / 22       +0.083
Gap 100.5 um, output region 75 um                           100.5        34 / 42       n/a
Gap 100.5 um, 30 um apron at the west mouth (released)      100.5        11 / 11       +0.164
Gap 100.5 um, 50 um apron                                   100.5        10 / 10       -0.034
==========================================================  ===========  ============  ===============

Overflow is gcell edges over their capacity and the tracks by which they
are over, after the repairs at global routing. Setup is at the slow corner
on global-route wires.

With the banks flush with the east edge the strip had one mouth, and the
router ran its nets down the 10 um die margin east of the banks (26 wanted
tracks against 18 on an edge at x 1634 um). Standing the banks 40 um back
opens a second mouth into a corridor down the east side. On 3.0's netlist the
overflow then sat in the strip's west part: the captured bits of both banks
and the two ring read registers ran along the strip to the decoder and the
register file, about 250 wires. Tiling each bit's bank select between its two
captures cut the captured wires from 248 to 57 in the overflowing gcells,
but the placer then filled the strip more tightly and the total did not fall,
so the strip was made taller, to 100.46 um, which the column pays for with
about 15 um of each two-slice band. The last overflow sat in front of the
west mouth, where the strip's nets turn; a soft blockage 30 um wide keeps
cells out of that apron, which also raised setup by 0.08 ns. A 50 um apron
did no better and cost 0.2 ns of setup.

Bank 1 standing 40 um west of bank 0, so that the strip would open upward
at its west end, left less overflow but 0.3 ns of setup on the delay lines'
read captures, whose clock arrived 0.38 ns after their SRAM's. It was
dropped. Keeping the cells of the clock buffers that drive SRAM clock pins in
the clock stage's leaf sizing changed nothing in this layout (those buffers
were not sized down), and was dropped too.

Routing
-------

The released floorplan leaves eleven gcell edges one track over after the
repairs at global route, all in the column of gcells at x 820.8 um on the
banks' west halo edge: four at y 900 to 936 um beside bank 1's south-west
corner and seven at y 1051 to 1108 um at the strip's west mouth. Detailed
routing starts from those guides (``route_overflow_limit`` 12 in 3.0's
settings), and the router finished with no violation and no marker::

    [INFO DRT-0199]   Number of violations = 0.
    route: 0 markers left by the router

Unchecked: the strip's height was chosen from these runs, not from a sweep,
and the apron's effect on the router's work beyond global routing was not
compared.
