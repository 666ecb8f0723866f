Uele-DNR interface
==================

This note specifies what is seen at the ports and registers of ``uele_dnr``. It is
written to be verified from. The function computed on the samples is specified in
the plan (``doc/plan.rst``), section Function.

Ports
-----

All ports are scalars or packed vectors. Inputs on ``clk_pix`` are sampled on its
rising edge, ring ports on the rising edge of ``clk_ring``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``clk_pix``
     - in
     - 1
     -
     - south
     - pixel clock, 1.188 GHz
   * - ``clk_ring``
     - in
     - 1
     -
     - south
     - register ring clock, 100 MHz, asynchronous to ``clk_pix``
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - west
     - pixel domain reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - west
     - ring domain reset, active low
   * - ``cur_data``
     - in
     - 12
     - pix
     - west
     - current frame sample
   * - ``cur_valid``
     - in
     - 1
     - pix
     - west
     - current sample offered
   * - ``cur_sos``
     - in
     - 1
     - pix
     - west
     - first sample of a stripe
   * - ``cur_eol``
     - in
     - 1
     - pix
     - west
     - last sample of a row
   * - ``cur_eos``
     - in
     - 1
     - pix
     - west
     - last sample of a stripe
   * - ``cur_stripe``
     - in
     - 4
     - pix
     - west
     - stripe number, read with ``cur_sos``
   * - ``cur_ready``
     - out
     - 1
     - pix
     - west
     - current sample accepted
   * - ``ref_data``, ``ref_valid``, ``ref_sos``, ``ref_eol``, ``ref_eos``, ``ref_stripe``, ``ref_ready``
     - as ``cur_*``
     -
     - pix
     - west
     - reference stream (motion-aligned previous output)
   * - ``pix_data``
     - out
     - 12
     - pix
     - east
     - output sample
   * - ``pix_valid``
     - out
     - 1
     - pix
     - east
     - output sample offered
   * - ``pix_sos``, ``pix_eol``, ``pix_eos``
     - out
     - 1
     - pix
     - east
     - framing of the output stripe
   * - ``pix_ready``
     - in
     - 1
     - pix
     - east
     - output sample taken
   * - ``bus_in_data``
     - in
     - 512
     - pix
     - east
     - read-return bus data
   * - ``bus_in_valid``
     - in
     - 1
     - pix
     - east
     - read-return bus valid
   * - ``bus_in_tag``
     - in
     - 15
     - pix
     - east
     - read-return bus tag
   * - ``bus_out_data``, ``bus_out_valid``, ``bus_out_tag``
     - out
     - 512, 1, 15
     - pix
     - west
     - the bus, three cycles later
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - west
     - ring word offered by the upstream node
   * - ``ring_in_data``
     - in
     - 50
     - ring
     - west
     - ring word
   * - ``ring_in_ready``
     - out
     - 1
     - ring
     - west
     - ring word accepted
   * - ``ring_node_id``
     - in
     - 4
     - static
     - west
     - this node's number, strapped at the chip level
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 50
     - ring
     - east
     - ring word to the downstream node
   * - ``ring_out_ready``
     - in
     - 1
     - ring
     - east
     - downstream node accepts
   * - ``scan_in``
     - in
     - 32
     - pix, ring
     - west
     - scan chain inputs (chain 0 on ``clk_ring``)
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - test mode, holds clock gates open
   * - ``scan_out``
     - out
     - 32
     - pix, ring
     - east
     - scan chain outputs

Stream links
------------

The current, reference and pixel links are valid/ready links. A transfer happens in
every cycle in which both valid and ready are high. A source must not withdraw a
sample once offered, and must keep the data and framing bits stable until the
transfer. ``cur_ready``, ``ref_ready`` and ``pix_valid`` each come from a flop
through one AND gate with the pixel reset synchronizer's output, which closes the
link as soon as ``rst_pix_n`` falls (section Resets).

A stripe is sent row after row, each row from left to right. The framing bits
travel with the samples.

- ``*_sos`` is high on the first sample of a stripe. ``*_stripe`` is read with it.
- ``*_eol`` is high on the last sample of every row.
- ``*_eos`` is high on the last sample of the stripe, together with ``*_eol``.

A stripe has a width W and a height H with these limits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Allowed values
   * - W
     - 64 to 512, a multiple of 16
   * - H
     - 16 to 4,088, a multiple of 8

The width is taken from the first row of the current stripe. Later rows of both
streams are counted against it. The stripe ends at the end of the row that carries
``cur_eos``.

The output stripe has the geometry of its current stripe, with the same framing.
``pix_sos`` marks its first sample and ``pix_eos`` its last.

Reference lag
-------------

The reference stream runs D = 16 rows behind the current stream. A reference sample
of row q of a stripe is accepted only at a clock edge after the one that accepted
the last sample of row q + D - 1 of the current stripe, or of the whole current
stripe. So ``ref_ready`` stays low for the first D rows of each stripe after reset,
and the reference of one stripe overlaps the current stream of the next. Each stripe
finishes by itself. After ``cur_eos`` the block accepts the rest of the reference
stripe and delivers the whole output stripe without further current input.

Pass-through bus
----------------

``bus_out_*`` equals ``bus_in_*`` three ``clk_pix`` cycles earlier, on every bit,
valid and tag included. The bus pipeline has no reset and no enable. Neither reset
affects it, so a read return that enters during a reset leaves three cycles later.

Register ring
-------------

The ring carries 50-bit words on a valid/ready link at ``clk_ring``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 49
     - response
     - 0 for a request, 1 for a response
   * - 48:47
     - status
     - response status, 0 in requests
   * - 46
     - write
     - 1 for a write
   * - 45:42
     - node
     - node addressed
   * - 41:32
     - address
     - register address (32-bit registers)
   * - 31:0
     - data
     - write data, or read data in a response

A node passes every word that is a response, or a request for another node, to
``ring_out`` unchanged. A request with ``node`` equal to ``ring_node_id`` is
performed and leaves on ``ring_out`` as a response with the same node, address and
write bit. A read response carries the register's value. A write response echoes
the write data. The node takes one request at a time. While it is performing one,
``ring_in_ready`` is low. Words leave ``ring_out`` in the order they were taken, a
response in the place of its request.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - the pixel domain was in reset, or its synchronizers were still flushing; nothing was done
   * - 2
     - refused; nothing was done (see Conflicts)
   * - 3
     - no register at this address; nothing was done

Registers
---------

Registers at 0x000 and 0x001 are in the ring domain. All others are in the pixel
domain and are reached through the crossing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``IDENT``
     - R
     - 0x55454C45
     - constant
   * - 0x001
     - ``CONFIG``
     - R
     -
     - [31:16] D, [15:8] ``GRAIN_BINS``, [3:0] ``ring_node_id``
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] chroma: 0 for luma, 1 for interleaved 4:2:2 chroma, read with each
       stripe's first current sample; a stripe keeps its mode
   * - 0x005
     - ``STATUS``
     - R, W1C
     - 0
     - [0] current framing error, [1] reference framing error, [2] stripe number
       mismatch, [3] ``BIST_CONTROL`` write refused, [4] shadow write during commit
   * - 0x006
     - ``COMMIT``
     - RW
     - 0
     - write [0] = 1 to commit the shadow profile. Reads [0] pending, [3:1] level
       already switched, bit n for level n, 0 while no commit is pending
   * - 0x008
     - ``BIST_CONTROL``
     - RW
     - 0
     - [0] start (reads 0), [1] select: memories under BIST. start is ignored during a
       run and in a write of select 0; writing select 0 aborts a run
   * - 0x009
     - ``BIST_STATUS``
     - R
     - 0
     - [0] busy, [1] done
   * - 0x00A
     - ``BIST_PASS``
     - R
     - 0
     - [11:0] one bit per macro, set when its March C- passed, all together with done
   * - 0x00B
     - ``BIST_FAIL``
     - R
     - 0
     - [11:0] one bit per macro, set when its March C- failed, as errors are found
   * - 0x00C
     - ``STRIPES``
     - R
     - 0
     - [15:0] output stripes whose ``pix_eos`` has been taken, [19:16] number of the
       last one
   * - 0x100 + 64 l + b
     - ``PROFILE_SHADOW``
     - RW
     - 0
     - [7:0] shadow bin b of level l + 1, l = 0, 1, 2, b < ``GRAIN_BINS``
   * - 0x200 + 64 l + b
     - ``PROFILE_WORKING``
     - R
     - 0
     - [7:0] working bin b of level l + 1

Macro numbers for the BIST registers are listed in the plan, section Storage and latency budget.

A write to a read-only register changes nothing and is answered with status 0. Bits
not listed read 0 and ignore writes.

Each stream input holds up to two samples in a buffer behind its ``ready``.
``CONTROL[0]`` is read as the first current sample of a stripe leaves this buffer,
at or after its transfer, and the whole stripe is processed in that mode. A write
answered before the transfer of ``cur_sos`` applies to that stripe.

A stream error sets its ``STATUS`` bit at most two ``clk_pix`` cycles after the
transfer that shows it, three for bit 1, not counting cycles in which that link's
valid or ready is low. Bits 3 and 4 are set before the response to the refused write
leaves ``ring_out``.

After an aborted BIST run, busy and done read 0. ``BIST_PASS`` and ``BIST_FAIL`` keep
their values until the next start or a pixel reset.

Resets
------

Each reset is asserted asynchronously at its pin and released through a reset
synchronizer. Inside, flops use synchronous reset. Neither pin needs a minimum pulse
length. The pixel reset synchronizer releases at the 32nd ``clk_pix`` edge after
``rst_pix_n`` rises, so a pulse of any length, even one that falls and rises between
two edges, resets the pixel domain for at least 32 edges. The ring reset
synchronizer releases at the second ``clk_ring`` edge after ``rst_ring_n`` rises.

A reset of ``rst_pix_n`` alone clears the pixel domain. Both stream links and the
pixel output go idle (``cur_ready``, ``ref_ready`` and ``pix_valid`` low) as soon as
the pin falls, so no transfer happens at any ``clk_pix`` edge after the fall. They
stay idle until the pixel domain has left reset. Every sample in flight is dropped.
The profile (shadow and working), ``CONTROL``, ``STATUS``, ``COMMIT``, ``STRIPES``
and the BIST registers return to their reset values. After
release, the current link accepts samples again and discards them up to the next
``cur_sos``. ``ref_ready`` stays low until the lag rule allows row 0 of the first
current stripe accepted after the reset. The reference link then discards samples
until it sees a ``ref_sos`` whose ``ref_stripe`` equals the number of that stripe.
A ring access to a pixel-domain register while the pixel domain is in reset,
or within the flush time after it, completes with status 1. The ring node and the
bus are not affected.

A reset of ``rst_ring_n`` alone clears the ring node. ``ring_in_ready`` and
``ring_out_valid`` go low as soon as the pin falls, and a word in flight through the
node is dropped. The pixel domain keeps its registers and traffic. An access that
was waiting for the pixel domain is dropped without a response, and the pixel side
never performs an access that it did not receive before the reset.

The handshake between the domains clears both of its halves when either domain is
reset, through synchronized copies of each reset, and requests are blocked until its
synchronizers have flushed. So neither reset alone, nor both at power-up, can create
a request or an acknowledge. The flush time ends at most eight ``clk_ring`` cycles
after the reset pin rises, the later pin when both were low. An access to a
pixel-domain register taken within the flush time completes with status 1.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A ring write to the shadow profile while a commit is pending
     - refused with status 2, ``STATUS[4]`` set
   * - A commit while a commit is pending
     - refused with status 2
   * - A commit and the shrinkage unit
     - each level switches from the shadow at the first coefficient of the next
       stripe that reaches that level's shrinkage, so every stripe is shrunk with
       one whole profile at every level. The commit stays pending until all three
       levels have switched
   * - A ``BIST_CONTROL`` write with start or select set while a stripe is in flight
     - refused with status 2, ``STATUS[3]`` set; the stripe carries on
   * - BIST and the streams on a macro
     - while select is 1 the macros belong to BIST, and ``cur_ready`` and ``ref_ready``
       are low
   * - A ring access during a pixel reset
     - status 1, nothing done
   * - Reference row ends that differ from the current stripe's geometry, a ``ref_eos``
       away from the end of the reference stripe, or a ``ref_sos`` inside it
     - the reference is read in the current stripe's geometry, sample by sample, and
       ``STATUS[1]`` is set
   * - A ``ref_sos`` whose number differs from the current stripe's
     - the reference stripe is discarded up to the next ``ref_sos``, ``STATUS[2]`` set
   * - A first current row whose ``cur_eol`` gives an illegal width, or that has no
       ``cur_eol`` within 512 samples
     - the row ends at the first legal width past its ``cur_eol``, or after 512
       samples, and that is W; ``STATUS[0]`` set
   * - A later current row whose ``cur_eol`` is misplaced, or a ``cur_eos`` before the
       end of its row
     - the row is taken at width W, sample by sample, ``STATUS[0]`` set
   * - A ``cur_sos`` inside an open stripe
     - the sample is taken as the next one of that stripe and its ``cur_stripe`` is
       ignored, ``STATUS[0]`` set
   * - A stripe whose height breaks the limits, a stripe of more than 4,088 rows
       included
     - ``STATUS[0]`` set; the output stripe keeps its framing, its samples are not
       specified
   * - A ring request whose status field is not 0
     - the field is ignored; a request for this node is performed as usual, one for
       another node passes unchanged

A stripe is in flight from the second clock edge after the transfer of its ``cur_sos``
until the transfer of its ``pix_eos``. A stripe of illegal height stays in flight after its
``pix_eos`` until the rows added to it have been dropped.
