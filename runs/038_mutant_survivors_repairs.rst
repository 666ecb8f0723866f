Mutant survivors of the reset and rate repairs
==============================================

``make coverage-mutants`` on faaad8e passed its bars with 26 of 30 mutants caught
over all modules (86.7%) and 17 of 20 in control logic (85%). The repairs of the
resets, the engine's pack grants, the prefetch banks and the tall stripes moved the
sources, so the draw changed. We examined the seven survivors by reading the RTL and
with scratch copies outside the repository, in which each mutant is applied by hand
behind a plusarg of its own. The copies were built with Verilator 5.046 as ``make
bench-wrap`` builds the bench, and were run with ``+verilator+noassert``, since the
mutants check runs the RTL without its assertions. Mutant 31 now fails the BIST run.
No input that we found reaches the state of mutant 14. A proof shows that mutant 30
changes no output at the design's clock ratio, and by our reading 15, 93, 97 and 107
cannot change an output while the macros keep their words.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Earlier record
     - Result
   * - 14
     - ``count == 3`` never true in ``u_pix_out.u_heights``, so a push in a pop
       cycle with three heights queued writes entry 3 into entry 2 instead of the
       new height
     - survivor 13 of "Mutant survivors 13 and 30"
     - state not reached in any run or scratch stimulus
   * - 15
     - bit 208 of ``u_sram_delay_2`` left out of the OR of its BIST compare group
     - survivor 14 of "Mutant survivors 13 and 30", not examined there
     - changes an output only with a faulty macro
   * - 30
     - ``acknowledge_data`` of the ring crossing's pixel half loads in a capture
       cycle while the pixel reset is asserted
     - survivor 30 of "Mutant survivors 13 and 30"
     - a proof finds every output of ``uele_ring_node`` equal at 3 to 15 pixel edges
       a ring cycle
   * - 31
     - the inverse's ``busy`` held low
     - survivor 31 of "Tall stripe slot release"
     - caught by the BIST run after the bench change below
   * - 93
     - ``bist_enable_replica`` stuck at 1 in the macro enable select of
       ``u_sram_window_cur``
     - survivor 91 of "Mutant survivors 91 and 94"
     - changes no output
   * - 97
     - ``request_units`` of ``u_engine`` loaded in every cycle outside reset
     - survivor 94 of "Mutant survivors 91 and 94"
     - changes no output
   * - 107
     - no reset of ``side_walk_units_read`` in ``u_engine``
     - survivor 104 of "Tall stripe slot release"
     - changes no output

Every hand-applied mutant except 31 passed all twelve sign-off runs with the new
bench.

Survivor 31
-----------

``stream_busy`` refuses a BIST start or select while the current input, the store,
the coarse engine, the inverse or the pixel output is busy. The mutant removes the
inverse's term. On faaad8e the inverse is the only busy unit for two cycles at a
time, at output samples 754 and 764 of the BIST run's 64 x 16 stripes, while the
output waits on its last rows. The BIST run's selects at a stripe's end moved in
steps of three pixel cycles from the middle of the output, but each select is sent
at a ``clk_ring`` edge, so a delay in pixel cycles did not move the selects against
the stripe. The phase between a stripe and ``clk_ring`` decided whether a select met
a wait, and in the 48 stripes none did.

The bench now records the last output sample at which ``pix_valid`` was low with
``pix_ready`` high. Each of the 48 stripes starts at one of twelve pixel phases after
a ``clk_ring`` edge, and its first select is sent 20 samples plus zero to three ring
cycles before the last wait of the stripe before. A select arrives 29 to 40 samples
after it is sent, so the first selects arrive from 24 samples before that wait to 20
after it. A monitor in the scratch copy counted three selects that arrived while the
inverse was the only busy unit, against none before.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - BIST run
   * - before the change
     - faaad8e with mutant 31 (sign-off mutants check)
     - BENCH PASS
   * - after the change
     - faaad8e with mutant 31 by hand
     - BENCH FAIL, "stripe 14 row 12 column 10: output 831, expected 1234" at pixel
       cycle 72,860
   * - after the change
     - faaad8e
     - BENCH PASS

Under the mutant the select is done while the inverse still rebuilds the stripe, and
the inverse's macro reads and writes of the following cycles do not reach its
macros. With assertions the macro wrapper of ``u_sram_inverse_0`` stops the run
first.

Survivor 14
-----------

The argument of record "Mutant survivors 13 and 30" holds. The queue now holds eight
heights, but the mutant still changes it only when a stripe ends at the current link
in the cycle in which the inverse passes on the last sample of the first of three
queued stripes. A monitor of the queue in the scratch copy found at most two heights
queued in the twelve runs and no push in a pop cycle with three queued.

We repeated the scratch stimulus of that record. A first stripe of 64 x 16 runs until
9 to 48 of its samples are left, ``pix_ready`` then stops for 3,000 or 8,000 cycles
(8,000 alone for the stripes of 64 x 12) while six more stripes are offered, and the
run ends with every stripe checked as the bench checks it. No output or framing check
failed. The runs with stripes of 64 x 12 end with ``STATUS[0]`` set, as for any
height outside the limits, which the scratch run's last register check did not
expect.

.. list-table::
   :header-rows: 1

   * - Following stripes
     - Samples left at the stop
     - Heights queued at most
     - Where the current link stood
   * - 64 x 16
     - 9
     - 2
     - fourth stripe, 24 samples, with the first stripe already out of the inverse
   * - 64 x 16
     - 12, 16, 20, 24
     - 3
     - fourth stripe, 24 samples
   * - 64 x 16
     - 32, 48
     - 2
     - third stripe, sample 920
   * - 64 x 12, outside the height limits
     - 12, 16, 20, 24
     - 3
     - fourth stripe, 24 samples

The deeper write queues let the fourth stripe in to 24 samples, against 2 before,
and the position again did not move between 3,000 and 8,000 cycles of stop. A push in
a pop cycle with three queued heights still needs about a thousand more samples of
the fourth stripe past the link while the first stripe has not left the inverse.

Survivor 15
-----------

With zeros expected the compare of a 32-bit group is the OR of its bits, and the
mutant drops bit 208 of ``u_sram_delay_2`` (bit 720 of the engine's read bus) from
the OR of group 6. It can change ``group_mismatch`` only in a compare step that
expects zeros and reads a 1 at that bit. March C- writes every word before it reads
it, the macros belong to BIST while select is 1, and clearing select stops the
controller. A macro that keeps its words therefore never returns a bit that the
compare does not expect. Only a fault in the macro can, and the bench drives the
block's ports alone. The sign-off faults check, which patches the macro model, uses
a bit stuck at 0 in a compare that expects ones, where the mutant changes nothing.
This rests on reading, and the twelve runs pass with the mutant.

Survivor 30
-----------

``uele_ring_crossing_pixel`` is as it was when record "Mutant survivors 13 and 30"
proved that the mutant changes no output of ``uele_ring_node``. The node itself
changed since then: its ring flops take the synchronized ring reset through one
register. We therefore built the miter of that record again on this RTL, with copies
of ``uele_ring_crossing_pixel`` with the mutation and of ``uele_ring_node`` using
that copy, both under other module names. The miter drives both nodes from the
same inputs and asserts in every step that ``ring_in_ready``, ``ring_out_valid``,
``ring_out_data``, ``access_valid``, ``access_write``, ``access_address`` and
``access_write_data`` are equal. SBY with Yosys 0.69 read the RTL with
``read_slang`` and ran ``abc pdr`` with ``multiclock on``, every flop starting at 0.
The ring inputs, ``ring_node_id``, ``rst_ring_n``, ``test_mode``,
``access_read_data`` and ``access_status`` are free in every step. The clock rules
follow the earlier record.

- ``clk_pix`` rises 3 to 15 times after a rising edge of ``clk_ring`` up to and
  including the step of the next one, 11 or 12 times in the cover, and at most as
  often before the first.
- ``reset_pix`` changes only in a step in which ``clk_pix`` rises, since it is
  ``unit_reset_replica[0]``, a register on ``clk_pix`` in ``uele_dnr``.

.. list-table::
   :header-rows: 1

   * - Check
     - Clock rule
     - Result
   * - proof
     - none, with ``reset_pix`` free in every step
     - fails at step 62, ``ring_out_data`` differs
   * - proof
     - 11 or 12 pixel edges a ring cycle
     - stopped undecided after 37 minutes
   * - proof
     - 3 to 15 pixel edges a ring cycle
     - passes, 1,089 s
   * - cover of ``acknowledge_data`` differing between the two nodes
     - 11 or 12 pixel edges a ring cycle
     - reached at step 62, 34 s

The design's ratio of 11.9 lies within the rule of 3 to 15, so the passing proof
covers it, and the proof at 11 or 12 edges, which ran beside it, was stopped. The cover shows that the mutant's load in reset is reachable at the
design's ratio, and the failing proof that the miter sees the difference when the
clocks are free.

Survivor 93
-----------

``uele_sram_256x128`` and ``uele_mbist`` are unchanged since record "Mutant survivors
91 and 94", and the argument there holds. The mutant enables the macro for reads in
cycles in which select is 1 and BIST is not running. A read changes no word, and the
early pass takes ``read_data`` only two cycles after a read of its own, made in a
cycle in which the copy of select is 0. The wrapper's assertion that the functional
enable is low while select or its copy is 1 held in the BIST run of the scratch copy
with the mutant and assertions on, and in ``make bench-assert``.

Survivor 97
-----------

The argument of record "Mutant survivors 91 and 94" holds: under the mutant
``request_units`` follows the width of the entry ``request_entry`` one cycle late,
and that width and ``request_entry`` do not change while a request row is active. A
monitor in the scratch copy compared ``request_units`` with that width in every
cycle of an active request row and never found them apart, in 4,262 such cycles in
``backpressure`` to 33,561 in ``workload`` (32,835 in ``bist``).

Survivor 107
------------

``side_walk_units_read`` is read only when ``walk_lead`` is 8 and ``side_lead`` is
over 8. ``walk_lead`` is the input's level-2 row less ``side_row``, and ``side_lead``
the same row less ``side_rows_done``, so the count is read only while ``side_row``
is ahead of ``side_rows_done``. Both are cleared by the same reset, and ``side_row``
grows only at a walk start, which loads the count with 0 before any grant is
counted. From the first start after a reset the count is the same with and without
the mutant. This rests on reading, as in record "Tall stripe slot release".

Result
------

The bench change is in commit d7b6ad7. ``make bench-assert`` passes 12 of 12, and
``make bench`` passes.

.. code-block:: text

   make bench

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 82 s
   figures: bench_line_cycles=4368 bench_bus_latency_cycles=3 bench_cycles=60808

   make coverage-mutants

   PASS  coverage     3 of 3 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 983 s

.. list-table::
   :header-rows: 1

   * - Figure
     - faaad8e
     - With the bench change
     - Bar
   * - Lines
     - 99.75%
     - 99.75%
     - 90%
   * - Branches
     - 99.40%
     - 99.40%
     - 90%
   * - Mutants over all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
     - 26 of 30
   * - Mutants in control logic
     - 17 of 20 (85%)
     - 17 of 20 (85%)
     - 14 of 20

The draw is the same, and only mutant 31 changed its verdict, caught by the BIST run.
The BIST run takes 147 us of simulated time against 145 us before. The twelve
uncovered lines and branches are the same as before.
