Level-3 hold, narrow chroma rate and row end straps
===================================================

This record covers two RTL repairs of the coarse engine, a change to the power
grid, the first full flow run with the second repair round of the global route
stage (run 041), and the layout of the repaired RTL (run 043). Bench runs used
Verilator 5.046 with four jobs, and flow stages ran at the slow corner with four
threads and ten for detailed routing.

Level-3 hold
------------

In chroma a level-3 group completes two records two cycles apart. A record waited
in a hold of one entry, which issues only in a cycle free of level-2 returns to the
magnitude unit. Since the rate repair, level 3 starts before the odd level-2 row's
returns end, so when a link pauses the second record can meet the hold full. The
hold is now a ring of ``RECORDS_3`` entries written in place. The level-3 fetch
already waits until the request records have room for its records, and every record
in the hold counts against that credit, so the hold cannot receive a record while
full. Two assertions check the count.

Six runs in ``make bench-extra`` cover the case, each bit-exact against the model
and with the RTL's assertions on.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - RTL of 358f1ae
     - RTL of 004c6a0
   * - ``chroma_paced_current``
     - three stripes of 224 x 40, ``cur_valid`` in a random half of the cycles
     - hold assertion at 9.73 us
     - pass
   * - ``chroma_paced_alternate``
     - the same stripes, ``cur_valid`` every other cycle at both phases
     - hold assertion at 59.5 us
     - pass
   * - ``chroma_paced_reference``
     - ``ref_valid`` in half the cycles
     - hold assertion at 15.4 us
     - pass
   * - ``chroma_paced_output``
     - ``pix_ready`` in half the cycles
     - hold assertion at 18.9 us
     - pass
   * - ``chroma_paced_widths``
     - 96 x 24, 288 x 24 and 512 x 16 with pauses
     - hold assertion at 18.6 us
     - pass
   * - ``chroma_width_change``
     - 512 x 16 and 128 x 24 twice, full rate on every link
     - hold assertion at 37.3 us
     - pass

With the assertions turned off at run time, each run still fails on the RTL of
358f1ae at the bit-exact comparison. With the hold cut to one entry in a scratch
copy, all six stop at its assertion; with two entries, all six pass. So the runs
guard the fault itself, but no run fills the hold beyond two entries, and its depth
rests on the credit alone. The first form of the repair, a shifting queue of eight
entries (44bbc56), cost 7,400 cells in flat synthesis. The ring (44bd493) takes
4,923 fewer cells in the engine at eight entries, by the flow's synthesis script
run on the engine alone.

Rate at every legal width
-------------------------

``make bench-rate-geometries`` now runs six stripes of every legal width from 64 to
512 at 16 and 32 rows, in luma and in chroma, and four of chroma 512 x 64, 117 case
sets in all, four at a time. It holds each to 4,400 cycles per 4,350 samples,
measured from the first output sample of the second stripe to that of the last and
over every window of three stripes.

In chroma 80 x 16 the coarse engine held its lowpass input for 100 cycles over
stripes 1 to 4, against 4 in luma, at the S row slot test at the start of lowpass
row 4k + 2, because the level-3 row was still running. A level-3 fetch reserves the
places of its records in the request queue about 80 cycles before they leave it,
and fetches reserve one every eight cycles, so eight places cover only 64 cycles.
The queue never held more than five records. ``RECORDS_3`` is now 12.

.. list-table::
   :header-rows: 1

   * - Case set
     - RTL of 358f1ae
     - RTL of 004c6a0
   * - failing sets
     - 9 of 117
     - 3 of 117
   * - chroma 80 x 16
     - 4,459
     - 4,398
   * - chroma 96 x 16
     - 4,435
     - 4,392
   * - chroma 112 x 16
     - 4,423
     - 4,400
   * - chroma 96 x 32
     - 4,435
     - 4,373
   * - chroma 112 x 32
     - 4,423
     - 4,399
   * - chroma 128 x 32
     - 4,408
     - 4,394
   * - luma 112 x 32
     - 4,400
     - 4,398
   * - chroma 64 x 16
     - 4,429
     - 4,429
   * - chroma 64 x 32
     - 4,461
     - 4,461
   * - chroma 80 x 32
     - 4,456
     - 4,463

The figures are the worst window in cycles per 4,350 samples. Three sets still miss
the rate:

- Chroma 64 x 16. At each stripe end the late pass runs its flush rounds for 12
  cycles in chroma against 6 in luma, and a stripe of 1,024 samples allows about 12.
- Chroma 64 x 32. A level-3 row still ends up to 11 cycles late, since it starts
  late and its first fetch waits about 25 cycles for a grant.
- Chroma 80 x 32. Level-3 requests go first at the coarse request register and hold
  back level-2 requests, so the side information comes late and the late pass
  waits.

Several variants were tried on scratch copies and dropped, among them a level-3
priority only while a place is free, no stripe-end flush between stripes of one
mode, and letting level 2 go first unless two or four level-3 records wait. The
last fixed chroma 80 x 32 at a threshold of four but took luma 64 x 32 to 4,433.
The Makefile lists the three sets as misses: they run in CI, and the target fails
if one of them passes or fails for another reason than the rate. We saw it fail
with a passing set listed as a miss and with a failing set not listed.

On the RTL of 004c6a0 ``make bench`` gives 4,375 line cycles (4,368 on faaad8e),
``make bench-rate`` 4,361 and the workload's stripes 4,375, all bit-exact. The
sign-off command's bench and size checks (``signoff run --only bench,size
--record``) on 004c6a0 gave 16 of 16 bench items and 196,638 cells, renewing
``runs/signoff.csv``.

Row end straps
--------------

Run 040's worst drop over the full-rate window, 2.56% (17.9 mV) on VDD at
``clkbuf_leaf_87_clk_pix_root``, lay at the right row end of ``u_sram_delay_1``,
x = 187.2 um. Every node over 2.4% lay within 3 um of that row end, and the drop
fell from 17.9 mV there to 11.8 mV at the first M5 strap 4.4 um away. The periodic
M5 straps inside a macro's halo are cut, so the row ends at nine of the twelve macro
column edges lay 1.9 to 5.3 um from a strap of one rail, and the cells there hung on
the 18 nm M2 rail alone.

The power grid stage now adds an M5 pair 0.3 um beyond the halo wherever the row
ends lie more than 1.5 um from a periodic pair, and where a macro edge cuts a
periodic pair in two. On run 038's floorplan this adds nine pairs, every shape
connects, and ``check_power_grid`` passes. To judge it, we rebuilt the grid on a
copy of run 040's final database with the new script, leaving the signal wires in
place, and ran the IR scripts that run 040's sign-off run had generated, pointed at
that copy. They gave 1.96% (13.7 mV, at x = 205.6, y = 86.7 um) on VDD and 1.54% on
VSS, against 2.56% and 2.48%. No flow wrote that database, so these are estimates;
the sign-off of the next layout gives the figures.

Run 041, second repair round
----------------------------

Run 041 took the clock tree database of run 038 A (RTL of faaad8e) through the
global route stage of 358f1ae, whose only flow change from run 040 is the second
round of setup and hold repair after legalization's reroutes. The stage took 88
minutes. Up to that round it repeated run 040 A exactly.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflow
   * - First global route
     - -90.7
     - -5.60
     - -55.7
     - 0
   * - After the stage, run 040 A
     - -29.6
     - -0.36
     - -18.7
     - 0
   * - After the stage, run 041
     - -2.1
     - -0.005
     - +3.8
     - 0

The second round started from 134 failing endpoints and ended with 322,951
instances and 71,028 um2.

Detailed routing of run 041 ended with no violations after five optimization
iterations and the router's closing passes, in 1 h 26 min at ten threads with a
peak of 29.8 GB. We filled and streamed this first route with
``FINAL_FROM=6_2_route`` (1,161,927 fillers) and ran the sign-off command's slack
and electrical checks on it (``signoff run --only slack,electrical``, 91 minutes)
in the run's checkout of 358f1ae.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 040 B
     - Run 041 B
   * - setup at SS, func and bist
     - -51.9 ps, 429 endpoints, 9.25 ns
     - -56.2 ps, 394 endpoints, 10.07 ns
   * - setup at TT and FF
     - met
     - met
   * - hold at SS, TT, FF
     - -9.1, -2.7, -23.2 ps
     - -7.9, -1.1, -11.2 ps
   * - hold endpoints at SS, TT, FF
     - 1, 2, 29
     - 1, 1, 37
   * - slew pins at SS, TT, FF
     - 210, 84, 88
     - 209, 92, 97
   * - worst slew
     - 0.419 ns
     - 0.434 ns

The second round took the global route estimate from -29.6 to -2.1 ps, but the
routed setup stayed where run 040's was. The worst path runs from
``u_sram_delay_4``'s read data through an AO22 and AO21 pair to ``place33827`` and
``place33826``, two BUFx24 that drive 38 fF each; the second takes 153 ps and the
AO21 it drives 107 ps, wire delay included, so the wires of these two nets hold
most of the miss. We have not compared them with their global route estimate. The ECO round, whose
repair works on the extracted parasitics of the routed block, has not run on this
layout.

Run 043, the RTL of 004c6a0
---------------------------

Run 043 takes the RTL of 004c6a0, with the row end straps, from synthesis with the
committed flow. Flat synthesis gave 196,650 cells by the flow's count. The
resizer stage ended at 0.0 ps setup from -127.0 ps after placement, where the
worst paths ran from ``u_store.out_column[1]`` and from the level-3 hold's read
pointer into the magnitude unit. The clock tree stage ended at -9.4 ps setup and
-31.9 ps hold with 333,304 instances; register skew at SS is 77.8 ps (592.3 to
670.1 ps), the port registers 71.5 ps, and the largest clock pin slew 60.3 ps.

The first global route had no overflow and -185.5 ps setup, worst at
``u_engine.u_horizontal.g_stage[0].g_swap.next_sum_register[9]``, and setup repair
stopped at -119.5 ps with 8 endpoints. Hold repair started from -68.7 ps at 2,163
endpoints and reached -19.3 ps (TNS -21.4 ps) at
``u_engine.u_side_walk.read_signal[6]`` after about 1,400 iterations, then ran past
2,000 iterations with neither figure changing. We stopped the stage there, before
its database was written, so the next run of the stage starts from run 043's clock
tree database. Neither the setup miss in ``u_horizontal`` nor the hold endpoint
that repair cannot move has been traced.
