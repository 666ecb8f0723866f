Lowpass and inverse path timing
===============================

After record "Client choice" the 30 worst register-to-register paths at SS without
wires, after the pre-placement repair, were in two units. On the placed and globally
routed layout of the previous RTL such paths also lose wire delay and up to 120 ps
of clock skew, so we set 150 ps of slack in this measure as the target for both
groups. We timed the synthesized netlists as record "Client choice" describes (SS
Liberty, run-time macro views, ``constraints/func.sdc``, ideal clocks, no wire load,
four threads).

Cause
-----

- Early pass (``u_fwd_low``). The column issue started at ``column_slot``, which
  selects the issuing slot's stripe entry, row and group. The entry then selects the
  stripe's height and width, and the tail test (12-bit add and compare) and the
  last-column test (10-bit add and compare) decide the issue. The issue then moves
  the lane, the slot, the lockstep count and ``low_ready``, and the lane select was
  decoded from the next lane. The worst path had 24 cells.
- Inverse (``u_inverse``). The column pop passed the pass start of ``tail_due``,
  the kind of the old and new slot, the needs of that kind and the issue. The row
  unit then added the pop to its read pointer and decoded the sum into the 24 head
  select copies. The record select had the same pointer decode behind the record
  pop.

Change
------

The change is in ``uele_fwd_l1_low``, ``uele_inv_column`` and ``uele_inv_row``.

- Each of the early pass's two group slots keeps its tail, last row, row end within
  the group and first group of a luma row in registers, so the issue only selects
  them. The tail and last-row flags are formed from the next cycle's stripe height,
  because the height becomes known with the stripe's last sample while a slot of
  its last rows can wait. The other flags follow a load one cycle late, since the
  slot's last line returns two cycles after its read.
- The early pass's lane select is one-hot and moves with each issue.
- Each write queue entry of the early pass holds the output row that reads the
  overwritten line last, instead of the written row, so the write test needs no
  subtraction. The written row adds the difference back after the write.
- The inverse column unit forms its column pop apart from the issue. An old
  stripe's slot is a tail or final slot, which takes no column, and a new stripe's
  slot always takes one, so the pop needs only whether the new slot is a top slot.
- The column head selects of the row unit and the record selects of the column unit
  rotate one-hot with each pop.

Assertions compare each registered flag, the last-column test and the row end with
the combinational form in every cycle in which the issuing slot is loaded, the
column pop with the issue's pop in every cycle, and each one-hot select with its
pointer from the first reset on. No port changes its cycle timing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (5132121)
     - After (9f69977)
   * - Worst slack from ``u_fwd_low.column_slot``
     - -55.1 ps, 24 cells, to ``lane_select[6]``
     - +181.1 ps, 16 cells, to ``low_ready``
   * - Worst slack into the endpoints of the first group
     - -55.1 ps, ``column_slot`` to ``lane_select[6]``
     - +168.5 ps, 18 cells, ``write_head`` to ``slot_busy[1]``
   * - Worst slack into the head select copies
     - -14.6 ps, 24 cells, from ``u_column.tail_due[0]``
     - +285.5 ps, 15 cells, from ``u_column.tail_due[1]``
   * - Worst register-to-register slack
     - -55.1 ps, in ``u_fwd_low``
     - +22.5 ps, 25 cells, ``u_store.out_column[0]`` to ``u_store.target_line[2]``
   * - Worst slack in ``u_fwd_low``
     - -55.1 ps
     - +46.6 ps, 23 cells, ``read_row[1]`` to ``read_group[1]``
   * - Worst slack in ``u_inverse``
     - -14.6 ps
     - +59.8 ps, 24 cells, ``u_column.tail_due[1]`` to ``u_column.read_count[2]``
   * - Worst slack into ``u_column.u_d_b.$38.plus_field[15]``
     - +200.7 ps, 15 cells
     - +190.4 ps, 17 cells
   * - Worst slack into ``access_read_data``
     - +216.2 ps, 16 cells
     - +242.4 ps, 15 cells
   * - Cells after synthesis
     - 182,556
     - 184,503
   * - Flops after synthesis
     - 48,407
     - 48,423
   * - Cell area after synthesis
     - 51,096.9 um2
     - 51,274.7 um2

The first group's endpoints are the lane selects, lockstep count, column lane, slot
loaded and busy flags, slot select copies and ``column_slot`` of ``u_fwd_low``, and
``low_ready``. Both groups now pass the target of 150 ps. The 16 added flops are the
slot flags (14) and one bit of each write queue entry, which synthesis had merged
with the entry's line number while it held the written row. ``u_fwd_low`` grew by
549 cells and ``u_inverse`` by 18. As record "Client choice" found, ABC recovers area
on every path up to the longest one, so paths in other units grew to take the place
of the old ones. Of the 30 worst paths, 19 now run in ``u_store`` from
``out_column[0]`` to the target registers of the late pass context (+22.5 to
+31.8 ps), and 11 from the top's ``lowpass_row[1]`` to ``u_engine.stripe_rows``
(+36.2 to +37.3 ps). The reader's row move in ``u_fwd_low`` and the read and
descriptor counts in ``u_inverse`` are the worst left in the two units.

Checks
------

- The bench check of the sign-off command passes 16 of 16 items with
  ``line_cycles`` 4,386, ``bus_latency_cycles`` 3 and ``bench_cycles`` 60,975. Every
  run's log matches that of the RTL of 5132121.
- ``make bench-wrap`` passes with the same log as 5132121, 1,285,773 pixel cycles.
- ``make bench-rate`` fails as on 5132121, with the same log, 4,414 cycles per 4,350
  samples.
- ``make lint`` gives the same 117 warnings.
- The sign-off command's coverage and mutants checks pass, lines at 99.957% and
  branches at 99.843%, mutants 27 of 30 over all modules and 18 of 20 in control
  logic, with the same five survivors as on 5132121.
- On scratch copies outside the repository, the bench check failed on the new
  assertions when the column pop ignored the old stripe's slot (9 of 12 runs, the
  workload run at 21,449 ns) and when a slot's end lane was one too high (all 12
  runs, the workload run at 7,088 ns). A copy whose tail flag used the present
  stripe height instead of the next passed 16 of 16 with the same figures. In the
  bench the issuing slot never sits at a tail row in the cycle after the height
  becomes known, because the last column of row H - 3 waits for the last sample of
  row H - 1, which sets the height. We kept the flag one cycle ahead, which needs
  no such argument, and did not prove that the bench's case is the only one.

Open
----

The layout was not rebuilt, so the placed and routed effect is open. The two paths
of the clock tree and global route stages of that layout were not changed.

- The neighbour sum of ``u_inverse.u_column.u_d_b`` (from ``new_low[1]`` to
  ``$38.plus_field[15]``) is one addition in the RTL, which synthesis maps to a
  Kogge-Stone adder. In the netlist of 9f69977 its carry still runs through seven
  AO21 and two OA21 cells in series, because ABC recovers area on a path with slack
  in its own view without wires. A shorter form would have to hold against that
  recovery.
- The read-back of the grain profile selects one shadow entry of 96 in the cycle
  after the access starts. The crossing takes the read data into its acknowledge in
  the next cycle, so a registered stage in the select would move the acknowledge
  toggle one pixel cycle later. The interface gives no response time for ring
  accesses, but a toggle that crosses near a ``clk_ring`` edge would then move its
  response on ``ring_out`` by a ring cycle, so we left the select as it is.
