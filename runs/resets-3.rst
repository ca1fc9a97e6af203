resets-3: the reset trees of release 3.0
========================================

Release 3.0 bounds the latest arrival after each reset synchronizer to 1.5 ns and the slew at a reset pin
to 0.5 ns in every domain at func slow, and no spare flop may be a tree's latest or worst-slew pin (2.2:
core 1.596 ns at a register). ``make check-reset-tree`` measures it on the routed layout. The trees are
built in the detailed placement stage: the two lowest levels are grouped within each macro channel and
within the rest of the core apart, so that no net runs round a macro, and the root buffer stands beside
the synchronizer's scan bypass. A spare flop shares a first-level net with the registers around it
unless it lies within 10 um of the net's farthest register or more than 100 um from the net's buffer,
when it takes a buffer of its own. Every build below is ``make gds THREADS=8`` in the main build folder
on the frozen RTL (builds 7 to 10 of the cell-count table in record cells-2 and after it).

.. list-table::
   :header-rows: 1
   :widths: 10 42 16 16 16

   * - Build
     - Change
     - Core latest (ns)
     - Pix latest
     - Ring latest
   * - 7
     - as described above, commit 22f8593
     - 1.504, register
     - 1.297, spare_g006_flop
     - 1.041, register
   * - 8
     - tree buffers one size up at shorter spans (buf_4 to 100 um, buf_8 to 300 um), and a step that
       moves a spare flop found latest on the placement estimate to an earlier first-level net
     - 1.534, register
     - 1.291, register
     - 1.078, register
   * - 9
     - as 8, with a trunk buffer at the centre of the top level where that lies over 200 um from the
       bypass
     - 1.571, register
     - 1.405, register
     - 1.205, register
   * - 10
     - build 7's tree buffers with the step of build 8
     - 1.504, register
     - 1.297, spare_g006_flop
     - 1.041, register

Worst slews at a reset pin stay at 0.11 to 0.15 ns in every build. Build 10 gave build 7's layout byte
for byte: on the placement estimate the step found no spare flop latest, while the routed layout has
spare_g006_flop latest in pix, alone on its own first-level buffer under a slow second-level net
(0.379 ns of slew at that buffer's input). The step was taken out again, since it changed nothing.

In build 9 the core path runs from the synchronizer's output through the scan bypass (0.25 ns), the
root (0.16 ns), the trunk (0.24 ns), a second-level buffer (0.30 ns), a first-level buffer driving five
wide loads (0.35 ns) and a leaf buffer (0.21 ns). The trunk split the root's long wire but added its own
stage, and the first-level nets, grouped within the channels, span up to a channel's length. The bigger
buffers of build 8 loaded the upper nets more than they sped them up.

The release layout is build 7 (= build 10). The core tree misses 1.5 ns by 4 ps at a register and the pix
tree has a spare flop latest, at 1.297 ns, within the bound. Both stand in ``signoff/pending``.
Recovery and removal are met at every clear pin in both modes. Not tried: first-level groups that
span less than a channel, and a bypass cell of higher drive.
