Full run with scan input branches
=================================

We ran the RTL of commit 414a197, which holds the client choice and the lowpass and
inverse selects, from synthesis to the clock tree stage with the flow of that
commit, and from the global route stage on with the flow of commit 2986f1a. That
flow changes the global route stage in three ways and adds an ECO round on the
routed database, whose detailed route failed.

- Every scan input that misses hold on a net with other loads gets an
  ``HB1xp67`` of its own before hold repair.
- ``repair_design`` runs again after hold repair.
- Legalization after repair moves the repaired cells and the logic cells within
  5 um of them, holds flops, macros and clock tree cells, and routes every net of
  a repaired or moved cell again.

SS corner, four threads, detailed routing ten. Build folder outside the
repository, started empty.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Other figures
   * - Synthesis
     -
     -
     -
     - 185,176 cells
   * - Floorplan
     -
     -
     -
     - die 388.584 x 280.800 um, core 384.264 x 276.480 um at 52%
   * - Placement, before the resizer
     - -180.8
     - -27.35
     - -52.4
     - 273,950 instances, 64,747 um2
   * - Resizer stage
     - +0.1
     - 0
     - -52.4
     - 273,943 instances, 64,748 um2
   * - Clock tree stage
     - -4.7
     - -0.02
     - -33.9
     - 312,514 instances, 69,414 um2
   * - First global route, 0 overflow
     - -175.1
     - -4.57
     - -134.8
     -
   * - Global route stage after repair, 0 overflow
     - -119.2
     - -1.46
     - -17.5
     - 316,247 instances, 69,767 um2
   * - Detailed route
     -
     -
     -
     - 0 violations, from 82,673 after the first iteration, in 1 h 5 min, 29.5 GB

The clock tree stage gives ``clk_pix`` registers arrival times of 603.8 to 678.2 ps
at SS (74.4 ps of skew, against 114.1 ps on the layout of 98c3ac6), port registers
604.4 to 636.5 ps, and clock gates 506.0 to 635.3 ps. The largest clock pin slew is
95.8 ps.

Global route stage
------------------

``repair_design`` mended 123 slew and 10 capacitance violations with 254 buffers.
Setup repair then reached +0.1 ps in its own view after 354 failing endpoints. The
stage gave 1,013 scan inputs a delay cell of their own, which took about 15
minutes, since the resizer routes each new net. Hold repair found 2,535 endpoints,
the worst -134.2 ps at ``u_engine.step_states[2][46]_reg/D``. From about iteration
280 to its end near iteration 2,800 its worst slack stayed at -30.7 ps at
``u_engine.step_states[2][60]_reg/SI``, a scan input whose net has no other load,
while its total went from -10.7 ns to under -0.1 ns. It ended with RSZ-0064 after
about 55 minutes.

.. list-table::
   :header-rows: 1

   * - Legalization
     - Repaired cells
     - Logic cells free
     - Cells moved
     - Moved over 10 um
     - Largest move (um)
     - Nets routed again
   * - After design repair
     - 256
     - 73,001
     - 1,583
     - 32
     - 22.8
     - 3,257
   * - After timing repair
     - 4,526
     - 221,530
     - 12,083
     - 27
     - 19.0
     - 24,660

The worst setup path after the stage runs from
``u_engine.magnitude_record_replica[0]`` to ``u_engine.u_z_pack.pack[156]`` at
-119.2 ps. It has 209.5 ps on one branch of the 24-pin net of ``gain81310``, whose
pins lie between y = 75.3 and 88.3 um while its global route reaches y = 147.1 um,
and two hold buffers of 91.1 and 112.3 ps. The next path, into
``u_engine.u_magnitude.part[1][11]`` at -75.4 ps, has its capture clock 95.9 ps
ahead of its launch clock. Hold misses by -17.5 ps at FF between registers of
``u_engine.u_vertical.stage_states``.

Global routes beyond their pins
-------------------------------

We counted, on the databases of both global route stages, the signal nets whose
global route reaches more than a given distance beyond the box of their cells, one
routing tile allowed at each side.

.. list-table::
   :header-rows: 1

   * - Database
     - Nets routed
     - Over 10 um
     - Over 20 um
     - Over 40 um
     - Largest (um)
   * - 98c3ac6, flow of 98c3ac6
     - 285,444
     - 2,125
     - 1,121
     - 86
     - 87.0
   * - 414a197, flow of 2986f1a
     - 292,408
     - 1,987
     - 1,066
     - 136
     - 63.5

The counts are alike, so these detours come from the router's congestion
iterations and incremental routes, not from how far legalization moves a cell. On
the layout of 98c3ac6 the net between the two hold buffers of the worst path of
record "Full run of the write data selects" has its cells 6 um apart and a route
that runs about 45 um south and back, which gives it 17.7 fF. That record put the
cause in the legalizer's reach of up to 100 um. The buffers in fact sit within
7 um of their driver and load, and the long wire is the detour.

Detailed route and ECO round
----------------------------

Detailed routing ended with no violation after 1 h 5 min at a peak of 29.5 GB. The
ECO round's extraction of the routed layout, at the start of the round, reads the
following. On the layout of 98c3ac6 this extraction gave sign-off's figures at
every corner (section "Legalization on the layout of 98c3ac6").

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS
     - -138.8
     - -20.4
   * - TT
     - +90.2
     - -12.0
   * - FF
     - +163.9
     - -32.1

Setup TNS is -7.48 ns, against -28.62 ns by sign-off on the layout of 98c3ac6, and
hold TNS -0.88 ns. The round's ``repair_design`` mended 123 slew violations and one
capacitance violation with 56 buffers. Setup repair reached +5.1 ps in its own view,
where the new nets have no wire yet, by sizing 314 cells. The round branched 52 scan
inputs, and hold repair inserted 178 buffers for 922 endpoints and stopped with RSZ-0064 at
-2.0 ps in its own view. Legalization moved 4,695 cells, 11 of them over 10 um and
none over 14.4 um, and 9,188 nets lost their wires to be routed again.

After repair and before the second route the round read setup +4.5 ps at SS,
+127.5 ps at TT and +192.2 ps at FF with no negative total, and hold -12.8 ps at
SS, -15.3 ps at TT and -27.9 ps at FF (TNS -0.24 ns). This view counts no wire on
the nets that the round added and is not an extraction of the changed layout. The
extraction after the second route decides.

The round's detailed route then failed. Its first iteration reported 2.6 million
violations at 20% and 3.8 million at 30%, against 82,673 after the whole first
iteration of the stage's own detailed route, and the session reached 44.8 GB of
the machine's 47 GB. We stopped it and have not found the cause. Commit 07e8427 takes the round out of the chain to the GDS, which again starts
from the routed database, and keeps it as ``make eco``. The final stage of that
commit then placed the fillers and wrote a GDS of 450 MB from the routed database.
The sign-off command's size check reads 185,130 cells on its netlist, buffers and
ties aside. Its rtl check passed every item on that netlist in 1,000 s and asked
for the pending row of the rtl check to go. It compares with ``scan_en`` and
``test_mode`` at 0, and 56 of its 149,317 compare points rest on 20,000 random
cycles rather than a proof. The rest of the sign-off command has not run on this
layout.

A first route with ``-critical_nets_percentage 10`` on the clock tree database of
this run gave the same overflow and slack to 0.1 ps, so we did not keep it.

Legalization on the layout of 98c3ac6
-------------------------------------

Before the new RTL reached the global route stage, we ran the global route stage of
commit 9899a2a without the scan input branches on the clock tree database of
98c3ac6. Its first legalization moved 1,063 of the repaired and free cells, 32 of
them over 10 um and none over 19.4 um. Setup repair ended at -118.5 ps in its own
view at ``u_engine.client_chosen[13]``, which commit ad3325d shortens. Hold repair
stayed at -18.1 ps at ``u_store.context_width[0][3]_reg/SI`` from iteration 730 to
2,140 as on that layout before. That endpoint's clock comes 143 ps after its scan
neighbour's at FF, and its scan input shares a net with a functional load. We
stopped the run there and added the scan input branches.

The ECO round of that commit, also without the branches and run up to its
incremental global route on the routed database of 98c3ac6, read after extraction
the same slack as sign-off at every corner: setup
-172.7 ps at SS, +61.2 ps at TT and +142.6 ps at FF, and hold +4.1 ps at SS,
-3.3 ps at TT and -15.9 ps at FF. Its repair took setup at SS to -106.7 ps and hold
to +13.5 ps at SS, +6.9 ps at TT and -11.9 ps at FF, with nothing yet counted for
the new nets' wires.
