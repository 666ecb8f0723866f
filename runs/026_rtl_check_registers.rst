Register differences of the RTL check
=====================================

Record "Timing repair at global route" left 130 registers whose next states
differ from the RTL on a netlist of the synthesis of commit 19212f5, with 44
registers of the RTL and 2 of the netlist without a partner. We found two causes in
synthesis, removed them with a change to the synthesis script and to the coarse
engine's RTL, and ran the rtl check again.

Both checks compared the netlist of the floorplan stage, which holds the flow's
scan flops, through a copy of the sign-off configuration whose ``odb`` entry named
the floorplan database. The check took 40 minutes on the base netlist and 16
minutes on the new one, which used 7.3 GB at its largest reading, while a routing
run shared the machine.

Unpaired registers
------------------

The check's notes say that every difference comes through the unpaired registers.
The 46 unpaired registers of the base netlist fall into four groups.

.. list-table::
   :header-rows: 1

   * - Unpaired registers
     - Cause
     - Registers that differ through them
   * - ``_290638_`` and ``_290639_`` of the netlist, on ``clk_ring``
     - ``fsm`` recodes ``u_ring.state`` into four one-hot flops
     - ``u_ring.input_ready``
   * - ``u_engine.coarse_magnitude_complement[17]``,
       ``coarse_parent_complement[17]``, ``coarse_tag_complement[3]``,
       ``side_signal_complement[19:14]``, the top two bits of each parent in
       ``side_parent_complement`` and ``hold_tag[11]``, 22 bits
     - every write sets the bit to one
     - ``u_shrink.u_lane_*`` ``absolute_real``, ``absolute_imag``,
       ``real_pipe[0]``, ``imag_pipe[0]``, ``parent_0``, ``u_shrink.block_bin``,
       ``u_engine.u_magnitude.held_tag[11]``
   * - ``u_shrink.u_lane_*.parent_0[17]`` to ``parent_2[17]``, 6 bits
     - they follow the parent's top bit, which is constant after the first write
     - ``joint_larger`` and ``joint_smaller`` of both lanes
   * - ``u_engine.u_s_pack.next_address[6]``,
       ``u_engine.u_bins_pack.next_address[6:5]``
     - every row address of the S rows has bit 6 set, and every first address of
       the bins rows bits 6 and 5
     - ``u_engine.s_address[6]``, ``bins_address[6:5]``
   * - ``real_sum[2:0]`` and ``imag_sum[2:0]`` of both lanes,
       ``u_stream_ref.width_known``, 13 bits
     - no output depends on them
     - none

Yosys' ``opt_dff`` replaces a flop whose data input is constant by that constant,
since the flop's start value is undefined, and it does so for a flop with an enable
too. The RTL's register keeps its start value until its first write, so the check
pairs it with nothing, and every register that reads it differs. Only the bits
written as one were reported. ``hold_tag[3]``, which every write clears, is gone
from the netlist too, but the check did not list it.

``fsm`` recodes ``u_ring.state``, ``u_fwd_low.emit_pattern`` and the lanes'
``zeros_5`` into one-hot codes. A synthesis of ``uele_ring_node`` alone shows
``state`` as four flops, and as its two flops with ``-nofsm``. The check paired the
recoded ``zeros_5`` by their next states, but not ``u_ring.state``.

The low three bits of each lane's ``real_carry`` and ``imag_carry`` are always
zero, so the low three sum bits never carry into bit 10, the lowest bit of the
result, and synthesis removes them. In the reference stream no output depends on
``width_known``: a synthesis of ``uele_stream_in`` alone removes it with
``REFERENCE = 1`` and keeps it with ``REFERENCE = 0``. These 13 registers remain
unpaired, and nothing differs through them.

Changes
-------

- The synthesis script runs ``synth`` with ``-nofsm``, so that every state
  register keeps its RTL code and its name.
- The coarse engine's output registers hold only the bits that vary. The bits
  that every write sets are formed as constants beside the register, and
  ``hold_tag`` no longer holds its level-3 flag.
- ``uele_engine_pack`` resets ``next_address`` with the other row registers. The
  reset value is never read, but the bits that all of a caller's row addresses
  share are no longer constant, so synthesis keeps their flops.

The lanes' ``parent_*[17]`` become constant in the RTL too once the engine forms
those bits as constants, and the check then folds them as it does the synthesis.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Synthesis of 98c3ac6
     - ``-nofsm`` alone
     - Both changes
   * - cells
     - 177,428
     - 177,519
     - 177,514
   * - area (um2)
     - 50,704.6
     - 50,689.1
     - 50,703.3
   * - registers whose next states differ
     - 130 of 48,999
     - not run
     - 0 of 48,992, 52 of them on 64 random runs
   * - unpaired registers, RTL and netlist
     - 44 and 2
     - not run
     - 13 and 0
   * - ports, outputs, clocks, resets, macros
     - pass
     - not run
     - pass
   * - bench
     - 16 of 16 items, ``line_cycles`` 4,386
     -
     - 16 of 16 items, ``line_cycles`` 4,386
   * - ``make lint``
     - 117 warnings
     -
     - the same 117 warnings

The 52 registers that rest on random runs are bits of ``u_engine.bins_padded`` and
``u_engine.u_bins_pack.pack``, and of ``u_inverse.u_column.descriptor`` and
``pass_width``. The routed layout of record "Routed layout of the lowpass ready
RTL" is of older RTL and synthesis, so the rtl check on the final layout differs
until the flow runs again.
