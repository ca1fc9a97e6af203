First routed layouts
====================

The flow ran from the RTL to a merged GDS twice: route-1 with the flow at 72816ce on the RTL as it stood in
the work tree, and route-2 at 3dc08fe, which set one pixel lane. Each full run took under two minutes of wall time on six
threads. Timing below is on the flow's own extraction, whose rules hold one nominal model, with 5% OCV;
sign-off extracts at minimum and maximum RC itself.

Results
-------

==============================  ==============  ==============
Figure                          route-1         route-2
==============================  ==============  ==============
cells after synthesis           38,375          38,343
setup WNS, func slow            +0.932 ns       +1.062 ns
setup TNS, every scene          0               0
worst hold, func fast           +0.078 ns       +0.064 ns
worst hold, shift fast          +0.078 ns       +0.083 ns
hold buffers (tree, route)      965, 162        929, 227
global route overflow           0               0
router violations               0               0
antenna violations (checker)    0               0
standard-cell area              816,549 um2     813,539 um2
utilization                     55%             55%
==============================  ==============  ==============

Global routing reported one gcell edge over its adjusted capacity, by one track, with free tracks still
left on it, which we count as no overflow.

Route-2 used 0.63, 0.84, 0.68 and 0.52 m of wire on Metal2 to Metal5, and none above.

Faults found on the way
-----------------------

- The first GDS merge stopped on eight SRAM cells without a layout (``RM_IHPSG13_2P_BITKIT_16x2_*``).
  They are empty in the kit's own GDS. The merge now requires a layout only for the cells that the DEF
  took from LEF.
- Detailed routing read the global route's guide file back and warned that it differed from the routes in
  8,785 places. Without the file the router gave the same wire lengths on every layer, no
  violation and no warning, so the flow no longer writes or reads it.
- The project's clock-tree measurement could not read the routed DEF (``ODB-0421`` on the via rule
  ``viagen56``): it reads the kit's technology LEF, while the flow and sign-off read the flow platform's
  copy of it, whose generated via rules have other names. The measurement has since been changed to read
  the platform's LEF, and passes on route-3 (see the sram-clock record).

Not checked yet: equivalence of the routed netlist, sign-off's timing on its own extraction, DRC and LVS,
and static IR drop.
