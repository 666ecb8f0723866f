Narrow chroma rate
==================

This record covers two RTL repairs that bring every legal stripe geometry but one
within the line budget of the specification, 4,400 cycles per 4,350 samples, in luma
and in chroma, at every start of the bench's rate check. Luma 112 x 16 misses by
0.2 cycles at four of its 20 starts. Run 044 takes the repaired RTL into the flow.

Measurement
-----------

The project's rate run reads windows of three stripes at one start, and the first
output sample of a stripe moves by about 6 cycles with the cycle at which the first
stripe starts. We therefore measured in a scratch copy of the bench outside the
repository, with two plusargs added to the rate run: the number of stripes, cycling
through the six stripes of a rate case set, and an idle gap between the profile
commit and the first stripe. The figure is the number of cycles from the first output
sample of stripe 1 to that of the last, per 4,350 samples, over at least 100,000
samples (100 stripes at 64 x 16, 18 at 208 x 32). The geometries near the limit ran
after idle gaps of 0 to 15, 300, 331 and 363 cycles, and the other geometries after
fewer (see Results). On the RTL of 004c6a0 this gives the figures reported against
that RTL, for example 4,432.3 to 4,433.1 at chroma 64 x 16 and 4,393.3 to 4,401.5 at
chroma 208 x 32.

To find the causes we added a monitor to the scratch bench that counts, for each
stripe at the shrinkage, the cycles in which no block can start and why (no current
block, no side information, no room in the inverse), the cycles in which the current
input waits and for which unit, and the shrinkage slots that no coarse request
takes.

Causes
------

The shrinkage starts a block at most every four cycles and gives the coarse engine
the two free slots of each block. The coarse requests need 0.47 slots a cycle
(0.375 at level 2 and 0.094 at level 3) against 0.5, so a slot that finds no request
while requests are due has to be paid for later by a stalled block. On the RTL of
004c6a0, per stripe at idle gap 0:

.. list-table::
   :header-rows: 1

   * - Geometry
     - Budget (cycles)
     - Lost (cycles)
     - Stripe-end flush
     - No side information
     - Inverse full
     - Empty slots while due
   * - chroma 64 x 16
     - 11.8
     - 19.0
     - 12.0
     - 6.0
     - 1.0
     - 54.5
   * - chroma 64 x 32
     - 23.5
     - 40.3
     - 12.0
     - 27.3
     - 1.0
     - 117.9
   * - chroma 80 x 32
     - 29.4
     - 47.9
     - 12.0
     - 34.8
     - 1.1
     - 139.9
   * - chroma 208 x 32
     - 76.5
     - 70.6
     - 12.0
     - 55.0
     - 3.6
     - 301.2

The empty slots were counted with the flush already removed (see below), where they
decide the rate. Two causes remain.

- Stripe-end flush. After the last column of a block row the late pass runs three
  flush rounds, each of which ticks every row sequence once, to finish the right
  edge. Inside a stripe they run only when no column waits, since the next block
  row's items finish the edge as well, but at a stripe end they always ran: 12 cycles
  in chroma (four sequences) and 6 in luma. The inverse's row unit ran the same
  forced rounds after a stripe's last block. Removing the late pass's rounds alone
  only moved the loss: the row unit's queue then held the shrinkage back for 25
  cycles a stripe, and chroma 64 x 16 went to 4,439.5.
- Gaps between rows of level-2 requests. The request walk and the parent reader of
  the coarse engine started z2 row z + 1 only after row z had sent its last request.
  The first unit of a row then waits for its group read, its bins read and, in
  chroma, four parent words of coarse 1 before its first request. In chroma 64 x 32
  this left 67 of the 118 empty slots of a stripe at the first unit of a row, about
  8 slots at each of the eight row starts, and the parent words held back most of the
  rest. With fewer slots than requests, the m2' rows came late, the side information
  waited for them (29 of its 53 cycles a stripe) or for the walk's reads, the late
  pass waited, the sample delay filled and the input waited. Narrow chroma stripes
  have the most row starts per sample and two parent records per two units.

The causes that record 041 gives (a late level-3 row at W = 64, level-3 requests
ahead of level-2 requests at 80 x 32) are partly effects of the same shortage of
requests. After the repairs below, the late level-3 row still holds the input at
the S row slot at chroma 64 x 32, 14 cycles a stripe, and at 80 x 32 not at all, so
we left the level-3 order as it is. In a scratch copy with the flush repair, letting
the side information's reads go before the level-3 fetch made every narrow geometry
worse (chroma 64 x 16 4,574, luma 64 x 32 4,549), because level 3 then held the
input longer.

Mend
----

- The request walk and the parent reader start the next z2 row once the last unit
  of a row holds its records and parents, while that unit is still sent, as the
  side information's walk already does. The row's fields wait in next-row
  registers, and the walk and the sending keep a z2 slot each. A parent read
  granted in the cycle of a start would return into the new row's pool, so the
  start waits for it (a first version without this was wrong in luma 64 x 32 and
  112 x 32).
- The late pass runs the stripe-end flush rounds first only when the next stripe
  has the other mode, whose sequences rotate differently. It registers at each
  column take whether the mode differs from the column before. The row unit compares
  the head block's mode with that of its rounds. Between stripes of one mode the
  next stripe's first block row finishes the edge, as inside a stripe, and with no
  next column waiting the rounds run as before.

The new ``mode_change`` run of ``make bench-extra`` sends the chroma cases back to
back as chroma, luma and chroma stripes, with ``CONTROL`` written while the stripe
before still enters, and is bit-exact. With the mode test removed from the late pass
it stops at the shrinkage's walk-order assertion, and with it removed from the row
unit the block hangs. No earlier run changed the mode without draining the block.

Results
-------

Cycles per 4,350 samples over at least 100,000 samples, lowest and highest over the
idle gaps, for every geometry that took more than 4,395 on the RTL of 004c6a0 at some
start.

.. list-table::
   :header-rows: 1

   * - Geometry
     - RTL of 004c6a0
     - Requests only
     - Both repairs
   * - chroma 64 x 16
     - 4,432.3 to 4,433.1
     - 4,406.4 to 4,406.6
     - 4,365.6 to 4,370.1
   * - chroma 64 x 32
     - 4,427.5 to 4,432.9
     - 4,386.8
     - 4,373.7 to 4,376.4
   * - chroma 80 x 16
     - 4,422.4 to 4,423.4
     - 4,395.9 to 4,399.8
     - 4,363.5 to 4,363.8
   * - chroma 80 x 32
     - 4,432.4
     - 4,374.6 to 4,375.0
     - 4,354.3 to 4,356.3
   * - chroma 112 x 16
     - 4,398.5 to 4,401.4
     - 4,397.0 to 4,397.6
     - 4,396.3 to 4,398.3
   * - chroma 112 x 32
     - 4,399.9 to 4,405.4
     - 4,397.6 to 4,398.0
     - 4,397.5 to 4,398.1
   * - chroma 192 x 32
     - 4,397.0 to 4,400.4
     - 4,377.4 to 4,378.2
     - 4,377.3 to 4,377.5
   * - chroma 208 x 32
     - 4,393.3 to 4,401.5
     - 4,371.0 to 4,372.0
     - 4,369.8 to 4,372.7
   * - luma 112 x 32
     - 4,397.5 to 4,398.4
     - 4,398.6
     - 4,398.4 to 4,398.9

Per stripe at idle gap 0, the cycles lost fell to 3.9 at chroma 64 x 16, 16.3 at
64 x 32 (9.4 of flush rounds where the next stripe's column was late, 6.2 of side
information), 6.0 at 80 x 32 and 24.8 at 208 x 32, and the empty slots while
requests were due to 37.5, 78.5, 87.0 and 255.5.

The column "Requests only" is the first repair alone, at idle gaps of 0, 5, 10 and
15 cycles, as is luma 112 x 32 on the RTL of 004c6a0. The other columns took gaps
of 0 to 15, 300, 331 and 363.

Over all legal widths at 16 and 32 rows, the repaired RTL takes at most 4,398.3 in
chroma (112 x 16) and 4,399.3 in luma (112 x 16), every run bit-exact. Chroma ran
after idle gaps of 0, 5, 10 and 15 cycles, luma after gaps of 0 to 15 up to
384 x 32 and of 0, 5, 10 and 15 from 400 x 32 on. Beyond the table, chroma 192 x 16
went from 4,393.4 to 4,396.8 to 4,377.1 to 4,378.1 and chroma 208 x 16 from 4,395.8
to 4,397.7 to 4,368.0 to 4,371.2. Luma 112 x 16 went from 4,398.2 to 4,398.3 to
4,398.4 to 4,399.3, and luma 112 x 32 from 4,397.5 to 4,398.4 to 4,398.4 to 4,398.9,
so both lost up to a cycle. Chroma 480 x 32 and 496 x 32 lost up to 3.4
and 1.2 cycles and stay below 4,373.

With the earlier rate check, which read windows of three stripes at one start,
``make bench-rate-geometries`` passed every case set but luma 112 x 32, which its
worst window read as 4,402 and its stripes 1 to 5 as 4,400. The case sets of chroma 64 x 16, 64 x 32 and 80 x 32,
listed as misses before, passed as well. The wrap run's longest input wait fell from 81 to 8 cycles and its length
from 1,284,276 to 1,155,037 cycles. ``make bench-rate`` gives 4,362, and the sign-off command's bench checks pass 16 of
16 items with ``bench_line_cycles`` at 4,366 against 4,375.

Rate check at 20 starts
-----------------------

The bench's rate check now sends batches of at least 100,000 samples and holds each
case set at 20 starts: four gaps of 0 to 3 cycles after the profile commit, each
followed by four starts after idle (README, Tests). ``make bench-rate-starts`` with
``BENCH_JOBS=10`` on the repaired RTL with that check took 29 min 47 s. All 117 sets
ran at all 20 starts, every run bit-exact. 116 sets pass at every start, among them
the twelve that the same check fails on the RTL of 004c6a0. The figures are the worst
start in cycles per 4,350 samples.

.. list-table::
   :header-rows: 1

   * - Case set
     - RTL of 004c6a0
     - Repaired RTL
   * - chroma 64 x 16
     - 4,433.1
     - 4,371.8
   * - chroma 80 x 16
     - 4,432.9
     - 4,364.6
   * - chroma 112 x 16
     - 4,406.1
     - 4,398.3
   * - chroma 64 x 32
     - 4,435.3
     - 4,378.4
   * - chroma 80 x 32
     - 4,437.8
     - 4,361.1
   * - chroma 112 x 32
     - 4,407.0
     - 4,398.3
   * - chroma 176 x 32
     - 4,400.9
     - 4,360.4
   * - chroma 192 x 32
     - 4,400.5
     - 4,378.3
   * - chroma 208 x 32
     - 4,401.5
     - 4,372.8
   * - chroma 512 x 32
     - 4,405.5
     - 4,368.6
   * - chroma 512 x 64
     - 4,404.0
     - 4,371.5
   * - luma 112 x 32
     - 4,400.7
     - 4,399.5
   * - luma 112 x 16
     - 4,398.9
     - 4,400.2

Luma 112 x 16 takes 4,398.0 to 4,400.2 and fails at four starts, after idle and
312, 313, 314 and 315 cycles, one in each simulation, so the Makefile lists it as
the one miss. Apart from the four sets
112 wide, every set takes at most 4,380.0 (luma 192 x 16).

Tests
-----

On the repaired RTL ``make lint`` gives no new warning, and ``make bench-assert``,
``make bench-extra`` (with ``mode_change``), ``make bench-wrap``, ``make bench-rate``
and ``make bench-rate-geometries`` pass. The sign-off command's ``lock``, ``design``
and ``bench`` checks pass 14 of 14 design items and 16 of 16 bench items, and its
``coverage`` and ``mutants`` checks pass (3 of 3 and 2 of 2 items, ``-j 4``). No line
or branch of the changed logic is left uncovered. The five survivors of the mutant
draw (14, 15, 30, 93 and 106) are the survivors that record "Mutant survivors of the
reset and rate repairs" examined, none of them in the changed logic.

Cost
----

The repairs add 17 flops to the coarse engine (seven next-row fields, two z2 slot
registers, a valid and a start flag, one flag fewer in the sending) and one to each
late pass, and a few gates, about 60 cells in all or 0.03% of the 196,638 of the flat synthesis
of 004c6a0. This is an estimate from the flop count, since we did not synthesize the
repaired units.

Two decisions gained logic in front of registers that already lie on long paths.
The request start, which feeds the engine's macro choice through the walk's first
request, has three more terms, all flops. The row unit's flush decision compares the
head block's mode, read through the one-hot queue select, with a flop, in front of
its queue pop. Neither has been timed after placement.

Run 044
-------

Run 044 takes the RTL of 8161345 from synthesis with the flow of that commit, at
the slow corner with four threads. Flat synthesis gave 197,760 cells by the flow's
count, 1,110 more than the 196,650 of 004c6a0, far more than the 60 cells that the
flop count suggests. We have not compared the two netlists by unit. Placement
ended at -229.9 ps setup (-127.0 ps in run 043) and the resizer stage at -5.4 ps,
with 293,266 instances.

The clock tree stage stopped after building the tree with "key clk_pix not known
in dictionary". The step that gives each macro a copy of the nearest leaf buffer
found no leaf of ``clk_pix``: it walks up from a leaf through the listed tree
buffers to the clock port, and the clock net repair had inserted 3 buffers in 2
nets (1 in 1 net in run 043). The walk now passes any BUF cell (commit 95dcf0e),
and the stage runs again.

Open points
-----------

- Luma 112 x 16 misses the rate at four of 20 starts (4,400.2), and the other
  112-wide sets keep it with less than a cycle and a half of margin. There the
  shrinkage waits for room in the inverse about 13 cycles a stripe at chroma
  112 x 16, against 2 at chroma 96 and 128 wide. We have not traced that loss.
- CI runs two of the 20 starts (``make bench-rate-geometries``); the 20 run in
  ``make bench-rate-starts`` outside CI.
- The mode_change run has one order of modes and widths. Mode changes between
  stripes of different widths were not run.
