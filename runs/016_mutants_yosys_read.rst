Mutants on the RTL as Yosys reads it
====================================

Once the bench passed whole (record "Profile bins in the coarse engine"), the sign-off
command's mutants check ran for the first time. It failed before any mutant: every
bench run but ``zero_profile`` failed on the RTL as the command's Yosys path reads
it, with output samples 1 to 3 off. The RTL of commit 0a0e814 failed the same way,
and the synthesized netlist of commit c902b02 had passed the bench in the sign-off
command's gate-level simulation, apart from the workload's rate.

Cause
-----

We ran the RTL and the Yosys output side by side in a private bench and compared
internal signals on every falling edge. In ``+test=framing`` the first difference is
the read address of delay macro 1 (``delay_address[15:8]``, 0x81 against 0x80) at
pixel cycle 4,054. It reaches the magnitudes at cycle 4,173, the shrinkage's coarse
inputs at 4,577, and then the gain.

The coarse engine wrote each macro's address through a slice at a variable offset,
such as ``engine_address[7*retire_group[0] +: 7]``, in eleven statements. Yosys
writes each as a shift and a mask, and its Verilog writer prints the shift as a
part-select whose start is minus the offset, so it starts below bit 0. The language
standard (IEEE 1800, section 11.5.1) gives x for the bits outside the vector and
keeps the bits inside, as Icarus Verilog does. Verilator 5.046 cuts the start to the
3 bits that address a 7-bit vector, so a start of -7 becomes 1; its warnings
(SELRANGE, WIDTHTRUNC) are switched off in that build. Writes at offset 0 are right,
which is why only macros 1, 4 and 5 were hit. A reduced case of a 7-bit slice write,
read by the same Yosys script, gives ``0000000_0010101`` in Verilator where the RTL
gives ``0101010_0010101``; Icarus gives the RTL's value for both.

Change
------

Commit 2044ee3 writes those addresses and the engine's bit-16 word through constant
slices chosen by comparing the select, with the same function. The Yosys output has
no part-select below bit 0 after it, and ``make bench`` passes 16 of 16.

Result
------

``signoff run signoff/uele_dnr.toml --only mutants -j 3`` on that RTL took 21
minutes. Every bench run passed twice with no mutant on.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - All modules
     - 25 of 30 (83.3%), 2 more proved equivalent
     - 85%
     - stuck-at faults in the parent unpack's position test, the output height
       queue's count, one BIST mismatch group of ``u_sram_delay_2``, the ring
       crossing's reset term and the inverse's busy flag under reset
   * - Control logic
     - 16 of 20 (80%)
     - 70%
     - the BIST enable select of ``u_sram_window_cur``, the engine's request start,
       its first-column test and the store's stripe height entry select

The check fails by one mutant and stays in ``signoff/pending``. Each survivor needs
a better test.
