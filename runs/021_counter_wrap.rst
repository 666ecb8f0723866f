Counter wrap
============

The coarse engine counts rows across stripes in 12-bit registers, so its counts wrap
while the block runs. The record "Lowpass ready path" noted from reading that the z2
distance of the input's slot test takes the upper 11 bits of two such counts in 12
bits. Reading the rest of ``uele_engine_l23`` gives three tests of that form.

.. list-table::
   :header-rows: 1

   * - Test
     - Counts compared
     - Wrong from
   * - input slot test, ``coefficient_ahead``
     - ``input_level2_row[11:1] - side_rows_done[11:1]`` taken in 12 bits
     - current row 8,192, every 8,192 rows
   * - side information start, ``side_start``
     - ``shrunk_rows_written`` against ``{1'b0, side_row[11:1]}``
     - current rows 8,192 to 16,383 of every 16,384
   * - level-2 request start, ``request_start``
     - ``level3_rows_written`` against ``{1'b0, request_row[11:1]}``
     - current rows 16,384 to 32,767 of every 32,768

The other distances (``side_lead``, ``level3_row_lead``, ``level3_lead``,
``level3_gap``) are kept in counters that add and subtract, and the stripe-local rows
(``level3_local``, ``request_local``, ``side_local_next``) are 12-bit differences
from ``stripe_base``. Both kinds wrap correctly.

Bench run
---------

The bench run ``wrap`` sends stripes of 64 x 72 and 64 x 160 in turn, with a full
profile, until the stripe after the one that holds current row 16,384. A stripe
ends at row 8,192 and row 16,384 lies 72 rows into a stripe. Within 400 rows of
each wrap the current input has gaps of 50%, so that the side information catches up
with the level-2 work there. The run fails when the current input waits more than
512 cycles. It has 143 stripes, 16,544 rows and 1,284,276 cycles, and takes 32 s of
simulation. The sign-off bench allows twelve runs and 40 s for all of them, and with
a thirteenth run its design check fails with ``13 runs (at most 12)``, so
``make bench-wrap`` builds the bench with Verilator 5.046 and runs ``wrap`` outside
CI.

.. code-block:: text

   make bench-wrap

   wrap: 143 stripes, 16544 rows of 64 samples
   wrap: current input stalled for 513 cycles at current row 8196 (pixel cycle 624385, 525733000)
   BENCH FAIL

We ran it on copies of the RTL outside the repository in which one, two or all three
tests take the half counts in 11 bits.

.. list-table::
   :header-rows: 1

   * - Tests in 11 bits
     - Result of ``wrap``
   * - none (the RTL of 48355bc)
     - input held over 512 cycles at current row 8,196
   * - request start and side start
     - input held over 512 cycles at current row 8,196
   * - slot test and side start
     - input held over 512 cycles at current row 16,396
   * - slot test and request start
     - stripe 71, row 0, column 0: output 1416, expected 1419
   * - all three
     - pass, longest input wait 81 cycles

Longer runs
-----------

We ran longer cases on a copy of the bench outside the repository, with larger sample
arrays and more stripe instances.

- With stripes of 64 x 112 and 64 x 120, row 8,192 lies inside a stripe. The input
  stops at current row 8,196 with ``input_level2_row`` at 0, ``side_rows_done`` at
  4,089 and ``coefficient_ahead`` at 2,052. The side information needs more input to
  go on, so nothing changes in the 1,009,192 cycles until the run's time limit.
  Stripes of 512 x 56 and 512 x 64 stop at the same row, with no output in the
  2,000,000 cycles until the run's time limit.
- Where a stripe ends at row 8,192 the input waits 1,076 cycles at 64 samples a row
  and 8,259 cycles at 512 (longest other waits 81 and 422). Meanwhile the side
  information starts S row 4,096 before its m2' row is written, because
  ``shrunk_rows_written`` is 2,048 and ``side_row[11:1]`` is 0. The output is wrong
  from the first row of the next stripe.
- With all three tests in 11 bits, 32,944 rows of 64 samples pass. Stripes of
  512 x 64 pass with 4,509 cycles per 4,350 samples across the wrap against 4,474 to
  4,566 in the other windows (from the middle of a stripe to the middle of the next
  but one), and stripes of 512 x 56 and 512 x 64 with 4,519 against at most 4,528
  before it. The workload's stripes of 512 x 16 give 4,385. The rate of taller
  stripes was not examined further.

A 4K stream of 2,160-row stripes reaches row 8,192 inside its fourth stripe, so the
input would stop in the first frame.

Fix
---

Taking the three half counts in 11 bits fixes all three tests, and the RTL is not
changed in this record. Before the level-2 row count first reaches 4,096 the side
count trails it and every z2 and level-3 count is below 2,048, and under those
conditions a Yosys SAT proof shows each new test equal to the old one. Without them
the solver finds the case ``input_level2_row[11:1]`` = 0 and ``side_rows_done[11:1]``
= 2,047 at once.

Fix in the RTL
--------------

The three tests now take the half counts in 11 bits. On that RTL, ``make bench-wrap``
passes with a longest input wait of 81 cycles in the first two blocks of 8,192 rows
and 2 cycles in the third, over 143 output stripes and 1,284,276 pixel cycles, and
``make bench`` passes 16 of 16 items with ``line_cycles`` 4,385 and
``bench_cycles`` 60,963, as before. ``make lint`` is clean of errors. The fix changes
the netlist, so every layout figure up to this record is of the RTL of 48355bc.
