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
of 408 MB. ``runs/layout.png`` shows its M2 to M7 shapes, drawn by ``flow/gds_picture.py`` (``make picture``).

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
