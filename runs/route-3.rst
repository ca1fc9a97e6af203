Ports, slew and capacitance for sign-off
========================================

Sign-off's electrical check failed on route-2's layout, run as ``signoff run ... --only electrical,clocks``
into its own folder::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 161 ports meet logic with no buffer or pad between: axi_araddr[0], ...
   PASS  clocks       16 of 16 items passed

Most AXI outputs come straight from registers, as the plan wants, and no step had put a buffer between a
port and its register or gate. The detailed placement stage now buffers every input and output port
before repair. The timer leaves out ports under case analysis, so scan_en and scan_mode get their
buffers one by one, ahead of the scan_en tree.

The next run passed port_buffers but put one repair buffer over its capacitance limit on sign-off's
extraction, which reads the flow's nominal rules at 1.12 times the capacitance for maximum RC::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap12043/X 312.5 fF (at most 300)

Repair now keeps 20% of each capacitance limit and 10% of each slew limit in hand, after placement and
again after global routing. Route-3 is the layout of both changes.

==============================  ==========================  ==========================
sign-off group (own folders)    route-2                     route-3
==============================  ==========================  ==========================
electrical                      18 of 19 (port buffers)     19 of 19
clocks                          16 of 16                    16 of 16
slack                           42 of 42                    42 of 42
setup slack, sign-off           1.059 ns                    0.970 ns
hold slack, sign-off            0.060 ns                    0.028 ns
sdc, constrained, exceptions    not run                     all passed
corners, parasitics             not run                     all passed
placement, macros, grid         not run                     all passed
routing, antenna                not run                     all passed
drc (35 minutes), lvs           not run                     all passed
==============================  ==========================  ==========================

DRC left the SRAMs' insides to their own views and did not check density; LVS took the SRAMs as black
boxes.

Route-3 took 40,079 cells from synthesis and 1,107 hold buffers (879 after the clock tree, 228 after
global routing). Its standard cells cover 849,640 um2, 55% of the core with the macros.

Not run yet: power and IR drop, equivalence, and the function and logic groups, which rest on the
testbench and the crossing list.
