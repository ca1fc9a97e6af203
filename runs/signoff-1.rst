First whole sign-off
===================

Run signoff-full1: the whole sign-off command on the layout built by
``make gds FLOW_DIR=build/final`` from commit 09d3ad0 (RTL as at that
commit), started at commit 8d0c68e. The verdict was SIGNOFF FAIL, with 27
checks passed and three failed::

    FAIL  mutants      1 of 2 items passed, 704 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    FAIL  rtl          5 of 6 items passed, 1226 s
            fail registers: 140 of 7211 registers' next states differ from the RTL
            note: 1 registers of the RTL have no partner: u_pixel.u_scout.position[16]
            note: 160 registers of the final netlist have no partner: u_registers.u_commit.layer_active[0][30], ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for abelia_gdc: run once with --record, and commit it

DRC (2,260 s with the kit's extra rules) and LVS passed, as did timing in
both modes at the slow, typical and fast corners, the electrical limits,
power, IR drop, gate-level simulation and coverage.

Diagnosis
---------

- rtl: the differing registers were the ring's shadow layer bases and
  strides, declared as arrays of vectors from bit 6, and everything read from
  the held, committed and active layer sets, declared as arrays of packed
  structures. The routed netlist names such bits from 0, so the comparison
  paired them with the wrong RTL bits, or found no partner. The line
  stepper's ``position[16]`` is read only through its own sum, where it
  cancels, and synthesis drops it with the unread upper bits.
- mutants: the five survivors over all modules change AXI write data under
  a zero strobe, rewrite an output-buffer word with the value it holds, or
  move a crossing's timing by a cycle, which zero-delay simulation does not
  show. The miss is listed in ``tb/pending``.
- record: this was the first whole run.

Fix
---

Commit 7389c53 declares those registers as plain vectors from bit 0 and
keeps the structure only for the field names, and lists the stepper's
position under ``[[retimed]]`` with its reason. The next whole run records
its figures with ``--record``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-full1
   * - setup slack, func slow
     - 0.942 ns
   * - hold slack, worst (shift fast)
     - 0.059 ns
   * - clock latency and skew (registers)
     - 1.991 ns and 0.196 ns
   * - placed cells, cell area
     - 49,510 and 850,181 um2
   * - utilization
     - 55.0%
   * - power on the workload
     - 31.9 mW, of which 0.77 mW in macros
   * - IR drop
     - 0.12% (1.45 mV)
   * - fill, copy and blend rate per lane
     - 1.000, 1.452 and 1.323
