First route
===========

We took the netlist of commit c902b02 from the 40 um floorplan of record "Pin channel
width" through global and detailed routing, fill and the GDS, and ran the sign-off
command in full on the result. The stages up to the clock tree are the databases of
that record, made by the flow of commit 38b9dbe with ``pin_channel`` 40, which commit
a51980c takes into the flow. SS corner, four threads, detailed routing ten.

Global route
------------

With the adjustments of commit 9812e77 (M4 0.15 and M6 0.1 instead of 0.25 and 0.3)
the router cleared every overflow after 12 extra iterations, in 20 minutes and
7.4 GB. Usage was 44% on M2, 35% on M3, 33% on M4, 18% on M5, 30% on M6 and 6% on
M7. Setup and hold were outside the stage's repair limits (84 ps and 50 ps), so it
saved the database without repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS and TNS with global-route parasitics
     - -217.6 ps, -78.9 ns
   * - Hold WNS and TNS with global-route parasitics
     - -160.6 ps, -319.4 ns
   * - Instances
     - 269,928
   * - Design area
     - 65,082 um2 (63%)

The worst hold paths end at the write data registers of ``u_sram_delay_4``, whose
clock arrives at 795.7 ps at SS against 584.4 ps at the engine's launching
registers. That wrapper sits beside the region that overflowed before, and its
clock pins arrived at most 708.0 ps after the tree.

Detailed route, fill and GDS
----------------------------

Detailed routing on ten threads took 2 hours 29 minutes and 28.4 GB. After pin
access the router's violations fell over nine iterations from 75,602 to 13,756,
11,001, 523, 16, 3, 2, 2 and 0, and ``reports/6_2_route_summary.txt`` reads
``router_violations 0``. The final stage took 3 minutes 52 seconds and wrote a GDS
of 408 MB. ``runs/layout.png`` showed its M2 to M7 shapes until a later run replaced it, drawn by ``flow/gds_picture.py`` (``make picture``).

Clock gate trial
----------------

Beside it we tried a clock tree whose gated branches have no tree of their own: the
gates were cloned to at most 16 loads within 20 um (2,431 clones), each drove its
registers directly as an ``ICGx4``, the tree builder got only the two root nets, and
the skew trim aimed at the 95th percentile of all registers. It needed 837 trim
buffers instead of 5,270, but setup after the tree fell to -274.4 ps (TNS -75.8 ns)
against -158.3 ps, and hold was -84.4 ps against -95.0 ps. The worst paths now run
from each unit's ``advance`` register to its many gate clones, whose enable nets the
cloning had multiplied. We kept the flow's tree.

Sign-off run
------------

We ran ``signoff run signoff/uele_dnr.toml -j 10`` on the final database in a
checkout of commit 0a0e814, whose RTL is that of c902b02, so that the RTL, the
netlist and the layout agree. Beside it, in the same checkout, ``--only
drc,lvs,routing,placement,macros -j 4`` and ``--only power,ir -j 3`` ran with their
own output folders to use idle cores. None of the three had finished when the
session's time ran out; the checks below had. The run has no ``../shared/lock``
beside it, so ``lock`` reads N/A there; it passes in the project's own checkout.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - design, structure, equiv, grid, placement
     - pass
     - the final netlist is proved equal to the synthesized one
   * - size
     - open
     - 168,646 cells against 150,000
   * - bench, coverage, mutants
     - open, error, error
     - the RTL of c902b02 fails the workload's rate (4,866); the mutants error is
       the one of record "Mutants on the RTL as Yosys reads it"
   * - gatesim
     - fail, 22 of 24
     - every run passes on the synthesized and the final netlist from three random
       starts and from all ones, BIST included, except the workload's rate
   * - antenna
     - N/A
     - the kit has no antenna rules

Timing had finished for seven of the nine mode and corner pairs. In func and bist at
SS setup fails by -221.2 ps (1,586 endpoints, TNS -61.6 ns), first at a clock gate
enable driven by ``u_engine.cd_return_pipe[2]_reg``; setup passes in the other five. Hold fails in all of them, at the write data registers of
``u_sram_delay_4`` first, whose clock arrives late beside the former congestion.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Endpoints failing hold
     - Hold TNS (ns)
   * - func SS
     - -221.2
     - -167.6
     - 10,566
     - -302.7
   * - bist SS
     - -221.2
     - -167.6
     - 10,566
     - -302.7
   * - func FF
     - +136.0
     - -131.0
     - 17,593
     - -340.0
   * - bist FF
     - +136.0
     - -131.0
     - 17,593
     - -340.0
   * - shift SS
     - +770.5
     - -167.6
     - 10,565
     - -302.7
   * - shift TT
     - +978.9
     - -144.4
     - 13,538
     - -305.6
   * - shift FF
     - +1,100.0
     - -131.0
     - 17,592
     - -340.0

DRC had checked 4 of its 219 windows, with 1,418 to 1,897 markers each. Most are
via enclosure rules (``V5.M6.AUX.2``, ``V7.M8.AUX.2``, ``V4.M5.AUX.2``,
``V6.M7.AUX.2``) on via layers V4 to V7, then ``M4.S.5`` and ``M5.S.5``. The power
grid's via stacks use those layers at every strap crossing, and its connections
between M4 and M5, M5 and M6, and M7 and M8 take the default cut arrays. We have
not yet checked which shapes the markers fall on. All six rules are among those that
the command's ASAP7 deck counts as stock markers (``signoff help decks``, section
ASAP7) and does not judge, so these windows show no judged violation; the other
windows and any other rule are not measured.

The project's own scan shift simulation passed on the final netlist
(``6_final.v``) in Icarus: every one of the 32 chains shifted its pattern to
``scan_out`` with no error.

Next
----

- Hold. The tree's skew (116.4 ps at SS after the tree) and the late clock of
  ``u_sram_delay_4`` leave about 17,600 hold misses at FF; hold repair needs the
  tree fixed first, then a repair stage with enough buffers.
- The clock gates' enable paths. A trial at the resizer stage that timed the gates'
  clock pins 120 ps early, where the tree puts them, failed four enable paths by
  up to 81.8 ps, so the resizer can mend them before the tree if the flow models it.
- DRC over all windows, to find any rule beyond the stock ones.
- Setup at TT, LVS and the routing check of this layout were still running. Power
  and IR reported an error, since the workload run of this RTL fails its rate on the
  final netlist (record "Placement of the profile-bins RTL").
