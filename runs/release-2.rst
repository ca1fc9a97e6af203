release-2: release 1.1
======================

Release 1.1 is commit dbeb6e1, tagged ``v1.1``. On one clean clone of it, with an empty build folder and
the installed tools, we ran the three steps of a release, each on the results of the make signoff run.

=============================================  =========  =========  ==============================================
Step                                           Run        Wall time  Result
=============================================  =========  =========  ==============================================
``make signoff THREADS=8``                     closing-2  2,304 s    exit 0: SIGNOFF PASS, every project check passed
``signoff run signoff/abelia_gdc.toml          release-2  719 s      exit 0: SIGNOFF PASS
--release``
``make handoff THREADS=4``                     handoff-3  288 s      exit 0: every view written and read back
=============================================  =========  =========  ==============================================

The verdict lines of the first two::

    SIGNOFF PASS abelia_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS abelia_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run judged the same 30 checks as closing-2, with nothing open (``signoff/pending`` is
empty). The hand-off step ran beside closing-2 once its flow had written the GDS, and the release run
after closing-2; none of them changed the build's layout.

``runs/signoff.csv`` was written earlier by ``signoff run ... --record`` on a clean clone of 0477987
(1,468 s, ``SIGNOFF PASS abelia_gdc: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record``), since a release run may not record. That commit differs from dbeb6e1 in the csv and the
hand-off netlist check alone, and closing-2's record check compared all 25 figures within their
tolerances.

Release 1.0 stays buildable from commit 3f6a877 (tag ``v1.0``): ``make gds`` there on 2026-12-26 gave
47,087 routed standard cells, as in closing-1.
