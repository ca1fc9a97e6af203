Hand-off views of release 1.1
=============================

Run handoff-3 is ``make handoff THREADS=4`` in the clean clone of commit dbeb6e1 (tag v1.1), run beside
closing-2 once its flow had written the GDS. It wrote the views from the routed database and GDS that
closing-2 then signed off, and every read-back check of ``make check-handoff`` passed: 42 lines, in
288 s. ::

   HANDOFF PASS gds build/handoff/abelia_gdc.gds matches the abstract
   HANDOFF PASS abstract: 30 VDD and 31 VSS stripes, 37.8 um apart
   HANDOFF PASS abstract build/handoff/abelia_gdc.lef agrees with the netlist, the floorplan and the die
   HANDOFF PASS netlist worst setup   0.8437 ns (func_slow), flow 0.836 ns (func_slow)
   HANDOFF PASS netlist worst hold    0.0807 ns (func_fast), flow 0.080 ns (func_fast)
   HANDOFF PASS liberty shift fast: 644 figures of the model within 0.01 ns optimistic and 0.05 ns pessimistic of the block's

The first run of the same target, on commit 6ff7996, failed the netlist read-back::

   HANDOFF FAIL netlist worst setup   0.8437 ns (func_slow), flow 0.836 ns (func_slow)
   HANDOFF FAIL netlist timing: the worst slack differs from the flow's by more than its tolerance (setup 0.0015 hold 0.015)

Both sessions read the same netlist, parasitics and constraints, and their worst setup path is the same
(u_layer_buffer1's read data into ``u_compositor.layer_word[1][27]``). Compared stage by stage, the two
timers gave the SRAM's DOUT pin a slew of 0.125 ns (the flow's timer) and 0.096 ns (the read-back
timer), and the register's setup time differed by 7 ps. In release 1.0 no SRAM read path was the worst,
and the two read 0.7 ps apart. The check now allows 10 ps for setup with that reason (dbeb6e1); with
the flow's figure moved by 20 ps in a copy of its log it fails.

The die and the pins' sides and layers are those of release 1.0, but the placer put many pins at other
places along their edges, so the pin table of the integration notes was generated again.

==========================================  ====================  ====================
Figure                                      handoff-2 (3f6a877)   handoff-3 (dbeb6e1)
==========================================  ====================  ====================
time, threads                               3 min 20 s, 4         4 min 48 s, 4
netlist worst setup, read back / flow       0.9997 / 0.999 ns     0.8437 / 0.836 ns
netlist worst hold, read back / flow        0.0607 / 0.071 ns     0.0807 / 0.080 ns
largest model difference                    30 ps (hold, slow)    32 ps (hold of axi_rvalid, slow)
signal pins, supply stripes                 344, 30 + 31          344, 30 + 31
==========================================  ====================  ====================

Not checked: the views were read back by the tools named in the Makefile only; no chip-level top used
them.
