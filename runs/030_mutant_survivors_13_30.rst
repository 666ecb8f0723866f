Mutant survivors 13 and 30
==========================

Record "Bench runs for the mutant survivors" left mutants 13, 14 and 30 over all
modules without a bench run that catches them. This record covers 13 and 30. Mutant
14 sits in the BIST compare tree of one macro and stays as it is. We looked for a
stimulus for 13 with a scratch copy of the bench that reads the queue inside the
design, and we checked 30 with a formal miter. Both copies stay outside the
repository. No input that we found reaches the state that mutant 13 needs, and the
proof shows that mutant 30 changes no output at the design's clock ratio, so we
added no bench run. The RTL and the bench are unchanged.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Result
   * - 13
     - ``count == 3`` never true in ``u_pix_out.u_heights`` (``count[3]`` stuck at
       1), so a push in a pop cycle with three heights queued writes entry 3 into
       entry 2 instead of the new height
     - The state is not reached. The queue holds three heights at most, and the
       fourth stripe cannot end before the first has left the inverse.
   * - 30
     - ``acknowledge_data`` of the ring crossing's pixel half loads in a capture
       cycle while the pixel reset is asserted
     - A proof finds every output of ``uele_ring_node`` equal to the mutant's at the
       design's clock ratio.

Survivor 13
-----------

The height queue of the pixel output holds the heights of current stripes that have
ended at the current link and whose last sample the inverse has not yet passed to
the output FIFO. The mutant changes the queue only when a fourth stripe ends at the
link in the cycle in which the inverse passes on the last sample of the first of
three queued stripes. By then the second, third and fourth stripes, at least 16
rows each in the pipeline (shorter stripes are padded to 16), must all have passed
the link, while the first still waits in the inverse.

We built the bench with Verilator 5.046 as ``make bench-wrap`` does, with a monitor
of ``u_pix_out.u_heights.count`` and of push and pop, and a scratch run that stops
``pix_ready`` near the end of one stripe while five more are offered. Over the twelve
sign-off runs the queue holds at most two heights. The only push in a pop cycle is
in ``odd_height``, with one height queued, which is the comparison for k = 0 that
this run already catches. ``wrap`` and ``rate`` hold at most one.

.. list-table::
   :header-rows: 1

   * - Stopped stripe
     - Following stripes
     - Samples of it left at the stop
     - Heights queued at most
     - Where the current link stood
   * - 64 x 16
     - 64 x 16
     - 9
     - 2
     - fourth stripe, 2 samples, with the stopped stripe already out of the
       inverse
   * - 64 x 16
     - 64 x 16
     - 12, 16 (stop of 3,000 and 8,000 cycles)
     - 3
     - fourth stripe, 2 samples
   * - 64 x 16
     - 64 x 16
     - 24, 40, 64
     - 2
     - third stripe, sample 898 of 1,024
   * - 64 x 16
     - 64 x 16
     - 128
     - 2
     - third stripe, sample 770
   * - 64 x 16, 512 x 16, 64 x 24
     - 64 x 16
     - 12, 16, 20
     - 3
     - fourth stripe, 2 samples
   * - 64 x 16
     - 64 x 12, outside the height limits
     - 16
     - 3
     - fourth stripe, 2 samples

In every run with three heights queued the fourth stripe had two samples accepted at
the port, both held in the link's skid buffer. The store's current write queue was
full, waiting for the late pass to release a row slot of the sample delay, and the
link's output register held the last sample of the third stripe. The position did
not move between 3,000 and 8,000 cycles of stop, so storage sets it and not the
timing of the stimulus. When ``pix_ready`` rose again, the last sample of the first
stripe left the inverse within ten cycles, with the fourth stripe still at two
samples. Stripes outside the height limits reach no further, because the sample
delay holds their added rows as well.

A push in a pop cycle with three heights queued therefore needs the current link about
16 rows further ahead of the inverse than the sample delay and the inverse can
hold. We found no stimulus, within the interface or outside its height limits, that
reaches it.

Survivor 30
-----------

``capture`` is cleared and ``pixel_clearing`` is set by the first edge of a pixel
reset, so the mutant loads ``acknowledge_data`` only at that edge, when ``capture``
is 1 and the crossing is not blocked. The acknowledge toggle is cleared at the same
edge instead of toggling. The ring half reads ``acknowledge_data`` only when a
request completes, and the pixel half loads new data with every toggle.

We made copies of ``uele_ring_crossing_pixel`` with the mutation and of
``uele_ring_node`` that uses it, both under other module names, and a miter that
drives both nodes from the same inputs. It asserts in every step that
``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``, ``access_valid``,
``access_write``, ``access_address`` and ``access_write_data`` are equal. SBY 0.68
with Yosys 0.69 read the RTL with ``read_slang`` and ran ``abc pdr`` with
``multiclock on``. Every flop starts at 0, as in the proofs of the mutants check. The
ring inputs, ``rst_ring_n``, ``test_mode``, ``access_read_data`` and
``access_status`` are free in every step, so any answer of the register file is
covered. Two rules hold the clocks to the design.

- ``clk_pix`` rises 11 or 12 times between two rising edges of ``clk_ring``, from the
  periods of 0.842 ns and 10 ns. A second proof allows 3 to 15 times.
- ``reset_pix`` changes only at a rising edge of ``clk_pix``. It is
  ``unit_reset_replica[0]``, a register on ``clk_pix`` in ``uele_dnr``, which we
  take from reading the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Clock rule
     - Result
   * - proof
     - none, with ``reset_pix`` free in every step
     - fails at step 52
   * - proof
     - 11 or 12 pixel edges a ring cycle
     - passes, 1,578 s
   * - proof
     - 3 to 15 pixel edges a ring cycle
     - passes, 834 s
   * - cover of ``acknowledge_data`` differing between the two nodes
     - 11 or 12 pixel edges a ring cycle
     - reached at step 60

The trace without a clock rule has pixel resets close together and a ring cycle in
which ``clk_pix`` rises only together with ``clk_ring``, so that the pixel half never
samples ``pixel_clear_seen`` while it is high. The pixel half then performs a request
that the ring half has already answered with status 1 and leaves the toggles out of
step, so the next request completes at once and returns the held acknowledge data.
The mutant's load in reset then reaches ``ring_out_data``. The design's clocks
exclude that trace. The cover shows that the mutant's load in reset is reachable
under the clock rules, so the passing proof is not empty.

Result
------

The checks ran on commit 414a197. This record changes no file that they read.

.. code-block:: text

   make lint model bench

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 50 s
   figures: bench_line_cycles=4386 bench_bus_latency_cycles=3 bench_cycles=60975

   signoff run signoff/uele_dnr.toml --only coverage,mutants -j 4 --out build/signoff_mutants_base

   PASS  coverage     3 of 3 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 651 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bar
   * - Lines
     - 99.96%
     - 90%
   * - Branches
     - 99.84%
     - 90%
   * - Mutants over all modules
     - 27 of 30 (90%)
     - 26 of 30
   * - Mutants in control logic
     - 18 of 20 (90%)
     - 14 of 20

``make lint`` gives the same 117 warnings as before and ``make model`` passes. The
survivors stay 13, 14 and 30 over all modules and 91 and 94 in control logic.
Mutant 14 was not examined here.
