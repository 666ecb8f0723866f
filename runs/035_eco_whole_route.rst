ECO round with a whole second route
===================================

The ECO round of record "ECO route on changed nets only" could not route: its
detailed route, given the routed database with the wires of the changed nets
destroyed, reported millions of violations from 20% of its first iteration. We
changed the round in two ways and ran it on the routed database of run 031 C.

Change
------

- The round destroys every signal and clock wire after the incremental global
  route and keeps every net's guides, so that the detailed router routes the whole
  block again from the guides, as the route stage does. The round stops if a net
  with more than one pin has no guide.
- Before repair, the round splits every clock net whose slowest sink edge exceeds
  70 ps at the worst loaded corner. A copy of the net's driver, placed at the
  centre of its group, takes the group of sinks farther from the driver; two-means
  clustering of the sink locations forms the groups. On the layout of 414a197 the
  leaf ``clknet_leaf_305_clk_pix_root_regs`` held ten registers of
  ``u_engine.u_vertical`` at x = 146 um and ten at x = 191 um, driven from
  x = 185 um, and its far registers saw 142.7 ps at TT. Our own timing of the
  sign-off command's parasitics found 63 clock pins over 60 ps at TT, on that leaf,
  on ``clknet_leaf_791_clk_pix_root_regs`` (also two clumps, 69.4 ps) and on three
  clock gate clones with 11 to 16 sinks (63.7 to 74.3 ps). At SS the same nets read
  75.7 to 146.8 ps, and 23 nets exceeded 70 ps.
- The final stage reads the round's database, and ``make signoff`` builds the
  round's report.

Round 1
-------

The repair session split 23 clock nets (two leaves and 21 clock gate clones),
repaired 123 nets for slew and one for capacitance with 56 buffers, resized 314
cells for setup and added 180 hold buffers, and moved 5,122 cells in
legalization. Before its second extraction the repair view read setup +4.5 ps at
SS, as in record "ECO route on changed nets only".

The detailed route session, with every wire destroyed, ran as the route stage does:
86,974 violations after the first iteration, 964 after the fourth, and none after
the twelfth, in 1 hour 18 minutes with ten threads at a peak of 29.6 GB. The routed
layout has 2,298,847 um of wire and 3,121,889 vias. The final stage filled it and
streamed the GDS.

.. list-table:: Slack of the round's own extraction, in ps
   :header-rows: 1

   * - Check
     - Before the round
     - After round 1
   * - setup, SS
     - -138.8
     - -168.6
   * - setup, TT
     - +90.2
     - +84.6
   * - setup, FF
     - +163.9
     - +158.0
   * - setup TNS
     - -7,478.6
     - -7,384.0
   * - hold, SS
     - -20.4
     - -3.2
   * - hold, TT
     - -12.0
     - -7.7
   * - hold, FF
     - -32.1
     - -23.1

Setup at SS got worse. The worst path ends in two HB1xp67 cells named ``wire*``,
which the round's ``repair_design`` inserted on long wires (166 ps each, slews of
334 ps and 256 ps), and the second worst in one that drives 32.7 fF with a slew of
636 ps. The round set the resizer's dont-use list only after ``repair_design``, so
the resizer took the smallest buffer it found, and 37 of its 46 new wire buffers
are HB1xp67. The route stage sets the list in the same place, but its layout has
no such cell. Round 2 below tried the list ahead of ``repair_design``.

The scan shift simulation passes on all 32 chains of the round's final netlist
(chain 0 with 240 flops, chains 1 to 31 with 1,554 to 1,557).

Sign-off checks of round 1
--------------------------

We ran ``signoff run signoff/uele_dnr.toml --only
slack,electrical,clocks,placement,equiv,drc,lvs -j 4`` in a checkout of commit
e2efd3c with the round's final database, GDS and netlist and the synthesized
netlist of run 031. We stopped it after slack and electrical had reported, so that
the second round's router and the CI run had the memory, and the clocks check did
not report.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equiv
     - pass, 6 of 6 items
   * - placement
     - pass, 4 of 4 items
   * - lvs
     - pass, 7 of 7 items
   * - drc
     - pass, 3 of 3 items
   * - slack
     - open, 52 of 63 items; setup -168.6 ps at SS in func and bist (405 of 101,968
       endpoints, 6.71 ns in all); hold -3.2 ps at SS (2 endpoints), -7.7 ps at TT
       (8) and -23.1 ps at FF (23) in every mode
   * - electrical
     - open, 1 of 19 items; slew 268 pins at SS (worst 0.737 ns at
       ``u_sram_delay_5.macro_write_data_complement[47]_reg/D``, behind an HB1xp67
       wire buffer), 139 at TT and 134 at FF; capacitance 5 pins at each corner,
       the worst ``wire134614/Y`` at 36.0 fF against 23.04 fF
   * - clocks
     - not reported, stopped

Our own timing of the sign-off command's TT parasitics of this layout, with the
func constraints, finds no clock pin over 60 ps, against 63 before the round; the
largest is 51.8 ps, behind the clock gate clone ``u_fwd_ref.clk_advance_clone127``. This
is a probe, not the clocks check, which must still pass.

Hold at FF improved from -32.1 ps at 100 endpoints to -23.1 ps at 23, and the
registers of ``u_engine.u_vertical`` no longer lead the list; the worst is now
``u_engine.state_select_replica[3]_reg`` to ``u_engine.state_read[96]_reg``. The
round's hold repair stopped at -2.0 ps in its own view at
``u_bus_pipe.east_stage[95]_reg/D`` with 180 buffers.

Round 2
-------

The round with the dont-use list ahead of ``repair_design`` (commit c9c206d) ran
again from the routed database of run 031 C as run 035 B. Its repair session split
the same 23 clock nets, inserted 56 buffers in design repair and 183 hold buffers,
and moved 5,248 cells. Its detailed route ended with no violation after 13
iterations in 1 hour 40 minutes; the router was held stopped for about 16 minutes
of that while the sign-off run above needed the memory. The round's own extraction
then read far worse slack than round 1.

.. list-table:: Slack of the round's own extraction, in ps
   :header-rows: 1

   * - Check
     - Round 1
     - Round 2
   * - setup, SS
     - -168.6
     - -315.8
   * - setup, TT
     - +84.6
     - -92.1
   * - setup, FF
     - +158.0
     - +32.2
   * - hold, SS
     - -3.2
     - -63.5
   * - hold, TT
     - -7.7
     - -69.2
   * - hold, FF
     - -23.1
     - -86.0

At the worst hold endpoint at FF, ``u_engine.state_read[96]_reg``, the launching
register's clock arrives at 300.5 ps and the capturing register's at 570.1 ps, so a
clock branch moved by about 270 ps. We have not traced it. The flow therefore
returns to round 1's order, with the list set after ``repair_design``, and the
HB1xp67 wire buffers stay a known cause of round 1's setup miss.

Open
----

- Setup at SS, hold at every corner, slew and capacitance on the layout of round 1.
- The clock branch that moved by 270 ps in round 2.
- The repair view after legalization reads the moved and reconnected nets without
  parasitics, so its figures (setup +4.5 ps at SS, hold -27.9 ps at FF) do not
  predict the routed ones.
- The clocks check on a layout after the round.
- The clock tree stage still builds the leaves that the round splits; the split
  belongs in that stage once a full run can test it.
