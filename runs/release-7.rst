release-7: release runs of 3.0
==============================

On the clean clone of commit b9c0aee that run closing-7 built, with an empty HOME. The hand-off ran
beside the closing run's project checks, and the sign-off with the release option after the closing
run's sign-off command had ended.

=====================================================  ======  ======  ============================================
Step                                                   Exit    Time    Result
=====================================================  ======  ======  ============================================
``make signoff THREADS=8`` (closing-7)                 2       2985 s  SIGNOFF PASS abelia_gdc: 30 passed; project
                                                                       checks cell count and reset trees fail
``signoff run signoff/abelia_gdc.toml --release``      0       940 s   SIGNOFF PASS abelia_gdc: 30 passed; not
                                                                       applicable: frozen, rebuilt, levels, faults
``make handoff THREADS=3``                             2       122 s   views written; the read-back stopped at the
                                                                       func-slow model
``make -k check-handoff THREADS=3``                    2       320 s   every read-back PASS but the func-slow and
                                                                       shift-slow models
``make handoff-arcs THREADS=3``                        0       117 s   3,873 arcs against 2.2, 1,451 moved by more
                                                                       than 100 ps, each traced
=====================================================  ======  ======  ============================================

The sign-off with the release option passed with the open items listed, since they are the project's own
checks and not the command's.

Lines from the hand-off::

    HANDOFF PASS abstract build/handoff/abelia_gdc.lef agrees with the netlist, the floorplan and the die
    HANDOFF PASS netlist timing equals the flow's final figures
    HANDOFF outline 2088.48 x 1670.76 um, die area 3,489,349 um2: build/handoff/abelia_gdc.lef
    HANDOFF PASS lef build/handoff/abelia_gdc.lef keeps the names, directions, layers, edges and order of
                 checks/handoff/release_2.1.lef: 344 signal pins, 2 supply pins, positions and outline not compared
    HANDOFF FAIL liberty func slow: 36 differences beyond 0.01 ns optimistic or 0.05 ns pessimistic, or missing arcs
    HANDOFF PASS liberty func fast: 647 figures of the model within 0.01 ns optimistic and 0.05 ns pessimistic of the block's
    HANDOFF PASS liberty func typical: 647 figures ...
    HANDOFF FAIL liberty shift slow: 20 differences beyond 0.01 ns optimistic or 0.05 ns pessimistic, or missing arcs
    HANDOFF PASS liberty shift fast: 644 figures ...
    HANDOFF PASS liberty shift typical: 644 figures ...
    ARCS PASS 3873 arcs compared, 1451 moved by more than 100 ps, table in build/handoff_work/arcs/arcs.rst, 1451 traced

The slow-corner misses are hold and clock-to-output arcs that read 11 to 12 ps optimistic in the model
against the block, beyond the check's 10 ps: at func slow 36 arcs of the ring ports (for example
``ring ring_in_data[15] hold: model 0.7902, block 0.8016 ns`` and ``ring ring_out_data[0]
clock_to_output_late: model 2.7098, block 2.7207 ns``), at shift slow 20 hold arcs (``scan core_rst_n
hold: model 1.6860, block 1.6976 ns``). The worst arc of each kind agrees within 12 ps. In 3.0 the ring
clock's pin buffer on the east edge drives about 450 um of wire to its root mux at (1658, 223) um. The
cause was not traced and the item stands in ``signoff/pending``. The views in ``build/handoff`` are the GDS, the abstract, the six timing
models, the netlist, three SPEF files, both SDC files and the spare inventory (1,749 cells).
