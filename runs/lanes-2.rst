lanes-2: plain copy at three and four lanes
===========================================

The plan says that fills and plain copies run at one pixel per lane per core cycle, within what the AXI
channels leave them, for every LANES from 1 to 4. A four-lane build copied at two pixels a cycle. The
delivered block has one lane and was not affected, but the package allows four.

Test
----

The bench gained the copy_rate run (commit 153e2d1): panel in standby, every AXI ready and valid at once,
read data 8 to 16 core cycles after the AR handshake, write responses 1 to 8 cycles after the last W beat,
then TARGET (base 0x02000000, stride 2048) and a COPY of 1024 x 96 pixels from 0x04000000 at stride 2048,
rated from the first to the last W beat and bound at 0.9 pixels per lane and core cycle, as the fill is.
The copied pixels are compared with the reference model and the W beats counted (24,576).
``make bench-lanes`` (commit d39c866) builds the bench once for each LANES in 1 to 4, from a generated copy
of the package, and runs copy_rate, draw and workload on each. It is the fourth part of ``make ci``.

On the RTL of release 4.0 (commit de74aa5)::

  lanes 1 FIGURE copy_rate_plain_per_lane 2.000
  lanes 4 FIGURE copy_rate_plain_per_lane 0.500
  FAIL  test=copy_rate  BENCH FAIL at 372823.700 ns: plain copy rate 0.500 pixels per lane per cycle is below 0.9

Every lane count wrote its 24,576 beats in 49,151 cycles, so two pixels a cycle: 0.667 per lane at three
lanes and 1.000 at two.

Cause
-----

The copy path carried one 32-bit source word, two pixels, a cycle at every lane count. Landing FIFO 1
drains one word a cycle, the memory port's source stream register holds one word, and the datapath offered
the packer at most the two pixels of that word. LANES widened only the packer.

Fix
---

Commit 30ce635 changes the path only where LANES is 3 or 4 (SOURCE_BITS 64 in the package):

- landing FIFO 1 hands a drawing beat out whole, and the source stream register and its spare carry the
  high word too;
- the datapath takes one beat a cycle and gives the packer groups of LANES pixels counted from the start
  of the chunk, fewer at its end, as a fill does. Up to three pixels that do not yet make a group wait in
  held registers, so three lanes also keep their rate across beats;
- RLE stream beats go to the stream buffer as two words, low word first;
- the chunk queue holds four chunks and the source tag queue eight. A source burst lasts eight cycles at
  four pixels a cycle, and the three bursts that the old queues allowed in flight did not cover the read
  latency: a first build with the old depths gave 0.871 per lane at four lanes.

With one or two lanes the added parts are left out by generate conditions. The synthesized netlist of the
delivered block changes with the new RTL text (33,033 cells against 4.0's 33,108 by ``flow/unit_cells.py``, the same 7,638 registers),
so the block was laid out again (record closing-10).

Result
------

``make bench-lanes`` on commit bf41738 passes at every lane count (copy_rate, draw and workload). Pixels
per lane and core cycle:

.. list-table::
   :header-rows: 1

   * - LANES
     - copy_rate, 4.0
     - copy_rate, now
     - workload copy (four layers), 4.0
     - workload copy, now
     - workload fill, now
   * - 1
     - 2.000
     - 2.000
     - 1.452
     - 1.452
     - 1.000
   * - 2
     - 1.000
     - 1.000
     - 0.726
     - 0.726
     - 1.000
   * - 3
     - 0.667
     - 0.970
     - 0.484
     - 0.709
     - 0.969
   * - 4
     - 0.500
     - 0.986
     - 0.363
     - 0.648
     - 1.000

At one and two lanes every figure of the workload and copy_rate runs is the same as 4.0's. The 12 runs of
``make bench`` pass. Synthesis of the same RTL with only LANES changed gives 33,033, 32,989, 34,398 and
34,706 cells (7,638, 7,638, 7,877 and 7,877 registers).

W lanes
-------

The draw run at two, three and four lanes first failed its W-lane check. The bench's model packed RECT one
pixel at a time, which the interface note stated for every lane count, while the block packs LANES pixels
from the start of the chunk, as it always did for RECT. With three or four lanes a group can also carry
two or three pixels into the next beat, and the block holds each of them in its lane, where the note named
lane 0 only. The note was corrected (commits b99cb16, c18a085, ad414fc) and the model follows it
(e475e1d). With the model of 4713e24, which held lane 0 only, the draw run still failed at three and four
lanes, for example ``W lane 1 carries 92b8 with strobe 00, expected 1f8f``; with the corrected one it passes
at LANES 2 to 4 on draw seeds 1 to 4, where groups carried two pixels 149 to 229 times a run at three lanes
and three pixels 10 to 133 times at four. At one and two lanes both models give the same beats.

Unchecked
---------

- The assertion proofs, equivalence and sign-off run at one lane only. Three and four lanes are checked by
  the bench runs above and by synthesis.
- In Verilator the draw run's ``+seed`` chooses only the memory settings, because its random command lists
  follow ``+verilator+seed`` alone. The sign-off list's draw runs with seeds 1 and 2 therefore draw the same
  commands on two memories.
