place-2: pin-side logic in the band below the macro columns
===========================================================

The routed layout of run final2 leaves a band of about 226 um below the two
macro columns almost empty, while the spine between the columns is placed at
the target density. The plan had the display timing generator and panel
output below the west column, beside the south pins, and the ring node below
the east column, beside the ring pins.

We tried it on the netlist of commit 7389c53 (the freeze) with the flow of
commit 4d0b761. During global placement an inclusive region below the west
column held ``u_display.u_panel``, ``u_display.u_timing`` and
``u_display.u_standby`` (1,069 cells), and one below the east column held
``u_registers.u_node`` (546 cells). The regions were removed after global
placement, as the channel regions are, and the flow went on to global
routing.

.. list-table:: Global placement and global routing (func, slow corner)
   :header-rows: 1

   * - Run
     - HPWL after global placement (um)
     - WNS after global placement (ns)
     - WNS after global-route repair (ns)
     - Congestion report
   * - final2 (no regions)
     - 2,111,374
     - 0.81
     - 1.093
     - none written
   * - west and east bands
     - 2,297,105 (+8.8%)
     - 0.50
     - 0.972
     - Metal2/3 overflow by 1 to 2 tracks around (1630, 340) um, at the ring node
   * - west band only
     - 2,188,162 (+3.6%)
     - 0.46
     - 0.962
     - one vertical cell over by 1 track in the spine

The worst paths at global placement were inside the pixel processor in every
run (``u_pixel.u_command.data``, ``u_pixel.u_polygon.ring``), so the slack
lost is placement noise in the spine rather than paths into the band. The
panel outputs kept 9.3 ns of slack in every run. What the regions did change
is wire: the panel output reads all four output buffers up the west column
and the display timing talks to the line sequencer and the register block in
the spine, and the ring node feeds the shadow registers, so holding them at
the pins stretched those nets, and the east band crowded Metal2 and Metal3
where the ring node's nets climb back into the spine.

We therefore kept the placer's choice. The plan's floorplan section now says
why the band stays nearly empty, and the regions were not committed. Detailed
routing was not run on either trial.
