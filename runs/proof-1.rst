proof-1: the stream proof's word count, proved
==============================================

The stream task of ``make assertion-proof`` (top stream_proof) assumed that a command starts with the
tag queue empty, no drawing read waiting and the datapath's word count (``u_datapath.word``) at zero.
The last part was never proved (bench-5). It is now an assertion of the same harness, and the assume
keeps only the first two, which rest on the memory port outside the pixel processor.

Assertions
----------

The assertion alone did not hold by induction at depth 4. The count is cleared with the last word of a
burst and with an abort, which also clears the tag queue, but the induction can start from a queue whose
level wraps from 7 to 0 on a fifth tag. We added the level bound, and with it the planner's read states
that keep the bound, since a chunk of a copy checks the room of its tags once and then issues up to
three reads. A first try with only the level bound failed the induction on it.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Holds
   * - word_clear_at_start
     - A command that starts with the tag queue empty finds the word count at zero.
   * - word_clear_when_empty
     - The word count is zero whenever the tag queue is empty.
   * - tag_level_range
     - The tag queue holds at most four tags (before, only within an RLE command).
   * - source_reads_only
     - A waiting read that is not a destination read is a stream read or belongs to the states
       READ_SOURCE and READ_SOURCE_NEXT.
   * - read_dest_room
     - In READ_DEST a destination read waits and at most two tags are queued.
   * - read_source_room
     - In READ_SOURCE a source read waits and at most two tags are queued.
   * - read_source_next_room
     - In READ_SOURCE_NEXT the second source read waits and at most three tags are queued.

Result
------

``make assertion-proof`` on commit ac63b37, two tasks side by side:

.. list-table::
   :header-rows: 1

   * - Task
     - Before (2ca63c2)
     - After (ac63b37)
   * - hold
     - 34 assertions, PASS
     - 34 assertions, PASS (10 s)
   * - stream
     - 36 assertions, PASS
     - 42 assertions, PASS (50 s)
   * - make, wall clock
     - 36 s
     - 53 s

::

   HOLD PROOF 34 assertions
   SBY  4:42:38 [hold] DONE (PASS, rc=0)
   STREAM PROOF 42 assertions
   SBY  4:43:18 [stream] DONE (PASS, rc=0)

Seen failing
------------

A copy of the datapath in the build folder had the word count's clear on abort removed (``word <= '0;``
under ``else if (abort)``). The same target was run with that copy in place of the locked file
(``make assertion-proof RTL_FILES=... PROOF_DIR=build/proof_mutant``). The stream task stopped after
79 s and make exited with 2:

::

   SBY  4:44:44 [stream] engine_0.induction: ##   0:01:17  Assert failed in stream_proof: word_clear_when_empty
   SBY  4:44:44 [stream] DONE (UNKNOWN, rc=4)

The counterexample was found in the induction step. It holds three tags with the count at 1, then an
abort clears the tags and leaves the count at 1. The hold task passed on the copy (34 assertions), since
none of its assertions concerns the count. The harness of 2ca63c2, with the count assumed, passed the
stream task on the same copy in 47 s, so the old assumption hid this fault.

For a trace from reset, the stream task's script was run on the same copy as a bounded check of depth 40
that goes on past a failure (``mode bmc``, ``smtbmc --keep-going z3``, a configuration in the build
folder only). It failed word_clear_when_empty at step 16 after 9 min 41 s: an RLE command (opcode 0x06)
starts at step 10, its first stream read is taken at step 13 and its first word at step 14, an abort
comes at step 15, and at step 16 the tag queue is empty with the count at 1.

The bounded check was stopped by hand after 44 min, while it solved the assertions of step 20. Up
to step 19 it found no other failure, so word_clear_at_start itself was not seen failing from reset. On
the faulty copy it failed only through word_clear_when_empty, the invariant it rests on.

Not checked
-----------

The first two parts of the start condition (tag queue empty, no read waiting) remain assumptions on the
memory port. The harness does not contain the memory port, so they were not proved.
