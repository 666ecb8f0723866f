Mutant survivors 91 and 94
==========================

Record "Bench runs for the mutant survivors" left two mutants in control logic that
no bench run catches. We applied each by hand to a copy of the RTL outside the
repository, built the bench with Verilator 5.046 as ``make bench-wrap`` does, and ran
the twelve sign-off runs and the wrap run on it. Both mutants passed every run. We
then traced each mutated signal to the block's outputs and found that neither can
change one, so we added no bench check for them.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Copy
     - Runs
   * - 91
     - ``bist_enable_replica`` stuck at 1 in the macro enable select of
       ``u_sram_window_cur``
     - a second wrapper module with the mutation, used by that instance alone
     - 12 of 12 and the wrap run pass
   * - 94
     - ``request_start`` stuck at 1 as the load condition of ``request_units`` in
       ``u_engine``
     - ``request_units`` loaded in every cycle outside reset
     - 12 of 12 and the wrap run pass

Survivor 91
-----------

The BIST controller registers its enable and write requests from the same term,
running and select, and clears the write on read steps. The write request is
therefore never 1 when the enable request is 0, and the wrapper's copies take both
on the same edge. Under the mutant the macro is enabled in the cycles in which
select is 1 and BIST is not running, with the write off, so it reads the word at the
BIST address. A read changes no word of the macro.

Such a read changes only ``read_data``. The early pass of the current stream,
``uele_fwd_l1_low``, takes ``read_data`` only two cycles after a read of its own,
through its return pipeline, and the wrapper asserts that this enable is low while
select or its copy is 1. Each read it takes is made in a cycle in which the copy of
select is 0, and there the mutant changes nothing. The BIST compare takes
``read_data`` only two cycles after a read step of the March, where the enable is 1
with or without the mutant. The mutant costs macro power under BIST, which no
simulation check measures.

Survivor 94
-----------

``request_units`` is read only where a request row emits the last half of a unit,
and the row emits only while ``request_active`` is 1. Under the mutant the register
follows the width of the entry ``request_entry`` one cycle late, so it differs from
the value loaded at the start only if that width or ``request_entry`` changes while
the row is active. ``request_entry`` changes only at the row's end, in the same cycle
in which ``request_active`` falls. A width is written only when a stripe is pushed at
the queue's tail, and the input refuses the first sample of a stripe while four
stripes are held. The tail therefore never points at a stripe still in the queue.
A request row starts only once its coefficient rows are written, after its stripe
was pushed, and the stripe leaves the queue only when the side path ends its last
row, which waits for that row's shrunk output. By our reading of the RTL the request
row's entry stays in the queue from the row's start to its end.

We checked this in a third copy of the RTL with a monitor in the coarse engine that
compares ``request_units`` with the width of ``request_entry`` in every cycle of an
active request row. It never fired in the twelve runs, which gave it from 4,140 such
cycles in ``backpressure`` to 34,418 in ``workload``.

Result
------

The RTL and the bench are unchanged, so the mutants check draws the same mutants.

.. code-block:: text

   signoff run signoff/uele_dnr.toml --only coverage,mutants -j 4 --out build/signoff/coverage_mutants

   PASS  coverage     3 of 3 items passed, 128 s
   PASS  mutants      2 of 2 items passed, 678 s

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

The survivors are 13, 14 and 30 over all modules, as in record "Bench runs for the
mutant survivors", and 91 and 94 in control logic. The bench check passes 16 of 16
with ``bench_line_cycles`` at 4,386 and 23.3 s of simulation, and ``make
bench-wrap`` passes in 55 s of simulation.
