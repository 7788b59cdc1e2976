First route to GDS
==================

The stages after detailed placement are the clock tree (``9_clock_tree``),
global route and repair (``10_global_route``), antennas, fill and detailed
route (``11_detail_route``), and the final DEF, netlist and extraction
(``12_final`` in this run, ``13_final`` once the ECO stage came in), after which
KLayout merges the GDS. Each saves a database.

A trial detailed route of the first routed layout closed every signal net but
left 141 shorts, all between the Metal1 rails and the SRAMs::

   violation type: Short
       srcs: net:VDD inst:u_frame_buffer.u_ram.u_macro
       bbox = (10.0800, 1005.4800) - (712.9100, 1005.7000) on Layer Metal1

The rows ran under the macros, so their rails did too. The macro stage now cuts
the rows under each macro and the row that touches it.

Global routing then ended a few tracks over, always on single gcells:

==============================================  ========  ================================
Where                                           Tracks    Cause
==============================================  ========  ================================
Under the pins of ``g_line[1]`` (y 288 to 295)  1 to 8    pin edge in the middle of a gcell
East corridor beside the back-to-back pair      1         band sums climbing the stack
West end of ``g_line[3]``, under two stripes    1 to 3    supply via stacks under TopMetal1
==============================================  ========  ================================

An SRAM whose pin edge crosses the middle of a 7.2 um gcell leaves the router
three to five Metal2 tracks into that gcell, whatever the layer adjustment, for
five pins per bit. The delay lines whose pins face down are now moved by whole
rows until the pin edge lies less than a micron below a gcell line, and the pin
side's keep-out is two rows. The east corridor went to 70 um, a soft blockage
keeps the placer out of a 20 um corridor along the west ends of the macros, and
the stacks from the Metal1 rails to the TopMetal1 stripes are two cuts wide,
which gave Metal2 13% and Metal4 also 13% more capacity. Some of the trial
routes in this series were judged from a congestion report that the router
had not rewritten, since it writes none for a route without overflow; the
stage now deletes the report first.

============================  ===================  ===================
Figure                        First routed trial   Final
============================  ===================  ===================
Global-route overflow         1 to 8               0
Router markers                141 shorts           0
Antenna violations            0                    0
Setup WNS, slow (extracted)   +0.751 ns            +0.566 ns
Hold WNS, slow and fast       +0.107, +0.081 ns    +0.098, +0.088 ns
Cells, cell area              38,326, 659,850 um2  38,416, 658,166 um2
Utilization                   63.01%               62.91%
============================  ===================  ===================

The figures of the final column are the flow's own extraction with the
platform's rules at both corners, and TNS is zero at both. Detailed routing
takes about ten seconds, so the layer adjustments cost nothing in run time.
The floorplan and scan check needed two corrections to read a routed layout:
hold repair puts delay cells on the scan ports, and the repairs leave up to four
cells between a chain's last flop and its scan output.
