Routed layout of the lowpass ready RTL
======================================

We routed the netlist of commit 48355bc in detail from the global route database of
record "Lowpass ready path", wrote the GDS and ran the sign-off command on it in
pieces, each with its own output folder. The stages up to global route are those of
that record, made by the flow of commit 5583586. Detailed routing and the final
stage ran from a copy of the flow of commit 33aee55, whose detailed routing step is
unchanged since then. Beside it we tried timing repair with global-route
parasitics. SS corner, four threads, detailed routing ten.

The later fixes of the row count tests (record "Counter wrap") and of the coarse
engine's client order (record "Tall stripe rate") change the netlist, so this
layout is of the RTL before them.

Detailed route, fill and GDS
----------------------------

The first attempt routed in 1 hour 18 minutes to 0 violations, but the session then
stopped with ``invalid command name "delay"`` before it saved the database. The
route script had been edited while the run was using it, and the run read part of
it after the edit. The second attempt ran from a copy of the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Detailed routing, ten threads
     - 1 hour 39 minutes from the start of the stage, peak 28.8 GB
   * - Router violations after the last iteration
     - 0
   * - Final stage (fill, database, DEF, netlist, GDS)
     - 1 minute 21 seconds, GDS of 431 MB

``runs/layout.png`` showed the M2 to M7 shapes of this GDS until record "Full run of
the write data selects" replaced it, drawn by
``flow/gds_picture.py``.

Route repair trial
------------------

The global route database of this layout failed setup by -271.3 ps (TNS -25.3 ns)
and hold by -87.0 ps (TNS -17.9 ns) with its own parasitics. The worst setup paths
start at ``u_sram_delay_3``'s read data. Its bit 245 runs from the macro pin at
(78.9, 37.5) um to four loads near (190, 37.6) um, 114.8 um of half perimeter, but
its guides go south to y = 21 um, east to x = 127 um and north past y = 100 um on
M5 before they reach the loads. The guides of 7,303 nets with more than 20 um of
half perimeter are more than 1.6 times as long as it, measured as the sum of the
guide boxes' long sides, which overstates every net somewhat.

Repair with global-route parasitics had not finished an iteration in 23 minutes in
record "Lowpass ready path". We ran it again in three forms.

.. list-table::
   :header-rows: 1

   * - Form
     - Result
   * - In the global route session, after ``global_route -start_incremental``
     - setup repair from -268.8 to -205.2 ps in 13 minutes; hold repair printed no
       progress for 10 minutes, and we stopped it. It ran without ``-verbose``,
       which prints every tenth iteration, so its speed is not known.
   * - In a session of its own from the saved guides (scratch script)
     - setup from -271.3 to -207.5 ps and TNS -2.2 ns in 13 minutes; hold TNS from
       -18.0 ns to -0.24 ns with 1,000 buffers, then 1,600 more buffers with no
       change at one scan input, -34.0 ps, when we stopped it
   * - ``flow/route_repair.tcl`` (``make route-repair``), a session of its own
     - setup -207.5 ps and TNS -2.2 ns after 1,020 iterations, hold +4.6 ps with
       2,683 buffers (1% budget); the second global route then overflowed 60 times
       after 30 extra iterations and 43 minutes, so the stage stopped without a
       database

We keep the route repair stage as its own target, ``make route-repair``, outside the
chain to detailed routing, until its second global route is clean. Its overflows
are single tracks of horizontal congestion spread over the core.

Sign-off run
------------

We ran ``signoff run signoff/uele_dnr.toml --only ...`` in a checkout of commit
33aee55, whose RTL is that of 48355bc, so that the RTL, the netlist and the layout
agree, with ``build/uele_dnr`` pointing at the databases of this record. The pieces
ran side by side with ``--out`` folders of their own. Three sessions were killed for
memory while the pieces, the route repair and a CI run shared the machine's 47 GB:
the first run of placement, macros, grid and routing, one tile of the routing check
and the ``shift`` SS session of the first timing run. Those pieces ran again.

The crossings check first failed, because the configuration listed no crossing and
it found 87. With the entries of commit f23a1bb it passes. The drc check's only
failing item was the pending row for drc, under which nothing failed any more, and
the row is removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - size
     - open
     - 172,659 cells against 150,000, buffers and ties aside
   * - equiv, structure
     - pass
     - 6 of 6 items each; the final netlist is proved equal to the synthesized one
   * - rtl
     - fail
     - 9,875 of 47,672 registers' next states and 44 of 2,308 macro inputs differ from
       the RTL; 901 registers of the final netlist, all with names such as
       ``_280426_``, and 2,253 of the RTL have no partner; the cause is not yet
       examined
   * - crossings
     - pass
     - 9 of 9 items with the entries of commit f23a1bb
   * - placement, grid, macros
     - pass
     - 4, 7 and 15 items
   * - routing
     - pass
     - 6 of 6 items in a second run; the first lost its session for tile 17 to memory
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - drc
     - pass
     - no violation on 219 of the die's 1,092 windows; 187,846 markers lie in 17
       rules that stock blocks break too, which the command does not judge
   * - lvs
     - pass
     - 7 of 7 items
   * - power
     - pass
     - 189.2 mW on the workload: 102.5 mW internal, 57.9 mW switching, 0.38 mW
       leakage, 51.7 mW in the clock network; macros 29.4 mW, the 28.4 mW of the
       specification's figures and 1.0 mW of switching at their pins
   * - ir, bump sources with 16 um pads
     - pass
     - 2.02% (14.1 mV), against 2.4%
   * - ir, one feed point a bump (``-D feed=_single``)
     - fail, the bound
     - 2.87% (20.1 mV) on VDD at ``clkbuf_7_61__f_clk_pix_root_regs`` (146.07,
       249.75) um

The project's own scan shift simulation passed on the final netlist in Icarus: every
one of the 32 chains shifted its pattern to ``scan_out``, chain 0 with 244 flops. A
copy of the netlist with chain 7 cut failed on chain 7 alone, as it must. The script
now gives the clock gate model to every gate cell of the netlist, since the tree
stage swaps the gates to ``ICGx4``, which the first attempt lacked.

The gate-level bench did not run on this layout.

Timing
------

The first timing run ended in error on every item, since one of its sessions, which
the command names as ``shift`` SS, was killed for memory. A second run with two
jobs gave the same figures as the first run's session reports, in the table below:
slack open (48 of 63 items), corners pass (14 of 14), parasitics pass (3 of 3) and
electrical fail (1 of 19). The clocks, sdc, constrained and exceptions checks of
that run had not ended when this record was written.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup failing, TNS (ns)
     - Hold WNS (ps)
     - Hold failing, TNS (ns)
   * - func SS
     - -380.1
     - 983, -31.0
     - -78.0
     - 242, -5.2
   * - func TT
     - -294.5
     - 23, -4.0
     - -86.8
     - 585, -11.7
   * - func FF
     - -245.8
     - 21, -2.9
     - -92.1
     - 1,265, -24.5
   * - shift SS, TT, FF
     - +733.2, +965.5, +1,097.3
     - 0
     - -78.0, -86.8, -92.1
     - as in func
   * - bist SS, TT, FF
     - as in func
     - as in func
     - as in func
     - as in func

The worst setup paths run from ``u_sram_delay_3``'s read data to
``u_store.u_current_buffers.bank``, as at global route. They fail at FF too, since
the wire is most of the path. The worst hold paths lie between neighbouring
registers of ``u_engine.u_vertical``.

Electrical fails at every mode and corner. At SS 2,515 pins exceed Liberty's slew
limit, the worst the SE pins of ``u_fwd_ref.u_gate.u_cell`` and its clones at 3.04
ns against 0.32 ns, and 31 outputs exceed the capacitance limit, the worst
``_187044_/Y`` at 48.4 fF against 23.0 fF. We have not yet examined the cause.
