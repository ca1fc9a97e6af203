arcs-1: timing-model arcs of release 2.0 against release 1.2
============================================================

We built the current 2.0 layout with ``make gds THREADS=4`` and ``make handoff THREADS=4`` at commit
375f706, and compared its six timing models with release 1.2's by ``make handoff-arcs THREADS=4`` at
commit 160c45d, which changes no input of the flow. Release 1.2's figures are the generated reference
``checks/handoff/release_1.2_arcs.txt`` (the models of release-3), and its worst paths are
``checks/handoff/release_1.2_paths.txt``, written by ``make handoff-arcs-reference`` from the hand-off
folder of the same run.

``make handoff`` wrote every view but stopped at the footprint check, because this layout's pins are not
yet at release 1.2's places (314 sections of the abstract differ, among them the places of
``axi_araddr[12]`` to ``axi_araddr[14]``). The six model read-back checks were then run by their own
targets (``make -k -j4 THREADS=1 check-handoff-liberty-MODE-CORNER``, 94 s), and all six passed within
0.01 ns optimistic and 0.05 ns pessimistic of the block. ``make handoff-arcs`` took 82 s for the six
trace sessions side by side and the table.

Worst figures
-------------

Worst figure of each clock, in ns from the edge at the clock pin, release 1.2 / release 2.0, and the
count of arcs of that clock that moved by more than 100 ps.

=====  =======  =====  ===============  ===============  ===============  ===============  =====
Mode   Corner   Clock  Setup            Hold             Output late      Output early     Moved
=====  =======  =====  ===============  ===============  ===============  ===============  =====
func   slow     core   1.159 / 1.049    1.547 / 1.618    4.258 / 4.371    2.437 / 2.475    118
func   slow     pix    -0.475 / -0.238  0.896 / 0.910    3.191 / 3.036    2.317 / 2.287    7
func   slow     ring   1.609 / 2.181    1.028 / 0.830    3.280 / 3.075    2.267 / 2.242    57
func   fast     core   0.393 / 0.386    0.732 / 0.750    1.861 / 1.886    1.091 / 1.096    30
func   fast     pix    -0.240 / -0.167  0.421 / 0.463    1.405 / 1.304    0.995 / 1.009    2
func   fast     ring   0.602 / 0.807    0.492 / 0.420    1.397 / 1.328    0.980 / 0.992    21
func   typical  core   0.668 / 0.614    1.046 / 1.075    2.749 / 2.810    1.588 / 1.602    51
func   typical  pix    -0.314 / -0.177  0.598 / 0.625    2.065 / 1.943    1.474 / 1.478    2
func   typical  ring   0.947 / 1.323    0.690 / 0.572    2.100 / 1.977    1.447 / 1.445    42
shift  slow     scan   1.635 / 1.655    1.623 / 1.810    4.267 / 4.566    2.441 / 2.648    544
shift  fast     scan   0.752 / 0.689    0.731 / 0.823    1.847 / 1.959    1.079 / 1.162    188
shift  typical  scan   1.087 / 1.051    1.051 / 1.185    2.737 / 2.919    1.577 / 1.701    453
=====  =======  =====  ===============  ===============  ===============  ===============  =====

Of 3873 arcs, 1515 moved by more than 100 ps. Each was traced to its worst path in both releases and
its move split into the part from the clock latency at the register and the part from the data path
with the register's setup or hold time. The full tables, with axi buses and other port groups in one
row each, are in ``build/handoff_work/arcs/arcs.rst`` and every arc in ``moved.txt`` beside it.

=====  =======  =====  ===========  ==========  ====
Mode   Corner   Moved  Mainly       Mainly      Both
                       clock        data
=====  =======  =====  ===========  ==========  ====
func   slow     182    76           76          30
func   fast     53     17           31          5
func   typical  95     43           41          11
shift  slow     544    454          43          47
shift  fast     188    132          27          29
shift  typical  453    379          37          37
=====  =======  =====  ===========  ==========  ====

A part counts as the main one when it is at least twice the other.

What moved
----------

- In shift mode most moves are clock latency. At the slow corner the latency at the ``u_fetch.u_port``
  registers behind the axi outputs moved by -0.29 to +0.58 ns (``axi_arid[2]`` late +0.739 ns, of it
  +0.582 ns latency), at the axi input registers by -0.24 to +0.27 ns, and at the lcd output registers
  in ``u_display.u_panel`` by +0.08 to +0.13 ns.
- The largest moves are data path into ``u_fetch.u_port.draw_error_event``: the setup of
  ``axi_bresp[1]`` rose by 1.059 ns at func slow (data +1.111 ns), of ``axi_bid[*]`` and ``axi_bvalid``
  by 0.71 to 0.81 ns, whose worst path in 1.2 ended at ``u_tracker.earlier[3]``.
- The axi read-address outputs on core came earlier at func slow by clock latency at their
  ``u_fetch.u_port`` registers (``axi_arvalid`` late -0.643 ns, of it -0.457 ns latency).
- On ring, the setup of ``ring_in_valid`` rose by 0.572 ns and its hold fell by 0.603 ns, both data
  path into ``u_registers.u_node``, and ``ring_out_data[*]`` came 0.13 to 0.40 ns earlier by clock
  latency at the ``u_registers.u_node`` output registers (-0.30 to -0.45 ns).
- In func mode the reset ports' recovery figures moved by data path to the synchronizers, at most
  +0.635 ns (``ring_rst_n`` to ``u_ring_reset_in_pix``, pix, func slow).

Checks of the comparison
------------------------

Every traced path gives the block's own figure of the read-back check exactly (0.0 ps at 4 decimals for
all 3873 arcs of each release), and ``arc_table.py`` fails a 2.0 trace that is more than 1 ps off. The
model's move and the traced block's move of a moved arc differ by 7.6 ps at most (``axi_rdata[15]``
hold, shift slow), within the models' own tolerance. The port sets of the two releases are equal in
every mode and corner, and so are their arcs.

Seen failing on bad inputs:

- ``arc_table.py`` with a copy of ``model_func_fast.txt`` less the line of ``axi_rdata[7]`` hold:
  ``ARCS FAIL func fast: arc core axi_rdata[7] hold in 1.2 only``, exit 1. With every line of
  ``axi_wstrb[3]`` taken from ``model_shift_slow.txt`` it named the port instead. A figure made ``n/a``
  gave ``unparsed figure 'n/a'`` with file and line, a missing model file ``cannot read``, a paths file
  without one moved arc ``has no path of moved arc func slow core axi_bvalid setup``, and a traced
  figure changed to 9.9999 ``traced figure 9.9999 is not the block's -0.5684``.
- ``arc_paths.tcl`` with release 1.2's func constraints less one line of a multi-line
  ``set_max_delay``: ``incomplete command at the end``. With ``scan_en`` renamed:
  ``[WARNING STA-0366] port 'scan_enable' not found``, as a FAIL. Without the clocks, and with a SPEF
  that does not exist, it failed too. Each exited 1.
- ``make handoff-arcs`` with ``HANDOFF_WORK`` naming an empty folder: ``ARCS FAIL cannot read
  .../model_func_slow.txt``.

Not covered: the footprint check fails on this layout, so ``make handoff`` does not reach the model
checks by itself. Until the final layout keeps 1.2's pins, the six ``check-handoff-liberty`` targets
must be run before ``make handoff-arcs``.
