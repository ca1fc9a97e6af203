release-3: release 1.2
======================

The release steps ran one after the other on the clean clone of commit 69accde that closing-3 had
built, each started by a script that timed it:

================================================================  ======  =======
Step                                                              Exit    Time
================================================================  ======  =======
``make signoff THREADS=8`` (closing-3)                            0       5,135 s
``signoff run signoff/abelia_gdc.toml --release``                 0       742 s
``signoff run signoff/abelia_gdc_eco1.toml --release``            0       848 s
``make handoff THREADS=8`` (release 1.1's views, handoff-5)       0       278 s
``make handoff-eco THREADS=8`` (release 1.2's views, handoff-5)   0       276 s
================================================================  ======  =======

Verdict lines of the release runs::

    SIGNOFF PASS abelia_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS abelia_gdc-eco1: 31 passed; not applicable: rebuilt, levels, faults

``make handoff`` printed 42 PASS lines and ``make handoff-eco`` 43, with no FAIL. The extra line is the
abstract comparison::

    HANDOFF PASS lef build/eco/handoff/abelia_gdc.lef equals build/handoff/abelia_gdc.lef: 346 pins, obstructions and size

The netlist read-back of release 1.2 met the narrowed tolerances: func slow 0.8437 ns against the
flow's 0.836 ns on a path launched at ``u_layer_buffer1``'s read data (10 ps allowed), shift slow
25.1904 ns against 25.191 ns on another path (1.5 ps allowed), worst hold 0.0796 ns against 0.080 ns.
The model figures of both releases are compared in record handoff-5. The views of this clone equal
those of the same steps in the main checkout at 69accde, summary files and abstract byte for byte.

Release 1.2 is commit 69accde. Later commits change only documents and run records.
