Placement of the profile-bins RTL
=================================

The clean CI run of commit 2044ee3 (record "Mutants on the RTL as Yosys reads it")
synthesized 172,508 cells and placed them on a floorplan of 387.13 x 276.48 um (core
382.81 x 272.16 um, 1.41, at 52%), 3.6 um wider than the die of c902b02. We ran the
resizer stage of that commit on its placed database, SS corner, four threads, in 8
minutes 16 seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - c902b02, 40 um channels
     - 2044ee3
   * - Setup WNS after placement (ps)
     - -332.6
     - -433.1
   * - Setup WNS and TNS after the resizer stage (ps, ns)
     - -35.4, -4.8
     - -22.7, -2.2
   * - Endpoints failing after the resizer stage
     - 284
     - 268
   * - Hold WNS after the resizer stage, ideal clocks (ps)
     - 13.4
     - 13.5

The placed design of the current RTL is within 5% of the period at SS. Its later
stages have not run. The sign-off command's power and drop checks need the workload
run to pass on the final netlist, so they can be measured only on a layout of this
RTL; on the layout of record "First route" both report that error.
