bench-3: survivors of release 2.0 and the commit trial at 7.5 ns
=================================================================

Release 2.0's mutants check left two survivors in the full draw and six in the control draw, at 14 of 20
against the project's bar of 15. We gave survivor 102 a test that fails with it at 7.52 ns, and found no port
behaviour of the interface note that the other seven change. The COMMIT phase trial of the commit run now
fills its 17 bins at any ratio of the core and ring periods, so the whole bench also passes with the core
clock at exactly 7.5 ns. The RTL is the locked RTL of release 2.0, and every mutant was tried by hand in a
scratch copy of it under ``build/mut``, with the bench built against the copy.

Commit phase trial
------------------

The trial sorts the core phase at which each COMMIT lands into 17 bins and needs every bin. It picks the
number of idle ring cycles before each COMMIT so that the landing edge falls in an empty bin. At 7.5 and
40 ns (3:16) the ring edges take three core phases, so no gap reaches the other 14 bins, and the run failed
after its 80 trials with ``commit landed in core phase bin 0`` and 13 more.

When no gap of 0 to 15 idle cycles reaches an empty bin, the bench now stretches one low phase of the ring
clock by less than a core period, aimed at a random point inside the first empty bin. That ring cycle is
at most 47.5 ns long, so the ring clock runs below its frequency for one cycle, which the interface note
allows (section Clocks). The bin is still taken from the edge at which the COMMIT was taken in, and every
trial still checks that STATUS.busy reads 1 right after the COMMIT, falls again, and that LIST_HEAD reaches
the new tail. At 7.52 ns no stretch is needed and the run is as before.

.. list-table::
   :header-rows: 1

   * - Core period
     - Before (dbe0be8)
     - After (a97913b)
   * - 7.52 ns
     - 17 bins in 17 trials, pass
     - 17 bins in 17 trials, none stretched, pass
   * - 7.5 ns
     - 3 of 17 bins in 80 trials, fail
     - 17 bins in 17 trials, 7 stretched, pass

The 7.5 ns runs were made in two ways:

- ``make bench-ratio THREADS=3`` runs every run of the bench with ``+period_ns=7.5`` (``RATIO_PERIOD``
  sets another period), logs in ``build/bench/ratio_logs``. All 12 runs passed in 31.3 s.
- The sign-off's own bench check, on a scratch copy of ``design.json`` with the core clock's
  ``period_ns`` set to 7.5 (``build/p75/design.json``) and a copy of ``signoff/abelia_gdc.toml`` whose
  ``design`` names it (``build/p75/abelia_gdc.toml``):
  ``signoff run build/p75/abelia_gdc.toml --only design,bench --out build/signoff/bench75_final``. It
  passed 18 of 18 items, ``period_ns is 7.5; the runs applied 7.5 ns``, 24.3 s of simulation.

Survivor 102
------------

Survivor 102 (``memory_port.sv:187``, ``read_source`` inverted in ``pair_pending[read_source]``) lets a
drawing read wait on the other layer pair, so its words can land in a landing FIFO in the middle of the
line fetch of the pair that shares it. In the workload this only stretched the worst line fetch from 1,058
to 1,095 cycles. The harm shows when the drawing words stay in the FIFO: RLE takes a stream word once per
run, and its 64-byte read-ahead then sits at the head of FIFO 1 while layer 1 and 3 words queue behind it.
Once FIFO 1 is full, the beat register holds the whole read channel. The released RTL issues the stream
read only after the line's bursts of that pair, so the words drain before the next line's fetch.

The errors run now ends with an RLE of 1,024 by 40 pixels in runs of 150 pixels, while four layers are
shown with the default line of 1,344 pixel clocks (16 active lines). No line may underflow, and the
underflow flag must stay clear. With the mutant, the first line after the stream read came black:

::

  BENCH FAIL at 1676618.414 ns: panel line 0 of frame from 1597865.4 ns: pixel 0 is 000000, expected
  25b395 with layer settings 'RLE of long runs beside four layers' (line is black)
  BENCH FAIL at 1952343.700 ns: underflow flag after an RLE of 150-pixel runs beside four layers: got 0x1,
  expected 0x0

It failed in the same way at 7.5 and 8.51 ns, and the released RTL passed at all three periods. On a
scratch bench with the same display, the mutant first failed at runs of 120 pixels and the released RTL
at runs of 200, so 150 lies between them.

Survivors without a port change
-------------------------------

Each of these was built into a scratch copy and run through the whole bench, which passed all 12 runs. The
mutant numbers are those of this draw (6 was 5 in the draw of release 1.2).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port changes
   * - 6 (all), ``compositor.sv:210``
     - ``target == buffer`` stuck at 1: every output buffer is written whenever one is
     - The address and color registers of a buffer change only with that buffer's own writes, so the
       extra writes put back the word that each buffer already holds. After a core reset they hold 0, and
       the first line composed is line 0 of a frame that pix requested after the release. The words that
       then get a black pixel (word 0 of the other half and of both halves of the other pair) are written
       by their own lines before pix reads them, because pix reads a buffer only after core filled it.
       Core resets at random points of shown frames (runs resets, reset_lines, errors) passed.
   * - 20 (all), ``snapshot_crossing.sv:31``
     - ``source_running`` of the line snapshot stuck at 1: pix keeps sending through its reset
     - A flip after ``pix_rst_n`` falls passes the ring's two-stage synchronizer, so its data would reach
       the ring register at the third ring edge at the earliest. The ring's own view of the reset
       replaces it from that edge with line 0 in vertical blank, and reads up to edge 3 see the earlier
       value, as the note's table requires. Snapshots loaded during the reset hold the cleared line 0 in
       vertical blank, the same value, and one loaded before the release arrives by edge 4', while the
       ring's clear still holds. Afterwards both designs send pix values of their own moment, and only
       the arrival of the first one may move by a handshake. The reset_status and reset_lines runs passed.
   * - 90 (control), ``pixel_command.sv:224``
     - ``point_y`` is also loaded from words 1 and 3 of RECT, LINE and RLE
     - RECT and LINE load word 2 last, as before. After RLE it holds source address bits, but the planner
       reads ``point_y`` only for LINE, COPY and BLEND, which load it from their own word 2 before they
       start. Lists with RLE followed by LINE, COPY and BLEND (workload, draw) passed.
   * - 92 (control), ``pixel_fifo.sv:39``
     - the drawing error no longer clears the write index of the destination tag queue
     - The clear is the drawing error, which holds until a core reset. The level and read index are
       cleared in every cycle of it, so the queue reads as empty, and the pixel processor stays stopped.
       The core reset clears the write index before the queue is used again. Read and write errors with
       a core reset and drawing after them (errors) passed.
   * - 93 (control), ``pixel_command.sv:112``
     - ``data_valid`` takes no reset
     - It loads ``read_pending``, which the reset clears, at every draw clock edge, and the wake
       controller holds that gate open in reset. A reset of at least 200 ns with the clocks running, as
       the note requires, clears it at the first core edge, and until then only registers held in reset
       read it. Core resets in the middle of a list (errors, resets) passed.
   * - 94 (control), ``landing_fifo.sv:78``
     - FIFO 1 counts a layer word at its head as staying
     - ``axi_rready`` falls for one more cycle when FIFO 1 is about to hold seven words and the drawing
       source spare is full. In that cycle all four slots of FIFO 1 are taken and the beat register holds
       a beat, which is when the note lets the master hold ``axi_rready`` low. Data, order and responses
       do not change. The workload's fetch figures were equal and the run ended 1.9 us later. The RLE
       check above moved neither way: the mutant passed runs of 150 to 190 pixels like the released RTL.
   * - 97 (control), ``memory_port.sv:449``
     - the drawing spare word flag takes no reset
     - Its next value is 0 while ``draw_data_valid`` is 0, which the reset clears, and the fetch clock
       gate is held open in reset, so the first core edge of a reset clears it. Core resets with drawing
       reads in flight (errors) passed.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Wrong input
     - Run
     - First failure
   * - survivor 102 in a scratch copy
     - errors, at 7.52, 7.5 and 8.51 ns
     - ``panel line 0 of frame from 1597865.4 ns ... (line is black)``, then the underflow flag
   * - commit crossing that takes only a rising request (``request_seen & ~acknowledge``)
     - commit, at 7.5 ns
     - ``commit at phase bin 16: STATUS.busy still 1 after 20000 ns``, then ``register 0x05 after
       commit 1: got 0x18, expected 0x28``
   * - the bench before this change (dbe0be8), released RTL
     - commit, at 7.5 ns
     - ``commit landed in core phase bin 0`` and 13 more bins

Results
-------

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Commit
     - Mutants, all and control
     - Coverage, lines and branches
   * - ``--only lock,design,bench,mutants`` (``build/signoff/mutants_before``)
     - dbe0be8
     - 28 of 30, 14 of 20
     -
   * - ``--only lock,design,bench,mutants,coverage`` (``build/signoff/function21``)
     - a97913b
     - 28 of 30, 15 of 20
     - 99.708 %, 98.298 %
   * - ``--only design,bench`` at 7.5 ns (``build/signoff/bench75_final``)
     - a97913b
     -
     -
   * - ``--only gatesim`` with ``-D flow=`` release 2.0's flow folder (``build/signoff/gatesim21``)
     - a97913b
     -
     -

In function21 all five checks passed. Mutant 102 was caught by test=errors, and the survivors were 6 and
20 (all) and 90, 92, 93, 94 and 97 (control). The sign-off's bench simulation took 29.0 s at 7.52 ns
(30.3 s in mutants_before), inside the 40 s that the bench may take. The four-state and random-start runs
(``make bench-four-state``) passed all 12 and both runs. The gate-level check passed 24 of 24 items in
375 s, on the synthesized and final netlists of release 2.0's flow, which the bench change does not touch.

Open
----

- The released RTL shows underflow lines beside a drawing that keeps its read words long. On the scratch
  bench (four layers, default line, 40 active lines, an RLE of 1,024 by 40 pixels) it showed black lines
  at 7.52 ns with runs of 200 pixels or more, and passed with 180. The interface note says that the
  specified frequencies give no underflow lines and puts no limit on run lengths, so either the note
  needs such a limit or a later release needs the stream words kept out of the layers' path. The bench
  tests 150-pixel runs, which release 2.0 meets.
- Seven survivors stay, each with its reason above. The bars are met with them.
