Tall stripe slot release
========================

``make bench-rate`` sent five stripes of 512 x 64 and gave 4,414 cycles per 4,350
samples against the 4,400 of the specification. Record "Timing repair at global
route" traced the loss to two holds of the current input in each block row, the
coarse engine's z2 slot test and the store's full write queue. A scratch copy with a
third write queue entry and the z2 slot test relaxed from ``< 5`` to ``< 6`` gave
4,390 and 4,388, but that test keeps a slot until the side information has read it,
so the relaxed test is sound only with a sixth z2 slot. We looked for the storage
of a sixth slot, found none, and instead release both the z2 slot and the write
queue's words earlier, as each part is read. The rate run now passes with no added
storage.

Storage for a sixth slot
------------------------

A z2 slot holds 128 records of 96 bits, 16 words in each of the upper halves of
``u_sram_delay_3`` to ``u_sram_delay_5``, because the record reads and both walks
read the three words of a record group in one slot cycle. At W = 512 these upper
halves hold five z2 slots (240 words), four S rows (64 words) and eleven bins rows
(77 words), 381 of their 384 words. A sixth slot needs 48 words there.

.. list-table::
   :header-rows: 1

   * - Place
     - Free
   * - upper halves of ``u_sram_delay_3`` to ``u_sram_delay_5``
     - 3 words
   * - upper halves of ``u_sram_delay_0`` to ``u_sram_delay_2``, ``u_sram_coarse_0``
     - none
   * - ``u_sram_coarse_1``
     - words 240 to 255, 1,024 bits
   * - lower halves of the delay macros, in the store's cycles
     - addresses 125 to 127 of ``u_sram_delay_0`` to ``u_sram_delay_4`` and 100 to
       127 of ``u_sram_delay_5``, 43 words, only 34 of them in the three macros
   * - flops
     - 12,288 bits would be needed, on a block already over the cell limit

So a sixth slot needs either a new layout of the engine's storage or about 12,300
flops, and we built neither.

Cause
-----

Both holds keep a whole row's storage until its last reader has finished the row,
while the row that replaces it is written in column order and its reader also reads
in column order.

- The z2 slot of row n is that of row n - 5. Row n - 5 is read last by the side
  information's walk in block row 2n - 9, and the old test freed the slot only when
  that block row's side information had left. Row n takes the slot with the a and b
  records of lowpass row 4n + 2. Its record group g (positions 8g to 8g + 7, three
  words) is formed only after lowpass column 32g + 3 of that row is taken. The walk
  reads group g of row n - 5 in its units 4g to 4g + 3.
- A current write queue word replaces a word of the slot's previous row, which block
  row (g - 21) / 2 reads last. The old test released it when the late pass had taken
  the columns up to the word's end. The store's fetch group reads those columns into
  the prefetch buffers a few chunks before the late pass takes them.

Change
------

- ``uele_engine_l23``. The z2 test holds lowpass column c of row 4n + 2 until group
  c >> 5 of the slot is free. The slot is free in full once the side information of
  block row 2n - 9 has left, as before, or once the walk has started a later block
  row. While the walk reads block row 2n - 9, group g is free once its unit 4g + 3
  has been granted. A counter of the walk's row distance replaces the subtraction
  of the old test, and the number of free groups is registered, a cycle late and so
  never early. The test is formed for each position the next sample can have, as
  before.
- ``uele_coef_store``. A current write queue word is released as before, or once the
  fetch group of the six 256x256 has been granted the previous row's columns up to
  the word's end in the block row that reads it last. The group's block row and
  columns are registered for the test. An assertion checks that the group is never
  behind the late pass's takes.

Each change alone does not reach the limit, so both are needed. The store's change
alone gave 4,416 and 4,414, the engine's alone 4,397 and 4,401.

Figures are cycles per 4,350 samples from ``make bench-rate`` and every run was bit
exact.

.. list-table::
   :header-rows: 1

   * - RTL
     - Stripes 1 to 3
     - Stripes 2 to 4
     - Result
   * - main, 66996c2
     - 4,414
     - 4,412
     - BENCH FAIL
   * - z2 groups (111c9a8)
     - 4,397
     - 4,401
     - BENCH FAIL
   * - z2 groups and write queue release (fe441b8)
     - 4,394
     - 4,385
     - BENCH PASS

Soundness
---------

A z2 row takes a group only after the walk has been granted every read of that
group that the row before it in the slot needs, because the engine takes no column
that could form a record of the group before then, the walk reads units in order
and a read granted before a write in the same macro returns the old word. The same
holds for the store. The fetch group moves to the next chunk only when all eight
current buffers have been granted the chunk, and it leaves a block row only when the
row is read in full or sent, so every earlier block row is read.

The bench now checks the z2 slots. ``tb/uele_engine_slot_check.sv`` is bound into
``uele_engine_l23`` in the Makefile's bench, which ``make bench-wrap``, ``make
bench-rate`` and the new ``make bench-assert`` (the twelve sign-off runs) use, and
which now also evaluates the RTL's assertions. For each slot and group it keeps the
z2 row that holds it, from the first record a row forms there until the walk is
granted the group's last unit in the second block row that reads the row. It stops
the run when a row takes a group that another row still holds, or a slot beyond the
five built. The sign-off bench, which also runs on netlists, leaves the check out.

We showed once that the check fails, on two scratch copies of the RTL outside the
repository.

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Run
     - Result
   * - four z2 slots built (``zslot_next`` wraps at 3), test unchanged
     - rate, workload
     - ``z2 slot check: row 4 takes group 0 of slot 0 while row 0 still holds it`` at
       14,492 ns
   * - whole slot free once the walk starts block row 2n - 9, its units ignored
     - backpressure
     - ``z2 slot check: row 11 takes group 1 of slot 1 while row 6 still holds it`` at
       10,201 ns. Without the check the same copy gives ``stripe 8 row 7 column 62:
       output 1687, expected 1688`` at 13,653 ns

The second copy passes the rate, workload, chroma, narrow_wide, stall_idle,
reset_pix, bist, profile_commit and framing runs, so only the backpressure run
reaches the state in which the input waits for single groups. A copy with the
scratch test of record "Timing repair at global route" (free while the side lead is
at most ten level-2 rows, the bins slots' own limit) passed the rate, workload,
chroma and narrow_wide runs with the check in, so those runs never brought the input
that far ahead.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - main, 66996c2
     - This change
   * - ``make bench``
     - 16 of 16, ``line_cycles`` 4,386, ``bench_cycles`` 60,975
     - 16 of 16, ``line_cycles`` 4,384, ``bench_cycles`` 61,842, ``bus_latency_cycles`` 3
   * - ``make bench-wrap``, longest input waits
     - 83, 85 and 2 cycles, 1,285,773 pixel cycles
     - 30, 28 and 2 cycles, 1,228,706 pixel cycles
   * - ``make bench-assert``
     -
     - 12 of 12 runs pass
   * - ``make lint``
     - 117 warnings
     - 117 warnings, the same ones, no error

The rate run's cases generated for other shapes with the functions of
``tests/gen_cases.py``, in a scratch copy, gave the following. Stripes 512 wide and
256 or more tall do not fit the bench's sample arrays.

.. list-table::
   :header-rows: 1

   * - Stripes
     - Scenes
     - main, 66996c2
     - This change
   * - 512 x 128
     - 2
     - 4,420 and 4,420
     - 4,385 and 4,384
   * - 256 x 64
     - 3
     - 4,470 and 4,470
     - 4,395 and 4,398
   * - 256 x 128
     - 3
     - 4,483 and 4,483
     - 4,395 and 4,394
   * - 256 x 256
     - 2
     - 4,492 and 4,492
     - 4,394 and 4,396

A Yosys synthesis of each changed unit alone with the flow's script
(``SYNTH_COUNT=1 SYNTH_TOP=unit``, ASAP7 SS) gave these counts. The engine's
``side_rows_done`` now feeds only an assertion, so synthesis drops its 12 flops.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flops before
     - Flops after
     - Area before (um2)
     - Area after (um2)
   * - ``uele_engine_l23``
     - 90,241
     - 90,227
     - 19,273
     - 19,285
     - 12,636.4
     - 12,627.0
   * - ``uele_coef_store``
     - 29,448
     - 29,551
     - 5,563
     - 5,582
     - 3,882.0
     - 3,890.1

The change adds 31 flops in all and no macro words.

Coverage and mutants
--------------------

``make coverage-mutants`` passed in 12 minutes 50 seconds at a peak of 2.3 GB.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 81 s
   PASS  mutants      2 of 2 items passed, 767 s

Coverage is 99.96% of lines and 99.84% of branches, and none of the three points
left uncovered is in the changed code. Mutants are 27 of 30 caught (90%, two others
proved equivalent) and 17 of 20 in control logic (85%), against 18 of 20 before.
The draw over control logic now holds survivor 104, which takes the reset out of
``side_walk_units_read``. The count is used only while the walk's distance counter
reads 8 and the side lead is over 8, so only after a walk start since the reset, and
every walk start loads it with 0. The mutant therefore changes no output, and no
bench run can catch it. We did not prove this with a miter. The reset stays, so
that the count is never unknown in a four-state simulation.

The last stripe of the workload
-------------------------------

``bench_cycles`` of the workload run rose by 867, and ``make bench-rate
RATE_CASES=workload`` gives 4,384 for stripes 1 to 3 but 4,625 for stripes 2 to 4,
against 4,386 and 4,390 before. Both runs end with a stripe of 512 x 16. Scratch
monitors show the cause in the inverse. Its tail passes of a stripe wait at most 63
cycles for the next stripe's first column, to share their walk with it. The late
pass of a stream's last stripe starts only when that stripe's reference arrives,
after the end of the current stream. On the old RTL the first column of the last
stripe came 38 cycles after the tail was due. On the new RTL the current stream
ended about 56 cycles later, since the engine held its input for 59 cycles on a full
level-2 job queue in rows 6 and 7 of the last stripe, where the old RTL's z2 test
had held it earlier. The wait ran out, the tail passes ran alone and the last stripe
left about 870 cycles later. A scratch copy with a wait of 127 cycles gave 4,408
for stripes 2 to 4. We left the inverse unchanged. The rate run's stripes of 512 x 64
and the other shapes above are not affected, since their window ending in the last
stripe passes.

Not done
--------

- The new test paths were neither synthesized in the full design nor timed. The z2
  test adds a 5-bit compare behind the registered group count, and the write queue
  test an OR of a second release test behind registered inputs.
- Stripes of 512 x 256 and taller were not run on this RTL.
- The inverse's wait at the last stripe stays as described above.
