Full run of the mended RTL
==========================

The RTL repairs of record "RTL repairs after the freeze" need a new layout. We took
the mended RTL of faaad8e from synthesis through the clock tree stage with the flow
of that commit, and judged at global route a change to the clock tree stage that
rebuilds the clock gate enables, first on the frozen RTL and then on the mended
one. The change made the global route stage worse on the frozen RTL, and the flow
is back without it (commit dc863e8). All runs are at the slow corner with four
threads.

Enable trees
------------

On the first route of the frozen RTL (run 036) the worst setup paths ended at the
enables of ``u_fwd_ref``'s clock gate clones, -152.5 ps after repair at global
route, behind a wire buffer that drove 48 gate clones across the late pass. The
clock gate clones share their gate's enable net, and the clock net split hangs its
gate copies on whichever enable buffer fed the gate it copied, so one leaf of the
enable tree can reach across the unit.

``build_enable_trees`` in ``flow/repair.tcl`` of commit 47038be ran after the clock
net split.
For each enable it moves every gate onto the enable's root above the plain buffers,
removes the buffers left without loads, groups the gates by location (at most 8 a
group within 25 um, three times wider at each higher level), puts a BUFx4 at each
group's centre and one BUFx8 beside the root's driver, and the stage then runs
``repair_design``. Without the top buffer and that repair the first try read
-484.7 ps after the tree, at an AND3x1 of ``u_engine`` that drove 72 fF at 1.1 ns of
slew through the new wires, and the stage skipped its setup repair.

Runs
----

- Run 037 took the frozen RTL of be9016a with the flow of c3d051f to the clock tree
  stage and gave run 036's figures again (setup -7.5 ps, hold -24.4 ps, 312,286
  instances).
- Run 037 E took run 037's scan database through the clock tree stage and the
  global route stage with the enable trees: 464 buffers in 450 enable nets, setup
  -7.5 ps and hold -24.4 ps after the tree, no overflow, setup -146.3 ps and hold
  -45.7 ps at the first global route (run 036: -107.4 and -37.5). Setup repair at
  global route then stood at -42.3 ps at ``u_engine.bins_request_reg`` in its own
  view, with no enable among the worst paths. After the repair's legalization
  (10,151 cells moved, the largest move 22.2 um) and the incremental route, the
  stage ended at -375.0 ps of setup (TNS -20.09 ns) and +3.0 ps of hold, against
  -152.5 ps (TNS -7.71 ns) in run 036. The worst paths run from
  ``u_sram_delay_4``'s read data through an AO21x2 that drives 72.9 fF of wire
  into a placement BUFx24 (540 ps) to ``u_store.u_current_buffers``. The AO21x2
  stands at (184.7, 36.2) um among the macro row's pins and the BUFx24 at
  (145.4, 68.0) um, 71 um apart, so the net's 72.9 fF points to a detour of the
  incremental route rather than to placement. We have not traced it further, and we
  reverted the change.
- Run 038 A took the mended RTL of faaad8e with its own flow from synthesis to the
  clock tree stage: 190,824 cells in synthesis (190,812 by the sign-off size check),
  a die of 392.688 x 282.960 um with a core of 388.368 x 278.640 um at 52%, setup
  -89.7 ps before the resizer and +0.1 ps after it, and after the tree -7.7 ps of
  setup at ``u_engine.u_horizontal`` and -65.9 ps of hold, 321,000 instances.
- Run 038 B took run 038 A's scan database through the clock tree stage with the
  enable trees of 47038be: 581 buffers in 501 enable nets, setup -7.7 ps and hold
  -65.9 ps after the tree, 321,494 instances, 70,895 um2. Its first global route
  had no overflow, setup -109.3 ps (TNS -6.92 ns) and hold -52.3 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Enable trees
     - After the tree, setup / hold (ps)
     - First global route, setup / hold (ps)
     - After the global route stage, setup / hold (ps)
   * - 036
     - be9016a
     - no
     - -7.5 / -24.4
     - -107.4 / -37.5
     - -152.5 / +6.1
   * - 037 E
     - be9016a
     - yes
     - -7.5 / -24.4
     - -146.3 / -45.7
     - -375.0 / +3.0
   * - 038 A
     - faaad8e
     - no
     - -7.7 / -65.9
     - not run
     - not run
   * - 038 B
     - faaad8e
     - yes
     - -7.7 / -65.9
     - -109.3 / -52.3
     - running

Open
----

- The global route stage of run 038 B was still in setup repair at the end of the
  session, at -51.4 ps in the resizer's own view. Detailed routing, the ECO round,
  the views stage and the sign-off command have not run on the mended RTL, and the
  mended RTL has not run through the global route stage of the flow as committed.
- The enable paths of ``u_fwd_ref`` that set the worst setup path of run 036 are
  still in the committed flow.
- Hold after the tree is -65.9 ps on the mended RTL against -24.4 ps on the frozen
  one; the paths have not been read.
- The first global route of run 037 E reads 39 ps worse than run 036's; its worst
  paths were not written before repair. The long wire after the stage's repair in
  run 037 E is not traced.
