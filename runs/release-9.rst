release-9: release runs of 4.0
==============================

On the clean clone of commit 3507e5a that run closing-9 built, with an empty HOME. The sign-off with
the release option started once the closing run's sign-off command had ended, beside its project
checks; the hand-off ran once those checks had ended.

=====================================================  ======  ======  ============================================
Step                                                   Exit    Time    Result
=====================================================  ======  ======  ============================================
``make signoff THREADS=8`` (closing-9)                 0       3735 s  SIGNOFF PASS abelia_gdc: 30 passed; every
                                                                       project check passed
``signoff run signoff/abelia_gdc.toml --release``      0       1329 s  SIGNOFF PASS abelia_gdc: 30 passed; not
                                                                       applicable: frozen, rebuilt, levels, faults
``make handoff THREADS=8``                             0       846 s   every view written and read back
``make handoff-arcs THREADS=8``                        0       96 s    3,873 arcs against 3.1, 1,355 moved by more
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
    HANDOFF outline 2050.56 x 1640.52 um, die area 3,363,985 um2: build/handoff/abelia_gdc.lef
    HANDOFF PASS lef build/handoff/abelia_gdc.lef keeps the names, directions, layers, edges and order of
                 checks/handoff/release_3.1.lef: 344 signal pins, 2 supply pins, positions and outline
                 not compared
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
    ARCS PASS 3873 arcs compared, 1355 moved by more than 100 ps, table in build/handoff_work/arcs/arcs.rst, 1355 traced

Each model's worst differences from the block at zero and at 0.2 ns input slew, in ns (positive is the
model's side; the bounds are 0.010 optimistic and 0.050 pessimistic). The most optimistic figure is a
scan_in arc in every model, the most pessimistic the hold of axi_rvalid:

=====  =======  =====================  =====================
Mode   Corner   Optimistic, 0 / 0.2    Pessimistic, 0 / 0.2
=====  =======  =====================  =====================
func   slow     0.0017 / 0.0021        0.0328 / 0.0325
func   fast     0.0010 / 0.0010        0.0142 / 0.0142
func   typical  0.0012 / 0.0012        0.0201 / 0.0201
shift  slow     0.0018 / 0.0028        0.0326 / 0.0316
shift  fast     0.0010 / 0.0013        0.0142 / 0.0137
shift  typical  0.0012 / 0.0019        0.0201 / 0.0194
=====  =======  =====================  =====================

The abstract and the six models are byte for byte those of the hand-off in record arcs-3 (main build
of 71abc16), and the arcs table gives the same 1,355 moves, whose causes that record traces. The pin
table of the integration notes comes from this abstract.
