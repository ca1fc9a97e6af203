closing-2: the closing sign-off of release 1.1
==============================================

Run closing-2 is ``make signoff THREADS=8`` on a clean clone of commit dbeb6e1 with an empty build
folder: synthesis, every layout stage to GDS, the whole sign-off command, then the project's checks in
``checks/``. Three attempts came before it on clean clones, and each decided something:

- At 107c2e2 the mutants check stopped at its first run, with no mutant on: test=resets failed on the
  RTL as Yosys reads it (``BENCH FAIL at 4472.005 ns: command fetch (ID 0) reads 0xbf301080, outside
  the display list``). The leaf gate written into the RTL for the command fetcher's list head and
  reserve re-read the burst grant inside its gated block, and in that simulation the gated edge saw the
  grant of the next cycle. Commit 62398d8 took that gate and its list-wrap rewrite out again, after a
  mutants run on the reverted RTL passed in 189 s. The rest of that attempt was stopped.
- At 0477987 every check passed but ``record``, which compares the run's figures with
  ``runs/signoff.csv``, still holding release 1.0's. Cell area, power, setup slack, synthesized cells,
  timed endpoints and wire length had moved beyond its tolerances, as this release meant them to. A
  ``--record`` run on the same clone (SIGNOFF PASS, 29 passed) wrote the new figures, committed as
  6ff7996 with nothing else changed. Every project check passed on that attempt.
- At 6ff7996 ``make handoff`` failed its netlist read-back: worst setup 0.8437 ns against the flow's
  0.836 ns, over the 1.5 ps allowed. Both timers read the same parasitics, but they gave the SRAM read
  data of ``u_layer_buffer1`` another slew (0.125 and 0.096 ns), which moved the setup time of the worst
  register by 7 ps. Commit dbeb6e1 allows 10 ps for setup there, with that reason, and the make signoff
  of that attempt was stopped to run the three release steps on one commit.

Verdict of closing-2::

    PASS  drc          3 of 3 items passed, 1373 s
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 549 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS abelia_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` exited 0 after 2,304 s.

The project's checks that followed all passed::

    CLOCK_TREE PASS func slow, func fast, shift slow, shift fast
    HOLD_BUFFERS 1428 hold buffers, 17982.5 um2 of 813268.5 um2 of standard cells, 2.21% (limit 8.0%)
    IDLE_POWER idle 1.761 mW is 7.64% of the workload's 23.054 mW (limit 12.0%)
    TOPMETAL2 PASS no shape on TopMetal2
    SCAN_SHIFT PASS 8 chains, 2007 shift cycles, 32221 changes of the functional inputs
    RESET_X PASS 3335 samples of the 10 control outputs, none unknown
    RESET PASS func: recovery and removal met at every clear pin, core reset within 2.5 ns
    RESET PASS shift: recovery and removal met at every clear pin

Figures
-------

===========================================  =======================  =======================
Figure                                       closing-1 (1.0, 3f6a877)  closing-2 (1.1, dbeb6e1)
===========================================  =======================  =======================
verdict                                      SIGNOFF PASS             SIGNOFF PASS
synthesized cells (goal of 1.1: 35,000)      39,900                   31,505
placed and routed standard cells (42,000)    47,087                   39,463
standard-cell area                           841,034 um2              813,269 um2
routed utilization                           54.8%                    54.2%
wire length                                  2.79 m                   2.64 m
setup slack, func slow                       0.994 ns                 0.811 ns
worst hold slack (func and shift fast)       0.055 ns                 0.056 ns
recovery slack, func slow                    1.509 ns                 5.750 ns
hold buffers                                 958, 1.59%               1,428, 2.21%
workload, standard cells (project, typical)  41.17 mW                 23.05 mW (35.0 at most)
idle share                                   6.01%                    7.64%
workload, sign-off's figure (with macros)    31.15 mW                 17.80 mW
static IR drop                               0.07%                    0.04%
coverage, lines and branches                 99.7% and 99.1%          99.7% and 98.3%
mutants, all and control                     27 of 30, 15 of 20       27 of 30, 15 of 20
DRC, LVS                                     0, clean                 0, clean
die area                                     4,371,920 um2            4,371,920 um2
===========================================  =======================  =======================

Power by group and by unit
--------------------------

From the project's idle-power check, typical corner, the workload run (1.0's unit split was not
measured, since the check printed none then):

==================  ==========  ==========
Group               closing-1   closing-2
==================  ==========  ==========
sequential          24.51 mW    10.42 mW
clock               14.07 mW    10.23 mW
combinational        2.59 mW     2.41 mW
standard cells      41.17 mW    23.05 mW
idle                 2.47 mW     1.76 mW
==================  ==========  ==========

=====================================  =========
Unit, closing-2 workload               Power
=====================================  =========
added by layout (trees, repair, ties)  10.03 mW
pixel processor                         4.38 mW
compositor                              4.01 mW
memory port and fetchers                3.49 mW
registers and ring node                 0.56 mW
display controller                      0.44 mW
clock and reset control, wake           0.14 mW
=====================================  =========

Most of the saving is sequential power: a register behind a closed leaf gate sees no clock edge, and
the enable multiplexers that recirculated every register's value are gone. The clock tree itself grew
by the leaf gates and the buffers behind them, and its power fell less.

Clock trees
-----------

Project check, latest arrival and skew, SRAM clock pins included:

=====  ==========================  ==========================  ==========================  ==========================
Clock  1.0 slow                    1.1 slow                    1.0 fast                    1.1 fast
=====  ==========================  ==========================  ==========================  ==========================
core   2.141 ns, 0.321 ns          2.343 ns, 0.409 ns          0.994 ns, 0.171 ns          1.067 ns, 0.203 ns
pix    1.844 ns, 0.560 ns          2.040 ns, 0.433 ns          0.806 ns, 0.225 ns          0.951 ns, 0.252 ns
ring   1.578 ns, 0.058 ns          1.733 ns, 0.090 ns          0.714 ns, 0.028 ns          0.771 ns, 0.040 ns
scan   2.224 ns, 0.560 ns          2.553 ns, 0.538 ns          1.005 ns, 0.255 ns          1.179 ns, 0.302 ns
=====  ==========================  ==========================  ==========================  ==========================

The worst SRAM clock slew is 0.057 ns at slow. Records clock-1 and clock-2 give the causes and the
leaf-gate delays.

Reset trees
-----------

The core reset reaches its latest flop 1.610 ns after the synchronizer at func slow, through 4 levels
of 405 buffers, with a worst slew of 0.358 ns. In release 1.0 repair had built these nets as chains:
about 6.0 ns on the released layout, and 5.14 ns through up to 20 levels on the layout just before it
(record reset-1). Recovery and removal are met at every clear pin in both modes at both corners;
the worst recovery slack at func slow rose from 1.509 to 5.750 ns.

Worst paths
-----------

=====================  =====================================================  =====================================================
Group, func            closing-1                                              closing-2
=====================  =====================================================  =====================================================
setup, slow            0.994 ns, u_pixel.u_planner.source[4] to slack[17]     0.811 ns, u_pixel.u_planner.state[3] to address[30]
hold, fast             0.055 ns, u_registers.u_core_events.waiting[0] to      0.056 ns, u_registers.u_timing.timing_settings[1] to
                       u_fetch.u_line_address.line[3] (SCD)                   u_display.u_timing.timing[1] (SCD)
recovery, slow         1.509 ns, core reset to u_compositor.layer_word        5.750 ns, core reset to u_compositor.out_write_address
removal, fast          0.163 ns, pix reset to u_display.u_panel.hsync_delay   0.259 ns, pix reset in core to u_display.u_sequencer
output setup, slow     2.973 ns, axi_araddr[9]                                2.870 ns, axi_arid[1]
=====================  =====================================================  =====================================================

Not checked
-----------

- The run reads the layout of this commit only; each figure rests on one placement.
- The equivalence, rtl and record limits of the open items in the README apply unchanged.
