gating-1: first layout with leaf clock gates
============================================

Release 1.1 starts from one finding. Synthesis of release 1.0 turned 334 enable bits into 47 leaf gates
and said nothing of some 4,400 others, whose enables stayed as multiplexers in front of their flops.
Synthesis experiments on the full RTL, each about 10 s, narrowed the cause down:

========================================================  ========================================
Synthesis of the full RTL                                 Gating note (SEQ-011)
========================================================  ========================================
as in release 1.0                                         47 gates for 334 bits, 291 late or untimed
without the register policy keep                          39 gates for 298 bits, 293 late or untimed
flat, no kept units                                       15 gates for 110 bits, 838 late or untimed
only the three clocks in the constraints                  47 gates for 334 bits, 291 late or untimed
reset inputs named, clear arcs timed                      47 gates for 334 bits, 291 late or untimed
pixel processor alone, one clock                          189 gates for 1,407 bits
reset synchronizer without its scan bypass mux            668 gates for 4,848 bits, 164 late or untimed
========================================================  ========================================

The manual of the synthesis tool says that an enable behind a set or clear that is neither timed nor a
reset keeps its multiplexer. Every domain reset came through the scan bypass mux of its synchronizer,
which the tool takes for such a clear, so nearly every enable in the block was refused. Commit ea63c3b
takes the bypass out of the RTL and c94d49c adds it in layout with the scan flops, with scan_mode held
at 0 where sign-off compares the layout with the RTL. The synthesized netlist fell from 39,910 to 31,474
cells.

The layout then ran through every stage unchanged (about 70 s on 8 threads).

Results
-------

===============================  ==================  ==================
Figure                           closing-1 (1.0)     gating-1
===============================  ==================  ==================
synthesized cells                39,900              31,474
standard cells, routed           47,087              39,789
setup, func slow (flow)          0.994 ns            0.723 ns (ECO)
hold, fast (flow)                0.055 ns            0.087 ns (ECO)
hold buffers                     958, 1.59%          1,420, 2.13%
workload, standard cells         41.17 mW            25.09 mW
  sequential / clock             24.51 / 14.07 mW    11.68 / 11.02 mW
idle share                       6.01%               7.82%
===============================  ==================  ==================

Power is from the project's idle-power check at typical, the same workload and idle runs.

What failed
-----------

The clock-tree check missed the skew limit of 0.6 ns at slow in core (0.855 ns) and pix (0.993 ns), and
in shift at both corners (0.737 ns fast; insertion 3.40 ns and skew 1.73 ns slow). Run clock-1 found
the cause in the SRAM clock twins and fixed it (review row G1).

The pixel processor's equivalence job ended INCONCLUSIVE after 823 s of its 840 s budget, with 8,557
compare points undecided; the top and the other four units were EQUIVALENT in seconds. Hints from a
synthesis of the unit alone with a clock, so that they hold gates too, gave the same verdict. Sign-off's
own rtl check passed on the same synthesized netlist, 179 of its 24,827 compare points resting on random
runs, and its equiv check passed on the routed netlist.

The other project checks passed: hold buffers, idle power, TopMetal2, scan shift (8 chains, and 3,578
flops cleared through the bypass by a reset in scan mode) and reset X.

Ungated banks
-------------

``flow/ungated_banks.py`` on this netlist: 5,566 enable registers, 4,851 behind leaf gates and 715 with
their enable in logic. The synthesis note gives their reasons only as totals: 374 bits in sets of fewer
than 8 bits, 164 bits with a late or untimed enable. The largest banks left are the AXI write data and
the memory port's beat data (64 bits each), the compositor's layer read address (36) and the AXI read
address (32).
