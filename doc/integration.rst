Abelia-GDC integration notes
============================

Abelia-GDC is delivered as a hard block, abelia_gdc, laid out flat in IHP
SG13G2. It has four clock inputs, three resets, an AXI4 64-bit master on the
north edge, the panel outputs on the south edge, the register ring on the east
edge and the scan ports on the west edge. What is seen at the ports and
registers is specified in the Abelia-GDC interface note. These notes give what
the chip must provide around the block and what it must know to time and
connect it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Notes
   * - core_clk
     - 117.5 MHz
     - core clock pad
     - also clocks the SDRAM controller's AXI slave port
   * - pix_clk
     - 51.2 MHz
     - panel oscillator pad, forwarded by the pad ring
     - the pad ring also forwards it to the panel
   * - ring_clk
     - 25 MHz
     - host-interface block
     -
   * - scan_clk
     - 25 MHz
     - test pad
     - used in scan shift only

core, pix and ring are asynchronous to each other, and the block synchronizes
every crossing itself. The chip must drive each clock input with at least the
strength of an sg13g2_buf_8, which is what the block's constraints assume.
The block's insertion delay is at most 3.0 ns in each domain, and its Liberty
model carries it.

Resets
------

core_rst_n, pix_rst_n and ring_rst_n are active low and may be asserted at any
time, in any order and in any combination. Each must be held low for at least
200 ns, and all three functional clocks must run during a reset. The block
releases each reset through its own synchronizers, so the chip needs no reset
synchronizer of its own for these ports. In scan mode the synchronizers are
bypassed and the tester drives the resets directly.

The AXI slave port that the block talks to must be reset together with the
block's core domain, by core_rst_n. A core reset drops every AXI transaction
in flight, and a slave that kept running would later return responses and
data that the block no longer expects.

What a reset of one domain alone does to the others is given in the
Abelia-GDC interface note, section Resets.

AXI4 master (north)
-------------------

The master issues INCR bursts of size 3 (8 bytes a beat), at most 8 beats
long, that never cross a 4 KiB boundary. It uses IDs 0 to 6 and accepts read
data of different IDs in any order and interleaved. The port has no lock,
cache, protection, QoS or region signals, so the chip drives those of the
slave itself.

Inputs are budgeted to arrive 3.4 ns and outputs to be due 3.8 ns into the
8.51 ns cycle, both counted from the clock at the block's registers. Every
output comes from a register, and no path runs from an input to an output.

Panel (south)
-------------

lcd_data (RGB888, red in bits 23:16), lcd_hsync, lcd_vsync and lcd_de are
launched on pix. Outputs are valid at most 9.0 ns after a rising edge at the
block's pix_clk pin, and the pix insertion delay inside the block is part of
that figure. The pad ring forwards the same clock to the panel, so the chip's
share of the 19.531 ns period for the lcd pads, the board and the panel's
setup is the remaining 10.5 ns, less any difference between the clock's path
to the panel and its path to the block's pin. The outputs change no earlier
than the edge at the pix_clk pin (output hold of 0 ns).

The block's outputs are idle (lcd_de low, syncs high, lcd_data zero) in
standby and while pix_rst_n is asserted. CONTROL.standby is set by a ring
reset, so the panel stays dark until the host clears it.

Register ring (east)
--------------------

The block is one node of the register ring, node address 0x01. It expects
frames of three 16-bit words (header, data high, data low) separated by at
least one idle cycle with ring_in_valid low. The first valid word after an
idle cycle is taken as a header, so the ring master must never send two
frames back to back.

Every word leaves ring_out exactly two ring_clk cycles after it arrived on
ring_in, whether it was addressed to this node or not, and the node applies
no back-pressure. The ring master must allow two cycles per pass through this
node in its round-trip time. After a ring reset the node acts on nothing until
it has seen one idle cycle, so the first frame after a ring reset must follow
an idle cycle.

Ring inputs are budgeted to arrive 18 ns and outputs to be due 20 ns into the
40 ns ring_clk cycle.

Scan (west)
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - core_clk, pix_clk, ring_clk
   * - shift
     - 1
     - 1
     - scan_clk into all three trees

scan_mode and scan_en are static within a mode. The block is timed with them
held constant, so the chip must tie them low, or drive them from test
control, and never change them while the functional clocks run.

There are eight chains, scan_in[n] to scan_out[n]. Chains 0 to 5 run through
the core domain, chain 6 through pix and chain 7 through ring, and no chain
crosses a domain. Chain lengths are known after stitching and come with the
hand-off netlist. In shift every input is budgeted to arrive and every
output to be due a quarter period (10 ns) into the scan_clk cycle, counted
from the clock at the block's registers. In func the scan ports are budgeted
at a quarter period of their chain's clock.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - core_clk, core_rst_n, axi_*
   * - south
     - pix_clk, pix_rst_n, lcd_* (under the west macro column)
   * - east
     - ring_*
   * - west
     - scan_*

Signals are routed on Metal1 to Metal5 and the signal pins are on Metal2 and
Metal3. The supply pins are VDD and VSS, drawn as TopMetal1 stripes over the
whole block, and the chip connects to them from its own grid above. Nothing is
drawn on TopMetal2, which belongs to the chip. The macros block Metal1 to
Metal4 over their area, so chip routing may cross the block only on
TopMetal2.

The block's static IR drop of at most 3% per rail is measured from its
TopMetal1 pins. The chip's own drop to those pins adds to it and must be
budgeted at chip level.

Hand-off views
--------------

``make handoff`` builds the views from the routed database and collects them
in build/handoff/.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - abelia_gdc.gds
   * - abstract
     - abelia_gdc.lef
   * - timing model, slow, fast and typical corners
     - abelia_gdc_slow.lib, abelia_gdc_fast.lib, abelia_gdc_typical.lib
   * - netlist (scan stitched)
     - abelia_gdc.v
   * - parasitics (the flow's nominal extraction)
     - abelia_gdc.spef
   * - constraints by mode
     - abelia_gdc.func.sdc, abelia_gdc.shift.sdc

The slow corner is 1.08 V and 125 C, and the fast corner 1.32 V and -40 C
for the standard cells. The kit's fast macro view is at 1.32 V and -55 C, so
the macro figures in the fast timing model are estimates.
