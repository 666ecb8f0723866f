Whole sign-off run of the layout of 414a197
===========================================

We ran ``signoff run signoff/uele_dnr.toml -j 4`` as one command, with its own
``--out`` folder, in a checkout of commit 0a16c5d whose ``build/uele_dnr`` held
the databases of run 031 C (record "Full run with scan input branches"). The RTL
of 0a16c5d is that of 414a197. This is the first run of the whole command on a
routed layout that reached its verdict line.

Verdict
-------

The command ended after about four and a half hours with ``SIGNOFF FAIL``: 25 checks passed,
clocks and record failed, size, slack and electrical are open on the pending list,
and frozen, antenna, rebuilt and levels had nothing to judge. The record check
failed because ``runs/signoff.csv`` did not exist. A run of ``--only
size,design,bench --record`` then wrote its four figures (line cycles 4,386, bus
latency 3, 60,975 bench cycles and 185,164 synthesized cells), and the project
commits that file as the command wrote it.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - lock, design, structure, bench, equiv, placement, coverage, grid
     - pass
     - 2, 14, 6, 16, 6, 4, 3 and 7 items
   * - size
     - open
     - 185,130 cells against 150,000, buffers and ties aside
   * - crossings
     - pass
     - 9 of 9 items
   * - gatesim
     - pass
     - 24 of 24 items, every bench run on the synthesized and the final netlist,
       BIST included
   * - mutants
     - pass
     - 2 of 2 items
   * - drc
     - pass
     - 3 of 3 items, 0 violations; 194,296 markers in rules that stock blocks
       break too, which the command does not judge
   * - lvs
     - pass
     - 7 of 7 items
   * - power
     - pass
     - 190.5 mW on the workload at TT: 103.1 mW internal, 58.7 mW switching,
       0.34 mW leakage, 52.8 mW in the clock network, macros 29.3 mW
   * - rtl
     - pass
     - 7 of 7 items
   * - macros, parasitics, corners
     - pass
     - 15, 3 and 14 items
   * - electrical
     - open
     - 1 of 19 items, below
   * - slack
     - open
     - 52 of 63 items, below
   * - ir, bump sources with 16 um pads
     - pass
     - 2 of 2 items; 13.8 mV (1.98%) worst drop on VDD and 13.3 mV (1.90%) on
       VSS against 2.4%
   * - exceptions, constrained, sdc
     - pass
     - 3, 26 and 33 items
   * - clocks
     - fail
     - 21 of 24 items, below
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - routing
     - pass
     - 6 of 6 items, 0 router violations, 2,286,754 um of wire and 3,098,574
       vias; on the layout of 98c3ac6 its rules item had lost a session to memory

Timing
------

The table gives the worst slack in picoseconds of each mode and corner from the
reports of the slack check.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -138.8
     - +90.2
     - +163.9
     - -3.6
     - -5.2
     - -32.1
   * - bist
     - -138.8
     - +90.2
     - +163.9
     - -3.6
     - -5.2
     - -32.1
   * - shift
     - +771.5
     - +988.1
     - +1,111.1
     - -3.6
     - -5.2
     - -32.1

- Setup at SS misses at 324 of 101,947 endpoints in func, by 7.50 ns in all. The
  worst path runs from ``u_engine.magnitude_record_replica[0]_reg`` to
  ``u_engine.u_z_pack.pack[156]_reg``, as at the global route stage.
- Hold at SS misses at one endpoint, ``bus_out_data[97]_reg/SI`` from
  ``scan_in[6]``, by 3.6 ps.
- Hold at TT misses at 8 endpoints by 22.3 ps in all, the worst from
  ``u_engine.retire_complement[173]_reg`` to
  ``u_sram_delay_1.macro_write_data_complement[173]_reg``.
- Hold at FF misses at 100 endpoints by 0.55 ns in all, the worst from
  ``u_engine.u_vertical.stage_states[2][42]_reg`` to
  ``u_engine.u_vertical.stage_states[3][42]_reg``.

The flow's extraction of record "Full run with scan input branches" gave the same
setup slack at every corner and the same hold slack at FF, but hold of -20.4 ps at
SS and -12.0 ps at TT, where sign-off reads -3.6 ps and -5.2 ps. The flow times
the three corners in one session and sign-off one corner a session. We have not
traced which endpoints make the difference.

Electrical and clocks
---------------------

- Slew at SS is over Liberty's limit at 287 pins, the worst
  ``u_engine.u_vertical.stage_states[0][31]_reg/D`` at 0.604 ns against 0.32 ns.
  At TT 97 pins are over and at FF 103, the worst ``_227041_/A2`` at 0.472 ns and
  0.479 ns.
- Capacitance is over the limit at two hold buffers' outputs at every corner,
  ``hold133448/Y`` with 25.5 fF and ``hold132604/Y`` with 25.0 fF against
  23.04 fF.
- Clock slew at TT is over the specification's 60 ps at 36 of 48,421 clock pins
  in every mode, the worst ``u_engine.u_vertical.stage_states[1][46]_reg/CLK`` at
  142.7 ps.

Registers of ``u_engine.u_vertical`` carry the worst clock slew, the worst data
slew at SS and the worst hold miss at FF. We have not yet looked at the clock tree
and the placement of that unit on this layout.

Single feed bound
-----------------

A second run, ``--only power,ir -D feed=_single -j 2``, takes one feed point a bump
as the bound beside the pad model. Its ir check fails as the bound may, with 2.80%
(19.6 mV) on VDD at ``clkbuf_7_61__f_clk_pix_root_regs``, against 3.25% on the
layout of 98c3ac6.

Scan shift
----------

The project's own scan shift simulation (``make scan-shift`` with the final
netlist of this layout) passed. Every chain shifted its pattern to ``scan_out``
with no error, chain 0 with 240 ``clk_ring`` flops, 30 chains with 1,554 flops and
one with 1,557.
