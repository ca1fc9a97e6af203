eco-2: the release 1.2 patch on release 1.1's routed layout
===========================================================

Release 1.2 adds PANEL_CTRL and the new ID. We applied it as a functional ECO on release 1.1's routed
database: ``make eco-gds THREADS=8`` at 9d20f86 read ``build/flow/fill.odb`` of a rebuild of dbeb6e1 and
wrote ``build/eco/layout`` (``fill.odb``, ``fill.def``, ``fill.v``, the three ``fill_*.spef`` and
``abelia_gdc.gds``) in 16 s for the stage and 5 s for the GDS. ddecf6c changes only a log line and
wrote the same ``fill.def`` byte for byte. The base flow's ``make gds`` took 75 s and ``make eco-synth``
8 s on the same machine.

Start check
-----------

The stage writes the DEF of the database that it has read and compares its digest with
``eco/start.digest`` (cells with master, place and orientation, nets with their wires and vias). The
rebuild of dbeb6e1 gave a ``fill.def`` equal to the release's, and the check printed::

   START build/eco/layout/start.def: cells 183612 nets 40217 sha256 6525e26e468a...
   START matches

Its run on a broken start is in the record of project checks on bad inputs.

Patch
-----

The patch is written out in ``flow/eco1.tcl`` and finds every net it taps from the register that drives
it. The shadow bits take the shadow gate's clock, so their enable is a mux on D and the ring clear an
AND behind it. The read-back muxes sit between the present D nets of ``read_low[0..2]`` and their pins,
and the level XORs between those of the three ``*_delay[1]`` and theirs.

================================  =======  ===================================================
Cell                              Count    Use
================================  =======  ===================================================
sg13g2_sdfrbpq_1                  12       timing_shadow, timing_hold, timing_settings [84..86],
                                           panel_levels[0..2], names as in the patched netlist
sg13g2_and4_1, nor4_1, nor2_1     2, 3, 1  address decode of 0x28 and 0x00, write strobe
sg13g2_nor2b_1, or2_1, nand2_1    1 each   position AT_LOW, not ring clear, not ID address
sg13g2_mux2_1                     6        shadow enable, PANEL_CTRL read-back
sg13g2_and2_1                     5        ring clear, write at 0x28, ID bit 0
sg13g2_nand2b_1                   1        ID bit 1
sg13g2_xor2_1                     3        panel levels on hsync, vsync and data enable
sg13g2_tiehi                      3        reset pins of the shadow bits, as their neighbours'
sg13g2_buf_2, buf_4               1 each   scan enable of the ring and the pix flops
================================  =======  ===================================================

Each new flop joined a leaf net of its bank's gates that had room: the shadow bits a leaf of the shadow
gate, the others leaves of the gates of ``timing_hold``, ``timing_settings`` and ``u_display.u_timing``.
No leaf passed 8 sinks (two of them reached 8), and no enable mux was needed. The resets come from the
trees of the neighbours (pix reset in ring, pix reset). Each flop went into chain 7 (ring) or 6 (pix)
after its nearest chain flop, never between two flops that a data link also joins. The leaf nets of
the scan enable tree near the new flops were all full, so each domain's six flops share a buffer fed
from the nearest tree net with room. Before that change the flops took six far leaf nets, with a worst
scan enable slew of 0.509 ns; now it is 0.195 ns, under the tree's own 0.328 ns.

Timing
------

Slack of the ECO stage's extraction, scaled to maximum and minimum RC as sign-off reads them, with the
constraints' 5% derates. "Changed" is the D pins of the six registers whose next state changed, "new"
the D pins of the twelve new ones, "scan" the scan inputs of the new flops and of the flops after them.

==========  ===================  ===================  ===================  ===================
Scene       Changed before       Changed after        New after            Scan after
            (setup, hold)        (setup, hold)        (setup, hold)        (setup, hold)
==========  ===================  ===================  ===================  ===================
func slow   16.889, 0.711 ns     16.473, 0.817 ns     7.546, 0.434 ns      17.928, 0.388 ns
func fast   18.217, 0.257 ns     18.071, 0.285 ns     8.151, 0.123 ns      18.583, 0.106 ns
shift slow  26.115, 0.711 ns     25.585, 0.817 ns     36.008, 0.434 ns     37.753, 0.388 ns
shift fast  27.903, 0.257 ns     27.711, 0.285 ns     37.871, 0.123 ns     38.533, 0.106 ns
==========  ===================  ===================  ===================  ===================

Nothing missed, so the stage repaired nothing (``ECO nothing to repair``). A scratch copy of the stage
with the repair forced on added 3 hold buffers on the changed nets and ended with no miss. scan_en
reaches the new flops in shift at the slow corner with 27.212 ns of slack.

Sign-off
--------

Each ``signoff run signoff/abelia_gdc_eco1.toml --only ...`` had its own folder under
``build/signoff``::

   PASS  equiv        6 of 6 items passed, 37 s
   PASS  frozen       7 of 7 items passed, 63 s
           note: clock_tree: frozen.except allows 12 changes
   PASS  rtl          7 of 7 items passed, 387 s
           note: not a full proof: 180 of 24863 compare points rest on 20000 random cycles (u_compositor...)
   PASS  structure    7 of 7 items passed, 12 s
   PASS  crossings    8 of 8 items passed, 29 s
   PASS  electrical   19 of 19 items passed, 134 s
   PASS  slack        42 of 42 items passed, 134 s
   PASS  clocks       16 of 16 items passed, 264 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  routing      6 of 6 items passed, 562 s

=================  ======================  =============================
Figure             Goal                    eco-2
=================  ======================  =============================
cells_added        at most 200             41
cells_removed      at most 20              0
cells_resized      0                       0
cells_moved        0                       0
nets_rerouted      at most 500             116 (91 by the stage's count)
setup slack        release 0.811 ns        0.811 ns, func slow
hold slack         release 0.056 ns        0.0557 ns, func fast
=================  ======================  =============================

The project's own checks, pointed at the ECO layout with the ``FINAL_*`` variables and
``CHECK_DIR=build/eco/checks``, passed too. The chains grew by six flops each (pix 467, ring 897)::

   SCAN_SHIFT PASS 8 chains, 2007 shift cycles, 32221 changes of the functional inputs
   CLOCK_TREE PASS func slow, func fast, shift slow, shift fast
   RESET PASS func: recovery and removal met at every clear pin, core reset within 2.5 ns
   RESET PASS shift: recovery and removal met at every clear pin
   TOPMETAL2 PASS no shape on TopMetal2

Frozen ignores fillers: the stage removes them all and fills again, and 160 of the released fillers'
names did not come back, yet placement counted no change. Sign-off counts more rerouted nets than the
stage, since the router also moves wires beside the ones it routes.

Open
----

- The ``equiv`` and ``rtl`` proofs hold scan_en and scan_mode at 0, so the scan paths of the new flops
  rest on the shift run above.
- The pix reset root net now has four of the new flops on it directly, since no leaf of that tree near
  them had room. Removal at ``panel_levels[2]`` is now the worst of func at the fast corner, 0.212 ns.
- The stage at 4 threads wrote the same ``fill.def`` as at 8.
- The whole sign-off, with ``drc``, ``lvs`` and ``goals``, was not run on this layout.
