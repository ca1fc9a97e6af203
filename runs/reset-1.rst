Reset trees
===========

Every domain reset (core, pix, ring) and every cross reset leaves its two-stage synchronizer in
``u_clock_reset`` through the scan bypass mux that the scan swap adds (``u_clock_reset.u_*_reset*.scan_bypass``),
and reaches the asynchronous clear pins of its registers on the net ``u_clock_reset.u_*_reset*.reset_n``.
Run reset-1 is ``make gds THREADS=4`` at commit 032bf9b, judged with ``signoff run ... --only
slack,electrical`` into its own folder. The flow at commits ca5f0ba and c6d6506, which reword a comment
and add a guard, gave the same DEF and netlist byte for byte. "Before" is the same flow at commit
9c031a6, whose DEF is byte for byte the integration build's, and 1.0 is the released layout final2.

Cause
-----

No step of the flow built the reset nets. Global placement's timing-driven rebuffering put 483 buffers
on the core reset, and the repairs after the clock tree added inverter pairs and more buffers, mostly
``sg13g2_buf_1``. The core reset of the integration build reached its clear pins through up to 22 cells
in series, and the last of them saw the release 6.14 ns after the synchronizer's output at func slow,
with 1.513 ns of recovery slack in sign-off. One ``sg13g2_buf_1`` on it drove 168 fF of wire (the flow's
extraction) to a slew of 1.25 ns. The pix reset was built the same way (9 levels, 4.93 ns).

The worst recovery path of the integration build, with sign-off's parasitics at func slow::

   Endpoint: u_compositor.out_color[0][17]$_DFFE_PN0P_
             (recovery check against rising-edge clock core)

   Fanout    Slew   Delay    Time   Description
        2    0.09    0.36    2.64 ^ u_clock_reset.u_core_reset.second_stage$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        1    0.10    0.25    2.89 ^ u_clock_reset.u_core_reset.scan_bypass/X (sg13g2_mux2_2)
        5    0.10    0.10    2.98 v rebuffer11837/Y (sg13g2_inv_8)
        3    0.12    0.16    3.15 ^ rebuffer11511/Y (sg13g2_inv_1)
        5    0.16    0.25    3.39 ^ fanout12963/X (sg13g2_buf_1)
        6    0.27    0.34    3.73 ^ rebuffer9698/X (sg13g2_buf_1)
        7    0.25    0.36    4.10 ^ rebuffer10168/X (sg13g2_buf_1)
        6    0.30    0.39    4.48 ^ rebuffer9428/X (sg13g2_buf_1)
        8    0.15    0.33    4.81 ^ rebuffer10167/X (sg13g2_buf_2)
        8    0.16    0.28    5.09 ^ rebuffer10165/X (sg13g2_buf_2)
        4    0.11    0.24    5.33 ^ rebuffer10164/X (sg13g2_buf_2)
        4    0.28    0.34    5.67 ^ rebuffer9593/X (sg13g2_buf_2)
        7    0.15    0.33    6.00 ^ rebuffer9470/X (sg13g2_buf_2)
        5    0.51    0.50    6.50 ^ rebuffer10186/X (sg13g2_buf_2)
        6    0.50    0.68    7.18 ^ rebuffer9265/X (sg13g2_buf_2)
        6    0.28    0.54    7.71 ^ rebuffer9666/X (sg13g2_buf_2)
        3    0.32    0.42    8.13 ^ rebuffer9682/X (sg13g2_buf_1)
        4    0.21    0.35    8.48 ^ rebuffer9689/X (sg13g2_buf_1)
        4    0.20    0.30    8.78 ^ fanout11193/X (sg13g2_buf_1)
             0.20    0.00    8.78 ^ u_compositor.out_color[0][17]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                             8.78   data arrival time
                    -0.27   10.30   library recovery time
                             1.51   slack (MET)

What was built
--------------

The detailed placement stage now builds a tree for every reset net with more sinks than
``reset_tree_fanout`` (8, the kit's fanout limit), right after the scan trees and in the same way:

- The buffers that placement left on the net are removed and its sinks taken off.
- The sinks are cut by location into groups of at most 8, each cut across the longer side of the group's
  box, and each group gets a buffer at its centroid, sized by the group's span (``reset_tree_buffers``,
  the same table as the scan trees). The buffers are grouped the same way until at most 8 remain.
- A root buffer beside the bypass mux drives the top level, so the mux sees one short net.
- Every tree buffer and net is marked dont_touch, so no later repair rebuilds, resizes or buffers it.
  The mux itself is not marked, but none of the nine was resized in reset-1.

Cells are named ``reset_tree_TAG_LEVEL_INDEX`` and ``reset_tree_TAG_root``, nets ``reset_net_...``, where
TAG is the synchronizer's name without ``u_`` (``core_reset_in_ring``). ``pix_reset_in_core`` has 3 sinks
and stays on its mux. The stage log has one line for each net::

   RESET core_reset tree: 2822 sinks, 405 buffers in 4 levels with the root buffer, 483 repeaters removed
   RESET pix_reset tree: 186 sinks, 28 buffers in 3 levels with the root buffer, 39 repeaters removed
   RESET pix_reset_in_core: 3 sinks on the bypass, no tree, 0 repeaters removed

The trees are built for their latest arrival and not balanced. Recovery wants the release at every clear
pin before the capturing edge, so only the slowest branch matters there. Removal wants it after the same
edge, and the synchronizer's clock-to-output, the mux and one buffer at every level already delay the
earliest branch. The worst removal slack of any tree in reset-1 is 0.238 ns (pix reset, func fast),
where the integration build had 0.203 ns (core reset). The registers sit behind root and leaf clock
gates, so their clocks arrive later than the synchronizers' own, and balancing the trees would not move
that difference.

With the trees in place, the setup repair after the clock tree removed the buffer at ``ring_rst_n``,
which placement had put there ahead of ``buffer_ports``, and sign-off's electrical group failed its port
buffer item on that port. The buffer at each reset port is now marked dont_touch as well.

Measuring
---------

``flow/reset_report.tcl`` runs in the open timer on the routed netlist and the fill stage's SPEF, one
mode for each session, as sign-off times it, because a port takes a reference pin in one mode only::

   RESET_FLOW_DIR=build/flow RESET_MODE=func sta -no_splash -threads 4 -exit flow/reset_report.tcl
   RESET_FLOW_DIR=build/flow RESET_MODE=shift sta -no_splash -threads 4 -exit flow/reset_report.tcl

It follows each tree from the synchronizer's second stage through the mux, buffers, inverters and delay
cells to its sinks. Levels count those cells on the longest branch. The latest arrival is taken from the
synchronizer's output to each clear pin along its recovery path, and to any other sink along the worst
path through it. The recovery and removal checks are covered in three ways. The script fails if
the timer's ``sta_recovery_removal_checks_enabled`` is off. At each scene it asks for one path to every
clear pin, and fails unless it gets one path for each pin and each path ends in a check whose role is
recovery (max) or removal (min). And on sign-off's own parasitics it gives sign-off's worst recovery
slack at func slow to the picosecond: 1.513 ns before, 2.461 ns for final2, 5.850 ns for reset-1.

The script was seen to fail on a copy of the first trial's routed netlist with the clock pin of
``u_display.u_sequencer.pix_alive`` tied low. It printed ``RESET FAIL pix_reset_in_core: 2 recovery paths
at func_slow for 3 clear pins`` and exited with 1. A folder without a netlist gave ``RESET FAIL cannot
read ...`` and 1 as well.

Results
-------

The figures below come from the script on the routed netlist of each layout with sign-off's parasitics
(maximum RC at the slow corner, minimum RC at the fast one), linked into a folder under the fill stage's
names: reset-1's and the integration build's from their slack runs, and final2's from signoff-full2. On the flow's own SPEF, reset-1's core reset arrives
1.523 ns after its synchronizer.

Its worst recovery path, with sign-off's parasitics at func slow::

   Endpoint: u_pixel.u_command.command_read_address[4]$_DFF_PN0_
             (recovery check against rising-edge clock core)

   Fanout    Slew   Delay    Time   Description
        2    0.10    0.36    2.84 ^ u_clock_reset.u_core_reset.second_stage$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        1    0.13    0.25    3.10 ^ u_clock_reset.u_core_reset.scan_bypass/X (sg13g2_mux2_1)
        6    0.10    0.19    3.29 ^ reset_tree_core_reset_root/X (sg13g2_buf_16)
        7    0.12    0.46    3.75 ^ reset_tree_core_reset_2_6/X (sg13g2_buf_16)
        7    0.18    0.29    4.04 ^ reset_tree_core_reset_1_45/X (sg13g2_buf_8)
        8    0.28    0.41    4.44 ^ reset_tree_core_reset_0_349/X (sg13g2_buf_4)
             0.30    0.05    4.50 ^ u_pixel.u_command.command_read_address[4]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                             4.50   data arrival time
                    -0.30   10.35   library recovery time
                             5.85   slack (MET)

==================  =================  =================  =================
Net                 Sinks              Levels             Buffers
                    1.0, before        1.0, before, now   1.0, before, now
==================  =================  =================  =================
core_reset          2845, 2822         20, 22, 4          543, 530, 405
core_reset_in_pix   15, 15             1, 1, 2            2, 2, 3
core_reset_in_ring  276, 276           8, 8, 3            56, 55, 41
pix_reset           195, 186           9, 9, 3            42, 47, 28
pix_reset_in_core   3, 3               0, 0, 0            0, 0, 0
pix_reset_in_ring   90, 91             6, 4, 4            16, 18, 16
ring_reset          99, 102            6, 4, 3            19, 18, 16
ring_reset_in_core  53, 54             5, 4, 2            11, 13, 8
ring_reset_in_pix   22, 23             3, 3, 2            3, 4, 4
==================  =================  =================  =================

The counts of pix_reset_in_ring include a synthesized inverter that feeds the D pin of
``u_registers.u_pix_reset_sync.first_stage``: its tree has 3 levels and 15 buffers. The sink counts differ
from 1.0 because release 1.1 changed the registers.

=================== ===================== =====================
Net, func slow      Latest arrival (ns)   Worst slew (ns)
                    1.0, before, now      1.0, before, now
=================== ===================== =====================
core_reset          5.142, 6.143, 1.672   0.441, 1.250, 0.395
core_reset_in_pix   0.727, 0.767, 0.596   0.266, 0.350, 0.172
core_reset_in_ring  2.540, 2.510, 1.001   0.344, 0.415, 0.231
pix_reset           2.350, 4.934, 1.807   0.385, 1.008, 0.423
pix_reset_in_core   0.263, 0.305, 0.311   0.142, 0.171, 0.168
pix_reset_in_ring   1.970, 1.884, 0.972   0.355, 0.363, 0.193
ring_reset          2.329, 1.778, 1.013   0.485, 0.348, 0.208
ring_reset_in_core  1.581, 2.019, 0.722   0.336, 0.391, 0.190
ring_reset_in_pix   1.553, 1.379, 0.695   0.356, 0.426, 0.168
=================== ===================== =====================

Slack in ns. Recovery at func slow and the worst removal of the four scenes, before and in reset-1:

==================  ======================  ======================
Net                 Recovery, func slow     Worst removal
                    1.0, before, now        1.0, before, now
==================  ======================  ======================
core_reset          2.461, 1.513, 5.850     0.422, 0.203, 0.338
core_reset_in_pix   17.628, 17.554, 17.768  0.299, 0.245, 0.343
core_reset_in_ring  35.711, 35.727, 37.249  0.288, 0.262, 0.402
pix_reset           16.189, 14.370, 16.832  0.287, 0.369, 0.238
pix_reset_in_core   7.355, 7.285, 7.258     0.243, 0.262, 0.257
pix_reset_in_ring   36.353, 36.442, 37.367  0.334, 0.265, 0.422
ring_reset          35.922, 36.444, 37.312  0.207, 0.312, 0.430
ring_reset_in_core  5.972, 5.499, 6.809     0.392, 0.378, 0.367
ring_reset_in_pix   16.749, 16.906, 17.709  0.254, 0.335, 0.364
==================  ======================  ======================

Every scene of reset-1, in ns:

==================  ========  ========  ========  ========  ========  ========  ========  ========
Net                 Recovery  Recovery  Recovery  Recovery  Removal   Removal   Removal   Removal
                    func      func      shift     shift     func      func      shift     shift
                    slow      fast      slow      fast      slow      fast      slow      fast
==================  ========  ========  ========  ========  ========  ========  ========  ========
core_reset          5.850     7.241     25.892    27.678    1.082     0.338     1.525     0.528
core_reset_in_pix   17.768    18.536    26.924    28.129    0.974     0.343     1.327     0.519
core_reset_in_ring  37.249    38.332    26.699    28.057    1.169     0.402     1.445     0.550
pix_reset           16.832    18.093    26.450    27.901    0.612     0.238     0.641     0.259
pix_reset_in_core   7.258     7.869     27.278    28.317    0.748     0.257     1.043     0.367
pix_reset_in_ring   37.367    38.363    26.807    28.114    1.198     0.422     1.412     0.522
ring_reset          37.312    38.331    26.807    28.100    1.172     0.430     1.337     0.514
ring_reset_in_core  6.809     7.692     26.915    28.142    1.024     0.367     1.258     0.480
ring_reset_in_pix   17.709    18.504    26.904    28.125    1.006     0.364     1.343     0.526
==================  ========  ========  ========  ========  ========  ========  ========  ========

In shift the trees pass the reset ports through the muxes, and their port budgets count from the mean
scan clock arrival. The worst removal of the shift mode in sign-off is at the synchronizers' own clear
pins (``u_clock_reset.u_pix_reset.first_stage``, 0.148 ns at fast), outside the trees.

The 520 tree buffers and 529 nets (with the nine ``reset_n`` nets) of the detailed placement DEF come
through the DEFs of the clock tree, global route, detailed route, ECO and fill stages with the same
names, cells and pins, and no antenna diode was put on them. No line of the later stages' logs names a
tree cell or net.

Sign-off and cells
------------------

::

   PASS  electrical   19 of 19 items passed, 109 s
   PASS  slack        42 of 42 items passed, 109 s
   figures: period_ns=8.51 setup_slack_ns=0.92829 hold_slack_ns=0.033167

The same groups on the layout before gave setup 0.777 ns and hold 0.047 ns. The project's hold buffer,
reset X and scan shift checks passed on reset-1 (1,879 hold buffers, 2.53% of the standard-cell area).

Counted with ``flow/cell_kinds.py``, where the tree buffers are the kind ``reset distribution``:

=============================  ============  ========  ========
Kind                           Stage         Before    reset-1
=============================  ============  ========  ========
reset distribution             detail_place  0         520
setup rebuffering              global_place  2,141     1,676
fanout repair                  detail_place  491       437
fanout repair                  global_route  309       252
hold buffers                   all           1,420     1,879
standard cells without fill    fill          39,789    40,074
=============================  ============  ========  ========

Failed or unchecked
-------------------

- The first trial had no dont_touch on the reset port buffers and failed sign-off's electrical group on
  ``ring_rst_n``, as described above.
- Hold buffers rose by 459, most of them at the D pins of ``u_registers.u_commit``. In shift, scan_clk
  reaches the ring registers that launch there through the ring tree and the core registers that capture
  through the core tree, and the gap between the two trees' latencies grew (core 2.18 to 2.31 ns against
  ring 1.64 to 1.71 ns, where the layout before had 2.06 to 2.17 against 1.66 to 1.76). A trial with
  ``sg13g2_buf_4`` at the smallest spans took 2,174 hold buffers. The clock trees lie outside this change.
- ``make ci-flow`` passed its placement checks on reset-1 but failed the floorplan check's utilization
  item at 52.4% (at least 53% wanted). The layout before fails it too, at 52.3%, so the cause lies
  outside this change.
- The trees are sized once, by span, and never resized. Their worst slew is 0.423 ns at func slow with
  sign-off's parasitics.
- The equivalence cut of the placed netlist (``flow/cut_units.py``, the first step of ``make equiv``) went
  through on reset-1's ``detail_place.v``. It traces every clear pin through the tree and the bypass, with
  scan_mode at 0, to the synthesized source of that pin at the same parity, and stops on any other. The
  equivalence jobs themselves, DRC, LVS and the other sign-off groups were not run on reset-1.
- The report is run by hand. No make target calls it yet, and it gates nothing.
