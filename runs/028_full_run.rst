Full run of the write data selects
==================================

We ran every stage from synthesis to the GDS on a clean build of commit 98c3ac6,
whose RTL has the write data selects of commit 991c2be and whose synthesis keeps
the register arrays' names (commit 19212f5), and then ran the sign-off command on
the layout in pieces, each with its own output folder. SS corner, four threads,
detailed routing ten. The RTL changes of records "Client choice" and "Register
differences of the RTL check" came after this run and are not in its layout.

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
     - 177,428 cells, 48,378 flops in the chains
   * - Floorplan
     -
     -
     -
     - die 387.234 x 278.640 um, core 382.914 x 274.320 um at 52%
   * - Placement, before the resizer
     - -353.2
     - -108.85
     - -52.2
     - 267,763 instances
   * - Resizer stage
     - -22.9
     - -1.57
     - -52.2
     - 97 endpoints of ``clk_pix`` failing, 64,173 um2
   * - Clock tree stage
     - -92.3
     - -3.68
     - -30.7
     - 305,346 instances, 68,739 um2
   * - First global route, 0 overflow
     - -134.1
     - -14.83
     - -63.0
     -
   * - Global route stage after repair, 0 overflow
     - -168.7
     - -16.30
     - +3.0
     - 308,266 instances, 69,055 um2
   * - Detailed route
     -
     -
     -
     - 0 violations, from 78,149 after the first iteration

The clock tree stage gives ``clk_pix`` registers arrival times of 561.6 to 675.8 ps
at SS (114.1 ps of skew), port registers 580.7 to 663.7 ps, and clock gates 487.9
to 642.1 ps. The largest clock pin slew is 113.0 ps. Its worst setup path is a
16-bit ripple carry in ``u_inverse.u_column``, from ``new_low[1][1]`` to
``u_d_b.$38.plus_field[15]``, with a hold buffer of 98 ps at its start and a
capture clock 70 ps ahead of the launch clock.

Global route stage
------------------

``repair_design`` mended 81 slew and 10 capacitance violations with 165 buffers.
Setup repair worked on 794 endpoints and ended at -119.9 ps in its own view, having
swapped the threshold of 2,202 cells and sized 34 up. Hold repair found 2,957
endpoints. From iteration 910 to about 2,900 its worst slack stayed at -18.1 ps at
``u_store.context_width[0][3]_reg/SI``, whose scan input hangs on the output net of
``u_store.out_column[1]_reg`` beside a functional load, while its total went from
-266 ps to -81 ps. The repair then passed that endpoint and ended at iteration
3,030 with +6.2 ps against the 10 ps margin (RSZ-0064), 58 minutes after the stage
began. The stage then legalized the repaired cells with 289,351 cells held and
routed them without overflow.

Setup after the stage is 34.6 ps worse than after the first route. The worst path
now runs from ``u_profile``'s shadow entry ``profile_level_copy[2].profile_bin_copy[7].shadow_entry[3]``
to ``access_read_data[3]``, the ring's read-back. It passes two hold buffers that
the stage inserted, ``hold133504`` and ``hold112177`` (``HB4xp67``), of 251.6 ps
and 251.3 ps. The first drives 17.2 fF with a slew of 406.8 ps, over the 320 ps
limit. Legalization of the repaired cells may move a cell by up to 1,851 sites and
370 rows, about 100 um, and a weak delay cell moved that far drives a long wire.
The next two paths end at the coarse engine's ``client_chosen[13]`` and
``client_chosen[14]`` at -119.9 and -114.2 ps, which record "Client choice"
shortens.

Detailed route and GDS
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Detailed routing
     - 1 hour 14 minutes from the start of the stage, 1 hour in the router, peak
       28.8 GB
   * - Router violations after the last iteration
     - 0, from 78,149 after the first iteration
   * - Wire length and vias
     - 2,207,839 um and 2,947,417 vias
   * - Final stage (fill, database, DEF, netlist, GDS)
     - 1 minute 37 seconds, 1,118,250 fillers, GDS of 433 MB

``runs/layout.png`` shows the M2 to M7 shapes of this GDS, drawn by
``flow/gds_picture.py``.

Sign-off run
------------

We ran ``signoff run signoff/uele_dnr.toml --only ...`` in a checkout of commit
98c3ac6 with ``build/uele_dnr`` holding the databases of this record, in pieces side
by side, each with an ``--out`` folder of its own. The rtl check did not run on this
layout. Its netlist comes from the synthesis before record "Register differences of
the RTL check", whose run of the check on that synthesis found 130 registers
different.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - size
     - open
     - 177,380 cells against 150,000, buffers and ties aside
   * - equiv, structure
     - pass
     - 6 of 6 items each; 48,382 registers' next states, clocks and resets proved
       equal to the synthesized netlist
   * - crossings
     - pass
     - 9 of 9 items, 87 crossings
   * - gatesim
     - pass
     - 24 of 24 items, every bench run on the synthesized and the final netlist
       from three random starts and from all ones, 34 minutes
   * - placement, grid, macros
     - pass
     - 4, 7 and 15 items
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - drc
     - pass
     - 0 violations; 183,390 markers in rules that stock blocks break too, which
       the command does not judge
   * - lvs
     - pass
     - 7 of 7 items
   * - power
     - pass
     - 187.3 mW on the workload at TT: 101.2 mW internal, 57.3 mW switching,
       0.41 mW leakage, 49.8 mW in the clock network, macros 29.3 mW
   * - ir, bump sources with 16 um pads
     - pass
     - 2.39% (16.7 mV) on VDD at ``clkbuf_4_3_0_clk_pix_root``, 1.76% on VSS,
       against 2.4%
   * - ir, one feed point a bump (``-D feed=_single``)
     - fail, the bound
     - 3.25% (22.8 mV) on VDD at ``clkbuf_4_3_0_clk_pix_root``
   * - routing
     - error
     - 5 of 6 items pass, 0 of 297,210 nets open and no short; the rules item ended
       with tile 17-7's session killed for memory (exit -9) while other pieces and a
       CI run shared the machine

The clocks, sdc, constrained and exceptions checks of the timing piece and a second
run of the routing check alone had not ended when this record was written.

The project's own scan shift simulation passed on the final netlist. Every chain
shifted its pattern to ``scan_out`` with no error, chain 0 with 244 flops and
chains 1 to 31 with 1,552 to 1,555.

Timing
------

The timing piece ran with two jobs. The table gives the worst slack of each mode
and corner from the reports of its sessions. The session of bist at FF had not
ended when this record was written.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - func
     - -172.7
     - +61.2
     - +142.6
     - +4.1
     - -3.3
     - -15.9
   * - bist
     - -172.7
     - +61.2
     -
     - +4.1
     - -3.3
     -
   * - shift
     - +697.8
     - +930.7
     - +1,064.4
     - +4.1
     - -3.3
     - -15.9

The verdict of the slack check is open with 55 of 63 items passing. At SS 895 of
101,888 endpoints miss setup, by 28.6 ns in all. At FF 83 endpoints miss hold, by
0.36 ns in all, and at TT one endpoint, ``u_shrink.coarse_bin_2[1]``, by 3.3 ps.
The electrical check passes 1 of 19 items, with 402 pins over the slew limit and 2
over the capacitance limit at SS. The worst setup path at SS is the one of the global route stage above, through
``hold133504`` and ``hold112177``. The next end at ``u_engine.client_chosen[13]``
and ``[14]`` at -141.7 and -136.9 ps, and at ``u_engine.delay_read[145]`` at
-109.2 ps. The worst hold paths at FF run between registers of
``u_fwd_ref.control_delay`` and from ``u_engine.input_level2_row[0]``.

At SS the slew report lists the SI pin of ``u_engine.delay_read[145]`` at 1.19 ns
and ``hold133034/Y`` at 1.13 ns, the worst of the hold buffers, which also drives
47.3 fF against 23.0 fF. The clock gate clones' SE pins reach 0.53 ns and their ENA
pins come next. On the layout of 48355bc the SE pins reached 3.04 ns, so the design
repair with free test inputs in the global route stage took most of that slew away,
but not all of it.

Cause and next changes
----------------------

Setup at SS and the worst slews come from the hold buffers that the global route
stage inserts and then legalizes with every other cell held. The legalizer may move
a cell by 1,851 sites and 370 rows, and an ``HB4xp67`` moved that far drives a long
wire with a slew four times the limit. The next flow change holds repaired cells
near the place the resizer gave them and runs the design repair again after hold
repair. Setup at TT and FF passes on this layout. The RTL that came after it
shortens the client choice and the lowpass and inverse selects, and places at
-180.8 ps before the resizer against -353.2 ps here (CI run of commit cb615ca).
