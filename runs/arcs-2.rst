arcs-2: release 2.0 as the reference of the timing-model arcs
=============================================================

Release 2.1 keeps the RTL of release 2.0 and lays the block out again, so its timing models are compared
with release 2.0's and no longer with release 1.2's. ``make handoff-arcs`` now takes the reference named
by ``ARCS_OLD_NAME`` (2.0 unless set) and labels the new views with ``ARCS_NEW_NAME`` (2.1). Release
1.2's two files stay, because the 2.0 records (arcs-1, release-4) and the integration notes cite them,
and ``ARCS_OLD_NAME=1.2`` still compares with them.

Generated files
---------------

Both files of release 2.0 were written at commit f020d05 by::

    make handoff-arcs-reference ARCS_RELEASE=build/r20/handoff ARCS_RELEASE_CHECKS=build/r20/handoff_work/checks \
      ARCS_RELEASE_RUN=release-4 ARCS_RELEASE_COMMIT=93f38c2 THREADS=2

The two folders are copies of the hand-off views and the read-back checks of run release-4, made by
``make handoff`` on a clean clone of release commit 93f38c2. The target joins the six
``model_MODE_CORNER.txt`` files into ``checks/handoff/release_2.0_arcs.txt`` (3,873 arcs) and traces
every arc of the views into ``checks/handoff/release_2.0_paths.txt``. Before it writes either file, it
compares the release with itself at a threshold of 0 ps, so every arc must keep its figure and every
trace must give the block's own figure within 1 ps. The run took 136 s::

    ARCS PASS 647 port arcs traced into build/handoff_work/arcs/release/paths_func_slow.txt
    ARCS PASS 3873 arcs compared, 0 moved by more than 0 ps, table in build/handoff_work/arcs/release/arcs.rst, 0 traced

The traces are byte for byte those that ``make handoff-arcs`` wrote in release-4, although
``flow/settings.tcl``, which the trace sessions read for the libraries, has changed since 93f38c2.

Self-comparison
---------------

``make handoff-arcs`` was then run on the same copies
(``HANDOFF_DIR=build/r20/handoff HANDOFF_WORK=build/r20/handoff_work``, ``THREADS=2``, 138 s). The views
are release 2.0's, so no arc may move. The table labels the copy 2.1, the default new name.

=============================  ===================  =====  =======================  ======
Reference                      New views            Arcs   Moved by over 100 ps     Traced
=============================  ===================  =====  =======================  ======
release 1.2 (release-4 run)    release 2.0          3,873  1,065                    1,065
release 2.0 (this run)         copy of release 2.0  3,873  0                        0
=============================  ===================  =====  =======================  ======

::

    ARCS PASS 3873 arcs compared, 0 moved by more than 100 ps, table in build/r20/handoff_work/arcs/arcs.rst, 0 traced

Every figure of the copy equals the reference exactly (largest difference 0.0000 ns), and every traced
path gave the block's figure, which the table step checks on all arcs whether they moved or not.

Failing inputs
--------------

- ``model_func_fast.txt`` of a copy of the checks folder without the line of ``axi_rdata[7]`` hold,
  run through ``make handoff-arcs`` (``HANDOFF_WORK=build/r20bad/handoff_work``), exit 2::

      ARCS FAIL func fast: arc core axi_rdata[7] hold in 2.0 only
      ARCS FAIL ports or arcs in one release only: 1

- ``make handoff-arcs-reference`` with the block figure of ``axi_bvalid`` setup at func slow set to
  9.9999 in a copy of the checks folder stopped before writing any file::

      ARCS FAIL func slow core axi_bvalid setup: traced figure 0.1833 is not the block's 9.9999 (build/r20bad2/checks/block_func_slow.txt)

- ``make handoff-arcs ARCS_OLD_NAME=1.9`` stopped at once with
  ``ARCS FAIL cannot read checks/handoff/release_1.9_arcs.txt``, and ``make handoff-arcs-reference``
  without its variables with ``ARCS FAIL ARCS_RELEASE is not set``.
- ``arc_table.py`` with a reference whose ``axi_arready`` hold figure was made ``n/a`` gave
  ``ARCS FAIL build/r20bad/arcs_na.txt:7: unparsed figure 'n/a'``, exit 1.

Open
----

Release 2.1 has no hand-off views yet, so no 2.1 arc has been compared. Once ``make handoff`` has
passed on the 2.1 layout, ``make handoff-arcs`` gives its arcs beside release 2.0's.
