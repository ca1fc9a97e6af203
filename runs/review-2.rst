review-2: the 133 MHz speed grade plan against six cases
========================================================

The plan's section Speed grade 133 MHz and the sections it leans on (Clocks and modes, Clock gating,
Resets, Crossings, Timing budgets, Scan) were read in full, with the rest of the plan and the interface
note, at commit 21a45e4. Six cases were then worked through them with numbers: the worst SRAM
read at slow, SRAM input hold at fast, the wake path through the root gates, scan shift through the three
trees, a new register stage ahead of a crossing, and reset recovery and removal. The two faults found
before this review (S1, S2) were checked against the plan as it now stands.

Measurements were taken on main's routed layout at 7.52 ns (fill DEF, slow and fast SPEF and netlist of
the release flow), copied when its build had ended. Main was then at 375f706, which differs from
21a45e4 only in ``tools/README.rst``. The clock figures below equal those of run clock-3, so this is the
layout of that run. We used the kit's Liberty views as ``flow/timing_run.tcl`` loads them (slow 1.08 V
125 C, fast cells at -40 C with the macro's -55 C view), the constraints of both modes, propagated clocks
and 5% OCV, in our own timer sessions (one mode and corner each), and ran ``checks/clock_tree.tcl`` in
all four sessions. Every clock-tree session passed.

Results by case
---------------

=====  ===================================================  ==========  =====================================
Case   Figure (this run)                                    Margin      Fault
=====  ===================================================  ==========  =====================================
1      worst SRAM read setup, func slow                     +0.141 ns   F1 (rule against check)
2      worst SRAM input hold, func fast                     +0.145 ns   F2 (wrong claim, no timing miss)
3      root gate enable setup, func slow                    +4.455 ns   none
4      scan skew with SRAM pins, shift slow / fast          0.160 ns    F3 (pin offsets unbounded)
5      worst crossing against its 7.52 ns bound, func slow  +5.300 ns   F4 (reset class of a new stage)
6      reset recovery, func slow / removal, func fast       +4.815 ns   none
all    figures for 117.5 MHz left in the documents          n/a         F5
=====  ===================================================  ==========  =====================================

Case 1, SRAM read at slow
~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's slow Liberty gives B_CLK to B_DOUT (rise) 6.617 ns at 0.1 ns clock slew and 10 fF, 6.948 ns
derated, and 6.747 ns (7.084 ns derated) at 0.2 ns and 64 fF. This agrees with the plan's table. The
capture flop (``sg13g2_sdfrbpq_1``) needs 0.318 to 0.323 ns of setup at small DOUT slew. The plan's budget
is therefore 6.95 + 0.33 + 0.25 + 0.10 = 7.63 ns, so each capture register must be led by at least
0.11 ns.

The worst read on the layout::

   u_layer_buffer2.u_macro/B_CLK   slew 0.039   2.080 ns (late)
   B_DOUT[5]                       cap 0.006    6.910 ns derated    8.990 ns
   layer_word[2][5]/CLK            1.998 ns (early) + 7.520
   uncertainty -0.250, reconvergence +0.186, setup -0.324          9.131 ns
   slack                                                           +0.141 ns

The derate on the unshared branches costs 0.06 ns here, against 0.10 ns in the table. Per port the worst
setup is 0.199 (span buffer), 0.167 (command FIFO) and 0.218, 0.212, 0.141 and 0.159 ns (layer buffers 0
to 3).

Case 2, SRAM input hold at fast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst macro input hold at func fast is 0.145 ns at ``u_span_buffer`` B_ADDR[6], with the fast view's
hold of 0.305 ns and the 0.05 ns uncertainty. It is therefore 0.045 ns above the 0.1 ns repair margin.
The read ports' B inputs lie at 0.145 to 0.193 ns, the output buffers' B inputs at 0.152 to 0.220 ns and
every A port at 0.149 to 0.180 ns. DOUT capture hold keeps at least 2.084 ns. Input setup at slow keeps
at least 4.353 ns on A ports and 5.096 ns on B ports.

Case 3, wake path
~~~~~~~~~~~~~~~~~

The root gate enables come from registers in ``u_wake``. At func slow the fetch gate is worst::

   u_wake.fetch_enable/CLK           2.273 ns (late)
   Q, u_wake._25_ (inv_1, 123 fF)    3.268 ns, slew 0.777 ns at GATE
   u_fetch_gate/CLK                  0.713 ns (early) + 7.520, reconvergence +0.091
   uncertainty -0.250, gate setup -0.352                           7.722 ns
   slack                                                           +4.455 ns

Draw keeps 4.574 ns and compose 4.732 ns. With the launching register at the 3.0 ns insertion limit the
fetch gate would keep about 3.73 ns. The enables' hold at fast is at least 0.826 ns. The leaf gates keep
0.620 ns at worst, 0.898 ns where an AXI input feeds the enable (``axi_arready`` to
``u_fetch.g_layer[1].u_layer.u_block_gate``), and 3.938 ns where a synchronized reset does.

Beyond the setup check, the wake depends on cycle counts. ``landed_delay`` keeps the gates open for two
cycles after a commit lands, until ``head_differs`` rises. From the RTL, two extra register stages on the
path from the working tail to ``head_differs`` still hand over without a gap, a third closes the fetch and
draw gates for one cycle, and more leave those gates closed with the list pending until the next commit
or line request. The current RTL has none, so this is a margin and not a fault. The plan's rules for RTL
changes should name it.

Case 4, scan shift
~~~~~~~~~~~~~~~~~~

=========================================  ==========  ==========
Figure (clock check, scan clock)           shift slow  shift fast
=========================================  ==========  ==========
insertion                                  2.695 ns    1.207 ns
skew, SRAM pins in                         0.440 ns    0.234 ns
skew, registers alone                      0.228 ns    0.171 ns
macro pins against the register mean       -0.248 to   -0.127 to
                                           +0.192 ns   +0.103 ns
=========================================  ==========  ==========

The core tree took one balance buffer (``scan_balance_core_1``). At shift fast the worst hold is
0.036 ns (``axi_rdata[21]`` to ``u_fetch.u_port.beat_data[21]``), and every register-to-register path,
chain neighbours included, is above it. The scan ports keep 0.142 ns of hold at ``scan_in[2]`` and
0.319 ns at ``scan_out[1]``, and at least 26.85 ns of setup. Removal at the reset ports in shift keeps
0.103 ns (``pix_rst_n``).

Case 5, register stage ahead of a crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing path meets its 7.52 ns bound at func slow:

============  ========  ==============================================================
Crossing      Slack     Worst path
============  ========  ==============================================================
ring to core  6.495 ns  ``u_commit.list_hold[1]`` to ``list_working[1]``
ring to pix   6.452 ns  ``u_timing.timing_hold[45]`` to ``timing_settings[45]``
core to ring  6.570 ns  ``u_status.hold[33]`` to ``target_data[33]``
core to pix   6.563 ns  ``u_sequencer.fill_toggle[0]`` to ``u_fill_even.first_stage``
pix to core   5.300 ns  ``u_handshake.request_line[0]`` to ``u_sequencer.waiting_line[1][5]``
pix to ring   6.601 ns  ``u_line.hold[6]`` to ``target_data[6]``
============  ========  ==============================================================

A stage ahead of a snapshot sender can't break stability, because the sender loads its holding register
one cycle before it flips the request. The ring clears its pending bit only on the second snapshot
after it has seen the acknowledge, so ``core_busy`` has at least five core cycles to show a commit,
not only the one cycle left by the three-cycle ``settled_acknowledge``. For the output buffers, the last write
reaches the macro one core cycle before ``fill_toggle`` flips (``last_write``, then ``line_done``), and
pix reads that word last, over 1,000 pix cycles after the first word of the line.

Case 6, resets
~~~~~~~~~~~~~~

Recovery keeps 4.815 ns at func slow, from ``u_core_reset.second_stage`` through the bypass and four
tree levels to ``u_compositor.layer_word[3][15]``. The tree takes 1.59 ns derated after the synchronizer,
against the 2.5 ns aim. Removal keeps 0.923 ns at slow and 0.332 ns at fast
(``u_core_reset_in_pix`` to ``u_display.u_handshake.request_line[2]``). Pix keeps 16.849 ns and ring
37.286 ns of recovery. The one-period bound at the reset ports keeps 5.979 ns (``ring_rst_n`` to
``u_ring_reset_in_core.first_stage``, 1.323 ns). The synchronous clears are ordinary timed paths in
the setup figures above.

Faults
------

F1, read lead bounded on the mean (case 1, low)
   The plan's budget holds for each DOUT bit, but ``checks/clock_tree.tcl`` bounds B_CLK's lead against
   the mean of the 32 capture registers. Because the plan's budget needs 0.11 ns at the earliest
   register, a port with a 0.20 ns mean lead whose earliest register is 0.09 ns or more before the mean
   passes the check and misses setup. Nothing bounds that spread. On this layout mean less earliest is
   0.013 to 0.048 ns, and ``u_layer_buffer2`` has 0.209 ns mean and 0.173 ns earliest. Fix: bound the
   earliest register's lead (0.15 ns, say) or the spread of the capture registers (0.05 ns) in the
   clock check, and word the rule per register. Cover: the clock check at func slow, seen failing once
   on a layout with one capture register moved to an earlier leaf net.

F2, input hold gain from the lead (case 2, low)
   The plan says the lead gives the read ports' macro input hold at fast "the same 0.2 to 0.3 ns". At
   func fast the leads are only 0.078 to 0.109 ns (mean). They are also taken against the DOUT capture
   registers, not the address and enable registers that launch into B_ADDR, B_MEN and B_REN. In the
   worst hold check at fast, the span buffer's B_CLK (0.932 ns, late) comes 0.058 ns after the clock of
   its address register (0.874 ns, early). Hold repair runs after
   the twins are tuned, so the read ports end at 0.145 to 0.193 ns, no better than the unled ports.
   Timing is met. Fix: say that the lead is about 0.1 ns at fast and that input hold is what repair
   leaves, at least 0.1 ns above zero. Cover: the func fast timing run.

F3, write and pix read pins not bounded (case 4, medium)
   The rule "write ports and pix read ports get no lead and stay at their clock's register mean" is
   neither bounded nor checked, and it does not hold on this layout. ``u_layer_buffer1`` A_CLK is
   +0.187 ns behind the core mean and the pix read pins are -0.261 to -0.015 ns (func slow). In shift
   these two set both ends of the scan skew, ``u_output_odd0`` B_CLK at 2.098 ns and ``u_layer_buffer1``
   A_CLK at 2.538 ns. That is 0.440 ns, of which the registers take 0.228 ns. The shift balance, which
   is the plan's answer to S2, only aligns the trees' register means. A write port twin 0.3 ns late
   and a pix read pin 0.3 ns early reach the 0.6 ns limit before any tree offset, and only the clock
   check after routing would see it. Fix: bound the A_CLK and pix B_CLK
   offsets (0.15 ns at func slow) in the clock check and derive the shift skew in the plan as register
   spread plus the largest pin offsets. Cover: the clock check in func slow and both shift sessions.

F4, reset class of a new stage (case 5, medium)
   The interface note, section Resets, requires every register that feeds a holding register or a
   request, fill or release toggle of the commit and timing transfers and the line handshakes to take
   the synchronous clear and never the asynchronous reset of its own domain. The plan's rule for a new
   stage ahead of a crossing asks only for stable data. Main's RTL follows the note by hand
   (``line_done`` in the compositor clears synchronously because it feeds the fill toggle). Now suppose
   a stage is added between ``line_done`` and the fill toggle with the module's usual
   ``negedge reset_n`` clear. A core reset would then change the toggle's input at any time against the
   core clock. The toggle, which a core reset does not clear, can then go metastable or flip while pix
   keeps running. Nothing would catch it. Every reset path that the timer reported ends at a clear pin,
   the equivalence check compares functional mode only, and the bench hits the window only by
   chance. Fix: add the rule to the plan's list of RTL change properties, and
   list every register one stage back from each holding register and toggle with its clear in the
   netlist. Cover: the bench's reset tests in each cycle of a transfer, and that listing.

F5, 117.5 MHz figures left in place (all cases, low)
   The interface note's port table gives core_clk as 117.5 MHz. The plan keeps 117.5 MHz in its opening
   and 8.51 ns in Clocks and modes. Clock gating gives 8.51 - 3.0 - 0.25 = 5.26 ns, while the speed grade
   gives 4.27 ns. It also gives 7.55 ns and about 4.1 ns for leaf gate enables, and more than 2.2 ns of
   slack on the AXI-fed ones (0.898 ns here). Timing budgets keeps the old macro read rule (0.2 ns slew,
   0.1 ns ahead of the register mean), and Resets says that the reset steps take 43 ns in core (37.6 ns
   at 7.52 ns). Fix: state the 7.52 ns figures in those sections, or mark each by speed grade, so that
   each rule is given once. Cover: none, it is a document fix.

Earlier faults
--------------

S1 is covered. The table now sits at the rule's bounds (0.1 ns slew, 10 fF), and the clock check bounds
the slew (0.039 to 0.052 ns measured). The load is not checked directly. It is held by the one register
within 30 um that the placement stage enforces, which gives 6 fF on the worst path. The 0.2 ns and 64 fF
column still takes the setup as 0.33 ns, but DOUT slew at 64 fF is 0.23 ns, which needs about 0.39 ns of
setup. That column should read 7.83 ns, not 7.76 ns. It no longer sets a rule.

S2 is covered for the trees by the shift balance ahead of the twins, and the clock check fails above
0.6 ns in both shift sessions (0.440 and 0.234 ns here). The remaining skew comes from the pins of F3,
which the plan does not budget. The plan's sentence "would pass the 0.6 ns limit" means exceed, and
should say so.

Not checked
-----------

No simulation was run. The cycle counts in cases 3 and 5 are read from the RTL. Sign-off, the reset tree
check and the bench were not run. The macro's fast figures rest on its -55 C view and are estimates.
Register-to-register hold in shift was bounded by the overall worst hold, not listed by chain.
