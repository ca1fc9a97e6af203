release-4: release runs of 2.0
==============================

On the clean clone of commit 93f38c2 that run closing-4 built, after ``make signoff``, with an empty
HOME:

==================================================  ======  ======  ==========================================
Step                                                Exit    Time    Result
==================================================  ======  ======  ==========================================
``make signoff THREADS=8`` (closing-4)              0       2606 s  SIGNOFF PASS abelia_gdc: 30 passed; every
                                                                    project check passed
``signoff run signoff/abelia_gdc.toml --release``   0       748 s   SIGNOFF PASS abelia_gdc: 30 passed; not
                                                                    applicable: frozen, rebuilt, levels, faults
``make handoff THREADS=8``                          0       263 s   42 read-back lines PASS, footprint equal to
                                                                    release 1.2's
``make handoff-arcs THREADS=8``                     0       71 s    3,873 arcs compared, 1,065 moved by more
                                                                    than 100 ps, all traced
==================================================  ======  ======  ==========================================

Lines from the hand-off checks::

    HANDOFF antenna figures of 240 of 346 pins differ from checks/handoff/release_1.2.lef (not part of the footprint)
    HANDOFF PASS lef build/handoff/abelia_gdc.lef equals checks/handoff/release_1.2.lef: 346 pins, obstructions and size, antenna figures aside
    HANDOFF PASS netlist func_slow  setup   0.1406 ns, flow 0.141 ns, allowed 0.1306 to 0.1506 ns
    HANDOFF PASS netlist worst hold   0.0680 ns (shift_fast), flow 0.069 ns (shift_fast)
    ARCS PASS 3873 arcs compared, 1065 moved by more than 100 ps, table in build/handoff_work/arcs/arcs.rst, 1065 traced

Each timing model was written in a session of its own mode and corner and read back against the block's
own port figures with the tolerances of release 1.2. The arc table equals the one of run int-1 that the
integration notes give, since the layout is the same.
