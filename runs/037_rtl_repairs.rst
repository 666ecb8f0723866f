RTL repairs after the freeze
============================

Six cases of legal input broke a rule of the requirements or of the interface note
on the frozen RTL of be9016a. We mended each cause, added a bench run or check that
fails on the frozen RTL and passes on the mended one, and gathered the changes for
one new layout. This record gives the causes, the mends and the runs. The figures of
the mended RTL are from a checkout of faaad8e unless a section names another.

Chroma stripes of 96 and 416 samples
------------------------------------

In chroma a stripe of 96 x 16, or 416 x 16 to 416 x 32, fired the assertion of
``u_engine.u_z_pack`` about 800 cycles in (a record appended with no room), and
without assertions the block stopped taking input. The z2 pack takes the magnitude
unit's records of an odd level-2 row every two cycles. Its word write was refused
twice in a row, by an S row write and then by a bins write on the same macro, and
the record that came in the cycle of the late grant was appended before the written
word left.

- In every pack the written word now leaves before the cycle's record is appended.
- The z2 write comes before the S and bins writes in the grant order. Nothing ahead
  of it uses macros 3 to 5, so it is never refused, which an assertion checks.
- The m2' pack, which waited up to 16 cycles behind the record reads, raises a
  registered ``urgent`` flag when it holds a full word and has no room for another
  record, and then takes a second slot just below z2.

The run ``chroma_widths`` sends 30 chroma stripes at full rate, 96 x 16, 416 x 16,
416 x 32 and every other legal width at 16 rows, with every profile bin set. On the
frozen RTL the assertion fires at 6,580 ns; built without assertions the run reports
no output sample for 20,000 cycles. On the mended RTL it passes bit-exact, 30
stripes in 188,029 cycles. With a monitor bound into every pack, scratch runs of
every width at 16 and 32 rows, in luma and chroma, and 32 runs with random input
gaps and ``pix_ready`` saw write waits of at most 2 cycles for z2, 3 for S, 4 for
bins and m3', and 16 for m2' before its urgent slot took it.

Stripes of 4,096 rows and more
------------------------------

A luma stripe of 64 x 4,096 hung the block, because row numbers and heights are 12
bits wide in the stream inputs, the store and the engine. The interface note now
limits H to 4,088 rows, and a taller stripe is taken in parts of at most 4,088 rows,
each handled like a stripe of illegal height.

- The current input ends a part after 4,088 rows without ``cur_eos`` and takes the
  rest as a new part of the same stripe number that starts without ``cur_sos``.
- A part enters the height queues with the height code 4,095, which no other stripe
  can have.
- The reference input ends after the same rows and starts the next part without
  ``ref_sos``, and the pixel output drops the part's ``pix_eos`` and the next
  part's ``pix_sos``, so the output stripe keeps its framing.
- The store holds the last 15 reference rows of a part until the current link has
  taken enough rows of the next part, so the lag rule stays exact.
- ``STATUS[0]`` is set at each part end.

The run ``tall_stripe`` sends 64 x 4,096, 64 x 4,104 and 64 x 4,088, each followed
by a legal 64 x 16. It checks the framing, ``STATUS``, the lag rule on every
reference sample, and the legal stripes and the 4,088-row stripe bit-exact. On the
frozen RTL it reports no output sample for 50,000 cycles. On the mended RTL it
passes, 6 output stripes in 859,609 cycles. Scratch runs of 8,200 and 12,300 rows,
4,090 and 4,097 rows, chroma 128 x 4,200, and runs with source gaps and
``pix_ready`` low at random also passed.

Short pixel resets
------------------

A pulse of ``rst_pix_n`` of 2.01 ns during the second of a train of 160 x 32
stripes fired the assertion in ``uele_shrink.sv`` that compares the late pass's
block with the side information, and a pulse of 4.55 ns left wrong samples in the
next stripe. Pipeline control without a reset, such as the control delay registers
of the late pass's row stages on the gated ``clk_advance``, is flushed only by
clocking during reset, and the synchronizer gave two edges.

The pixel reset synchronizer now holds its output for 30 more flops, all cleared by
the pin, so any pulse gives at least 32 edges of reset. ``make reset-flush`` (a new
script, ``scripts/reset_flush.py``) simulates the elaborated design in three values
with the reset held and finds every register that the reset sets, directly or by
clocking a pipeline, known after at most 28 edges, the coarse engine's lattice tags
the deepest. It fails, as it must, when judged at 27 edges.

The run ``reset_short`` gives pulses of 2.01, 4.55, 0.31 and 2.01 ns when 11 rows of
the second stripe are in, lets the sources finish their stripes and checks two more
bit-exact. On the frozen RTL with only the port gating below, each pulse fires the
assertion at about 13.73 us; with every change but the hold flops it fires at
13.734 us. On the mended RTL it passes, 9 stripes in 139,431 cycles.

Transfers after the reset pin falls
-----------------------------------

``cur_ready``, ``ref_ready`` and ``pix_valid`` came from flops that took the reset a
cycle after the synchronizer, so each link could transfer at the first to third
edge after the pin fell. They are now ANDed with the synchronizer's output, which
the pin clears at once, and each unit sees the gated signal, so it counts exactly
the transfers of its port. A monitor in every bench run fails any transfer at an
edge after the pin has fallen. The run ``reset_phase`` gives eight resets that fall
0.03 to 0.73 ns after an edge at which all three links moved. On the frozen RTL it
fails at cycle 1,952 with a current and a reference transfer after the fall, and the
``reset_pix`` run fails at cycle 6,805. Both pass on the mended RTL.

Ring reset with skew
--------------------

The ring node used the synchronizer's output, which falls asynchronously, as the
synchronous reset of every ring flop, so ``request_toggle`` and ``ring_clearing``
could take it on different edges and the pixel half could perform the last access
again. Each domain now registers its reset once and every flop of the domain takes
that register; ``ring_in_ready`` and ``ring_out_valid`` still close at once. The
pixel domain's twelve unit copies and the store's eight take the pixel domain's
register in the same way.

``make ring-skew`` runs a bench of the ring node in which ``ring_clearing`` takes the
reset 0.3 ns late, writes ``STATUS`` and lets ``rst_ring_n`` fall 0.1 ns before an
edge. On the frozen RTL ``STATUS`` is written twice, at 265.0 and 394.0 ns with the
pin falling at 388.0 ns. On the mended RTL it is written once, and
``ring-skew-demo``, which puts the direct reset back, fails as it must. The
handshake's flush time after a reset grows by one ``clk_ring`` cycle, to at most
eight. In a scratch bench of 3,000 random pulses on each pin the last blocked edge
came 6.92 cycles after the rise of the ring pin and 6.26 after that of the pixel
pin.

Rate at narrow widths and in chroma
-----------------------------------

With both sources valid every cycle, luma stripes of 64 x 16 took 4,643 cycles per
4,350 samples from the first output sample of the second stripe to that of the
last, and chroma 512 x 16 took 4,403. A per-cycle trace of 64 x 16 found four
losses.

- The late pass lost about 8.5 cycles a block row at its start. Each prefetch buffer
  had two banks, which at W = 64 held the next-to-last chunk and a last chunk of one
  sample, so the next row's first chunk was fetched only once the next-to-last was
  read, about 10 cycles before it was needed against 2.
- The reference link's ready dropped for a cycle at every row end, and its one-word
  write queue was still full when a row's short last word completed, about 4 cycles
  a row.
- The current link lost 2 cycles a row on its write queue.
- The coarse engine held the input 20 to 44 cycles twice a stripe, since level 3
  started only when S row 4k + 3 was complete and lost most fetch slots to other
  reads.

The mend gives each prefetch buffer a third bank, the current write queue a third
entry and the reference queue a second, forms the reference ready at a row end for
the next row's first word, starts level 3 once S rows 4k to 4k + 2 and the first
word of row 4k + 3 are written, each later fetch waiting for the word it reads, and
lets level 3 take four walk read slots while it is urgent. With two banks and the
other changes, 64 x 16 took 4,546.

``make bench-rate-geometries`` runs twelve case sets and holds the worst window of
three stripes and the span between first output samples to 4,400 cycles per 4,350
samples.

.. list-table::
   :header-rows: 1

   * - Stripes
     - Frozen RTL, worst window
     - Mended RTL, worst window
   * - luma 64 x 16, six
     - 4,652
     - 4,380
   * - luma 80 x 16, six
     - 4,536
     - 4,381
   * - luma 96 x 16, six
     - 4,499
     - 4,376
   * - luma 112 x 16, six
     - 4,443
     - 4,399
   * - luma 128 x 16, six
     - 4,450
     - 4,365
   * - luma 176 x 16, six
     - 4,425
     - 4,378
   * - luma 192 x 16, six
     - 4,434
     - 4,382
   * - luma 400 x 16, six
     - 4,409
     - 4,371
   * - luma 512 x 16, six
     - 4,390
     - 4,371
   * - chroma 512 x 16, ten
     - 4,409
     - 4,395
   * - chroma 512 x 64, four
     - 4,406
     - 4,371
   * - chroma 256 x 32, six
     - 4,413
     - 4,365

The frozen column comes from a scratch copy of the RTL of c3d051f with the new
bench and cases. On the mended RTL ``make bench-rate`` gives 4,362 at 512 x 64,
``RATE_CASES=workload`` 4,370, and the sign-off bench's ``line_cycles`` is 4,368.

Regression
----------

On faaad8e ``make lint``, the twelve sign-off runs with assertions
(``make bench-assert``), the four runs of ``make bench-extra`` (``tall_stripe``,
``chroma_widths``, ``reset_short``, ``reset_phase``), ``make bench-rate``, the twelve
case sets of ``make bench-rate-geometries``, ``make bench-wrap``,
``make ring-skew`` and ``make reset-flush`` pass, and both demonstrations fail as
they must. The sign-off command's ``lock``, ``design`` and ``bench`` checks pass
(16 of 16 bench items, ``line_cycles`` 4,368, ``bus_latency_cycles`` 3), and its
``coverage`` and ``mutants`` checks pass with 99.75% of lines, 99.40% of branches,
86.7% of 30 mutants and 85% of 20 mutants in control logic. Regenerating every case
set with ``tests/gen_cases.py`` leaves the committed files unchanged.

Weaknesses
----------

- The packs' room is proven only for z2. S and bins can still be refused by the z2
  write and the urgent m2' write; by hand a row ending four values after a full word
  allows about two refusals in a row, and the runs saw one. A z2 overflow would need
  a row's last record to fill the pack and the next record to come two cycles later
  in the other phase; no run produced it, and the assertion would catch it.
- No run makes m2' urgent in the twelve sign-off runs, so a fault in its slot could
  survive them; without the slot every run still passed.
- A stripe over 4,088 rows is computed part by part. Only ``tall_stripe`` reaches
  the part logic. A part's first row learns the width again, so a misplaced
  ``cur_eol`` in it could change the width of the rest of the stripe; no test covers
  that.
- In test mode the pixel reset still comes straight from the pin, so a tester must
  hold ``rst_pix_n`` low for 28 edges. The 30 hold flops have asynchronous clears and
  no scan twin, so 34 flops are outside the scan chains.
- The rate margins are thin at luma 112 x 16 (4,399) and chroma 512 x 16 (4,395).
  Other widths than those listed were not run.
- The third prefetch bank adds about 1,330 flops and the queue entries about 500.
- ``pix_valid``, ``cur_ready`` and ``ref_ready`` now pass through an AND with the
  synchronizer's output, a path from one flop to ports on both sides of the die.
  None of the new logic has been timed in a layout yet.
- A ``BIST_CONTROL`` write with start or select that reaches the pixel side in the
  cycle after a ``cur_sos`` transfer into an otherwise idle block is performed
  rather than refused, since the stripe counts as in flight only from the next edge.
  What happens to that stripe's first sample was not simulated.
