Idle power and leaf gates
=========================

The project's idle power check compares the standard-cell power of the
idle run (panel in standby, no commands) with the sustained workload, both
from the routed netlist at the typical corner over the windows that the
bench prints.

Cause
-----

On the second routed layout (run route-2, RTL at commit 3dc08fe) the check
could not give a verdict, because the workload run failed on the netlist,
but its figures read by hand were 6.524 mW idle against 43.498 mW, 15.0%
against the limit of 12%. About 2.6 mW of the idle figure was in the
registers of the commit crossing and 2.2 mW in clock buffers.

Synthesis gated almost nothing by itself. Its log for that netlist reads::

    module abelia_gdc: 13 clock gates for 100 bits, of which 0 keep a
    multiplexer; no gate for 0 bits in small sets and 838 with a late or
    untimed enable

The project keeps every register with its name and polarity for the
equivalence and sign-off comparisons, and under that policy the enables of
the kept registers keep their multiplexers. A synthesis with every crossing
exception removed gave the same 13 gates, so the exceptions were not the
cause. The 460 working-copy and active-set registers on the ungated core
branch, and the ring's shadow and holding registers, were therefore clocked
on every edge while the block was idle.

The reason given above was found wrong in release 1.1: synthesis without
the register policy gates as little, and the enables were refused because
each domain reset came through the scan bypass mux of its synchronizer,
which synthesis takes for an untimed clear. The plan's section Clock gating
gives the finding.

Fix
---

Commits 618cb8e and 888b878 put those banks behind leaf gates in the RTL,
each behind the clock_gate wrapper with its test enable on scan_en: the
core working copies (opened by a landing commit), the active layer set
(frame start), the ring holding registers (a commit being sent) and the
ring shadow registers (a register write or the synchronous clear).

Result
------

.. list-table::
   :header-rows: 1

   * - Layout
     - Idle
     - Workload
     - Share
   * - route-2, by hand, before the gates
     - 6.524 mW
     - 43.498 mW
     - 15.0%
   * - final (RTL 09d3ad0), make checks
     - 2.665 mW
     - 42.139 mW
     - 6.32%

The check passed on the second figure. Macro power is excluded from both
(0.003 mW idle and 1.760 mW under the workload). The activity comes from a
simulation without cell delays, so glitch power is not counted.
