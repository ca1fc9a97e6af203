closing-10: the closing sign-off of release 4.1
===============================================

Run closing-10 is the release run of 4.1 on a clean clone of release commit 0e2c0bb, with an empty
build folder and an empty HOME: ``make gds THREADS=8``, then ``signoff run signoff/abelia_gdc.toml
--release`` (the sign-off with the release bars), ``make checks`` (every project check), ``make handoff``
and ``make handoff-arcs``. The layout was built from the RTL frozen at 30ce635 on 4.0's outline. The routed
DEF is byte for byte the one of the main build (sha256 7d941a3e...), on which the --record run record-10
(SIGNOFF PASS, 29 passed, with the kit's extra DRC rules) wrote ``runs/signoff.csv``.

Verdicts::

    PASS  electrical   19 of 19 items passed, 236 s
    PASS  slack        42 of 42 items passed, 241 s
    PASS  macros       11 of 11 items passed, 435 s
    PASS  lvs          11 of 11 items passed, 1121 s
    PASS  drc          3 of 3 items passed, 1334 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 1432 s
    PASS  mutants      2 of 2 items passed, 1618 s
    PASS  rtl          7 of 7 items passed, 1860 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS abelia_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

    MACROS PASS 8 macros as in checks/macros.txt
    CLOCK_TREE func slow core: 6428 register and 14 macro clock pins, insertion 2.337 ns, skew 0.316 ns
    CLOCK_TREE func slow pix: 411 register and 2 macro clock pins, insertion 1.745 ns, skew 0.103 ns
    CLOCK_TREE PASS func slow, func fast, shift slow, shift fast
    HOLD_BUFFERS 1932 hold buffers, 20740.4 um2 of 885505.2 um2 of standard cells, 2.34% (limit 8.0%)
    IDLE_POWER idle 2.152 mW is 7.81% of the workload's 27.562 mW (limit 12.0%)
    IDLE_POWER workload 27.562 mW in standard cells (limit 28.06 mW)
    TOPMETAL2 PASS no shape on TopMetal2
    SCAN_SHIFT PASS 8 chains, 2209 shift cycles, 35497 changes of the functional inputs
    SCAN_CHAINS core: 6 chains of 1071 to 1072 flops, spread 1 (limit 1)
    SCAN_CHAINS PASS 8 chains traced, 7754 flops
    RESET_X PASS 3335 samples of the 10 control outputs, none unknown
    RESET PASS func: recovery and removal met at every clear pin, every domain within 1.50 ns and
               0.50 ns of slew, no spare flop the latest or the slowest or under a net over 0.20 ns
    RESET PASS shift: recovery and removal met at every clear pin
    FOOTPRINT PASS ... keeps the names, directions, layers, edges and order of
                   checks/handoff/release_3.1.lef: 344 signal pins, 2 supply pins
    CELL_COUNT 43386 standard cells (limit 43450), 885505 um2 (limit 895800 um2)
    CELL_COUNT PASS
    SPARES PASS
    RLE_RATE PASS every run length at or above its bound

Figures
-------

Sign-off slack on its own parasitics (ns), worst setup and hold of each mode and corner:

=====  =======  ======  =====
Mode   Corner   Setup   Hold
=====  =======  ======  =====
func   slow     0.167   0.303
func   fast     2.524   0.086
shift  slow     24.177  0.303
shift  fast     27.206  0.086
=====  =======  ======  =====

The worst setup path at func slow reads ``u_span_buffer``'s port into ``u_pixel.u_span.c_data[19]``, as
in 4.0 limited by the SRAM's clock-to-DOUT. The worst hold, 0.086 ns at fast in both modes, is a scan
hop into ``u_fetch.u_port.g_fifo[0].u_fifo.data[3][27]``. IR drop 0.114% on VDD and 0.049% on VSS;
sign-off's workload power 20.33 mW (4.0: 19.99 mW). Coverage 99.711% of lines and 98.327% of branches,
mutants 28 of 30 and 15 of 20 (the control draw's survivor 97 at ``memory_port.sv:461`` is 4.0's
survivor 98, the same mutant on a moved line). The rtl check rests 266 of 25,585 points on random cycles
(4.0: 136).

Hand-off
--------

``make handoff`` exited 0: GDS, LEF, six models, netlist, SPEF, both SDCs and the spare inventory, every
view read back (60 read-back lines PASS). Each model lies within tolerance at zero and 0.2 ns input slew,
most optimistic 0.0024 ns (shift slow, scan_in[3] hold, at 0.2 ns), most pessimistic 0.0261 ns (func
slow, axi_rvalid hold). The footprint check passes against 3.1's abstract, and every pin shape and the
outline equal those of 4.0's abstract, rebuilt at 3507e5a. ``make handoff-arcs`` against 4.0: 2,086 of
3,873 arcs moved by more than 100 ps, each traced (record arcs-4).

Unchecked
---------

The release run leaves out the kit's extra DRC rules for a layout of over 10,000 cells; record-10 ran
them on the same GDS and passed. The stricter antenna deck was not run. Three and four lanes are checked
by the bench and synthesis only (record lanes-2).
