Client choice
=============

On the global-routed layout of record "Timing repair at global route" the worst
setup path at SS ran from ``u_engine.u_bins_pack.fill[36]_reg`` to
``u_engine.client_chosen[13]_reg`` through 36 cells in 878 ps. It passed the bins
packer's request and then the serial chain of the coarse engine's macro
arbitration, in which each of the 15 clients tests its mask against the macros
taken by the clients before it. We shortened that path in the RTL and timed the
synthesized netlist before and after. SS corner, four threads.

Timing without wires
--------------------

We synthesized with ``make synth`` and timed ``build/uele_dnr/1_synth.v`` in two
ways, both with the SS Liberty of the flow's cells, the run-time macro views and
``constraints/func.sdc``, ideal clocks and no wire load.

- As synthesis wrote it, in ``sta``. Synthesis builds no fan-out trees, so these
  figures are ruled by the unbuffered nets. On the netlist of 98c3ac6 the output of
  ``u_engine.u_z_pack.writing_reg``, which drives the shift selects of the whole
  pack, switches after 1,131 ps.
- After the flow's pre-placement electrical repair, in ``openroad``: the fan-out
  limit of 32 from the placement settings, the trees of the scan enable and test
  mode nets, then ``repair_design -pre_placement`` with no parasitics. We judge
  logic depth by these figures.

With repair, the worst path into ``client_chosen`` on 98c3ac6 started at
``u_engine.u_s_pack.tail_words[1]_reg``, formed the S packer's macro, and passed
the chain to ``client_chosen[13]_reg`` through 35 cells in 1,069.4 ps, a slack of
-261.0 ps. The deep starts were all in the packers (input valid, tail count,
writing flag, input flags), then the 12-bit row compares of the two walk starts and
the parent reader's room sum.

Change
------

The change is in ``uele_engine_l23``, ``uele_engine_pack``, ``uele_engine_walk`` and
``uele_engine_unpack``. No grant moves.

- A client whose mask holds at most one macro takes it exactly when it asks,
  because it is refused only for a macro that is already taken. The macros taken
  before each client are formed from the requests of those nine clients and from
  the choices of the six clients with several macros, so only those six stay in a
  serial chain.
- Each packer registers its request and its macro. They are formed a cycle ahead
  from the next fill count and row state, the input valid, first, last and macro
  of the next cycle, and the grant, which sets the next cycle's write. The engine
  passes the next-cycle flags from the registers in front of each packer's inputs.
- The start tests of the level-2 request walk and the side information walk
  register their row compares from the next cycle's row counts. The counters now
  load their next value from one signal, which the compare shares.
- The walk flags its last unit in a register, and its busy output is its reading
  flag, since the count of remaining units is zero whenever no row is read.
- The parent reader registers its room test for both outcomes of the next cycle's
  take, and the take selects between them.

Assertions in the RTL compare every registered form with the combinational form it
replaces in every cycle out of reset, and the engine compares its choice with the
serial chain, kept in a function that only the assertion calls. Yosys's SAT solver
proved the new choice equal to the serial chain for all requests, all masks of the
six multi-macro clients and all macro numbers of the others; marking the record
read as a single-macro client made the same proof fail. With the grant term left
out of the packer's ahead fill count, the workload run stopped at 7,604 ns on the
assertion that compares the request. These proofs and the faulty copy ran on
scratch files outside the repository.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (98c3ac6)
     - After (ad3325d)
   * - Worst slack into ``client_chosen``, after repair
     - -261.0 ps, 35 cells, ``u_s_pack.tail_words[1]`` to ``client_chosen[13]``
     - +188.6 ps, 20 cells, ``s_request`` to ``client_chosen[13]``
   * - Worst slack into ``client_chosen``, as synthesized
     - -1,362.9 ps, ``u_z_pack.writing`` to ``client_chosen[13]``
     - -224.7 ps, ``job_head`` to ``client_chosen[8]`` through 6 cells
   * - Worst register-to-register slack, after repair
     - -289.1 ps, ``u_fwd_low.column_slot`` to ``u_fwd_low.lockstep_count[2]``
     - -55.1 ps, ``u_fwd_low.column_slot`` to ``u_fwd_low.lane_select[6]``
   * - Cells after synthesis
     - 177,428
     - 182,556
   * - Flops after synthesis
     - 48,382
     - 48,407
   * - Cell area after synthesis
     - 50,704.6 um2
     - 51,096.9 um2

On ad3325d the worst path into the
choice starts at the S packer's registered request and runs through the chain
of the six multi-macro clients to the level-3 fetch. As synthesized, the worst
paths into the choice are set by the unbuffered fan-out of ``job_head``, which
selects the job queue's words, and of the side walk's reading flag.

The 25 added flops are the packers' requests and macros (13), the next-row macros
of three packers, which synthesis no longer folds away (6), the two row tests, the
two last-unit flags and the parent reader's two room tests. Most of the 5,128 added cells do not come from them. With only
the new choice, which adds no flop, synthesis gave 182,414 cells, and paths in
units we had not touched became faster, ``u_fwd_low.column_slot`` to
``u_fwd_low.lockstep_count[2]`` from -289.1 ps to -13.5 ps after repair. ABC maps
the flat design in one pass and recovers area up to its longest path, so the
client choice at about 1,070 ps had let every other path grow to that length. With
the chain shortened, the longest paths, now in ``u_fwd_low`` and ``u_inverse``,
bound the area recovery.

Worst register-to-register paths after repair, 30 endpoints:

.. list-table::
   :header-rows: 1

   * - Start
     - Ends
     - Endpoints
     - Slack (ps)
     - Cells
   * - ``u_fwd_low.column_slot``
     - ``u_fwd_low`` lane selects, lockstep count, slot loaded and busy flags, column lane, slot select copies; ``low_ready``
     - 21
     - -55.1 to -11.4
     - 22 to 24
   * - ``u_inverse.u_column.tail_due[0]``
     - ``u_inverse.u_row`` head select copies
     - 9
     - -14.6 to -13.6
     - 24

The bench check of the sign-off command passes 16 of 16 items with ``line_cycles``
4,386, ``bus_latency_cycles`` 3 and ``bench_cycles`` 60,975, as on 98c3ac6.
``make bench-wrap`` passes with the same log, longest input waits of 83, 85 and 2
cycles over 1,285,773 pixel cycles. ``make bench-rate`` fails as on 98c3ac6, with
the same log, 4,414 cycles per 4,350 samples. ``make lint`` gives the same warnings. The sign-off command's coverage and mutants
checks pass, lines at 99.957% and branches at 99.840%, mutants 27 of 30 over all
modules and 18 of 20 in control logic. One control survivor is in the engine: the
load condition of the request walk's row fields (``if (request_start)``) held at 1.
We did not examine it, nor whether the draw of 98c3ac6 held it.

The layout was not rebuilt, so the placed and routed effect is still open.
