Row fetch at 112 samples wide
=============================

This record covers the RTL repair that brings luma 112 x 16 within the line budget
of the specification, 4,400 cycles per 4,350 samples, at every start of the bench's
rate check, the rate target that holds it there in CI, and run 045, the layout of
the RTL of 77142e7.

Cause
-----

The inverse's column unit fetches finished output rows from its two 256x128 macros,
ten samples a word, into a two-word sample queue with one read in flight. A read
returns two cycles after its grant. The fetch asked for a word only while the queue
held fewer than two words and no read was in flight. The last word of a row holds
W mod 10 samples, which is 2 at W = 112, 192, 272, 352, 432 and 512.

- While the second-to-last word of a row is sent, the last word waits behind it and
  the queue is full.
- The first word of the next row is therefore requested in the cycle after the
  second-to-last word's last sample has left.
- The two samples of the last word take two cycles, and the next word can be sent
  three cycles after its request, so each output row ends with a cycle in which
  the unit sends no sample while its output is ready, and with two when a record
  write takes the macro in the request cycle.

At 112 x 16 this costs about 1.3 cycles a row of 112 samples, about 50 cycles per
4,350 samples, which is all of the margin at that width.

Repair
------

Commit 77142e7 lets a full queue request in the cycle in which its head word gives
its last sample, while ``pix_ready`` is high. A registered flag, computed a cycle
ahead from the next head, index and word count, says that the head word is at its
last sample, so the new term in front of the macro arbiter is one flop and an AND
with ``pix_ready``. Two assertions hold the flag equal to its definition in every
cycle and hold the queue to two words when a read returns. One read stays in
flight at most.

Tests
-----

``make bench-rate-narrow`` is new and runs in CI. It holds the four sets 112
samples wide, luma and chroma at 16 and 32 rows, at the 20 starts of ``make
bench-rate-starts`` and fails if any set fails. We ran it at seven jobs on a
checkout of 96a1c0b with the new Makefile and on 77142e7.

.. list-table::
   :header-rows: 1

   * - Set
     - 96a1c0b, worst start
     - 77142e7, worst start
   * - luma 112 x 16
     - 4,400.2, fail
     - 4,368.2
   * - luma 112 x 32
     - 4,399.5
     - 4,360.8
   * - chroma 112 x 16
     - 4,398.3
     - 4,370.8
   * - chroma 112 x 32
     - 4,398.3
     - 4,360.6

Every output sample matched the model in both runs. Luma 112 x 16 leaves
``RATE_LISTED_MISSES``, which is now empty.

On 77142e7 ``make lint`` gives the 116 warnings of 96a1c0b. ``make bench-assert``,
``make bench-extra`` (all 11 runs), ``make bench-wrap`` and ``make bench-rate``
(4,361.0) pass. The sign-off command's ``lock``, ``design`` and ``bench`` checks
pass 14 of 14 design items and 16 of 16 bench items, with ``line_cycles`` at 4,363,
and its ``coverage`` and ``mutants`` checks pass at ``-j 4`` with 99.75% of lines,
99.41% of branches and 90% of the mutants caught over all modules and in control
logic. The survivors are 14, 15, 30, 93 and 106, those of record "Mutant survivors
of the reset and rate repairs", none of them in the changed logic.

``make bench-rate-starts BENCH_JOBS=5`` on 77142e7 passed all 117 case sets at all
20 starts in 41 minutes beside the flow, every sample bit-exact. The worst start in
chroma is 496 x 16 at 4,378.9 and in luma 64 x 16 at 4,372.9. Luma 192 x 16, the
next width with two samples in a row's last word, takes at most 4,367.8, and luma
512 x 16 at most 4,365.4.

Run 045
-------

Run 045 takes the RTL of 77142e7 through the flow from synthesis, with the flow of
that commit, which holds the clock tree stage's leaf walk of 95dcf0e. Every stage
ran at the slow corner with four threads, and detailed routing with 14 threads
(fc8da37, which changes only that setting). Synthesis took 7 minutes and the stages
from synthesis to the end of the clock tree stage 77 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Instances
     - Cell area (um2)
   * - synthesis
     -
     -
     -
     - 197,840 cells
     -
   * - placement
     - -229.2
     - -71.64
     - -52.5
     - 293,489
     - 68,083
   * - resizer stage
     - -21.3
     - -0.02
     - -52.5
     - 293,460
     - 68,076
   * - clock tree stage
     - -56.6
     - -0.88
     - -36.6
     - 335,107
     - 73,184

The floorplan is sized from the synthesized area at 52% utilization, which gives a
die of 399.546 x 285.120 um and a core of 395.226 x 280.800 um, 1.41 to 1. At
placement 1,234 of 279,576 cells are SLVT (0.4%), and ``scripts/check_floorplan.py``
finds no problem with the 12 macros and 1,295 ports. The four-state reset check
passes on the synthesized netlist.

After the clock tree stage the worst setup path runs from the last hold stage of
the pixel reset synchronizer, ``u_reset_pix.g_hold.hold_stage[29]_reg``, to the
output port ``pix_valid``. Two BUFx24 placement buffers carry it across the block
with 40.7 fF on the second, and the NOR2x2 that gates ``pix_valid`` then sees a
slew of 113.5 ps. The next two paths, from ``u_store.out_column[2]_reg`` to the
store's ``delay_granted`` registers, miss by 23.6 and 23.4 ps.

.. list-table::
   :header-rows: 1

   * - Sinks of ``clk_pix``, SS late
     - Count
     - Arrival (ps)
     - Skew (ps)
   * - registers
     - 53,103
     - 552.3 to 649.2
     - 96.9
   * - macros
     - 12
     - 573.7 to 595.2
     - 21.6
   * - port registers
     - 1,264
     - 561.0 to 606.8
     - 45.8
   * - clock gates
     - 3,451
     - 471.9 to 615.9
     - 144.1

The largest clock pin slew in the estimate is 59.5 ps. ``clk_ring`` reaches its 243
registers at 286.9 to 311.2 ps.

Global route stage
~~~~~~~~~~~~~~~~~~

The first global route had no overflow and read setup -54.3 ps (TNS -4.43 ns) and
hold -70.2 ps (TNS -9.94 ns) with its parasitics. Hold repair branched 792 scan
inputs, held one scan input of ``u_engine.request_records_complement[69]_reg`` at
-1.5 ps from its 460th to its 1,020th iteration, and ended at +9.3 ps against its margin of
10 ps (RSZ-0064). The second round of setup and hold repair followed, and the
incremental route left no overflow. The stage took 66 minutes.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflow
   * - first global route
     - -54.3
     - -4.43
     - -70.2
     - 0
   * - end of the stage
     - -3.8
     - -0.016
     - +9.6
     - 0

The stage ended with 337,082 instances and 73,365 um2 of cells. The worst setup
paths are the bus inputs ``bus_in_data[25]``, ``[206]`` and ``[197]`` into
``u_bus_pipe.east_stage`` (-3.8, -3.3 and -2.5 ps). Each carries two HB4xp67 hold
buffers, since the stage register's clock arrives at 500.9 ps against the 574.7 ps
to which the port budget refers.

Detailed route and final stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing ended with no violation after 17 iterations, from 88,272
violations after the first, in 1 hour 19 minutes at 14 threads at a peak of
31.8 GB (95 minutes for the stage). The wires measure 2,382,905 um, most on M3, M4
and M6, with 3,263,546 vias. The final stage filled the first route with 1,177,497
fillers and wrote a GDS of 474 MB in under two minutes. ``runs/layout.png`` is this
layout's picture, drawn by ``make picture``. The ECO round did not run.

Routed timing, own extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed the routed database in ``func`` with a probe script outside the tree that
extracts it with the platform's rules, as the flow's ECO report step does, and reads
the SPEF at SS, TT and FF in one session. These are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS
     - -51.7
     - -0.7
   * - TT
     - +71.2
     - -0.4
   * - FF
     - +107.3
     - -4.8

Setup fails at 311 endpoints (TNS -4.08 ns) and hold has -41.7 ps of TNS. The worst
setup paths are of two kinds.

- ``u_store.current_queue_head_replica[1][0]_reg`` to
  ``u_sram_delay_2.macro_write_data_complement[124]_reg`` (-51.7 ps). An AOI21x1
  drives 20.5 fF at the end of the path with a slew of 322 ps, and the capture
  clock arrives 81 ps before the launch clock.
- ``u_sram_delay_4``'s read data to ``u_store.u_current_buffers`` (-45.0 ps and
  below). A BUFx24 drives 54.6 fF into a BUFx12f whose stage takes 237.8 ps across
  the block, and the capture clock arrives 111 ps before the macro's clock.

The same report finds 353 pins over the slew limit of 320 ps, the worst at 630.8
ps, many of them on the data inputs of the twelve level-3 hold entries
``u_engine.level3_complement_magnitudes``, and none over the capacitance limit. The
worst hold path, ``u_engine.request_unit_records[53]_reg`` to
``request_records_complement[53]_reg`` at FF, has its clocks 135 ps apart.

Project's own checks
~~~~~~~~~~~~~~~~~~~~

``make scan-shift SCAN_NETLIST=build/uele_dnr/6_final.v`` passed on the final
netlist in 12 minutes. Every chain shifted its pattern to ``scan_out`` with no
error, chain 0 with 241 ``clk_ring`` flops and chains 1 to 31 with 1,711 to 1,715
flops.

Sign-off checks
~~~~~~~~~~~~~~~

We ran parts of the sign-off command on the final database of run 045 in the
checkout of the run, each part with its own output folder: the logic and layout
checks at six jobs, ``lvs`` and ``drc`` at two, and ``slack`` and ``electrical``
at three. The checks ``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` and
``size`` had run on 77142e7 before (see Tests and Run 045).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items
   * - structure
     - pass
     - 6 of 6
   * - equiv
     - pass
     - 6 of 6
   * - grid
     - pass
     - 7 of 7
   * - placement
     - pass
     - 4 of 4
   * - macros
     - pass
     - 15 of 15
   * - crossings
     - pass
     - 9 of 9
   * - lvs
     - pass
     - 7 of 7

A fourth part with ``clocks``, ``power``, ``ir`` and ``rtl`` left the machine with
3 GB of free memory 10 minutes in, and we stopped it before it reported. At the
end of the session ``drc`` had written reports for 208 of its 232 windows, and ``slack``,
``electrical``, ``routing``, ``parasitics``, ``corners``, ``sdc``,
``constrained`` and ``exceptions`` had not reported. We stopped those runs, so
none of these checks has a verdict on this layout, and ``gatesim`` did not run.
The whole sign-off command took about four and a half hours at four jobs on the
layout of 414a197 (run record "Whole sign-off run of the layout of 414a197"), and
the stages of run 045 took 4 hours from synthesis to the GDS, so the two
do not fit together into one session whose build folders start empty.
