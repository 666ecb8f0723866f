Detailed route of run 043
=========================

This record takes run 043 F, the RTL of 004c6a0 with the global route stage of
e541527 (no capacity reduction on M6), through detailed routing, and reads the
routed layout with the flow's own extraction. The RTL has since changed (run record
"Narrow chroma rate"), so this layout will not be signed off. It tells us how the
flow routes with M6 at full capacity and how far the routed timing lies from the
global route estimate. Stages ran at the slow corner with four threads, and
detailed routing with ten.

Global route stage
------------------

The stage ended with no overflow after its second repair round.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflow
   * - First global route
     - -114.5
     - -4.39
     - -68.5
     - 0
   * - After the stage
     - -2.2
     - -0.006
     - +7.5
     - 0

It left 335,857 instances and 73,252 um2 of cells, against 337,302 and 73,394 um2
for run 043 B with 0.1 on M6.

Detailed route
--------------

``make route`` ended with no violations after 22 iterations, in 2 hours 4 minutes at
ten threads with a peak of 31.2 GB, while two bench jobs shared the machine. The
count fell from 89,613 after the first iteration to 18,647, 16,167, 1,707 and 728,
then slowly through 200 after the tenth to none. After the fifth iteration nearly
all markers lay on M2 to M4, and none on M6. Run 041, with 0.1 on M6, needed five
iterations and 1 hour 26 minutes. The layout has 2,395,749 um of wire and 3,257,791
vias.

Routed timing
-------------

We extracted the routed database with the platform's rules, as the ECO round's
repair session does, and timed it in func at the three corners with a probe script
outside the tree. These are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS
     - -65.5
     - -27.8
   * - TT
     - +105.4
     - -15.3
   * - FF
     - +157.9
     - -24.0

Setup fails at 221 endpoints with a TNS of -1.66 ns, and hold has a TNS of -1.56 ns
over all corners. Against the global route estimate, setup lost 63 ps and hold 35 ps.

- The worst setup path runs from ``u_store.current_queue_head_replica[3][1]_reg`` to
  ``u_sram_delay_0.macro_write_data_complement[225]_reg``. Its last gate, an
  AOI221x1 in SLVT, drives 23.2 fF of routed wire with a slew of 342 ps, and its
  capture clock arrives 73 ps before the launch clock.
- The second, from ``u_store.return_chunk[4][1]_reg`` to
  ``u_store.u_current_buffers.bank[4][44]_reg``, has its capture clock 143 ps
  before its launch clock (520.9 against 663.6 ps).
- The worst hold paths at FF are scan hops in
  ``u_engine.level3_complement_magnitudes`` through three hold buffers, whose
  capture clock arrives 174 ps after the launch clock (464.8 against 291.1 ps).

So the spread of clock arrival, not the data wires alone, sets both the setup and
the hold miss of this layout.

Threshold swap on the routed layout
-----------------------------------

Cells of the three threshold flavors share their footprint and pin shapes in the
kit's LEF and differ only in implant layers, so a swap of flavor changes no wire.
The same probe ran ``repair_timing -setup -sequence vt_swap -match_cell_footprint``
with a margin of 5 ps on the extracted routed layout, then read the extraction
again so that every net kept its routed parasitics.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS
     - +5.0
     - -27.8
   * - TT
     - +117.8
     - -15.3
   * - FF
     - +157.9
     - -43.0

The resizer swapped 99 cells to a faster flavor (SLVT cells from 4,484 to 4,583),
and no setup endpoint failed afterwards. Hold at FF got worse: the worst path now
runs from ``u_engine.u_magnitude.first_total[0][1]_reg`` to a scan input of
``u_engine.level3_complement_magnitudes[1][65]_reg`` through the hold buffer
``hold114776``, which setup repair had swapped to a BUFx4 in SLVT since the same
buffer also feeds a setup-critical path.

A second probe ran the same swap and then swapped back every swapped cell with an
output pin whose hold slack lay under 8 ps. It swapped back two cells, and the
extraction read again gave setup -11.1 ps at SS at one endpoint (TNS -11.1 ps) and
hold -27.8, -15.3 and -24.0 ps at SS, TT and FF, as before the swap. A swap stage
therefore needs a second setup pass that leaves such cells alone.

Next steps
----------

- An ECO stage on the routed database that swaps flavors for setup, with no
  placement or wire change, and swaps back any cell whose hold slack at FF falls
  below the margin.
- The hold miss after routing needs either more margin in the global route
  stage's hold repair or hold buffers added on the routed database with an
  incremental detailed route. The previous ECO round, which destroys every wire
  and routes the whole block again, moved a clock branch by 270 ps on the layout
  of 414a197 (run record "ECO round with a whole second route").
- The spread of clock arrival at SS (520.9 to 663.6 ps on the paths above) belongs
  to the clock tree stage.
