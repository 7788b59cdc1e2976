Frozen outline
==============

The floorplan stage used to size the core from the synthesized cell area on
every run, at 54% starting utilization and 1.3:1. Any change of the netlist, of
a synthesis setting or of the synthesis version then moved the die, although
the outline was frozen with the RTL and the locked limits now hold it as a goal
(``die_area_um2`` from 1,724,900 to 1,725,150 um2). A synthesis on this
machine already gave 31,838 cells against the 31,832 of the freeze.

The stage now builds the frozen die and core from fixed figures in the flow
settings, and stops if the core is not a whole number of sites and rows or if
core and margins do not fill the die. The specification keeps the derivation
from 54% at 1.3:1. The floorplan check compares the die and the core with the
frozen figures to the database unit.

=========================  ======================  ======================
Figure                     Frozen                  This run
=========================  ======================  ======================
Die                        1491.36 x 1156.68 um    1491.36 x 1156.68 um
Core, at                   1471.20 x 1134.00 um    1471.20 x 1134.00 um
                           (10.08, 11.34)          (10.08, 11.34)
Starting utilization       53.86%                  53.86%
=========================  ======================  ======================

The check was seen to fail once, on a copy of the placed DEF whose die was
made 0.48 um wider::

   check: FAIL frozen_die             die 0.00 0.00 1491.84 1156.68 um, frozen 0.00 0.00 1491.36 1156.68 um
   check: 1 checks failed on /tmp/badfp/wide.def

On the placed design of this run every item passed, the frozen die and core
among them.
