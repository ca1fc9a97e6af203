Bench for release 1.2 and the survivors of closing-2
=====================================================

Closing-2 left eight mutants alive under the sign-off's default seed, three drawn over all modules and
five in control logic. We gave one of them a test in the release bench and found no port behaviour of
the interface note that the other seven can change. The release 1.2 checks of the panel levels went into
``eco/tb.patch``, which ``make eco-sources`` applies after the RTL patch, and ``make eco-bench`` builds
and runs the patched bench from ``build/eco/src/design.json``.

Survivors of closing-2
----------------------

Mutant 12 keeps the ring's pending bit armed as soon as the commit handshake is idle, so the first status
snapshot after the acknowledge may clear it. Its token is one bit, so a snapshot taken before the first of
two back-to-back commits landed matches the second commit again. By our reading of the RTL, such a snapshot
reaches the ring after the second acknowledge only when a core cycle is longer than about three ring
cycles. STATUS.busy then
reads 0 for one snapshot while the list runs, and reads 1 again after it. The commit run now ends with 24
commit pairs with the core clock at 250 ns, each sent at a random ring phase. STATUS is read until busy
has read 0 eight times, and busy must not read 1 again after its first 0, with LIST_HEAD at the tail at
that point. A scratch copy of the RTL with the mutant failed 3 to 7 of the 24 trials on each of eight
seeds, and the released RTL passed on every seed tried. A single pair at a fixed phase (76f2c1d) caught
it only on some seeds, which is why the sign-off's first run after it still listed 12 as a survivor.

.. list-table:: Survivors that no test can catch
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port changes
   * - 5 (all)
     - every output buffer is written whenever one is
     - The other buffers get the address and color of their own last write again, which is the word
       they already hold. After a core reset those registers hold 0, but the first line that core then
       composes is line 0, on pix's request one panel line before the first active line, and every word
       written black is written again by its own line before pix reads it. Only the macro's write
       cycles change, and the kit's model has no read and write collision.
   * - 20 (all)
     - the line snapshot from pix keeps sending through a pix reset
     - The line counter and vertical blank bit take the synchronous clear, so every snapshot sent in the
       reset holds either the last values before it or line 0 in vertical blank, never a torn pair. A
       flip after the reset pin falls reaches the ring no earlier than the third ring edge, where the
       ring's own view of the reset already replaces it with line 0 and vertical blank. After the
       release the panel starts on line 0 in vertical blank, which is what such a snapshot holds.
   * - 90 (control)
     - ``point_y`` is also loaded from words 1 and 3 of RECT, LINE and RLE
     - RECT and LINE load it from word 2 last, as before. RLE leaves source-address bits in it, but RLE
       never reads it, and LINE, COPY and BLEND, which do, load it from their own words first.
   * - 92 (control)
     - a drawing error no longer clears the write index of the destination tag queue
     - The drawing error stays set until a core reset, and the level and read index are still cleared
       every cycle of it, so the queue reads as empty and nothing is pushed. The core reset clears the
       write index before the queue is used again.
   * - 93 (control)
     - ``data_valid`` of the command decoder takes no reset
     - It follows ``read_pending``, which the reset clears, and the draw clock gate is held open in reset.
       A reset of at least 200 ns with the clocks running, as the interface note requires, clears it
       one core cycle after the reset asserts, while the state is already idle.
   * - 94 (control)
     - FIFO 1 counts a layer word at its head as staying
     - ``axi_rready`` falls for one cycle more when FIFO 1 holds seven words and the drawing spare is
       full. Every slot is then taken, and the note lets the master hold ``axi_rready`` low while its
       landing buffers are full. No data, order or response changes.
   * - 97 (control)
     - the drawing spare word of the memory port takes no reset
     - Its next value is 0 while the offered word is not valid, which the reset clears, and the fetch
       clock gate is held open in reset, so one core cycle of a reset clears it as well.

Panel levels in the patched bench
---------------------------------

The panel monitor follows the setting in effect and reads the pins through it, so every earlier check
of line and frame shapes holds for any setting. At a frame start the pins show the new setting directly,
because the syncs are at their active levels and ``lcd_de`` at its idle one. The monitor takes the
setting from the pins wherever the frame in progress may end (or from the first change after idle) and
the scoreboard requires it to be the PANEL_CTRL of the settings committed for that frame. A first hsync
pulse with no leading edge, after idle, is found from its end and started where it began. Every pin
edge of a whole frame is counted: two for each pulse, one less for a first pulse whose active level was
the idle level before the frame, and one more for ``lcd_de`` when its idle level changes.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
   * - PANEL_CTRL reset value 0, read-back of bits 2:0 with other bits 0, 0 after a ring reset, ID
       0x47440002 (the model's, not the RTL package's)
     - ring
   * - settings 1, 3, 7, 6, 4, 5, 2 and 5 committed at random points of a frame, so every bit is set
       and cleared; the frame under way keeps its levels, the next has the new ones whole
     - standby
   * - idle levels of PANEL_CTRL 5 in standby, a commit of 6 in standby that leaves the idle levels
       alone, and a first frame with neither sync showing a leading edge
     - standby
   * - reset levels during pix resets with PANEL_CTRL 7 (resets) and 5 (reset_lines) in effect, and
       idle levels of 0 after them in standby
     - resets, reset_lines
   * - mid-frame changes between 5 and 2 (every bit inverted) under ring and pix resets
     - reset_commit
   * - frames with 3 (both syncs without a leading edge) and 4 from idle
     - ring, commit

Each check was seen to fail on a scratch copy of the patched RTL under ``build/wrong``, with the runs
ring, standby, resets and reset_lines:

.. list-table::
   :header-rows: 1

   * - Wrong RTL
     - First failure
   * - levels applied at the pins without the three-clock alignment
     - standby: ``line 7 of frame ...: hsync 4, de at -1 for 0 in 0 pulses, length 697``; resets and
       reset_lines: ``frame ... started with panel levels 0, expected 7``
   * - vsync inverted by bit 0
     - standby: last line of the frame 704 clocks long; reset_lines: outputs not idle between frames
   * - levels not cleared by a pix reset
     - resets, reset_lines: ``frame ... started with panel levels 0, expected 5``
   * - levels applied as the transfer lands, not at the frame start
     - standby: ``line 4 of frame ...: ... length 255``
   * - PANEL_CTRL bit 2 not read back
     - ring: ``register 0x28: got 0x3, expected 0x7``
   * - ID left at 0x47440001
     - ring: ``register 0x00: got 0x47440001, expected 0x47440002``
   * - outputs forced to the reset levels when the panel is idle
     - standby: ``panel outputs did not go idle``, then ``outputs in standby 0: de, vsync, hsync at 011
       ..., idle levels of PANEL_CTRL 5 are 110``

Every wrong RTL is stopped by a line shape or by the levels at a frame start before the edge count sees
a whole frame, so the edge count was shown to fail on a bench input instead: a scratch bench inverted
``lcd_de`` at the monitor for one pixel clock, and the standby run reported
``hsync, vsync, de changed 16, 2, 11 times, expected 16, 2, 9`` beside the line shape.

Results
-------

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Commit
     - Mutants, all and control
     - Coverage, lines and branches
   * - ``--only mutants``, release RTL (``build/signoff/mutants_base``)
     - 43e8eea
     - 28 of 30, 15 of 20
     -
   * - ``--only lock,design,bench,mutants,coverage``, abelia_gdc-eco1 (``build/signoff/eco_function``)
     - 56b9bad
     - 28 of 30, 15 of 20
     - 99.7 %, 98.3 %

Closing-2 had 27 of 30 and 15 of 20. The ECO run passed all five checks. None of the 50 mutants that
the default seed draws for the patched RTL falls in the lines that the RTL patch adds, and the same
seven survive. We drew twice more for the patched RTL (``--only mutants --seed 2`` and ``--seed 3``,
``build/signoff/eco_mutants_seed2`` and ``eco_mutants_seed3``). Seed 2 (27 of 30, 14 of 20) drew one mutant
in those lines (hsync inverted ahead of its level in ``panel_output.sv``), which test=errors caught.
Seed 3 (25 of 30, 15 of 20) missed the bar over all modules, by survivors elsewhere in the design that
the default draw does not reach. The
sign-off's bench check took 32 s for the patched bench, 24.5 s of it in simulation. ``make bench`` took
28.5 s over its 12 runs and ``make eco-bench`` 30.1 s, on a machine shared with a sign-off run. Both
benches also passed every run in the four-state simulator (``make bench-four-state`` for the release,
and the same command on the patched file list), and the random-start runs of the release passed.

Open
----

- The interface note gives the core clock as 117.5 MHz and names no slower one. The commit run's slow
  core section runs it at 4 MHz to reach mutant 12, and the note should say whether the block must work
  at such a ratio.
- Seven survivors stay, each with its reason above. The bars are met with them.
