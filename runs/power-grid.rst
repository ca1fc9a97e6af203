Power grid in two core grids
============================

The grid is Metal1 rails, Metal5 straps over the whole core, and TopMetal1 stripes that are the block's
supply pins. Metal1 and Metal5 both run east-west, so the rails reach the straps only through via stacks
to TopMetal1.

Failure
-------

With rails, straps and stripes in one core grid, pdngen stopped on the full design's scan-swapped
database (the run of 2026-12-25 behind route-1)::

   [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (2307.3600, 22.9000) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (10.0800, 26.2400) - (2307.3600, 41.8000) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

98 such channels were listed, each the gap between two Metal5 straps. pdngen takes the layer above the
rails in the grid for the one that must join them, and two parallel layers never cross. Joining Metal1 to
Metal5 directly made via stacks as long as the straps (one of 5,364 cuts on Metal2 to Metal4 along a whole
strap), which would have closed every vertical track under each strap, so we did not keep it.

Fix
---

The rails and TopMetal1 stripes form one grid (rails joined to stripes), and the Metal5 straps a second
grid in the same domain, joined to the same stripes. A macro grid joins the straps to the SRAMs' Metal4
supply pins. Each strap lies over a rail of its own net, at a pitch of ten rows (37.8 um), so that it
never covers a via stack of the other net.

=====================================  ==================  ==================================
Grid                                   One grid            Two grids
=====================================  ==================  ==================================
pdngen                                 PDN-0179            built
check_power_grid, VDD and VSS          not run             all shapes connected
=====================================  ==================  ==================================

Not checked yet: static IR drop, which sign-off measures on the routed layout.
