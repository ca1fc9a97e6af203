release-8: release runs of 3.1
==============================

On the clean clone of commit 06ff9c7 that run closing-8 built, with an empty HOME. The sign-off with
the release option started once the closing run's sign-off command had ended, beside its project
checks; the hand-off ran beside it once those checks had ended.

=====================================================  ======  ======  ============================================
Step                                                   Exit    Time    Result
=====================================================  ======  ======  ============================================
``make signoff THREADS=8`` (closing-8)                 0       3340 s  SIGNOFF PASS abelia_gdc: 30 passed; every
                                                                       project check passed
``signoff run signoff/abelia_gdc.toml --release``      0       1202 s  SIGNOFF PASS abelia_gdc: 30 passed; not
                                                                       applicable: frozen, rebuilt, levels, faults
``make handoff THREADS=6``                             0       771 s   every view written and read back
``make handoff-arcs THREADS=6``                        0       77 s    3,873 arcs against 3.0, 2,451 moved by more
                                                                       than 100 ps, each traced
=====================================================  ======  ======  ============================================

The release option fails on any open item under the sign-off's own keys. ``signoff/pending`` holds
none of those, only the project's item on the model writer's slew at held inputs, whose reason starts
with 'tool:' and whose project check passes.

Lines from the hand-off::

    HANDOFF PASS gds build/handoff/abelia_gdc.gds matches the abstract
    TOPMETAL2 PASS no shape on TopMetal2
    HANDOFF PASS abstract build/handoff/abelia_gdc.lef agrees with the netlist, the floorplan and the die
    HANDOFF PASS netlist timing equals the flow's final figures
    HANDOFF outline 2088.48 x 1670.76 um, die area 3,489,349 um2: build/handoff/abelia_gdc.lef
    HANDOFF PASS lef build/handoff/abelia_gdc.lef keeps the names, directions, layers, edges, order, pin
                 shapes and outline of checks/handoff/release_3.0.lef: 344 signal pins
    HANDOFF PASS liberty func slow: 647 figures of the model within 0.01 ns optimistic and 0.05 ns pessimistic of the block's
    HANDOFF PASS liberty func slow at 0.2 ns input slew: 647 figures ...
    HANDOFF PASS liberty func fast: 647 figures ...
    HANDOFF PASS liberty func fast at 0.2 ns input slew: 647 figures ...
    HANDOFF PASS liberty func typical: 647 figures ...
    HANDOFF PASS liberty func typical at 0.2 ns input slew: 647 figures ...
    HANDOFF PASS liberty shift slow: 644 figures ...
    HANDOFF PASS liberty shift slow at 0.2 ns input slew: 644 figures ...
    HANDOFF PASS liberty shift fast: 644 figures ...
    HANDOFF PASS liberty shift fast at 0.2 ns input slew: 644 figures ...
    HANDOFF PASS liberty shift typical: 644 figures ...
    HANDOFF PASS liberty shift typical at 0.2 ns input slew: 644 figures ...
    ARCS PASS 3873 arcs compared, 2451 moved by more than 100 ps, table in build/handoff_work/arcs/arcs.rst, 2451 traced

Each model's worst differences from the block, the larger of the two slews, in ns (positive is the
model's side; the bounds are 0.010 optimistic and 0.050 pessimistic):

=====  =======  ==========  ===========
Mode   Corner   Optimistic  Pessimistic
=====  =======  ==========  ===========
func   slow     0.0015      0.0331
func   fast     0.0011      0.0128
func   typical  0.0014      0.0203
shift  slow     0.0022      0.0330
shift  fast     0.0010      0.0128
shift  typical  0.0020      0.0203
=====  =======  ==========  ===========

The 0.2 ns slew run sets that slew at the ring, AXI and clock inputs (103 ports). Every hand-off view
but the GDS, and the list of moved arcs, are byte for byte those of the main build folder's hand-off
of the same layout. The two GDS files have the same size and differ in 1,560 bytes spread over the
file, which would fit the write dates of its structures; this was not checked further. The arc
classes are traced in the integration notes, section Timing models of release 3.1.

Not run: the stricter antenna deck of the machine's notes, as in earlier releases; the sign-off's
antenna check passed.
