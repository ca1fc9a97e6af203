Abelia-GDC interface
====================

Abelia-GDC is seen from three sides: the register ring (host), the AXI4
master (SDRAM) and the panel. This note gives what is observable at each
port and register, the display-list commands with their exact arithmetic,
and the outcome wherever two requests can meet on one address or resource.
The testbench and the reference model are written from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - core_clk
     - in
     - 1
     -
     - core clock, 133 MHz or 117.5 MHz (section Clocks)
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - axi_aw{id,addr,len,size,burst,valid}, axi_awready
     - out, in
     - 4, 32, 8, 3, 2, 1, 1
     - core
     - AXI4 write address
   * - axi_w{data,strb,last,valid}, axi_wready
     - out, in
     - 64, 8, 1, 1, 1
     - core
     - AXI4 write data
   * - axi_b{id,resp,valid}, axi_bready
     - in, out
     - 4, 2, 1, 1
     - core
     - AXI4 write response
   * - axi_ar{id,addr,len,size,burst,valid}, axi_arready
     - out, in
     - 4, 32, 8, 3, 2, 1, 1
     - core
     - AXI4 read address
   * - axi_r{id,data,resp,last,valid}, axi_rready
     - in, out
     - 4, 64, 2, 1, 1, 1
     - core
     - AXI4 read data
   * - pix_clk
     - in
     - 1
     -
     - panel clock, 51.2 MHz
   * - pix_rst_n
     - in
     - 1
     - async
     - panel reset, active low
   * - lcd_data
     - out
     - 24
     - pix
     - RGB888, red in bits 23:16
   * - lcd_hsync, lcd_vsync
     - out
     - 1
     - pix
     - sync pulses, active low (level set by PANEL_CTRL from release 1.2)
   * - lcd_de
     - out
     - 1
     - pix
     - data enable, active high (level set by PANEL_CTRL from release 1.2)
   * - ring_clk
     - in
     - 1
     -
     - ring clock, 25 MHz
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, active low
   * - ring_in_data, ring_in_valid
     - in
     - 16, 1
     - ring
     - ring words from the previous node
   * - ring_out_data, ring_out_valid
     - out
     - 16, 1
     - ring
     - ring words to the next node
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - scan_mode, scan_en
     - in
     - 1
     - static
     - 0 in functional mode, 1 in scan shift
   * - scan_in, scan_out
     - in, out
     - 8
     - scan
     - eight scan chains

Every output is driven from a register. No path runs from an input port
to an output port.

Clocks
------

The block is specified at these frequencies. The two core frequencies are
the two speed grades of the same design: release 2.0 is closed at 133 MHz,
and releases 1.0 to 1.2 at 117.5 MHz.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
   * - core_clk
     - 133 MHz (speed grade 2.0), 117.5 MHz (releases 1.0 to 1.2)
     - 7.52 ns, 8.51 ns
   * - pix_clk
     - 51.2 MHz
     - 19.531 ns
   * - ring_clk
     - 25 MHz
     - 40 ns
   * - scan_clk
     - 25 MHz, scan shift only
     - 40 ns

The three functional clocks are asynchronous to each other. Every crossing
between them is a handshake or a synchronized level, so the crossings hold
at any ratio of their frequencies, with each clock at or below its
frequency above and each reset held for at least five cycles of the
slowest clock. The line request is the exception. Pix asks for the next
line one panel line after the last, without an acknowledge, and core takes
the line number three core edges after the request, so a panel line must
last at least five core clock periods. Every legal line meets this at
117.5 and 133 MHz. What changes with the ratio is the number of cycles that
a crossing takes and the work that core can do in a panel line, so a slow
core gives underflow lines (section Display timing) where the frequencies
above give none. Timing closure, and so the port budgets of the integration
notes, is specified at the frequencies above alone.

Outside a reset the ring clock may stop between ring frames and the pix
clock in standby. The other clocks run.

Resets
------

Each domain has its own active-low reset. A reset is asserted
asynchronously and released through a two-stage synchronizer in its own
clock. In scan mode the synchronizers are bypassed. While a domain is in
reset, none of its ports accepts a transfer: ``axi_arvalid``,
``axi_awvalid`` and ``axi_wvalid`` are low and ``axi_rready`` and
``axi_bready`` are low, ``ring_out_valid`` is low and ring words are
dropped, and the panel outputs are idle (``lcd_de`` low, syncs high,
``lcd_data`` zero, the levels of PANEL_CTRL 0).

Every reset must be held for at least 200 ns, which is five ring clock
periods. All three clocks must run during a reset. The length covers the
two-stage synchronizer of the slowest clock that must see it, the
synchronous clear of the registers that feed a crossing, and the receiver
reset that every crossing's sending half takes from the other domain. The
synchronous clears in core and pix take effect at most four cycles of their
own clock after the reset asserts (78 ns in pix), and the ring's view of a
core or pix reset outlasts the reset itself, so 200 ns still covers every
step below.

The sending half of every crossing (holding register and request toggle)
is cleared by the receiving domain's reset, so a reset of the sender alone
can't tear a transfer or fake a request. In the commit and timing
transfers from the ring and in the line handshakes between core and pix,
the registers that feed a holding register or a request, fill or release
toggle are never cleared by the asynchronous reset of their own domain.
They take a synchronous clear that asserts two cycles after the domain
reset and ends one cycle after the reset is released, so their clear is a
timed path.

A status snapshot sender loads its holding register one cycle before it
flips the request, and it flips the request only while its own domain is
out of reset. A snapshot loaded as the reset asserts is therefore never
sent, and no reset makes the ring take a torn list head or line counter.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Reset
     - Own domain
     - Other domains
   * - core_rst_n
     - Working copies and active layer set return to their reset values,
       list head to 0, command FIFO and landing FIFOs empty, every AXI
       transaction dropped (the AXI slave shares this reset)
     - A commit in flight is dropped. The ring clears its pending bit and
       sets flag 6 (core reset) when the core reset begins while the ring
       is out of reset, so STATUS.busy falls and the host must commit
       again. The pix side keeps the frame running and shows lines
       that are not ready as underflow lines. Line requests restart at the
       next frame start.
   * - pix_rst_n
     - Timing generator to line 0 of a new frame with the committed timing
       lost (reset values), outputs idle, standby follows CONTROL again
     - Core drops its line work at the next line boundary and waits for a
       new frame start. A timing transfer in flight is dropped and the ring
       sends the current shadow timing again at the next commit.
   * - ring_rst_n
     - Shadow registers, flags and pending bit return to reset values. The
       node drops and then forwards ring words as section Register ring
       gives.
     - None. Core and pix keep their committed settings and go on.

After a core reset, pix starts asking for lines again at a frame start that
comes after the release has reached it. Counted in rising ``pix_clk`` edges
after ``core_rst_n`` rises, a frame whose start (``lcd_vsync`` asserted)
comes at edge 6 or earlier shows its active lines as underflow lines, and a
frame that starts at edge 8 or later is shown normally. A frame at edge 7
can go either way, because the release passes a synchronizer.

Status during a reset
~~~~~~~~~~~~~~~~~~~~~

A read returns what the register holds just before the ring clock edge
that takes in the third word of its frame. The ring sees a core or pix
reset through a second two-stage synchronizer behind the cross reset. In
the table below, edge n is the nth ring clock edge after the reset pin
falls, and edge n' the nth after it rises. When the pin changes within a
setup or recovery time of a ring edge, the numbers counted from that
change can each be one higher.

.. list-table:: STATUS and LIST_HEAD around a reset of one domain alone
   :header-rows: 1

   * - Reads taken in at
     - core_rst_n
     - pix_rst_n
   * - Edges 1 to 3
     - LIST_HEAD and STATUS.busy come from snapshots that core sent before
       the reset. The pending bit is cleared when the pin falls, so busy
       is the snapshot's busy bit.
     - STATUS.line and STATUS.vblank come from snapshots that pix sent
       before the reset.
   * - Edge 4 to edge 5'
     - LIST_HEAD 0, STATUS.busy 0 unless a COMMIT sets the pending bit.
       FLAGS bit 6 reads 1 from edge 4.
     - STATUS.line 0, STATUS.vblank 1
   * - Edge 6' on
     - Snapshots from core, starting from its reset state (list head 0,
       busy 0)
     - Snapshots from pix, starting from line 0 in vertical blank

A core reset doesn't change what the host reads as line, vblank and
standby, and a pix reset doesn't change busy and the list head, beyond the
normal progress of the other domain. A COMMIT that the ring applies up to edge 2' of a core
reset is dropped and does not set the pending bit. STATUS bit 2 (the
standby level) reads 1 from the fall of pix_rst_n, and from edge 4' it shows
CONTROL.standby again, as after a write to CONTROL.

Register ring
-------------

The ring carries frames of three 16-bit words: a header, then the high and
low halves of a 32-bit data word. Frames are separated by at least one idle
cycle (``ring_in_valid`` low). The first valid word after an idle cycle is
a header.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - 1 write, 0 read
   * - 14
     - reserved, forwarded unchanged
   * - 13:8
     - node address (this node: 0x01)
   * - 7:0
     - register word address

Every word leaves ``ring_out`` exactly two ring cycles after it arrived on
``ring_in``, with its valid bit. Idle cycles pass the same way, so
``ring_out_data`` carries the ``ring_in_data`` of two cycles before whether
or not it was valid. In a ring reset ``ring_out_data`` is 0. A frame for
this node is answered in place:

- a write is applied at the ring clock edge after the one that takes in its
  third word, and the frame is forwarded unchanged;
- a read has both data words replaced by the register's value (high half
  first), and its header is forwarded unchanged.

A frame of fewer than three words is forwarded as received and not acted
on. Words after the third, up to the next idle cycle, are forwarded and
ignored. Frames for other nodes are forwarded unchanged.

After ``ring_rst_n`` rises, words taken in up to edge 2' are dropped (that
of edge 2' may leave as idle data, with ``ring_out_valid`` low), later
words are forwarded, and a frame whose header comes at edge 4' or later
after an idle cycle is acted on. Edge n' is the nth ring clock edge after
the rise.

Registers
---------

All registers are 32 bits wide. Unused bits read as 0. Shadow registers
hold what the host wrote and take effect only through a commit.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x47440003
     - block identifier (0x47440001 up to release 1.1, 0x47440002 in
       releases 1.2 to 2.1, 0x47440003 in releases 2.2 and 3.0)
   * - 0x01
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 standby; takes effect without a commit
   * - 0x02
     - STATUS
     - RO
     - 0x00000000
     - bit 0 busy, bit 1 vertical blank, bit 2 standby level sent to pix
       (section Standby), bits 25:16 panel line counter, modulo 1,024
   * - 0x03
     - FLAGS
     - RW1C
     - 0x00000000
     - bit 0 command fetch error, 1 drawing error, 2 layer fetch error,
       3 underflow, 4 frame start, 5 list done (core has become idle after
       work, as STATUS.busy defines it), 6 core reset
   * - 0x04
     - COMMIT
     - WO
     -
     - any write commits every shadow register; reads 0
   * - 0x05
     - LIST_HEAD
     - RO
     - 0x00000000
     - byte offset of the next list word to be fetched
   * - 0x08
     - LIST_BASE
     - shadow
     - 0x00000000
     - display list base address, multiple of 64
   * - 0x09
     - LIST_SIZE
     - shadow
     - 0x00000000
     - display list size in bytes, multiple of 64
   * - 0x0A
     - LIST_TAIL
     - shadow
     - 0x00000000
     - byte offset after the last valid list word, multiple of 8
   * - 0x10 + 4n
     - LAYERn_CTRL
     - shadow
     - 0x00000000
     - bit 0 enable, bits 2:1 format, bits 15:8 global alpha
   * - 0x11 + 4n
     - LAYERn_BASE
     - shadow
     - 0x00000000
     - address of line 0, multiple of 64
   * - 0x12 + 4n
     - LAYERn_STRIDE
     - shadow
     - 0x00000000
     - bytes from one line to the next, bits 15:0, multiple of 64
   * - 0x20 to 0x23
     - H_SYNC, H_BACK, H_ACTIVE, H_FRONT
     - shadow
     - 20, 140, 1024, 160
     - pixel clocks of each part of a line, bits 10:0
   * - 0x24 to 0x27
     - V_SYNC, V_BACK, V_ACTIVE, V_FRONT
     - shadow
     - 3, 20, 600, 12
     - lines of each part of a frame, bits 9:0
   * - 0x28
     - PANEL_CTRL
     - shadow
     - 0x00000000
     - release 1.2: bit 0 ``lcd_hsync`` active high, bit 1 ``lcd_vsync``
       active high, bit 2 ``lcd_de`` active low

Addresses without a register read 0 and ignore writes.

Every timing field must be at least 1, H_ACTIVE at most 1,024 and V_ACTIVE
at most 1,023. Layer formats are 0 RGB565, 1 ARGB4444 and 2 YUV
4:2:2. YUV is decoded on layer 0 alone, and formats 2 and 3 on layers 1 to
3 (and 3 on layer 0) are read as RGB565.

Commit and status
~~~~~~~~~~~~~~~~~

A write to COMMIT copies the shadow registers to core and pix. The list
tail takes effect in core as soon as the copy lands. Layer settings take
effect when core starts line 0 of a frame, before line 0 is fetched. Core
starts it when pix requests line 0, at the end of the horizontal sync of the
line before the first active line, so a commit that lands in the vertical
sync or back porch before that request applies to the coming frame, and one
frame never mixes old and new layer settings. Display timing takes effect in pix at the next frame start
(the first line of the vertical sync). A commit while another is pending is sent after
the first is acknowledged, with the shadow values of that moment.

STATUS.busy is 1 from the cycle after a COMMIT write until core has
acknowledged that commit and reports itself idle, and while core is busy:
list head differs from tail, the command FIFO holds words, the pixel
processor runs a command, or a drawing transaction is outstanding. A
STATUS read in the ring frame right behind the COMMIT's frame returns busy
1. A COMMIT that brings no work sets no list done flag.

A flag is set by its event and cleared by writing 1 to it. An event and a
clear in the same ring cycle leave the flag set. Events from core or pix
that come faster than the ring can see them are merged, so one or more
events always set the flag. A clear never brings back an event that was
already counted, and a snapshot in flight never sets a cleared flag again.

Display list
------------

The display list is a circular buffer of LIST_SIZE bytes at LIST_BASE in
SDRAM. Core fetches 32-bit words from the head up to the tail. The head
starts at 0 after a core reset, and wraps to 0 at LIST_SIZE. The list is
empty when head equals tail, so the host keeps at most LIST_SIZE - 8 bytes
in it. The host appends commands, pads to a multiple of 8 bytes with NOP
words, and then writes LIST_TAIL and COMMIT. A command may straddle
the tail only while the host is still writing it, and the pixel processor
then waits for its remaining words.

Word i of a command stands at byte 4i from its header. Word 0 is the
header, with the opcode in bits 31:24. A coordinate pair is one word with
x in bits 15:0 and y in bits 31:16, and a size is one word with the width
in bits 15:0 and the height in bits 31:16.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Words
     - Header bits 23:0, then words 1 to n
   * - 0x00
     - NOP
     - 1
     - ignored
   * - 0x01
     - TARGET
     - 2
     - stride in bytes (15:0), then the base address
   * - 0x02
     - COLOR
     - 1
     - alpha (23:16) and RGB565 color (15:0)
   * - 0x03
     - RECT
     - 3
     - ignored, then origin, size
   * - 0x04
     - LINE
     - 3
     - ignored, then start point, end point
   * - 0x05
     - POLY
     - 1 + n
     - vertex count n (3:0), then n vertices
   * - 0x06
     - RLE
     - 4
     - ignored, then origin, size, source address
   * - 0x07
     - COPY
     - 5
     - source stride (15:0), then source base, source point, destination
       point, size
   * - 0x08
     - BLEND
     - 5
     - global alpha (23:16) and source stride (15:0), then source base,
       source point, destination point, size

Any other opcode is one word and is ignored. The target surface is RGB565
at TARGET's base and stride, both multiples of 8, with pixel (x, y) at
base + y * stride + 2x. Coordinates lie in 0 to 2,047 and inside the
surface, because nothing is clipped. COLOR and TARGET hold until changed
and reset to zero.

Arithmetic
~~~~~~~~~~

Colors are blended in 8 bits a channel. RGB565 expands to RGB888 by
repeating the top bits (r8 = {r5, r5[4:2]}, g8 = {g6, g6[5:4]}, b8 = {b5,
b5[4:2]}), ARGB4444 by repeating each nibble (a8 = {a4, a4}), and RGB888
packs back to RGB565 by truncation. ARGB4444 has alpha in bits 15:12, then
red, green and blue. Two operations are used everywhere:

- div255(t) = (u + (u >> 8)) >> 8 with u = t + 128, which rounds t / 255 for
  t up to 65,025;
- mix(s, d, a) = div255(s * a + d * (255 - a)) for each channel, with a in
  0 to 255. mix(s, d, 255) = s and mix(s, d, 0) = d.

A blend of color s into an RGB565 pixel d with alpha a writes
pack565(mix(expand(s), expand(d), a)).

Drawing
~~~~~~~

RECT writes the color, unblended, to every pixel (x + i, y + j) with i below
the width and j below the height. COLOR's alpha is not used.

LINE draws an antialiased line by Wu's method without endpoint
correction. The major axis is x when abs(x1 - x0) >= abs(y1 - y0), else y.
The endpoints are swapped when needed so that the major coordinate rises.
With n = major length (end minus start, at least 0) and m = minor change
(signed), the gradient is g = (m << 16) / n, a signed 32-bit division that
truncates toward zero, and g = 0 when n = 0. For step i = 0 to n inclusive,
the minor position is M = (minor0 << 16) + i * g, p = M >> 16 (floor) and
f = (M >> 8) & 255. Pixel (major0 + i, p) is blended with coverage 255 - f
and pixel (major0 + i, p + 1) with coverage f, and a coverage of 0 writes
nothing. The blend alpha is div255(coverage * color alpha).

POLY fills a convex polygon row by row. For each row y from the smallest
vertex y up to but not including the largest, every edge from (xa, ya) to
(xb, yb) with min(ya, yb) <= y < max(ya, yb) gives an x position in 16.16
fixed point: with (xt, yt) its upper end and (xu, yu) its lower end,
the edge slope is s = ((xu - xt) << 16) / (yu - yt), a signed 32-bit
division that truncates toward zero, and X = (xt << 16) + (y - yt) * s.
The slope is divided first, so each row adds s to the previous row's X.
xl and xr are the least and greatest X of the row. Then:

- xs = (xl + 0xFFFF) >> 16 and xe = xr >> 16;
- pixels xs to xe - 1 get the color, unblended;
- when xl has a fraction and xs - 1 < xe, pixel xs - 1 is blended with
  coverage ((xs << 16) - xl) >> 8;
- when xr has a fraction and xs - 1 < xe, pixel xe is blended with
  coverage (xr & 0xFFFF) >> 8;
- when xs - 1 = xe, the single pixel xe is blended with coverage
  (xr - xl) >> 8;
- edge blends use alpha div255(coverage * color alpha), and coverage 0 writes
  nothing.

A vertex count below 3 or above 8 draws nothing, and the command still
takes 1 + n words.

RLE fills the box at origin with the given size in raster order from a
stream of 32-bit words at the source address (a multiple of 8). Each word
holds an RGB565 color in bits 15:0 and a run length minus one in bits
27:16, so a run covers 1 to 4,096 pixels and may continue on the next row.
Decoding ends when the box is full. The rest of the last run is dropped,
and the unit may read the stream up to 64 bytes ahead, so software must
leave 64 bytes of mapped memory after every stream. This holds for every
release with the RLE command. Release 2.2 read at most 8 bytes ahead, but
software written for it must leave the 64 bytes as well.

The unit keeps up to 16 stream words that are asked for and not yet
decoded, in a stream buffer of its own, so no stream word waits in a
landing buffer that a layer shares, whatever the run length. A stream
word reaches the decoder in the cycle it arrives when no earlier word
waits. With the testbench's memory (8 to 16 cycles of read latency, panel
in standby) the rates are:

.. list-table::
   :header-rows: 1

   * - Run length (pixels)
     - Release 2.1 (pixels per core cycle)
     - Release 2.2
     - Release 3.0
   * - 1
     - 0.462
     - 0.095
     - 0.464
   * - 4
     - 0.772
     - 0.295
     - 0.775
   * - 16
     - 0.940
     - 0.774
     - 0.940
   * - 64
     - 0.983
     - 0.933
     - 0.984
   * - 1,024
     - 0.998
     - 0.995
     - 0.998

Release 2.1 leaves black lines with runs of about 200 pixels or longer
beside four layers shown at the default line, and release 2.2 reads the
stream one 8-byte beat at a time, so that every two runs cost a read round
trip.

COPY writes source pixel (sx + i, sy + j) of the RGB565 surface at source
base and stride to target pixel (dx + i, dy + j). BLEND reads the source
as ARGB4444 and blends its color into each target pixel with alpha
div255(a8 * global alpha). The source and target regions of one COPY or
BLEND must not overlap. Where they do, each target pixel may hold a source
pixel from before or after the command's own writes. The source base and
stride of COPY and BLEND are even.

Commands take effect in list order. Each pixel of one command is written
at most once, so the order of writes within a command is free. A later
command sees every write of an earlier one, because a drawing read waits
for the write responses of every earlier drawing write that overlaps it.

Layers and composition
----------------------

Every enabled layer covers the whole panel. Line n of a layer starts at
LAYERn_BASE + n * LAYERn_STRIDE and holds 1,024 pixels of 16 bits, pixel x
at byte 2x (little-endian). YUV 4:2:2 packs pixels 2k and 2k + 1 in one
32-bit word as Y0 (bits 7:0), U (15:8), Y1 (23:16) and V (31:24).

Pixel x of panel line n is composed as follows. The result starts black.
Layers 0 to 3 are then blended over it in order, each enabled one with
alpha div255(pixel alpha * global alpha). RGB565 and YUV pixels have pixel
alpha 255. YUV converts by BT.601 with C = Y - 16, D = U - 128 and
E = V - 128:

- R = clamp((298C + 409E + 128) >> 8)
- G = clamp((298C - 100D - 208E + 128) >> 8)
- B = clamp((298C + 516D + 128) >> 8)

where >> is arithmetic and clamp limits to 0 to 255. The composed pixel is
shown on ``lcd_data`` as {R, G, B}.

Display timing
--------------

A line is H_SYNC pixel clocks of ``lcd_hsync`` asserted, then H_BACK,
H_ACTIVE and H_FRONT clocks. A frame is V_SYNC lines of ``lcd_vsync``
asserted, then V_BACK, V_ACTIVE and V_FRONT lines. ``lcd_de`` is asserted
in the active part of active lines, and ``lcd_data`` is zero outside it. At the defaults a
line takes 1,344 pixel clocks and a frame 635 lines. Line counter 0 is the
first line of the vertical sync, and STATUS.vblank is 1 outside the active
lines. Timing settings, when a commit brought new ones, take effect at the
first line of the vertical sync.

Panel levels (release 1.2 change)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds PANEL_CTRL, which sets the active level of each panel
control output. With PANEL_CTRL at its reset value 0 the outputs are as in
release 1.1: syncs active low and ``lcd_de`` active high. A set bit inverts
its output, both its active and its idle level. In the rest of this note,
"asserted" and "idle" mean the levels of the setting in effect.

PANEL_CTRL is a shadow register of the display timing. A COMMIT carries it
to pix with the timing registers, and it takes effect with them at the next
frame start, the first pixel clock of the first line of the vertical sync.
All pulses of one frame therefore have the same levels, and a change never
shortens, splits or adds a pulse within a frame. The levels are applied
ahead of the output registers, so every panel output still comes straight
from a register on pix, four pixel clocks after the timing generator's
state, as before.

The transfer to pix passes a synchronizer, so a COMMIT shortly before a
frame start can apply to that frame or to the next one. Counted in rising
``pix_clk`` edges after the ring clock edge that sends the transfer (the
edge after the one that applies the COMMIT, when no earlier transfer is
waiting), a frame whose first ``lcd_vsync`` assertion comes at edge 7 or
earlier still has the old timing and levels, and one at edge 9 or later has
the new ones. Edge 8 can go either way.

A pin whose level is inverted changes for the first time at that frame
start. When its new active level equals its old idle level (a sync that
becomes active high, say), the first pulse has no leading edge at the pin,
because the pin was already at that level, and the panel sees that pulse
end on time.

While the panel is idle (in standby, and from a pix reset until the first
frame after it) the outputs sit at the idle levels of the setting in effect.
A pix reset sets the setting in effect to 0 at once, so the outputs go to
``lcd_hsync`` and ``lcd_vsync`` high and ``lcd_de`` low, and the timing
committed to pix is lost with it (see Resets). A COMMIT in standby reaches
pix, but the outputs keep their idle levels until standby is cleared, and
the first frame then starts with the new levels. A ring reset returns
PANEL_CTRL in the ring to 0 like every shadow register, and changes nothing
in pix until the next COMMIT.

If a line's pixels are not in its output buffer when its active part
begins, the line is shown black, the underflow flag is set, and the next
line is shown normally if it is ready.

Standby
~~~~~~~

In standby the panel outputs are idle (``lcd_de`` low and syncs high at PANEL_CTRL 0, ``lcd_data`` zero) and no layer is
fetched. When standby is cleared, the first frame starts at line 0 as soon
as any timing transfer in flight has been applied, so it uses the committed
timing. When standby is set, the frame in progress is completed and the
outputs then go idle.

STATUS bit 2 shows the standby level sent to pix: it follows a write to
CONTROL once the timing transfers before it have been applied, while a
frame in progress completes. A ring reset sets CONTROL.standby to 1 but
leaves the panel and STATUS bit 2 as they were until the next write to
CONTROL.

AXI4 master
-----------

Every burst is INCR with size 3 (8 bytes a beat), at most 8 beats, and
never crosses a 4 KiB boundary. Writes come only from drawing, with
``axi_wstrb`` marking the bytes written. IDs: 0 command fetch, 1 to 4 layer
fetchers 0 to 3, 5 drawing reads, 6 drawing writes.

- Read address arbitration: layer fetch first (the four layers round-robin),
  then command fetch, then drawing reads.
- Reads with one ID return in order. Data with different IDs may
  interleave at burst boundaries or within bursts, and any order is
  accepted.
- A drawing read is not issued while an earlier drawing write that
  overlaps the same 64-byte blocks has no write response.
- A response of SLVERR or DECERR stops the unit that caused it and sets its
  flag. A unit that gets one issues at most one more request, one that it
  had queued before the response. The command fetcher and the pixel
  processor stay stopped until a core reset, and accept the responses
  still due. A layer fetcher that gets one shows that layer as disabled
  from that point until the next frame start, so the line being shown
  when the error came and the next one may show part of it.
- The master accepts ``axi_rvalid`` and ``axi_bvalid`` in any cycle with
  ``axi_rready`` and ``axi_bready`` high. It may hold ``axi_rready`` low
  while its landing buffers are full.

Outside its valid cycles each channel holds the ID, address, length, data
and strobes of its last transfer, so outside a core reset these outputs
change only in a cycle in which the channel's valid is high. A core reset
may change them while it is asserted, and each channel then holds them
until its next transfer. ``axi_wlast`` is 0 after a core reset.
Before a channel's first transfer after power-up its outputs are not
defined.

Byte lanes whose strobe is 0 are not written, but in beats of RECT and COPY
they still carry defined pixels. The 16-bit lane k holds bytes 2k and
2k + 1 of a beat, and the pixels are packed as follows:

- Each row is cut into chunks that end at the 64-byte blocks of the target.
  A chunk is packed in groups. RECT takes LANES pixels at a time, counted
  from the start of the chunk (fewer at its end), where LANES is the pixel
  processor's lane count, 1 in this block. COPY takes the pixels of the
  chunk that share one 32-bit source word with one or two lanes, and
  LANES pixels at a time, counted from the start of the chunk, with three
  or four.
- Lanes 0 to 2 each hold the last pixel placed in them by a group that
  ended below lane 3 of its beat, or carried into them in the next beat by
  a group that ran past lane 3 (with one or two lanes a group carries at
  most one pixel, into lane 0).
- A lane below 3 with strobe 0 shows its held pixel. Lane 3 with strobe 0
  shows the first pixel of the beat's last group.
- When the last group of a chunk runs past lane 3, the carried pixels go
  out in a beat of their own, whose lane 3 is not defined.

The pixels that LINE, POLY, RLE and BLEND leave in the lanes are not
defined, so after them, after a drawing error, after a core reset and
after power-up a lane is defined again once RECT or COPY has placed a
pixel in it. Lanes with strobe
0 in beats of those four commands and after a drawing error are not
defined.

Drawing into a surface that a layer displays is allowed, and the panel may
show a frame with part of the change (tearing). Drawing must not write the
display list.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A ring frame for this node and forwarding
     - Every word is forwarded two cycles later, and a read's data words
       carry the register value. No back-pressure.
   * - Read address channel
     - Layer fetch wins over command fetch, which wins over drawing. Layers
       take turns.
   * - Two writes to the same span-buffer word
     - Byte masks keep the two pixels of a word apart. A read of a pixel
       still in the five-cycle read, blend and write-back pipeline waits
       for its write-back, so every blend sees the previous result.
   * - Output buffer even/odd
     - Core writes a buffer only after pix released it, and pix reads one
       only after core filled it. A late buffer gives an underflow line.
   * - Commit during a running command
     - The command runs to its end. A new tail extends the list at once.
       New layer settings wait for frame start. LIST_BASE and LIST_SIZE
       must change only while STATUS.busy is 0.
   * - COMMIT of new display timing or PANEL_CTRL during a frame
     - The frame in progress ends with the old timing and levels. Both take
       effect together at the next frame start.
   * - STATUS read against a snapshot in flight
     - A STATUS read in the ring frame right behind the COMMIT's frame
       returns busy 1. A read returns the last snapshot that arrived, which is never older than
       the previous read's.
   * - Flag clear against a flag event
     - Same ring cycle: the flag stays set. An event merged before the
       clear is not shown again.
   * - Drawing read after an overlapping drawing write
     - The read waits for the write response and returns the written data.
