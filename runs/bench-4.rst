bench-4: the release 2.2 bench
===============================

Release 2.1 shows black lines beside an RLE draw with long runs (bench-3). Its stream is read up to 64
bytes ahead, and the read-ahead words wait in landing FIFO 1, which layers 1 and 3 share, while the decoder
spends one cycle per pixel on each run. Release 2.2 reads the stream one beat (two words) at a time and asks
for a beat only once every word asked for before has been decoded, and its ID is 0x47440003. We wrote the
2.2 bench from the interface note as ``eco/tb.patch``, which ``make eco-sources`` applies after the RTL
patch, and ran it on both releases. The locked bench, model and design description are unchanged.

Tests
-----

The sign-off takes at most twelve runs, and the base description already has twelve (a scratch copy with a
thirteenth failed the design check with ``bench/runs: 13 runs (at most 12)``). The new draws therefore end
the errors run, where the RLE of 150-pixel runs of bench-3 stood, and the patched ``design.json`` keeps the
same twelve runs. The ECO_DESIGN rule of ``eco/eco.mk`` is unchanged.

The panel runs the default line of 1,344 pixel clocks with 16 active lines. Every draw is followed by two
more line starts, and then the underflow flag, the lines shown during the draw and the drawn surface are
checked against the model. Each draw prints one result line (``beside four layers: an RLE of 200-pixel
runs: wrong lines 0, underflow flag 0, wrong pixels 0``), which the fault target reads.

.. list-table::
   :header-rows: 1

   * - Draw
     - Size
     - Layers shown
   * - RLE of 1- and 2-pixel runs
     - 1,024 by 2
     - 0 (YUV) to 3
   * - RLE of 7- and 8-pixel runs
     - 1,024 by 8
     - 0 (YUV) to 3
   * - RLE of 64-, 1,023-, 1,024- and 4,096-pixel runs
     - 1,024 by 16
     - 0 (YUV) to 3
   * - RLE of 150- and 200-pixel runs
     - 1,024 by 40
     - 0 (YUV) to 3
   * - RLE of mixed runs (1 to 8, 9 to 199, 200 to 1,024, 1,025 to 4,096 in turn)
     - 1,024 by 24
     - 0 (YUV) to 3
   * - COPY, then BLEND with global alpha 200
     - 1,024 by 16
     - 0 (YUV) to 3
   * - COPY with the write channel ready in 5% of cycles
     - 1,024 by 4
     - 1 and 3

The ID check is the model's: ``MODEL_ID`` is 0x47440003, and the ring run reads it at reset, after a
write and after ring resets. Release 2.1's RTL failed it with ``register 0x00: got 0x47440002, expected
0x47440003``.

Release 2.1 against 2.2
-----------------------

``make eco-bench-fault`` builds the patched bench against the unpatched ``rtl/`` and runs the errors run.
It passes only when the run fails and every RLE of runs of 200 pixels or more is among the failed draws.
On release 2.1 it passed:

::

  pass  an RLE of 150-pixel runs beside four layers: wrong lines 0, underflow flag 0, wrong pixels 0
  FAIL  an RLE of 200-pixel runs beside four layers: wrong lines 6, underflow flag 1, wrong pixels 0
  FAIL  an RLE of 1023-pixel runs beside four layers: wrong lines 1, underflow flag 1, wrong pixels 0
  FAIL  an RLE of 1024-pixel runs beside four layers: wrong lines 4, underflow flag 1, wrong pixels 0
  FAIL  an RLE of 4096-pixel runs beside four layers: wrong lines 5, underflow flag 1, wrong pixels 0
  FAIL  an RLE of mixed runs beside four layers: wrong lines 6, underflow flag 1, wrong pixels 0
  BENCH FAIL at 2359144.622 ns: panel line 7 of frame from 2096634.5 ns: pixel 0 is 000000, expected
  a24d7d with layer settings 'an RLE of 150-pixel runs' or 'an RLE of 200-pixel runs' (line is black)
  BENCH FAIL at 2516903.700 ns: underflow flag after an RLE of 200-pixel runs beside four layers: got 0x1,
  expected 0x0

The layer settings in the first line are named after the commits that start each draw, and that frame
began during the 150-pixel draw. The black line came during the 200-pixel one, which the per-draw count
shows. The shorter runs, COPY and BLEND passed on 2.1, as did the slow-write COPY. The checker was seen to
fail on the 2.2 log of the same run, with ``FAULT NOT SHOWN: an RLE of 200-pixel runs passed`` for each
of the four lengths and exit status 1.

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 2.1
     - Release 2.2
   * - RLE of 1 to 150-pixel runs (six draws)
     - pass
     - pass
   * - RLE of 200-pixel runs
     - 6 lines, underflow flag
     - pass
   * - RLE of 1,023, 1,024 and 4,096-pixel runs
     - 1, 4 and 5 lines, underflow flag
     - pass
   * - RLE of mixed runs
     - 6 lines, underflow flag
     - pass
   * - COPY, BLEND, slow-write COPY
     - pass
     - pass

On the patched RTL every run of ``make eco-bench`` passed at 7.52 ns (35.0 s over the twelve runs, against
30.3 s for ``make bench`` of release 2.1 on the same machine). The twelve runs also passed with the core
clock at 7.5 ns (``tests/run_bench.sh`` on the patched bench with period 7.5, 37.8 s), and the errors run
passed at 8.51 ns.

RLE drawing rate
----------------

``make eco-bench-rate`` runs ``+test=rle_rate`` (not a sign-off run) on both builds. It draws RLE boxes
whose runs all have one length, in standby, with the read latency of the workload run (8 to 16 cycles),
and divides the pixels by the cycles from the first drawing request to the last write beat.

.. list-table:: Pixels per core cycle
   :header-rows: 1

   * - Run, pixels
     - 2.1
     - 2.2
     - Change
   * - 1
     - 0.462
     - 0.095
     - -79.4%
   * - 4
     - 0.772
     - 0.295
     - -61.8%
   * - 16
     - 0.940
     - 0.774
     - -17.7%
   * - 64
     - 0.983
     - 0.933
     - -5.1%
   * - 1,024
     - 0.998
     - 0.995
     - -0.3%

Runs of 16 pixels and shorter lose more than 10%. Release 2.2 asks for the next beat only once both words
of the last one have been decoded, so every two words cost a whole read round trip, about 21 cycles here.
At 1-pixel runs that gives two pixels per round trip. From 64-pixel runs on the decoder, not the read,
sets the pace. The loss is the price of keeping stream words out of FIFO 1, and it affects drawing only.

Mutants and coverage
--------------------

Both runs used a scratch copy of ``signoff/abelia_gdc.toml`` with ``design = "build/eco/src/design.json"``
(``build/eco_scratch/eco_scratch.toml``), with ``-j 4``.

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Commit
     - Mutants, all and control
     - Coverage, lines and branches
   * - ``--only lock,design,bench,mutants,coverage`` (``build/signoff/eco_bench``)
     - 9c59073
     - 28 of 30, 14 of 20
     - 99.708 %, 98.298 %
   * - ``--only lock,design,bench,mutants,coverage`` (``build/signoff/eco_bench2``)
     - 1da12dd
     - 28 of 30, 15 of 20
     - 99.708 %, 98.298 %

No mutant of the draw falls in the lines that the RTL patch changes (``pixel_planner.sv`` lines 217 and
219), and the survivors carry the numbers and places of bench-3. In eco_bench, mutant 102 (``memory_port.sv:187``, ``read_source`` inverted in ``pair_pending[read_source]``)
survived. It had been caught by the RLE of 150-pixel runs on 2.1, where the mutant let stream words land in
FIFO 1 during a line fetch and wait there for thousands of cycles. In 2.2 a stream beat is asked for only
when the stream is empty, and both of its words go straight to the stream's offered word and spare, so a
stream read issued in the middle of a fetch no longer holds FIFO 1.

COPY sources still wait in FIFO 1 when writes are slow. With layers 0 and 2 disabled, pair 0 never has
bursts left, so under the mutant every source read may go out whenever layers 1 and 3 are out of burst
credit, in the middle of their fetch. The new draw slows the write channel to 5% ready. We traced the
read addresses of a scratch copy of each design, and measured each line from its first to its last layer
burst:

.. list-table::
   :header-rows: 1

   * - Design
     - Line fetch, cycles from first to last layer burst
     - Draw result
   * - Release 2.2
     - 914 to 1,387
     - pass
   * - Release 2.2 with mutant 102
     - 911 to 3,725 (a line lasts about 3,490 cycles)
     - 5 black lines, underflow flag
   * - Release 2.1
     -
     - pass

A first try with writes at 10% ready stretched the mutant's fetch to 2,351 cycles and passed. The mutant
failed the errors run at 7.52, 7.5 and 8.51 ns, and in eco_bench2 the sign-off caught it with test=errors:

::

  BENCH FAIL at 4170464.174 ns: panel line 0 of frame from 4091711.1 ns: pixel 0 is 000000, expected
  300f22 with layer settings 'a COPY with a slow write channel' (line is black)
  BENCH FAIL at 4301943.700 ns: underflow flag after a COPY with a slow write channel beside layers 1 and 3:
  got 0x1, expected 0x0

The survivors of eco_bench2 are 6 and 20 (all) and 90, 92, 93, 94 and 97 (control), the same as in bench-3,
where each has its reason. None of them lies in the stream logic that 2.2 changes, and their reasons
rest on code that the patch leaves alone. We did not build them into scratch copies of 2.2 again.

Times
-----

In eco_bench2 the bench check took 68.2 s with its build, and the twelve runs' simulation times add up to
27.4 s, inside the 40 s that all runs may take. The errors run took 4.4 s there (2.5 s in ``make bench``
of 2.1). The mutants check took 433 s and coverage 70 s.

Not run
-------

- The four-state and random-start runs of the patched bench, and the gate-level check, were not run. The
  bench change touches no RTL, and the patched netlist is another engineer's.
- The interface note still gives the ID as 0x47440002, and says nothing of the RLE drawing rate.
- The committed sign-off configuration for the ECO is written elsewhere. These figures come from the
  scratch configuration above.
