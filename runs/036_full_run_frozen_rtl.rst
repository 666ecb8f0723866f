Full run of the frozen RTL with clock net split
===============================================

We ran the RTL of commit be9016a, which holds the changes of record "Tall stripe
slot release" and which we freeze, from synthesis to the GDS with the flow of
commit 427982a. That flow changes two stages against the flow of record "Full
run with scan input branches".

- The clock tree stage splits clock nets once the tree is built, before the skew
  trim, in two passes. A net is split when the slew estimate at SS of one of its
  clock pins exceeds 60 ps, or when its registers part in two groups more than
  30 um apart. A copy of the net's driver takes the group farther from the
  driver, as in the ECO round of record "ECO round with a whole second route".
- Design repair at global route keeps 40% of Liberty's slew limit and 20% of its
  capacitance limit as margin.

SS corner, four threads, detailed routing ten. Build folder outside the
repository, started empty.

Calibration of the split
------------------------

On the clock tree database of the RTL of 414a197 we compared the slew estimate of
the clock tree stage with the extraction of the routed layout. The clock gate
clones that the ECO round split read 70 to 112 ps at SS in the estimate, and 36
clock nets exceeded 60 ps. The two leaves that sign-off found at 142.7 ps and
69.4 ps at TT read only 50.4 and 48.0 ps in the estimate, since their wires
were longer once routed. Their registers form two groups 44.3 and 38.1 um apart,
and 15 register leaves of that tree have such a gap over 30 um. One pass of the
split on that database split 51 nets (36 by slew, 15 by gap) and left three over
60 ps in the estimate.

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
     - 184,549 cells
   * - Floorplan
     -
     -
     -
     - die 388.368 x 280.800 um, core 384.048 x 276.480 um at 52%
   * - Placement, before the resizer
     - -153.9
     - -64.10
     - -52.4
     - 273,704 instances, 64,787 um2
   * - Resizer stage
     - -54.3
     - -0.21
     - -52.4
     - 273,673 instances, 64,784 um2
   * - Clock tree stage
     - -7.5
     - -0.08
     - -24.4
     - 312,286 instances, 69,457 um2

After the resizer stage 11 endpoints fail. The five worst are clock gate enables
driven by ``column_valid_reg``, at up to -54.3 ps with ideal clocks. The clock tree
stage clones the gates and builds their enable trees, and it ends at -7.5 ps. The
placement target of -42 ps after the resizer, which the RTL of 414a197 met with
+0.1 ps, is missed here by 12.3 ps.

Clock tree
----------

The split took 56 nets in its first pass (41 by slew, 15 by gap) and 9 in its
second. The stage's clock report at SS gives the following.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of 414a197, no split
     - This run
   * - ``clk_pix`` register arrival, SS (ps)
     - 603.8 to 678.2
     - 611.1 to 689.9
   * - Register skew, SS (ps)
     - 74.4
     - 78.8
   * - Port registers, SS (ps)
     - 604.4 to 636.5
     - 618.7 to 683.0
   * - Largest clock pin slew, SS estimate (ps)
     - 95.8
     - 59.7

Design repair margin at global route
------------------------------------

The first global route stage of this run, with the flow of commit 427982a, gave
``repair_design`` 40% of the slew limit and 20% of the capacitance limit as
margin, since the routed layout of 414a197 had 287 pins over the slew limit at SS
in sign-off, most behind hold and placement buffers whose extracted nets were
longer than their global routes. The global route had no overflow. The repair
found 687 slew and 55 capacitance violations and inserted 1,439 buffers in 669
nets, and legalization moved 5,769 cells, 171 of them over 10 um. Setup repair
then started from -284.8 ps at SS at a register of
``u_store.u_current_buffers``, against -108.2 ps at the same point on the layout
of 414a197. It was still at -159.7 ps over its last 30 iterations and stopped at
its 300th with an assertion in ``dbDatabase::commitEco``. We reverted the margin
(commit f10903a) and ran the stage again from the same clock tree database.

Clocks check on the ECO round's layout
--------------------------------------

We ran ``signoff run --only clocks`` on the layout of round 1 of record "ECO round
with a whole second route" (RTL of 414a197, flow of e2efd3c), with its own output
folder, beside this run. It took 3 hours 10 minutes and passed 24 of its 25
items. The one failure is the pending row ``uele_dnr:clocks``, under which
nothing failed any longer, so we removed the row.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Measured
   * - Clock slew at TT, every mode
     - 60 ps
     - 51.1 ps at ``u_store.current_rotate_replica[0]_reg/CLK``, 0 of 48,421
       pins over
   * - Port register skew, ``clk_pix``, SS, func and bist
     - 42.1 ps
     - 35.7 ps
   * - Port register skew, ``clk_ring``, SS
     - 500 ps
     - 12.5 ps
   * - Mean ``clk_pix`` arrival, SS, TT, FF
     -
     - 576.5, 422.4 and 335.2 ps

Our own timing of the sign-off parasitics of that layout had found 51.8 ps at TT
(record "ECO round with a whole second route"), and our own extraction of it in this
session gave the sign-off command's setup and hold figures at every corner to the
tenth of a picosecond.

Global route stage
------------------

The stage ran again without the margin (flow of commit f10903a) from the same clock
tree database. The first global route had no overflow.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - RTL of 414a197
   * - First global route
     - -107.4
     - -8.67
     - -37.5
     - -175.1 / -134.8
   * - Setup repair, start and end, own view
     - -112.7 to +0.1
     -
     -
     - -108.2 to +0.1
   * - After the stage, 0 overflow
     - -152.5
     - -7.71
     - +6.1
     - -119.2 / -17.5

Design repair inserted 223 buffers in 111 nets, and legalization after it moved
1,597 cells. The stage branched 967 scan inputs, and hold repair reached +4.4 ps
with no negative total after about 1,070 iterations and then worked on the margin
of 10 ps until it stopped with RSZ-0064. Legalization after timing repair moved
9,074 cells, 20 of them over 10 um and none over 22.2 um, and routed 19,548 nets
again. The stage took about 80 minutes.

The worst setup paths after the stage end at the enables of the clock gate clones
of ``u_fwd_ref``, from ``u_fwd_ref.advance_reg`` through the enable tree, whose
last buffer ``wire103099`` drives 48 gates and arrives 347.8 ps after the buffer
before it, over the long wire between them. The clock net split added twelve
copies of these gates to that enable net. The ECO
round on the routed database, which repairs setup with extracted parasitics, did
not run in this session.

Detailed route
--------------

Detailed routing ended with no violation after 13 iterations, in 1 hour 15 minutes of routing (1 hour 26 minutes for the stage) at ten threads, at a
peak of 29.7 GB, from 86,742 violations after the first iteration. We then
extracted the routed database with the platform's rules in our own session, as
the ECO round does, and timed it at SS, TT and FF with the func constraints. On
the ECO round's layout this session's same script gave the sign-off command's
setup and hold figures at every corner. The sign-off command's slack, electrical
and clocks checks have not run on this layout.

.. list-table:: Slack of our own extraction of the routed layout, in ps
   :header-rows: 1

   * - Check
     - This run
     - RTL of 414a197, before the ECO round
   * - setup, SS
     - -173.0
     - -138.8
   * - setup, TT
     - +10.2
     - +90.2
   * - setup, FF
     - +121.2
     - +163.9
   * - hold, SS
     - -9.2
     - -20.4
   * - hold, TT
     - -11.7
     - -12.0
   * - hold, FF
     - -17.7
     - -32.1

Setup TNS is -22.03 ns and hold TNS -0.85 ns. The worst setup paths end at the
enables of the clock gate clones of ``u_fwd_ref``, as after the global route stage,
and the worst hold at FF at a register of ``u_engine.u_horizontal``. With the same
parasitics 323 pins exceed Liberty's slew limit at some corner, the worst
``u_fwd_ref.u_gate.u_cell_clone48/ENA`` at 701 ps, on the same enable tree.

In a session with only the TT Liberty loaded, no clock pin of the 51,334 exceeds
60 ps, the largest 48.0 ps at ``u_engine.m2_word[112]_reg/CLK``. The clock net split
of the clock tree stage thus keeps the clock slew within the specification's limit
on the first route, where the layout of 414a197 had 142.7 ps before its ECO round.
The slower setup at SS against that layout comes from the enable tree of the gate
clones, to which the split added copies.

The final stage filled and streamed this route (``FINAL_FROM=6_2_route``), which
we ran by hand in the build folder.

The scan shift simulation (``scripts/scan_shift.py`` at SS) passes on the final
netlist of this layout: every one of the 32 chains, chain 0 with 240 ``clk_ring``
flops and chains 1 to 31 with up to 1,557, returns its pattern at ``scan_out``.
