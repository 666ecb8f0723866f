Placement of the reduced RTL
============================

We took commit d95446d through synthesis, floorplan, power grid and placement with
electrical repair in a run of ``.ci/run`` on a clean clone with an empty ``HOME``,
which passed in 53 minutes 39 seconds, and then ran the resizer stage
(``make resize``) on the same build. SS corner, ideal clocks, four threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (flat synthesis)
     - 162,531
   * - Die
     - 380.75 x 272.16 um
   * - Core
     - 376.43 x 267.84 um (1.41), 52% utilization at the floorplan
   * - Instances after the resizer stage
     - 191,962
   * - Design area after the resizer stage
     - 55,594 um2 (55%)

.. list-table::
   :header-rows: 1

   * - Group
     - Placement, WNS (ps)
     - Resizer stage, WNS (ps)
     - Failing after the resizer
   * - register to register (``clk_pix``)
     - -1,662.1
     - -934.6
     - 11,755
   * - inputs
     - -241.9
     - -200.3
     - 36
   * - macro inputs
     - -288.8
     - -288.7
     - 11
   * - macro outputs
     - 14.5
     - 14.5
     - 0
   * - outputs
     - 214.9
     - 214.9
     - 0

Setup TNS is -6,505 ns after placement and -4,888 ns after the resizer stage. Hold
WNS is 13.4 ps with ideal clocks. The early checks of the sign-off command
(placement, exceptions, constrained, sdc) pass on the placed database.

Worst paths
-----------

- Register to register. The coarse engine's ``fetch_p_macro`` and
  ``fetch_q_macro`` registers select which of ``u_sram_delay_0`` to
  ``u_sram_delay_2`` feeds the 256-bit lattice state register. Each select flop
  reaches the state register through several levels of decode, each followed by a
  tree of 32-load BUFx2 buffers, and the trees take most of the path. The select
  needs copies, one per group of about 32 bits, kept apart in synthesis.
- Inputs. ``ref_valid`` reaches the reference input's row counters and
  ``ref_ready`` through about nine cells after the 340 ps input budget, and
  ``pix_ready`` reaches the pixel output's early stop the same way. Both inputs need
  a register before any decision.
- Macro inputs. One request register of ``u_sram_window_cur`` drives the 32 unused
  write data bits 96 to 127 of the macro, because the early pass writes words of
  eight samples. Those bits should be tied in the wrapper's instance.
- Macro outputs to the store's prefetch banks pass with 14.5 ps.

Compared with run r3 of record "Bounded placement repair" (RTL of commit 9394382,
255,876 instances), the resizer stage ends 183 ps better and with 64,000 fewer
instances. The picture ``runs/layout.png`` showed this run's placed database until a later run replaced it.
