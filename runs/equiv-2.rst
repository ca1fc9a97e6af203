Equivalence of the placed netlist, unit by unit
===============================================

``make equiv`` now proves the placed netlist (scan stitched, eight chains) in six parts: the five large
units, each against its own RTL module, and the top with those five units as black boxes, whose pins the
top job compares. Every part proved equal, and the whole check took 4 minutes of wall time. The
whole-block job of equiv-1 had found no register relation in 3,600 s.

Method
------

We first tried to cut the flat placed netlist at the unit prefixes. Synthesis optimizes over the unit
borders and then groups the cells back into their units, so the borders that the cells leave carry other
signals than the RTL ports, under made-up names. Written with its modules, the same netlist gives the
units these port bits:

====================  ===============  ==============================  ===================
Unit                  RTL port bits    Border bits of the flat netlist  Port names shared
====================  ===============  ==============================  ===================
pixel_processor       400              1,014                           0
fetch_unit            1,135            1,424                           0
compositor            618              417                             6
register_block        518              491                             0
display_controller    319              296                             0
====================  ===============  ==============================  ===================

No cut of that netlist can be compared with an RTL module, so we keep the borders instead:

- Synthesis keeps the five units in place with the ports of their RTL, still timed as part of the whole
  design, and writes ``synth_hier.v``, the same netlist with its modules.
- ``flow/cut_units.py`` cuts the placed netlist into the five units and the top. The layout had removed
  2,880 of the synthesized buffers, inverters and tie cells and added its own, so every input pin is
  traced back through them to a cell, port or constant, and must reach the source that ``synth_hier.v``
  gives it with the same parity. Each part is written with the placed cells and its buffer chains
  reduced to a wire or one inverter. Any other difference stops the cut.
- The scan pins that synthesis never saw are traced in the placed netlist alone. Every test enable must
  come from ``scan_en`` through an even number of inverters. In a unit without a ``scan_en`` port it is
  tied to 0 in the part, since the claim holds ``scan_en`` at 0, and so is a scan data input that comes
  from another part. ``scan_out`` is left out of the top part and its reference.
- The six jobs run side by side, each with its own budget. The pixel processor job is guided by the
  stages of a synthesis of that unit alone. Without them it ended with no register relation after 840 s,
  since the golden holds register bits that synthesis dropped as unread (78 in its register record).

Results
-------

``make ci-flow THREADS=4`` (all 73 checks passed), then ``make equiv
EQUIV_NETLIST=build/flow/detail_place.v THREADS=4`` on the placed netlist, at 33d510c:

==============  ====================  ========  =============  ==========  ==========
Part            Module                Cells     Held scan      Time        Result
                                                pins
==============  ====================  ========  =============  ==========  ==========
u_pixel         pixel_processor       13,417    2,583          239 s       equivalent
u_fetch         fetch_unit            6,325     1,983          1 s         equivalent
u_compositor    compositor            7,118     1,058          5 s         equivalent
u_registers     register_block        3,502     93             1 s         equivalent
u_display       display_controller    987       420            1 s         equivalent
top             abelia_gdc            95        14             0 s         equivalent
==============  ====================  ========  =============  ==========  ==========

The cells exclude buffers, inverters and tie cells. The whole target took 4 min 6 s, with the cut and the
six references. The pixel processor job runs on four threads. It took 239 to 294 s in five runs on this
machine, and 638 s on two threads, against its budget of 840 s.

Cost of the kept borders
------------------------

Both flows ran ``make placed THREADS=4`` from the same RTL, the flat one at 4d0b761 (its placed timing
matches the final2 layout exactly) and the kept-border one at 2c99517.

=========================  ==============  ==============
At detailed placement      Flat            Kept borders
=========================  ==============  ==============
cells                      46,824          47,106
registers                  7,151           7,166
standard-cell area         803,773 um2     808,385 um2
setup WNS (func, slow)     +0.807 ns       +0.167 ns
setup TNS (func, slow)     0               0
hold worst (func, slow)    -0.656 ns       -0.639 ns
core                       2,311.68 x      2,313.60 x
                           1,852.20 um     1,852.20 um
die area                   4,371,960 um2   4,375,560 um2
=========================  ==============  ==============

We also ran the kept-border flow through fill (``make flow``), against the fill stage of final2:

=========================  ==============  ==============
After fill                 final2          Kept borders
=========================  ==============  ==============
setup WNS (func, slow)     +1.071 ns       +0.889 ns
setup TNS, every scene     0               0
hold worst, every scene    +0.056 ns       +0.091 ns
router DRC report          empty           empty
=========================  ==============  ==============

Most of the growth is in the pixel processor (+11,436 um2 in synthesis, +4.7%). Kept in place, it is timed
against the whole design, and synthesis reported its polygon ring path 0.87 ns short of the core clock
with ideal clocks, so it sized that logic up. The outline follows the cell area, and the larger core puts
the die 3,560 um2 over the die-area goal of the frozen outline (4,372,000 um2). Synthesis at its highest
effort came out larger still (WNS +0.044 ns, core 2,315.04 um wide), and neither an area goal nor keeping
the pixel processor built alone changed the result.

Failing inputs
--------------

- One gate changed in the fetch unit (``u_fetch.g_layer[0].u_layer._352_``, a NAND2 made a NOR2): the
  fetch unit job ended not equivalent (exit 1) with a difference at ``axi_arvalid``, and ``make equiv``
  failed.
- One pin rewired in the fetch unit: the cut stopped, since the pin reached the register
  ``request_block[1]`` where synthesis had given it ``u_line_address._0475_``, and ``make equiv`` failed.
- One gate changed in the top (``_1718_``, the AND2 that disables a stopped layer for the compositor,
  made an OR2): the top job ended not equivalent at the box pin ``u_compositor.layer_settings[176]``.
- The pixel processor job killed while it ran: its exit code was 137 and ``make equiv`` failed. The
  checker starts its search again by itself when only its inner process dies, so the job was ended at
  the command that the check waits on.
- A netlist that does not exist: make stopped with no rule for it.

Open
----

- The die-area goal fails with the kept borders as long as the floorplan sizes the core from the cell
  area. Either the outline is fixed at its frozen size, which the kept-border cells and macros fill to
  53.0%, or the units give back their area. Keeping the units by name alone, so that constants still
  enter them and unread outputs go, placed at the flat outline (core 2,311.68 um wide, 120 um2 more cells,
  WNS +0.518 ns). That netlist loses 38 to 224 port bits of each unit and adds one to seven made-up ports,
  which the cut does not handle.
- The parts are proved apart. The top job compares every box pin, and each unit job covers every input
  sequence after its reset, but the unit jobs hold the unit resets for four ticks of the unit clocks, which
  the reset synchronizers give in the assembled design and no job checks.
- The claim covers the functional mode (``scan_en`` and ``scan_mode`` at 0), and glitches and clock
  crossings are not checked, as before.
- The routed netlist can't be cut this way. Timing repair after the clock tree reshapes logic, and 320
  synthesized logic cells of the kept-border flow are gone from its fill netlist, which the cut refuses.
- The die area above is derived from the floorplan's core and margins, not measured by the sign-off
  command.
