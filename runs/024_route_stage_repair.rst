Timing repair at global route
=============================

We moved timing repair with global-route parasitics into the global route stage,
ran the RTL of commit cf33019 through the flow to global route with it, and read
the sign-off timing of the layout of record "Routed layout of the lowpass ready RTL"
by start and end. Two RTL changes and a synthesis change came out of that reading.
We also found the cause of the rate loss on tall stripes. SS corner, four threads.

Failing paths of the routed layout
----------------------------------

We grouped the 983 endpoints that failed setup at SS in ``func`` on the layout of
48355bc by the units of their start and end, from the sign-off command's timing
table of that run.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
   * - ``u_sram_delay_3`` read data
     - ``u_store.u_current_buffers``
     - 82
     - -380.1
   * - one copy of ``u_store.current_queue_head``
     - write data registers of ``u_sram_delay_0`` to ``u_sram_delay_5``
     - 210
     - -342.9
   * - ``u_engine.write_source``
     - write data registers of ``u_sram_delay_4`` and ``u_sram_delay_5``
     - 25
     - -231.6
   * - ``bus_in_data`` and ``bus_in_tag``
     - ``u_bus_pipe.east_stage``
     - 407
     - -30.9

The copy of the queue head, ``_280433_`` in the netlist, has the same next state
as ``u_store.current_queue_head`` and drives 449 loads, among them the selects of
the 252-bit head multiplexer in front of every delay macro's write data. Its path
to ``u_sram_delay_5`` passed six buffers of its fan-out tree, the multiplexer and
a final net of 45.3 fF with a slew of 576 ps. ``write_source`` selects the word of
each of the macros 3 to 5 across 256 bits.

Commit f61fee0 splits both selects. ``current_queue_head_replica`` keeps one copy
of the queue head for each 63 bits of the store's write word, and
``write_source_replica`` one copy of each macro's source for each 64 bits. The
copies of ``write_source`` are packed into one vector: written as an unpacked array,
synthesis kept 10 of its 24 flops. The bench passes 16 of 16 items with
``line_cycles`` 4,386 and ``bus_latency_cycles`` 3, ``make bench-wrap`` passes, and
synthesis gives 172,453 cells, 178 more than cf33019.

Slew at the clock gates' test enables
-------------------------------------

The electrical check on the layout of 48355bc found 2,515 pins over Liberty's slew
limit at SS, the worst ``u_fwd_ref.u_gate.u_cell/SE`` and its clones at 3.04 ns. The
SE pins follow ``test_mode``. The tree stage splits each clock gate into clones on
the same SE net and buffers those nets with placement parasitics. In the final
netlist ``net47895`` has one BUFx16f driving 216 SE pins of ``u_fwd_ref``'s gate
clones, spread over 312 x 104 um.

The global route stage of run 024 B ran ``repair_design`` with global-route
parasitics and mended 71 slew and 9 capacitance violations with 122 buffers, but
its database still had 1,699 pins over the slew limit at SS, the SE pins at up to
6.1 ns. The func constraints hold ``test_mode`` and ``scan_en`` at 0, and
``repair_design`` leaves constant nets alone. On that database, with the case
analysis of both inputs removed, ``repair_design`` inserted 40 buffers on 16 nets,
and ``report_check_types`` then found no pin over the slew or capacitance limit.
Commit aaea15d frees both inputs while the stage's ``repair_design`` runs. No
layout has been routed with it yet.

Repair in the global route stage
--------------------------------

The route repair stage of record "Routed layout of the lowpass ready RTL" repaired
from the saved guides in a session of its own and then routed the whole design
again, which overflowed. The global route stage now repairs in its own session
after the first route. The resizer routes the nets it changes, and the nets that
legalization moves are routed again between ``global_route -start_incremental``
and ``-end_incremental``.

The run of this section used ``flow/route.tcl`` in this first form, with the
stages up to the clock tree from the flow of commit e7ef60b, on the netlist of
cf33019.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Hold TNS (ns)
   * - Resizer stage, placement parasitics
     - -12.2
     - -0.40
     - -52.5
     -
   * - Clock tree stage, placement parasitics
     - -84.1
     - -6.38
     - -50.7
     - -0.09
   * - First global route, 0 overflow
     - -198.9
     - -20.66
     - -42.5
     - -8.13
   * - After ``repair_design`` and setup repair, the resizer's own view
     - -153.5
     - -0.53
     -
     -
   * - After hold repair, the resizer's own view
     -
     -
     - +6.5
     -
   * - After legalization and both incremental routes, 0 overflow
     - -205.7
     - -68.84
     - -74.1
     - -25.14

``repair_design`` mended 71 slew and 9 capacitance violations with 122 buffers.
Setup repair swapped the threshold of 2,244 cells and sized 47 up. Hold repair
inserted 1,590 buffers. From iteration 1,500 on it added buffers with no change in
its worst slack, 4.3 ps at ``u_fwd_ref.edge_delay[0][1]_reg/SI``, until it ended at
6.5 ps. A trial of the same script on the clock tree database of 48355bc behaved
alike: setup repair ended at -206.4 ps, and hold repair stopped moving at -43.3 ps
at ``u_engine.delay_read[135]_reg/SI`` after about 500 iterations and added 1,400
buffers in the next 1,700 iterations, when we stopped it.

The stage thus ended worse than before repair, by 7 ps of setup and 32 ps of hold.
Timing of the stage's database with placement parasitics gives -105.3 ps and
+5.4 ps. With global-route parasitics the worst setup path,
``u_store.return_chunk[4][2]_reg`` to ``u_store.u_current_buffers.bank[0][352]_reg``,
is launched 222 ps after its capture, and 162 ps of the launch clock lie on the net
from ``clkbuf_7_17__f_clk_pix_root_regs`` to ``clock_trim_buffer_487``, whose
terminals span 50.7 x 27.3 um, against 42.3 x 27.0 um after the tree stage. The
worst hold path's capture clock has 108.6 ps on the input net of
``clkbuf_leaf_199_clk_pix_root`` against 41.9 ps with placement parasitics.

We stopped the detailed route of this database after 8 minutes, since its timing
was far from met, and changed the stage as below.

Repair with the other cells held
--------------------------------

Commit 04b7108 holds every cell that the repair neither added nor resized in place
while legalization runs, so that registers, tree cells and their nets stay where
the first route put them. We ran the stage again from the same clock tree database,
with the flow of that commit, which passes ``-max_iterations 1500`` to hold repair.
Hold repair ran to iteration 2,450 all the same, so the limit had no effect, and
commit 6184c7a takes it out. Nothing else differs between the two.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Hold TNS (ns)
   * - First global route, 0 overflow
     - -198.9
     - -20.66
     - -42.5
     - -8.13
   * - After setup repair, the resizer's own view
     - -152.1
     - -0.46
     -
     -
   * - After hold repair, the resizer's own view
     -
     -
     - +5.7
     - 0
   * - After legalization and both incremental routes, 0 overflow
     - -174.5
     - -11.23
     - +6.1
     - 0

Legalization placed 123 cells after ``repair_design`` and held 287,042, and after
timing repair it held 284,830. Hold repair inserted 241 buffers, against 1,590 in
the first form, and the database has 303,024 instances. Hold at global route is
met with 6.1 ps, where the hold margin asks for 10 ps.

The worst setup path is now logic. ``u_engine.u_bins_pack.fill[36]_reg`` reaches
``u_engine.client_chosen[13]_reg`` through 36 cells, all but one SLVT, in 878 ps, and the
capture clock arrives 121 ps before the launch clock. That is the coarse engine's
client choice, which the client order of commit cf33019 lengthened. Its split is
RTL work for the next change.

Detailed routing of this database started with setup still failing, so that the
chain to the GDS runs with the new stage and the ECO stage has a routed database to
start from.

Detailed route and GDS
----------------------

Detailed routing and the final stage ran from the flow of commit 04b7108, at ten
threads for detailed routing. That flow lacks the free test inputs of commit
aaea15d, so this layout keeps the SE slew of the section above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Detailed routing
     - 1 hour 26 minutes from the start of the stage, 1 hour 12 minutes in the
       router, peak 28.9 GB
   * - Router violations after the last iteration
     - 0, from 79,929 after the first iteration
   * - Wire length and vias
     - 2,184,379 um and 2,900,405 vias
   * - Final stage (fill, database, DEF, netlist, GDS)
     - 1 minute 16 seconds, 1,107,931 fillers, GDS of 427 MB

The sign-off command has not run on this layout. Its RTL is that of cf33019, older
than the write data selects of commit 991c2be and the synthesis of commit 19212f5,
so its rtl check would compare against older RTL and naming.

Register names for the RTL check
--------------------------------

The rtl check of record "Routed layout of the lowpass ready RTL" found 9,875 of
47,672 registers' next states and 44 macro inputs different from the RTL, with 901
registers of the final netlist and 2,253 of the RTL unpaired. The cause lies in
synthesis, not in the age of the layout. Read_slang gives each unpacked register
array to Yosys as a memory, and the memory passes inside ``synth`` change its
registers in two ways.

- ``memory_dff`` merged 85 address registers and 40 output registers into read
  ports, and ``memory_map`` later built them again as flops without names. 44 of
  the 57 unnamed flops of the synthesized netlist have the same next state as a
  named pointer register, ``_280433_`` that of ``u_store.current_queue_head``. The
  check gives such a copy a start state of its own, so every register that reads
  through it differs.
- ``opt_mem_widen`` packed the words of 74 memories into wider words, and the flops
  took the packed word's name, ``stage_tag[0][100]_reg`` where the RTL has
  ``stage_tag[20][20]``.

The ``*_complement`` registers hold the RTL's complement in the netlist too, so
polarity plays no part.

Commit 19212f5 maps every array to flops right after elaboration, with
``memory_collect`` and ``memory_map``, and runs ``synth`` with ``-nordff``. On the
RTL of cf33019 the synthesized netlist then has 12 unnamed flops instead of 57 and
177,691 cells instead of 172,705, 0.85% more area. We linked that netlist with the
flow's scan swap, without a layout, and ran ``signoff run --only rtl`` on it, which
took 38 minutes at 6.8 GB.

.. list-table::
   :header-rows: 1

   * - Item
     - Layout of 48355bc
     - Netlist of the new synthesis, no layout
   * - registers
     - 9,875 of 47,672 differ
     - 130 of 48,977 differ
   * - macros
     - 44 of 2,308 inputs differ
     - pass
   * - unpaired registers, RTL and netlist
     - 2,253 and 901
     - 44 and 2
   * - ports, outputs, clocks, resets
     - pass
     - pass

The remaining differences lie mainly in ``u_shrink.u_lane_*`` (``joint_larger``,
``joint_smaller``, ``absolute_real``), ``u_engine.u_bins_pack.pack``,
``bins_word``, ``bins_address``, ``s_address`` and ``u_ring.input_ready``. The
unpaired RTL registers, among them ``next_address`` bits and the top bits of
``parent_*``, point to further passes that merge or drop registers, and the two
unpaired flops of the netlist are on ``clk_ring``, where the ``fsm`` pass recodes
``u_ring.state``. We have not yet examined them.

Tall stripe rate
----------------

Record "Tall stripe rate" placed the remaining wait of the late pass inside
``uele_fwd_l1``. Monitors in scratch copies of the RTL and bench, outside the
repository, show that the late pass is ready at every block row change and that
the store does not offer column 0 of the next block row for 5 to 38 cycles. Steady
block rows take 1,028 to 1,030 cycles, and block rows after such a wait up to 1,064.

The store waits for one line of the delay macros, reference row 2i + 6, which block
row i + 1 needs. The reference input is ready, but it is behind.

- The reference lag of 16 rows lets reference row 2i + 6 in only after current row
  2i + 21 is accepted. ``uele_stream_in`` enforces it; the store's own lag test
  never binds.
- Current row 2i + 21 goes to the delay slot of row 2i - 3. There are 24 slots, the
  lag plus eight, and block row i reads that slot until it ends, so the write
  queue's word is the only slack.
- The current input is held in each block row, for about 20 cycles in even block
  rows by the coarse engine's z2 slot test (``coefficient_ahead < 5``) and for 6 to
  22 cycles in odd block rows by the store's full write queue. Both holds wait on
  the late pass, so each delays current row 2i + 21, then reference row 2i + 6, then
  the next block row.

.. list-table::
   :header-rows: 1

   * - Change in a scratch copy
     - Stripes 1 to 3 and 2 to 4 (cycles per 4,350 samples)
   * - none (RTL of e7ef60b)
     - 4,414 and 4,412
   * - three chunk banks in the store's buffers (about 1,330 flops)
     - 4,410 and 4,409
   * - the store's lag test forced true
     - 4,414 and 4,412
   * - three write queue entries
     - 4,414 and 4,413
   * - z2 slot test ``< 6``
     - 4,397 and 4,401
   * - three write queue entries and z2 slot test ``< 6``
     - 4,390 and 4,388, bit exact
   * - no reference lag at all, the bench's lag check off
     - 4,383 and 4,391, against the interface's lag rule

The z2 slot test keeps a slot until the side walk has read it, so relaxing it is
sound only with a sixth z2 slot, which needs storage that the plan does not yet
hold. The pair of a third write queue entry (about 290 flops) and a sixth z2 slot is
the candidate, and the rate row stays in ``signoff/pending`` until it is built and
checked against the storage budget.

CI run
------

``.ci/run`` on a clean clone of commit 04b7108 with an empty ``HOME`` passed in
1,831 seconds while the global route stage of run 024 B shared the machine.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - bench
     - 16 of 16 items, ``line_cycles`` 4,386, ``bus_latency_cycles`` 3
   * - bench-wrap
     - pass
   * - coverage
     - 99.96% of lines, 99.84% of branches
   * - mutants
     - 90% of all, 90% in control logic
   * - synthesis
     - 177,428 cells
   * - placement at SS before the resizer stage
     - -353.2 ps
   * - floorplan check
     - core 382.91 x 274.32 um (1.396) at 52%, SLVT 0.5%, and both demonstrations fail
   * - early placement, exceptions, constrained and sdc checks
     - pass
   * - reset check
     - pass, and its demonstration fails
