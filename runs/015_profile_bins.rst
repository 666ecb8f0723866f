Profile bins in the coarse engine
=================================

Record "Workload rate at stripe boundaries" found that the coarse engine's nine S-row
slots and five level-2 record slots hold the next stripe's input for about 920 cycles
at each boundary. Commit 9066586 changes the engine's storage plan so that it has the
slots it needs.

Change
------

Only level 3 needs whole S values, and it has read S row n - 4 before row n is
written. The side information and the level-2 requests need only the profile bin of
each S value. The engine now computes that bin as the shrinkage does, keeps whole S
rows in four slots and the bins in eleven slots of 6-bit bins, 40 to a word, in the
upper halves of ``u_sram_delay_3`` to ``u_sram_delay_5`` (381 of 384 words). The
level-2 record slots stay at five. The side walk reads one unit ahead and starts the
next block row while the last unit of a row is still being sent. The side and
request links carry the smallest signal level of each bin, which the shrinkage maps
to the same bin, so the outputs do not change. The plan's storage table and slot
lifetimes describe the new layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (c902b02)
     - After (9066586)
   * - ``line_cycles`` in the workload run
     - 4,866
     - 4,385
   * - Bench items passing (``make bench``)
     - 15 of 16
     - 16 of 16
   * - Coverage (``make coverage-mutants``)
     - error, since the workload run failed
     - pass, 3 of 3
   * - Cells and flops in flat synthesis (``make synth``)
     - 168,646 and 47,737
     - 172,442 and 48,397

Every other bench run takes the same number of cycles or fewer, except
``stall_idle`` (25,761 against 25,535). With a monitor of our own (not in the
repository), the slot limits alone gave 4,866 at nine S rows and 4,401 at ten; the
rest came from the side walk's row start. A trial with a third store buffer bank made
every block row exactly 1,024 cycles but gave 4,384, so it was not kept. A unit test
outside the repository checked both bin functions against the shrinkage's bin for
every 16-bit value at ``GRAIN_BINS`` 16, 24, 32, 48 and 64; no bench run covers bin
counts other than 16.

Open
----

- The margin is 15 cycles per 4,350 samples. The five level-2 record slots are now
  what the input usually waits for, and a sixth needs 48 more words.
- The mutants check fails before any mutant: every bench run but ``zero_profile``
  fails on the RTL as the sign-off command's Yosys path reads it, with samples 1 to 3
  off. The RTL of commit 0a0e814, before this change, fails the same way, so the
  cause predates it.
- Placement and timing of the changed engine have not been run. Its macro
  arbitration has one more requester.
