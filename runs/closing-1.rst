closing-1: the closing sign-off
===============================

Run closing-1 is ``make signoff THREADS=8`` on a clean clone of commit
3f6a877 with an empty build folder: synthesis, every layout stage to GDS,
the whole sign-off command, then the project's checks in ``checks/``. The
RTL is the frozen RTL with the reset fixes of review case C5 and the status
snapshot (commits 8e86cd6, 648a55a and d20cf60). The flow now keeps the unit
borders in synthesis, holds the outline fixed at freeze, builds the scan
enable trees, trims the repair margins and has the ECO stage, which found
nothing to repair.

Verdict::

    PASS  drc          3 of 3 items passed, 1381 s
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 315 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS abelia_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks that followed all passed::

    CLOCK_TREE PASS func slow, func fast, shift slow, shift fast
    HOLD_BUFFERS 958 hold buffers, 13357.6 um2 of 841034.3 um2 of standard cells, 1.59% (limit 8.0%)
    IDLE_POWER idle 2.474 mW is 6.01% of the workload's 41.172 mW (limit 12.0%)
    TOPMETAL2 PASS no shape on TopMetal2
    SCAN_SHIFT PASS 8 chains, 2007 shift cycles, 21708 changes of the functional inputs
    RESET_X PASS 3335 samples of the 10 control outputs, none unknown

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-full2 (7389c53)
     - closing-1 (3f6a877)
   * - verdict
     - SIGNOFF OPEN (mutants)
     - SIGNOFF PASS
   * - setup slack, func slow
     - 1.036 ns
     - 0.994 ns
   * - worst hold slack (func and shift fast)
     - 0.048 ns
     - 0.055 ns
   * - mutants, all and control
     - 25 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - coverage, lines and branches
     - 99.7% and 99.0%
     - 99.7% and 99.1%
   * - synthesized cells
     - 40,113
     - 39,900
   * - placed standard cells
     - 49,567
     - 47,087
   * - hold buffers
     - 950 (1.54% of cell area)
     - 958 (1.59%)
   * - die area
     - 4,371,920 um2
     - 4,371,920 um2 (goal at most 4,372,000)
   * - routed utilization
     - 55.0%
     - 54.8%
   * - wire length
     - 2.77 m
     - 2.79 m
   * - workload power
     - 31.2 mW
     - 31.2 mW
   * - static IR drop
     - 0.06%
     - 0.07%
   * - DRC violations, LVS
     - 0, clean
     - 0, clean
   * - landing checks
     - 44.5 minutes, equivalence undecided
     - 6 minutes, every part equal (record ci-1)

Clock trees at the slow corner, SRAM clock pins included (insertion and
skew, limits 3.0 and 0.6 ns): core 2.141 and 0.321 ns, pix 1.844 and 0.560
ns, ring 1.578 and 0.058 ns, scan in shift 2.224 and 0.560 ns. The worst
SRAM clock slew is 0.056 ns against 0.2 ns. The pix and scan skews come
within 40 ps of the limit. Both are set by the SRAM clock pins, which the
tree makes lead their registers by design (0.46 ns at most in pix), so a
later change to the pix tree must keep that lead in view.

The whole run took 42.5 minutes on eight threads: the flow from synthesis
to GDS under two, the sign-off command about 28 (DRC alone 23, beside the
other checks) and the project's checks about 13, mostly the two gate-level
simulations of the power check.

What was not checked: DRC ran the kit's deck with its extra rules but
without the density rules, and inside the SRAM macros neither DRC nor LVS
looks. The fast-corner SRAM figures come from the kit's -55 C view and are
estimates.
