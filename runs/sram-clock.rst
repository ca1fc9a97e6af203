SRAM clock pins on the clock tree
=================================

The tree builder takes registers as its sinks and leaves the SRAM clock pins on the nets where it finds
them, right behind the root gates. Where they land then depends on the wire from the gate, and no setting
holds them. The plan wants them balanced with the registers of their domain, up to 0.3 ns ahead of the
register mean, within the 0.6 ns skew limit.

We compared three ways on the same placed database of the full RTL (one lane, the placement of route-2),
each followed by the flow's timing repair, measured on placement parasitics at the slow corner. Skew is the
spread of the sinks' mean arrivals, SRAM pins included, and a lead is how far an SRAM pin's mean arrival is
ahead of its domain's register mean (a negative lead is a lag).

==========================  ==========  ==========  ===============  ===============  =========  ========
Clock tree                  core skew   pix skew    core SRAM lead   pix SRAM lead    setup WNS  hold bufs
==========================  ==========  ==========  ===============  ===============  =========  ========
as built                    0.282 ns    0.242 ns    0.18 to 0.25 ns  0.19 to 0.20 ns  1.124 ns   865
twin fed at the leaf level  0.070 ns    0.050 ns    -0.03 to 0.02    -0.04 to 0.01    0.924 ns   967
twin fed one level up       0.370 ns    0.246 ns    -0.03 to 0.18    0.13 to 0.21 ns  1.083 ns   928
==========================  ==========  ==========  ===============  ===============  =========  ========

As built, the SRAM pins already led by 0.18 to 0.25 ns on this design, but only by chance: the lead is the
wire and the gate between the root gate and the pin, 0.25 ns is near the 0.3 ns bound before routing, and
nothing in the flow holds it. We keep the twins. The pins are taken off before the tree is built; after it,
each gets a buffer of its own beside it, a twin of the nearest leaf buffer of its branch, fed one tree level
above that leaf (``sram_clock_lead``), or at the leaf level where no buffer drives the leaf's net. One
core pin still lagged by 0.03 ns, and we have not traced which of the two it took. The lead then comes from
the flow, and costs 63 hold buffers against the tree as built. Clock slew at the SRAM pins was 0.06 ns or less at slow in all three.

On the routed layout of route-3, the project's clock-tree measurement (``make check-clock-tree``, on the
flow's extraction) gave:

===========  ==========  ==========  ==============================  ====================
Domain       Insertion   Skew        SRAM pins against register mean  SRAM clock slew
===========  ==========  ==========  ==============================  ====================
core, slow   2.173 ns    0.247 ns    0.107 to 0.175 ns ahead         0.062 ns at most
pix, slow    1.708 ns    0.339 ns    0.142 ahead to 0.054 behind
ring, slow   1.639 ns    0.041 ns    no SRAM
core, fast   1.015 ns    0.147 ns    0.015 to 0.090 ns ahead
pix, fast    0.743 ns    0.151 ns    0.059 ahead to 0.039 behind
===========  ==========  ==========  ==============================  ====================
