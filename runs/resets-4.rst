resets-4: the reset trees of release 3.1
========================================

Release 3.1 rebuilds the reset trees in the detailed placement stage on release 3.0's die. Each
synchronizer, its scan bypass and the root buffer stand together at the centre of the tree's top
level, so the root reaches every branch without a trunk. The bypass is the kit's stronger mux
(``sg13g2_mux2_2``) and is marked dont_touch, because in 3.0 the clock tree stage sized it back to
``sg13g2_mux2_1``. The buffers are named by what they drive:

- a leaf buffer (``reset_leaf_core_N``) drives up to eight flops of one macro channel or of the rest
  of the core,
- a twig (``reset_twig_core_N``) drives up to eight leaf buffers of one channel, and its group is no
  longer than 700 um on either side,
- a branch (``reset_branch_core_N``) drives up to eight twigs, grouped by count,
- the root (``reset_root_core``) drives the top level.

Each net is named after its driver with ``_net``. From the root down, every branch and twig stands
at the point of its loads' box that is nearest its driver, so each net runs from the side of its
loads that faces the driver. A spare flop shares a leaf net with the registers around it, and the
leaf buffer then stands beside the spare flop, so the flop has the shortest wire on the net. A
spare flop gets a leaf buffer of its own when its group's spare flops lie more than 10 um from
their centre, or when no register of the group lies more than 10 um farther from that centre. The
second synchronizer stage also drives the next flop of its scan chain, which stays where it was, so
a ``sg13g2_buf_1`` (``reset_scan_core``) beside the synchronizer drives that wire instead of the
bypass input.

``make check-reset-tree`` now also prints the worst recovery and removal slacks of each clock
domain in each mode. In func it also finds the slowest tree net above each spare flop, that flop's
own net included, and fails a domain where that net has more than ``reset_spare_slew`` (0.2 ns) at
func slow. A fix that uses the spare flop would inherit that net.

Every build below is ``make gds THREADS=4`` in the branch's own build folder, which started as a
copy of release 3.0's routed build, so detailed placement and every stage after it were redone. Each build was followed by ``make check-reset-tree`` and ``make
check-cell-count``. The release candidate is build 8, commit 2cf27bb.

Stages
------

The core's latest path at func slow on the routed layout, from the synchronizer's output to the
clear pin. A stage's delay is its cell and the wire to the next stage's input. The planned delays
are those of build 9 in record resets-3, the last core path that was read stage by stage there.

==========================  ========================  =========  ==========================
Stage                       Planned (resets-3, ns)    Measured   Load in build 8
==========================  ========================  =========  ==========================
bypass                      0.25                      0.219      mux2_2, root input
root                        0.16                      0.212      buf_16, 7 branches
trunk                       0.24                      none
branch (second level)       0.30                      0.252      buf_16, 8 twigs, 0.354 pF
twig (first level)          0.35                      0.243      buf_16, 8 leaves, 0.171 pF
leaf                        0.21                      0.239      buf_4, 8 flops, 0.053 pF
sum (latest arrival)        1.51                      1.164      at ``u_compositor.out_x[1]``
==========================  ========================  =========  ==========================

Build 9 of resets-3 measured 1.571 ns on its core path. Without the trunk its stages sum to 1.27
ns, and build 8 comes in 0.11 ns under that. The bypass takes 0.219 ns against 0.25 ns. The root
takes 52 ps more than planned, while the branch and the twig take 48 and 107 ps less. Each twig stands at the end of its group that faces its branch, so the
twig's own net carries the length of the channel.

Domains
-------

Release 3.0's figures come from the new ``flow/reset_report.tcl`` run in func on 3.0's routed build.
Its shift slacks are the minimum over each domain's trees in 3.0's ``reset_tree_shift.log``. Release
3.1's figures come from build 8. Slacks are in ns, recovery at slow and fast, then removal at slow
and fast.

==============================  =================================  =================================
Figure                          3.0                                3.1, build 8
==============================  =================================  =================================
core latest arrival             1.504 ns, register                 1.164 ns, register
core worst slew at a reset pin  0.147 ns                           0.159 ns
core slowest net above a spare  0.328 ns, root net                 0.189 ns, branch 1
core func slack                 4.945, 6.151, 0.640, 0.228         5.491, 6.504, 0.699, 0.251
core shift slack                26.110, 27.608, 0.965, 0.368       26.218, 27.804, 0.738, 0.277
pix latest arrival              1.297 ns, ``spare_g006_flop``      1.165 ns, a logic input
pix worst slew at a reset pin   0.127 ns                           0.130 ns
pix slowest net above a spare   0.379 ns, root net                 0.166 ns, branch 2
pix func slack                  17.021, 18.065, 0.904, 0.334       17.239, 18.270, 0.795, 0.297
pix shift slack                 25.825, 27.527, 1.051, 0.431       26.374, 27.917, 1.419, 0.551
ring latest arrival             1.041 ns, register                 0.846 ns, register
ring worst slew at a reset pin  0.121 ns                           0.123 ns
ring slowest net above a spare  0.127 ns                           0.117 ns
ring func slack                 36.775, 38.108, 1.001, 0.373       37.423, 38.367, 0.878, 0.317
ring shift slack                26.810, 28.080, 1.121, 0.456       26.335, 27.863, 1.032, 0.401
==============================  =================================  =================================

The pix tree's latest sink in build 8 is ``u_display.u_timing._490_/A``, a gate that the pix reset
drives besides its flops. Pix now has two branches, because its twigs stay within one channel each.
The faster trees take removal margin, most in core shift at fast (0.368 to 0.277 ns), and every
removal slack stays positive.

Builds
------

====  ================================================================  =======  ==========  =======
No.   Change                                                            Core     Slowest     Core
                                                                        latest   net above   tree
                                                                        (ns)     a spare     buffers
====  ================================================================  =======  ==========  =======
1     centre, mux2_2 bypass, new names; leaves and twigs cut at 450     1.258    0.253       489
      um, twigs not kept within channels, branches halfway to the root
2     as 1, each branch where its reach to the root and to its          1.448    0.340       489
      farthest twig are equal
3     as 1, root and branch nets at double width and spacing            1.324    0.209       489
4     as 1, each twig and branch at its box's point nearest its         1.187    0.187       489
      driver, default width
5     as 4, a spare flop shares a leaf, whose buffer moves up to 30     1.265    0.229       461
      um towards it
6     as 5, twigs up to 700 um                                          1.260    0.185       452
7     as 6, the leaf buffer beside its spare flops                      1.306    0.197       461
8     as 7, twigs within one channel                                    1.164    0.189       464
====  ================================================================  =======  ==========  =======

Builds 1, 2, 3 and 5 fail the new rule on a core root or branch net. In build 2 the root net
carried 2.45 mm of wire on Metal4 and Metal5. The wide rule of build 3 cut the worst branch net
from 0.253 to 0.209 ns but left the root net unchanged, and it added 66 ps to the latest arrival.
The slew is set mostly by the driver and the net's whole capacitance, and the wider wire adds to
that capacitance, so the rule was taken out again. Build 4 passes every rule but spends 35 leaf
buffers on spare flops. In build 6 the ring tree's latest sink was ``spare_g030_flop``, on a shared
leaf net where by distance it was at least 10 um nearer the buffer than the farthest register. In
build 7 a pix twig joined leaves in three channels of the left macro column and reached 0.258 ns.

Cells
-----

Tree cells as placed, from the routed DEF of each build (areas from the slow library):

=========================  ==========  ==============  ==================
Cells                      3.0         3.1, build 8    Change
=========================  ==========  ==============  ==================
core leaves                421         402             -19
core twigs                 58          54              -4
core branches              8           7               -1
core root                  1           1               0
other trees                150         148             -2
scan-out buffers           0           8               +8
scan bypasses              9           9               0 (8 now mux2_2)
all reset cells            647         629             -18
their area (um2)           11,205.7    10,835.6        -370.1
=========================  ==========  ==============  ==================

The core tree holds 464 buffers, against 435 for a tree of 380 leaves, 48 twigs and 6 branches. In
core 16 spare flops keep leaf buffers of their own (2 in pix, 12 in ring), and keeping the leaves
and twigs within channels adds partial groups.

The standard cells as placed are 43,427 in build 8 (3.0: 43,549, bound 43,450) with 895,976 um2
(3.0: 894,528 um2, bound 895,800 um2). The count is within its bound, but the area is 176 um2 over.
The difference from 3.0 is mostly outside the trees. The clock trees gained 127 cells and hold
repair used 224 fewer. Over builds 2 to 8 the total ranged from 43,272 to 43,610 cells, while the
core tree's buffers changed by at most 37.

Check rule seen failing
-----------------------

On release 3.0's routed build the new rule fails in core and in pix, next to the domain bounds that
already failed there::

  RESET domain core: slowest net above a spare flop 0.328 ns at reset_net_core_reset_root, over spare_g090_flop/RESET_B
  RESET domain pix: slowest net above a spare flop 0.379 ns at reset_net_pix_reset_root, over spare_g043_flop/RESET_B
  RESET FAIL core latest arrival 1.504 ns ..., over 1.50 ns; core spare flop spare_g090_flop/RESET_B
  hangs under reset_net_core_reset_root, 0.328 ns of slew, over 0.20 ns; pix latest sink is the spare flop
  pin spare_g006_flop/RESET_B; pix spare flop spare_g043_flop/RESET_B hangs under reset_net_pix_reset_root,
  0.379 ns of slew, over 0.20 ns

The check names the first spare flop that it finds under the slowest net. ``spare_g006_flop`` hangs
under the same pix root net. The rule also failed builds 1, 2, 3, 5 and 7 above.

Against the plan
----------------

The plan for 3.1 (section Release 3.1, reset trees, as corrected after review-6) lists the stages of
3.0's release tree and its own aims. Build 8 against both, func slow, in ns:

==========================  =======  =========  ============
Stage                       3.0      3.1 plan   3.1 build 8
==========================  =======  =========  ============
bypass                      0.254    0.18       0.219
root                        0.238    0.22       0.212
branch                      0.404    0.33       0.252
twig (leaf driver)          0.368    0.32       0.243
leaf                        0.238    0.24       0.239
latest arrival              1.504    1.29       1.164
==========================  =======  =========  ============

The bypass stays 39 ps over the plan, since mux2_2 is the kit's largest mux and the root's input
and wire sit behind it. The branch and twig stages come in under the plan because each stands on the
side of its loads that faces its driver.

Release layout
--------------

The release layout merges these trees with the balanced scan chains of record chains-1 and removes
577 hold cells in the ECO stage (record cells-3). ``make check-reset-tree`` on it, in the main build
folder at commit 6759475 (the same layout as closing-8):

==============================  ===============================================================
Figure                          3.1 release layout
==============================  ===============================================================
core latest arrival             1.161 ns at ``u_compositor.out_color[2][12]``, a register
pix latest arrival              1.160 ns at ``u_display.u_timing._490_/A``, a gate input
ring latest arrival             0.822 ns at ``u_registers.u_commit.layer_hold[3][1]``
worst slew at a reset pin       core 0.150, pix 0.127, ring 0.125 ns
slowest net above a spare flop  core 0.196, pix 0.196, ring 0.118 ns (bound 0.2 ns)
func slack                      core 5.390, 6.460, 0.725, 0.262; pix 17.184, 18.240, 0.789, 0.282;
                                ring 37.482, 38.378, 0.869, 0.320
shift slack                     core 26.213, 27.796, 1.436, 0.533; pix 26.402, 27.887, 1.550,
                                0.633; ring 26.386, 27.886, 1.485, 0.570
==============================  ===============================================================

Slacks are recovery at slow and fast, then removal at slow and fast, the least over each domain's
trees. The least removal slack at fast is 0.262 ns (core, func). The slowest nets above a spare flop
keep 4 ps of margin in core and pix.

Open
----

- The area of the standard cells is 176 um2 over its bound in build 8. The release layout is 4,364 um2
  under it (record cells-3).
- The slowest core net above a spare flop has 11 ps of margin (0.189 ns against 0.2 ns) in build 8
  and 4 ps in the release layout. It moved
  by 42 ps between builds 4 and 5, which differed in how spare flops join the leaves.
- Besides the reset and cell checks, build 8 passed ``make check-spares``, ``check-scan-shift``,
  ``check-hold-buffers`` and ``check-clock-tree``, and the sign-off's timing group (``--only
  timing``, 8 checks, worst setup slack 0.079 ns, worst hold slack 0.067 ns). ``make equiv`` on its
  placed netlist found all six parts equivalent. A whole sign-off run was not made on it.
