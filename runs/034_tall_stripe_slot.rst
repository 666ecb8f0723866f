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
   * - z2 groups (3d00e98)
     - 4,397
     - 4,401
     - BENCH FAIL
   * - z2 groups and write queue release (2885ae6)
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
     - 16 of 16, ``line_cycles`` 4,388, ``bench_cycles`` 60,975, ``bus_latency_cycles`` 3
   * - ``make bench-wrap``, longest input waits
     - 83, 85 and 2 cycles, 1,285,773 pixel cycles
     - 40, 32 and 2 cycles, 1,227,436 pixel cycles
   * - ``make bench-assert``
     -
     - 12 of 12 runs pass
   * - ``make lint``
     - 117 warnings
     - 117 warnings, the same ones, no error

On 6b5525e, before the changes of the next section, ``make bench`` gave
``line_cycles`` 4,384 and ``bench_cycles`` 61,842, and ``make bench-wrap`` 30, 28
and 2 cycles in 1,228,706 pixel cycles. The rate run's cases generated for other
shapes with the functions of ``tests/gen_cases.py``, in a scratch copy of 2885ae6,
gave the following. Stripes 512 wide and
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

After the changes of the next section, ``make coverage-mutants`` on 9798026 passed
in 14 minutes 13 seconds at a peak of 2.3 GB, with 99.96% of lines and 99.84% of
branches and the same three points uncovered. Its draw differs, since the sources
moved. Mutants were 26 of 30 caught (86.7%, two others proved equivalent) and 17 of
20 in control logic (85%). Survivors 13, 14, 30, 91, 94 and 104 are those above and
in earlier records. Survivor 31 was new, and the BIST run now catches it, as the
next section describes. With that bench change, ``make coverage-mutants`` on the
same RTL passed in 13 minutes 1 second at a peak of 2.3 GB, with the same coverage,
27 of 30 mutants caught (90%, two others proved equivalent, mutant 31 caught by the
BIST run) and 17 of 20 in control logic (85%).

The last stripe of the workload
-------------------------------

With the two changes above, ``bench_cycles`` of the workload run rose by 867, and
``make bench-rate RATE_CASES=workload`` gave 4,384 for stripes 1 to 3 but 4,625 for
stripes 2 to 4, against 4,386 and 4,390 on main. Both windows end in a stripe of
512 x 16.

The inverse's tail and final passes of a stripe share their walk with the top and
second passes of the next stripe, and the tail pass waits at most 63 cycles for the
next stripe's first column. With stripes of 16 rows that column needs the next
stripe's reference rows 0 to 3, which the reference lag admits only after the whole
current stripe. So the column of the last stripe came 94 cycles after the tail pass
of stripe 3 was due, since the current of stripe 4 ended 56 cycles later than on
main. The wait ran out, the tail pass ran alone, and the last stripe left about 870
cycles late. A scratch copy with a wait of 127 cycles, and one that waited without a
limit once the next stripe's current had ended, both joined the passes and gave
4,408, still over the limit, because the last stripe itself was late.

Scratch monitors traced the late current to the coarse engine. In rows 6 and 7 of
stripe 4 the engine held its input for 119 cycles on a full level-2 job queue (main
held it 37 cycles on the z2 test instead). A level-2 fetch, and the state write-back
34 cycles (17 grant cycles) after it, both use ``u_sram_delay_0`` or
``u_sram_delay_1``. Fetches that keep one parity of grant cycles never meet their
write-backs, but the old test let a fetch take the next grant cycle after any lost
one, so the fetches that followed met the write-backs of the fetches before and were
each moved again. In that window the lattice made 250 fetches in 565 grant cycles
against 282 possible, and the two-entry job queue filled.

Two changes follow.

- ``uele_engine_l23``. Fetches of both levels take only every other grant cycle,
  always the same ones: ``fetch_skip`` now toggles in each grant cycle instead of
  following the last fetch. A fetch already needed two grant cycles, so the rate of
  fetches is unchanged, and an assertion checks that every write-back falls in a
  skipped cycle. No flop is added.
- ``uele_inv_column``. The inverse counts the stripes that have entered on the
  current link and not yet started their final pass. With no later stripe entered,
  the tail and final passes start at once. A stripe's first column needs at least
  16 rows of 64 current samples, so the old wait could never end in a join there,
  and the last stripe of a frame or stream no longer waits twice for 63 cycles.
  Between stripes that follow each other the 63-cycle wait stays. Assertions check
  that the count neither underflows nor overflows. This adds four flops.

We did not make the wait longer or tie it to the arrival of input. A scratch copy
that waited while samples arrived on either link held the tail of a 64-wide stripe
for about 8,900 cycles in the rate run on the ``narrow_wide`` cases, while the next
stripe of another width streamed in, and then refused the join for the width. The
next stripe's first column depends on its input, so an open wait would let a source
that pauses within the next stripe hold the last rows of the one before.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``rate`` cases, stripes 1 to 3 and 2 to 4
     - ``workload`` cases, stripes 1 to 3 and 2 to 4
   * - main, 66996c2
     - 4,414 and 4,412, fail
     - 4,386 and 4,390, pass
   * - 6b5525e
     - 4,394 and 4,385, pass
     - 4,384 and 4,625, fail
   * - engine fetch parity (01a5da5)
     - 4,387 and 4,388, pass
     - 4,388 and 4,387, pass
   * - inverse start with no later stripe (9798026)
     - 4,387 and 4,388, pass
     - 4,388 and 4,387, pass

In the workload run the next stripe's first column now comes 7 cycles after the tail
pass is due, as it does between the other stripes, and the engine holds its input
for no cycle after cycle 30,000.

The other case sets run with ``make bench-rate RATE_CASES=...`` give the following.
None of them is a rate case, and each fails on main and on this RTL.

.. list-table::
   :header-rows: 1

   * - Cases
     - main, 66996c2
     - This RTL
   * - ``backpressure`` (128 x 16)
     - 6,403
     - 6,393
   * - ``stall_idle`` (128 x 16)
     - 5,974
     - 5,952
   * - ``framing`` (64 x 16)
     - 7,375
     - 7,341, and a status check fails
   * - ``odd_height`` (64 x 20)
     - 5,428
     - 5,341, and a status check fails
   * - ``narrow_wide``
     - not finished in the run's cycle limit
     - not finished in the run's cycle limit
   * - ``bist``, ``wrap`` (2 stripes), ``chroma``, ``profile_commit``, ``reset_pix``,
       ``reset_ring`` (3 stripes)
     - too few stripes for the window
     - too few stripes for the window

The BIST run's selects at a stripe's end missed mutant 31 of the draw of this RTL,
which holds the inverse's busy flag low. On this RTL the inverse is the only busy
unit for four cycles before its tail rows leave, about 270 samples before the end of
the bench's 64 x 16 stripes, where the selects had not started. The selects now
start at the middle of the output and 48 stripes move them in steps of three cycles.
With the mutant in a scratch copy the BIST run of the bench with assertions stops
on an assertion of the inverse macro wrapper, the sign-off mutants check now counts
the mutant as caught by the BIST run, and on this RTL the BIST run passes in both
builds (``make bench``, ``make bench-assert``).

Not done
--------

- The new test paths were neither synthesized in the full design nor timed. The z2
  test adds a 5-bit compare behind the registered group count, the write queue test
  an OR of a second release test behind registered inputs, and the inverse's wait a
  compare of a 3-bit count. The fetch parity reuses the ``fetch_skip`` flop.
- Stripes of 512 x 256 and taller were not run, and the scratch shapes above were
  not run again after the fetch parity and the inverse change.
- Between stripes that follow each other the inverse still waits at most 63 cycles
  for the next stripe's first column. A column later than that still costs the next
  stripe about 870 cycles.
