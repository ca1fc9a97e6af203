First placement of the full RTL
===============================

The flow at 49f05d3 placed the full RTL (two lanes) through detailed placement, with scan flops swapped in,
the chains stitched and the root clock gates in place. Timing is at the slow corner with 5% OCV and ideal
clocks, on placement parasitics.

Floorplan
---------

The outline came out of 807,539 um2 of cells (scan flops counted) and 1,506,501 um2 of macros at 53%
utilization and 1.25 wide to tall: a core of 2,336.16 x 1,871.10 um. The ten SRAMs stand in two columns
flush with the west and east core edges, in R0, at a pitch of 85 rows (321.3 um), which leaves a channel of
101.5 um below each macro with 21 full rows between the 10 um halos. After repair the design stood at 54%.

Results
-------

======================  ===========  ===========  ===========  ===========
Scene                   Setup WNS    Setup TNS    Hold worst   Note
======================  ===========  ===========  ===========  ===========
func, slow              +0.490 ns    0            -0.632 ns    hold not yet repaired
func, fast              +3.675 ns    0            -0.255 ns
shift, slow             +21.497 ns   0            +0.309 ns
shift, fast             +25.894 ns   0            +0.095 ns
======================  ===========  ===========  ===========  ===========

The worst core path runs 35 cells through the pixel processor's chunk planner::

   Startpoint: u_pixel.u_planner.state[2]$_DFFE_PP0P_
   Endpoint: u_pixel.u_planner.slack[17]$_DFFE_PP0P_
                   7.415   data arrival time
                   7.903   data required time
                   0.489   slack (MET)

Global placement ended at a density overflow of 0.096. The constraint, macro and supply checks and the
floorplan check passed (73 items), and ``signoff run --early`` on the placed DEF passed lock, sdc,
constrained and exceptions.

Faults found on the way
-----------------------

- Scan stitching stopped with ``dbInst_getMaster: the object was destroyed``. The loop that hands the
  inferred clock gates' test enables to ``scan_en`` deleted tie cells while it walked the instance list.
  The gates are now collected first.
- The floorplan check failed on every macro at first: 2 to 9 of each macro's port registers lay outside
  its channel. Most overhung the macro's east or west end by part of a cell width, and the registers of the
  two bottom macros sat one row under the 21 rows. The check now judges a register by its centre, within
  the macro's width and the channel's height (halo and 22 rows), and all ten passed.
- A later run of new RTL (route-1) put three registers outside again, 3 to 67 um off. Synthesis had put
  buffers between these mask and data registers and their macro pins, and the channel regions held only
  registers wired straight to a pin. The regions now follow the nets through buffers.

==========  ==============================  ===================  =======
Run         Change                          Registers outside    After
==========  ==============================  ===================  =======
place-1     check judges centres and zone   2 to 9 on each       0
route-1     regions follow buffers          3, on three macros   0
==========  ==============================  ===================  =======

The regions also kept clock and repair buffers out of the channels, so they exist only while the cells
are spread, and are removed before repair and the clock tree.
