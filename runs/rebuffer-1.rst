rebuffer-1: what timing-driven global placement adds
====================================================

Record cells-1 left the largest added group unexplained: about 3,000 cells that timing-driven global
placement inserts and that stay to the end. With the leaf gates, the reset trees and the clock trees of
release 1.1 in (commit d919825), ``flow/rebuffer_nets.py`` sorted them by the net they were added on,
following each chain of added cells back to its root net:

==========  ===================  ========  =====  =====
Driver      Loads                Fanout     Nets  Cells
==========  ===================  ========  =====  =====
reset       reset pins           over 32       6    610
logic       data pins            9 to 32     206    532
logic       data pins            over 32      43    333
register    data pins            9 to 32     186    296
register    data pins            over 32      37    252
logic       data pins            up to 8     192    203
register    data pins            up to 8     178    186
logic       clock gate enables   any          34     56
ports       reset and scan_mode  9 to 32       4     32
other                                          3     10
total                                        889  2,510
==========  ===================  ========  =====  =====

The 610 cells on the reset nets go when the reset trees are built after placement. Of the rest, four in
five sit on nets of more than 8 loads, where the kit's fanout limit asks for buffers anyway, and about
400 on nets of 8 loads or fewer, which only setup can call for. 1,569 of the 2,510 reached the routed
layout, beside 315 that the tree stage's repair adds.

Trials
------

Each trial ran the whole flow from the same synthesized netlist, 8 threads, and is compared at the ECO
stage's extraction (func slow setup, fast hold) and by routed standard cells:

===========================================================  ============  ==========  ==========
Global placement                                             Routed cells  Setup       Hold, fast
===========================================================  ============  ==========  ==========
timing-driven, its cells kept (d919825)                      40,411        0.641 ns    0.033 ns
not timing-driven                                            39,558        0.562 ns    0.084 ns
timing-driven, no resizing kept (keep_resize_below_overflow  39,978        0.174 ns    0.081 ns
0)
timing-driven, then its buffers removed (3fc9bdc)            39,626        0.705 ns    0.059 ns
===========================================================  ============  ==========  ==========

The first row includes 275 hold buffers of the ECO stage, which that layout's 0.033 ns of fast hold
called for. Removing placement's buffers after timing-driven placement kept its net weights, gave the
best setup and 785 fewer cells, so we took it. Repair after placement put back fanout and slew buffers
where the limits need them (fanout repair 453 to 944, slew repair 72 to 244 at detailed placement), and
the 832 inverter pairs that placement also adds can't be removed by the same command and stay.

Cells by kind, before and after:

========================  ============  ======  ======
Kind                      Stage         Before  After
========================  ============  ======  ======
setup rebuffering         global_place   1,569     719
setup rebuffering         cts              315     357
setup logic rebuilt       cts              233     152
fanout repair             detail_place     453     944
fanout repair             global_route     217     206
slew repair               detail_place      72     244
capacitance repair        detail_place       5      97
clock tree, all clocks    cts            2,842   2,718
hold buffer               all            2,276   1,700
reset distribution        detail_place     520     520
routed standard cells                   40,411  39,626
========================  ============  ======  ======

Not checked: each row is one placement, and the spread between placements of nearly equal netlists is
large (hold buffers went from 1,168 to 1,969 between two builds that differed by 22 synthesized cells),
so differences of a few hundred cells are within it. Only the flow's own timing was read here, not
sign-off's.
