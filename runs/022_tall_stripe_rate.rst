Tall stripe rate
================

The workload run measures ``line_cycles`` on stripes of 512 x 16, where the plan
(section "Known weaknesses") places the limit in the late pass and the level-2 record
slots. A 4K stripe is up to 512 wide and 2,160 rows tall. We measured the rate of
taller stripes on the RTL of d57a2f7 and looked for the unit that holds the input.

Method
------

We added a run ``rate`` to a copy of the testbench outside the repository, with
sample arrays of 4,194,304 samples. It sends stripes of one shape in turn from two or
three scenes, made with the functions of ``tests/gen_cases.py`` at the workload's
grain and profile, and checks every output sample against the model. The rate is
taken from the middle of each stripe to the middle of the next but one, on the input
and on the output, and the table gives the worst window from stripe 1 on. With
stripes of 512 x 16 the window from stripe 1 to stripe 3 gives 4,385, the workload's
figure. Monitors in the copy read the RTL's own signals in every cycle.

.. list-table::
   :header-rows: 1

   * - Stripes
     - Stripes sent
     - d57a2f7
     - Candidate below
   * - 512 x 16
     - 5
     - 4,390
     - 4,390
   * - 512 x 64
     - 8
     - 4,519
     - 4,415
   * - 512 x 128
     - 8
     - 4,506
     - 4,420
   * - 512 x 256
     - 6
     - 4,505
     - 4,423
   * - 512 x 512
     - 5
     - 4,509
     - 4,424
   * - 512 x 2,160
     - 5
     - 4,513
     - 4,425
   * - 256 x 64
     - 8
     - 4,519
     - 4,470
   * - 256 x 256
     - 6
     - 4,492
     - 4,492

Figures are cycles per 4,350 samples, and every run was bit-exact. The 512 x 2,160
run takes 182 s of simulation. The loss is not a stripe boundary cost. It stays at
about 3.7% in 2,160-row stripes, so a 4K stream would miss the specification's 4,400
cycles in every frame. The record "Counter wrap" gave 4,474 to 4,566 for 512 x 64
with the wrap run's data.

Cause
-----

In one 512 x 2,160 stripe on d57a2f7 the input waits 40,966 cycles. The sample
delay's write queue is full for 28,884 of them, because the late pass has not yet
read the slot's previous row, and the level-2 record slot test holds it for 8,272.
The remaining 3,810 are short waits of the early pass and of the registered readies
around these holds. The bins slots, the S slots, the stripe queue, the job queue and
the pending row never hold the input, and the bench never holds the output. So the
input waits for the late pass. In the same stripe the shrinkage has no block to start
for 40,906 cycles. For 26,859 of them the side information is missing, for 13,301 the
current block and for 746 the inverse takes no block at the stripe start. Block row
4j, the first that uses level-3 row j, waits about 100 cycles for its side
information, so block rows 4j to 4j + 3 take 1,031, 1,035, 1,048 and 1,132 cycles,
the last ending with the wait, on average 1,061.5 for 1,024 samples.

The side information of block row 4j waits for m2' row 2j from the level-2 requests.
In a trace of 512 x 256 the request rows run back to back, each starting in the cycle
after the one before ends, and take 1,650 to 1,800 cycles, or 2,480 when a level-3
row takes the coarse requests first. So the coarse requests set the rate. The shrinkage takes them in two of the
four cycles of a block, 0.5 a cycle, while W = 512 needs 1,920 per 4,096 samples,
0.469 a cycle. In a 512 x 256 window of 406,962 cycles the shrinkage offered 210,347
coarse slots and the engine filled 184,367 (87.6%).

.. list-table::
   :header-rows: 1

   * - Offered slot left empty
     - Slots
   * - request walk waits for a macro grant
     - 17,955
   * - request walk waits for read data
     - 3,509
   * - unit read but not yet taken
     - 819
   * - parent not yet read
     - 1,913
   * - other
     - 1,784

The request walk's group read needs macros 3 to 5 in one slot cycle and is the 13th
of the 15 clients in priority. In the 44,738 slot cycles in which it waited, a record
read held it in 19,246, a z2 write in 8,284, the side signal read in 6,964, the side
group read in 6,826, an S write in 3,229 and an m2' write in 2,735, and a slot cycle
can count for two clients. Each of the three macros was busy in about 94,000 of
203,481 slot cycles, so they have room, but seldom all three at once behind the
clients before the walk.

Trials
------

We tried other client orders and a request walk that holds one more unit read ahead,
as the side walk does, on 512 x 256.

.. list-table::
   :header-rows: 1

   * - Clients 9 to 13
     - Request walk
     - Cycles per 4,350
   * - side group, side signal, level-3 fetch, request group, request signal (d57a2f7)
     - direct
     - 4,505
   * - the same
     - one unit ahead
     - 4,479
   * - request group, request signal, level-3 fetch, side group, side signal
     - direct
     - 4,628
   * - the same
     - one unit ahead
     - 4,669
   * - request group, request signal, side group, side signal, level-3 fetch
     - one unit ahead
     - 4,668
   * - request group, side group, side signal, request signal, level-3 fetch
     - one unit ahead
     - 4,593
   * - side group, request group, request signal, side signal, level-3 fetch
     - direct
     - 4,446
   * - side group, request group, side signal, request signal, level-3 fetch
     - direct
     - 4,423
   * - the same
     - one unit ahead
     - 4,423

Both walks lie on the loop that sets the rate. With the request reads before both
side reads the late pass waits 6,717 cycles a stripe for side information instead of
2,025. The request reads placed before the record read, with the unit ahead, stop the
run at 11.5 us on the assertion of ``u_m2_pack`` at ``uele_engine_pack.sv`` line 196,
so that order was dropped.

Candidate
---------

The best order puts the request group read after the side group read and before the
side signal read, and the level-3 fetch after both request reads. It renumbers four
client constants of ``uele_engine_l23`` and adds no register. The arbitration keeps
its 15 stages and masks. A generic Yosys synthesis of ``uele_engine_l23`` alone,
without a cell library, gives 92,008 cells against 91,936, with the same number of
flops. The RTL is not changed in this record. On a copy of the repository with the
change, ``make bench`` passes 16 of 16 items with ``line_cycles`` 4,386 and
``bench_cycles`` 60,975, against 4,385 and 60,963 in the record "Counter wrap".
``make bench-wrap`` passes with longest input waits of 83, 85 and 2 cycles over
1,285,773 pixel cycles. In the 512 x 256 window the engine then fills 184,319 of
203,138 offered slots (90.7%). In a 512 x 2,160 stripe the input waits 18,976 cycles
and the shrinkage waits 2,227 cycles for side information.

The candidate leaves the rate above 4,400. The limit allows 11.8 lost cycles in a
block row of 1,024 samples. With the candidate, block rows 4j to 4j + 3 of
512 x 2,160 take 1,051, 1,033, 1,050 and 1,032 cycles, and the shrinkage waits on average
15.5 cycles a block row for the current block. In the 512 x 256 window 266 of these
cycles have no column from the store, 2,641 have a column that the late pass does not
take and 2,756 follow a taken column. So the rest lies at the block row changes
inside ``uele_fwd_l1``. At W = 256 the same wait is 16.6 cycles a block row of 512
cycles and gives 4,492 with or without the candidate.

Not done
--------

- The rate run and its monitors stay outside the repository, so the bench still
  measures 512 x 16 stripes only.
- The candidate was neither synthesized with the ASAP7 flow nor timed.
- The wait of the late pass at block row changes was counted but its cause was not
  examined.

Change in the RTL
-----------------

The candidate order is now in ``uele_engine_l23``. On that RTL ``make bench`` passes
16 of 16 items with ``line_cycles`` 4,386 and ``bench_cycles`` 60,975, and ``make
bench-wrap`` passes with longest input waits of 83, 85 and 2 cycles over 1,285,773
pixel cycles, the figures of the copy above. The rates of the table's candidate
column were measured on that copy and not again. Stripes of 512 x 64 and taller
stay at 4,415 to 4,425 and stripes 256 wide at up to 4,492, above the 4,400 of the
specification.

Rate run in the bench
---------------------

The bench now has a run ``rate``, which ``make bench-rate`` runs with the bench that
``make bench-wrap`` builds. ``tests/gen_cases.py`` writes its cases from the model,
three scenes of 512 x 64 at the workload's grain and profile sent as five stripes,
and the bench checks every output sample. The run takes the windows from the middle
of stripe 1 to the middle of stripe 3 and from stripe 2 to stripe 4, on the input and
on the output, prints the worst and fails when it is over 4,400. With
``RATE_CASES=workload`` the same run takes the workload's five stripes of 512 x 16.
The sample arrays of the bench hold 131,072 samples instead of 32,768. On the RTL of
cf33019 we measured the following.

.. list-table::
   :header-rows: 1

   * - Cases
     - Stripes 1 to 3
     - Stripes 2 to 4
     - Result
     - Simulation
   * - rate, 512 x 64
     - 4,414
     - 4,412
     - BENCH FAIL
     - 5.0 s
   * - workload, 512 x 16
     - 4,386
     - 4,390
     - BENCH PASS
     - 1.7 s

Figures are cycles per 4,350 samples, and both runs were bit-exact. The first window
of the 512 x 16 stripes gives the workload's ``line_cycles``. On the same tree
``make bench`` passes 16 of 16 items with ``line_cycles`` 4,386 and ``bench_cycles``
60,975, and ``make bench-wrap`` passes with longest input waits of 83, 85 and 2 cycles
over 1,285,773 pixel cycles. The monitors of the copy, which read the RTL's own
signals, were not taken into the bench.
