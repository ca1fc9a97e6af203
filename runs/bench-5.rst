bench-5: the release 3.0 RTL on the locked 2.2 bench
=====================================================

Release 3.0 takes release 2.2's bench and model as locked files and mends 2.1's RLE fault at its cause.
The planner keeps 2.1's issue rule (words asked for and not yet decoded, its own burst included, at most
16), and a stream buffer of 14 entries of 28 bits in the pixel datapath takes every stream word from the
memory port in the cycle it is offered, so none waits in landing FIFO 1. With the buffer empty the word
goes straight to the decoder, as in 2.1. The ID is 0x47440003. The RTL was written on a branch beside the
plan's review and merged after the plan (9479d9e) and the review's fixes (1facb46), as cf71a79. The
review's faults asked for no RTL change.

Runs
----

All on commit fe40776 (RTL 14ffbde), core period 7.52 ns, four threads:

- ``make bench``: the twelve runs of the design description pass, the draws beside four layers
  (test=errors: RLE of 1 to 4,096-pixel runs with the YUV layer shown, BLEND and COPY) among them. The
  same bench fails test=errors on 2.1's RTL with a black line.
- ``signoff run signoff/abelia_gdc.toml --only lock,design,bench``: lock, design and bench pass, 18 of
  18. The command notes that the bench took 43 to 47 s, over the 40 s after which it calls gate runs and
  mutants slow. The same bench on 2.1's RTL took 47.6 s in the same session, so the buffer is not the
  cause, but no quiet-machine timing was taken.
- The rle_rate run (``+test=rle_rate``, not a sign-off run), by hand and by ``make check-rle-rate``.
- ``make assertion-proof``: two k-induction tasks of depth 4 on z3, side by side, both pass in about
  31 s. The first (hold) has 34 assertions, four of them new in the stream buffer (count equals writes
  less reads, pointers agree with the count, the decoder loads only a present word, no word taken while
  full). The second (stream) has 36, with the line, polygon, multiplier, divider, packer, span and
  writer units cut to free outputs: within an RLE command the words asked for and not yet decoded equal
  the words still owed by queued stream tags plus the words in the buffer, never exceed 16, and a
  stream read goes out only with room for its whole burst.
- ``signoff run signoff/abelia_gdc.toml --only lock,design,bench,mutants,coverage``: all pass.
- ``make synth`` and ``make equiv``: 33,241 cells, all six parts equivalent.

RLE rate
--------

Pixels per core cycle from the rle_rate run (2.1 and 2.2 from run bench-4):

.. list-table::
   :header-rows: 1

   * - Run (pixels)
     - 2.1
     - 2.2
     - 3.0
     - Bound (98% of 2.1)
   * - 1
     - 0.462
     - 0.095
     - 0.464
     - 0.453
   * - 4
     - 0.772
     - 0.295
     - 0.775
     - 0.757
   * - 16
     - 0.940
     - 0.774
     - 0.940
     - 0.921
   * - 64
     - 0.983
     - 0.933
     - 0.984
     - 0.963
   * - 1,024
     - 0.998
     - 0.995
     - 0.998
     - 0.978

The rate check (``make check-rle-rate``, part of ``make signoff``) was seen failing on 2.2's RTL, a copy of
``rtl/`` with 2.2's patch applied: ``RLE_RATE FAIL runs of 1 px draw 0.095 px/cycle, under 0.453``, and
the same for 4, 16 and 64 pixels. It also fails on a missing, unparsed or failed run.

Proof seen failing
------------------

With the issue bound of the planner changed from 16 to 24 words, the stream task stopped after about nine
minutes on ``failed assertion stream_proof.stream_issue_bound at hold_proof.sv:175`` with ``DONE
(UNKNOWN, rc=4)`` and make exited non-zero. It failed in the induction step, not with a trace from
reset, and the rule was then restored. The stream task assumes that a command starts with both tag
queues empty, no read waiting and the datapath's word count at zero. The memory port keeps the first two
in the design; that the word count is zero whenever the tag queue is empty was not proved.

Mutants and coverage
--------------------

Mutants 28 of 30 and 15 of 20, as in 2.2. Coverage 99.711% of lines and 98.323% of branches, with the
stream buffer fully covered. The survivors are 2.2's: 6 (``compositor.sv:210``), 20
(``snapshot_crossing.sv:31``), 90 (``pixel_command.sv:224``), 92 (``pixel_fifo.sv:39``), 93
(``pixel_command.sv:112``), 94 (``landing_fifo.sv:78``) and 98 (``memory_port.sv:449``, the holding
register's valid bit without reset), which bench-3 listed as 97 before the draw changed. The two mutants
drawn in the stream buffer (31 and 97) were caught.

Synthesis
---------

The buffer is 977 cells of the 33,241 (2.1: 32,192): 405 flops, a read select of 225 a22oi and 56 leaf
clock gates of byte-wide groups, 26,578 um2 at typical before the scan flops are swapped in. None of
synthesis's 20 worst paths passes through it; a timing run on the synthesized netlist with ideal clocks
at the slow corner gave its worst path (count to decoder data to run) 3.47 ns of slack.
