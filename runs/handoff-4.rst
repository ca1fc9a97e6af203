Hand-off steps of release 1.2, rehearsed on release 1.1
=======================================================

Run handoff-4 is ``make handoff THREADS=3`` and ``make handoff-eco THREADS=3`` at commit f06f860. The
flow's results were rebuilt first with ``make gds THREADS=3``, and the fill stage's DEF equals that of
closing-2 byte for byte. The ECO's routed database did not exist yet, so build/eco/layout held copies of
release 1.1's fill.odb, fill.def, fill.v, the three SPEF files, the GDS and fill.log, and both targets
wrote the views of one layout.

Both targets passed. ``make handoff`` took 229 s and printed 42 PASS lines. ``make handoff-eco`` took
217 s. It wrote the views into build/eco/handoff, read them back with the same checks, 42 PASS lines
again, and the abstract compare passed::

   HANDOFF PASS netlist func_slow  setup   0.8437 ns, flow 0.836 ns, allowed 0.8337 to 0.8537 ns
   HANDOFF PASS netlist shift_slow setup  25.1905 ns, flow 25.191 ns, allowed 25.1890 to 25.1920 ns
   HANDOFF PASS netlist worst hold   0.0807 ns (func_fast), flow 0.080 ns (func_fast)
   HANDOFF PASS lef build/eco/handoff/abelia_gdc.lef equals build/handoff/abelia_gdc.lef: 346 pins, obstructions and size

The two abstracts and all six timing models of the two runs are byte for byte the same.

Netlist read-back by launch
---------------------------

Since dbeb6e1 the netlist read-back allowed 10 ps on the worst setup slack for any path, although the
cause (the SRAM read data's slew, see handoff-3) was seen only on paths launched at a macro's DOUT pin.
The check now lists every path within 10 ps of the worst of func_slow and of shift_slow, and sorts each
by its start point: a DOUT pin of an RM_IHPSG13_2P_512x32_c2_bm_bist instance, or anything else. The
flow logs only the least slack of a scene, so its figure must lie between the least of the groups' lower
bounds and the least of their upper bounds, at 10 ps for the SRAM group and 1.5 ps for the rest. Setup
at the fast corner is listed and not compared, as before.

=============  ==================================================  =========  ======  =======
Scene          Worst path, read back                               Read back  Flow    Allowed
=============  ==================================================  =========  ======  =======
func_slow      u_layer_buffer1 B_DOUT[27] to layer_word[1][27]     0.8437     0.836   10 ps
shift_slow     core_rst_n to u_pixel.u_packer.clockgate$_10 GATE   25.1905    25.191  1.5 ps
func_fast      listed only                                         3.5141     3.459
shift_fast     listed only                                         27.3182    27.283
=============  ==================================================  =========  ======  =======

Slacks are in ns.

Bad inputs
----------

Each was run once, the read-back by hand with the inputs that the Makefile gives it, on the views of
``make handoff`` and with the broken copies in build/exp.

- In a copy of fill.log with shift_slow's setup moved by 3 ps (25.191 to 25.194 ns), a path that starts
  at a port, the check failed::

     HANDOFF FAIL netlist shift_slow setup  25.1905 ns, flow 25.194 ns, allowed 25.1890 to 25.1920 ns

- In a copy with func_slow's setup moved by 3 ps the other way (0.836 to 0.833 ns, 10.7 ps from the read
  back SRAM path), it failed too::

     HANDOFF FAIL netlist func_slow  setup   0.8437 ns, flow 0.833 ns, allowed 0.8337 to 0.8537 ns

- ``make check-handoff-eco-lef`` on a copy of the ECO abstract with lcd_hsync moved by one track
  (0.96 um) failed and named the pin::

     HANDOFF FAIL lef: pin lcd_hsync, line 9: 'RECT 694.46 0 694.66 0.72 ;' became 'RECT 695.42 0 695.62 0.72 ;'

- ``make handoff-eco`` with ECO_LAYOUT naming a folder that does not exist stopped at make's missing GDS,
  and with a folder that held every file but the log it stopped before writing any view::

     HANDOFF FAIL cannot read build/exp/partial/fill.log

Not checked: the ECO's own layout, which was not there yet, and the format of its stage log, which the
read-back needs in the flow's TIMING lines, one for each mode and corner. The abstract compare takes
every line but comments, so antenna figures of a pin whose net the ECO routes again will fail it as well.
