Second whole sign-off
=====================

Run signoff-full2: the whole sign-off command with ``--record`` on the
layout built by ``make gds FLOW_DIR=build/final2`` from commit 7389c53, the
RTL freeze. The verdict was SIGNOFF OPEN, with 28 checks passed and one open
item, the mutant bar over all modules listed at the time in ``tb/pending``, now in ``signoff/pending``::

    OPEN  mutants      1 of 2 items passed, 509 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  rtl          7 of 7 items passed, 728 s
            note: not a full proof: 270 of 24794 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1954 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN abelia_gdc (not signed off): 28 passed; open: mutants

The RTL comparison that failed in the first run now passes, after the
register declarations of commit 7389c53. The points left to random cycles
are the compositor's blend products. DRC read the kit's deck with its extra
rules and without the density rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-full1
     - signoff-full2
   * - setup slack, func slow
     - 0.942 ns
     - 1.036 ns
   * - worst hold slack
     - 0.059 ns
     - 0.048 ns
   * - clock latency and skew (registers)
     - 1.991 and 0.196 ns
     - 2.183 and 0.275 ns
   * - placed cells
     - 49,510
     - 49,567
   * - workload power
     - 31.9 mW
     - 31.2 mW
   * - IR drop
     - 0.12%
     - 0.06%

The project's own checks on the same layout (``make checks
FLOW_DIR=build/final2``) all passed: insertion at most 2.43 ns and skew at
most 0.41 ns (scan in shift, slow), SRAM clock slew 0.062 ns, hold buffers
1.54% of the cell area, idle power 6.12% of the workload's, no TopMetal2,
every scan chain shifted intact and no control output unknown after reset.
