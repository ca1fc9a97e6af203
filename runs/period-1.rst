period-1: release 1.2's routed layout timed at 7.52 ns
=======================================================

This run is the input for the RTL work of the 133 MHz speed grade. We timed release 1.2's routed layout
(``fill.def`` and its SPEF from the clean clone of release commit 69accde, run closing-3) under the
functional constraints with the core period set to 7.52 ns (commit 0448ea1), and under the unchanged shift
constraints. ``flow/timing_run.tcl`` lists every failing setup and hold endpoint, one mode and corner a
session, with the same libraries, derates and uncertainties as the flow.

========  ======  ======================  =====================  ===================  ==================
Mode      Corner  Setup, worst (ns)       Setup, failing ends    Hold, worst (ns)     Hold, failing ends
========  ======  ======================  =====================  ===================  ==================
func      slow    -0.495                  216                    0.256                0
func      fast    2.364                   0                      0.055                0
shift     slow    25.028                  0                      0.245                0
shift     fast    27.211                  0                      0.048                0
========  ======  ======================  =====================  ===================  ==================

Only func slow fails, and only on core to core paths. No crossing, port or reset path fails: the worst
crossing path keeps 5.8 ns against its one-period bound, and
reset recovery keeps 4.9 ns.

Failing endpoints by unit and cause
-----------------------------------

Endpoints are grouped by the register banks at both ends. The depth is the cell count of the worst path
from the launching register's output to the capturing register's input, and the data time is the worst
path's delay from the clock pin, derated.

===========================  ================================================  =====  ======  =====  =========
Unit                         Group (start to end) and cause                    Ends   Worst   Depth  Data (ns)
===========================  ================================================  =====  ======  =====  =========
pixel processor, polygon     ``ring`` to ``ring``: edge-ring update through    3      -0.495  46     7.32
                             a 32-bit ripple compare and add
pixel processor, planner     ``state`` to ``address``: state decode ahead of   11     -0.470  40     7.22
                             the 32-bit address sum
memory port, planner         ``read_pending`` to ``planner.slack``: the        2      -0.357  37     7.03
                             port's pending flag into the planner's slack sum
pixel processor, multiplier  ``first`` to ``address``: start select ahead of   5      -0.333  35     7.12
                             the address accumulator
pixel processor, planner     ``line_gradient`` to ``scout.base``: gradient     4      -0.290  38     7.13
                             sum into the scout's base address
pixel processor, command     ``origin_y``/``origin_x`` to multiplier,          27     -0.288  47     7.11
                             divider and line length: origin select buffered
                             to the multiplier's inputs (fanout tree)
compositor                   ``odd`` and ``layer_word`` to                     3      -0.267  31     7.09
                             ``biased_product``: pixel select ahead of the
                             layer's multiply and bias
pixel processor, planner     ``line_x_major`` to datapath, packer, chunk and   54     -0.265  40     7.09
                             tag levels, draw data: major-axis select driven
                             to every line step register
registers, command fetcher   ``list_working`` to ``request_address``: 32-bit   2      -0.236  35     6.99
                             ripple sum of list address and offset
fetch, line address          ``step`` to ``block``: ripple sum                 2      -0.126  43     6.93
pixel processor, planner     ``target_stride`` to ``count``, ``state`` and     10     -0.123  33     6.96
                             the scout's clock gate: stride compare
pixel processor, planner     ``state`` to ``source``                           2      -0.053  36     6.85
SRAM reads                   layer buffers 0 to 3 DOUT to                      90     -0.157  1      6.96
                             ``compositor.layer_word``, command FIFO DOUT to
                             ``command.data``: clock-to-DOUT
===========================  ================================================  =====  ======  =====  =========

Each logic group is a long ripple chain or a wide select in front of one, laid out for 8.51 ns, where the
flow had no reason to size it further. The SRAM reads fail by the clock-to-DOUT time alone: the layer
buffer and command FIFO clock pins arrive 0.2 to 0.4 ns after the flops that capture their DOUT, since the
1.0 rule aimed them at the register mean. The span buffer's read passes with 0.03 ns.

What it leads to
----------------

The logic paths are for the RTL and the flow, the SRAM reads for the clock tree. A first run of the
unchanged flow from the RTL at 7.52 ns (commit 0448ea1) placed with a worst func slow slack of -0.285 ns
and routed with only 29 failing endpoints, all of them SRAM reads (worst -0.078 ns). Its worst logic
paths kept 0.050 ns (``line_address.step`` to ``block``), 0.118 ns (``line_gradient`` to ``scout.base``),
0.146 ns (``planner.state`` to ``slack`` and ``address``) and 0.296 ns (``compositor.odd`` to
``biased_product``), which the plan's section Speed grade 133 MHz takes up.

Not checked here: the timing of the clock trees at the new period (run clock-3), power and area.
