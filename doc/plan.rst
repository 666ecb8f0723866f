Uele-DNR plan
=============

Uele-DNR reduces film grain in a 4K broadcast restoration processor. It takes the
current frame and the motion-aligned previous output as two 12-bit streams of
vertical stripes, analyses the current frame with a three-level dual-tree complex
wavelet, shrinks the level-1 detail against a grain profile, and rebuilds the stripe
at one output sample per cycle of the 1.188 GHz pixel clock. The block also carries
the chip's 512-bit read-return bus from east to west. The chip holds two copies of
one layout, one for luma and one for interleaved 4:2:2 chroma, selected by the
``CONTROL`` register.

The ports, links, registers and reset behaviour are specified in the interface note
(``doc/interface.rst``). This note specifies the function, the storage and latency
budget, the units and the physical plan.

Storage and latency budget
--------------------------

Requirements conflict
~~~~~~~~~~~~~~~~~~~~~

The specification asks for a three-level analysis of both streams and an inverse
that rebuilds the stripe. The nested inverse, which carries the shrunk level-2 and
level-3 detail back into the output, has a latency of about 60 input rows and needs
about 0.95 Mbit of storage. The twelve macros hold 0.56 Mbit. We keep the twelve
macros at their sizes and compute the following instead.

- Levels 2 and 3 of the current stream are analysed and shrunk. Their shrunk
  magnitudes reach the output only as the parent term of the level below.
- The inverse runs at level 1. The output is the level-1 synthesis of the unmodified
  level-1 lowpass and the shrunk level-1 detail.
- The reference stream is analysed at level 1 only, so coarse shrinkage has no
  reference term.

This loss of function is a requirements conflict, not a fault of the design. A
later requirement can settle it.

Budget
~~~~~~

The sample delay is D = 16 rows. The coarse levels need the input down to row
4(r >> 2) + 11 before level-1 row r can be shrunk (see Latency below), so D = 16 leaves
five rows for the coarse engine's own pipeline. A larger D would only cost storage.

Words of the 256x256 macros hold 21 samples of 12 bits (bits 251:0). Words of the
reference window hold 10 samples (bits 119:0) and words of the current window hold
eight samples (bits 95:0). A 512-sample row takes 25 words of a 256x256, 52 words of
the reference window and 64 words of the current window.

.. list-table::
   :header-rows: 1

   * - No.
     - Instance
     - Macro
     - Holds
     - Used (bits)
     - Accesses
   * - 0
     - ``u_sram_window_cur``
     - ``fakeram_256x128``
     - four current lines for the early lowpass (4 x 64 words of eight samples)
     - 24,576 of 32,768
     - per 8 samples 4 reads and 1 write
   * - 1
     - ``u_sram_window_ref``
     - ``fakeram_256x128``
     - reference lines 0 to 3 (4 x 52 words)
     - 24,576 of 32,768
     - per 20 samples 4 reads and 2 writes
   * - 2 to 7
     - ``u_sram_delay_0`` to ``u_sram_delay_5``
     - ``fakeram7_256x256``
     - addresses 0 to 99 of each: 24 current row slots of 25 words (slot s in macro
       s mod 6). Addresses 100 to 124: reference lines 4 to 8 (25 words each, in
       macros 2 to 6). Addresses 128 to 255: coarse engine
     - 147,456 of current rows, 30,720 of reference, up to 196,608 for the engine
     - even cycles: sample delay and reference; odd cycles: coarse engine
   * - 8, 9
     - ``u_sram_coarse_0``, ``u_sram_coarse_1``
     - ``fakeram_256x64``
     - coarse engine: lattice state rows
     - set by the engine
     - coarse engine only
   * - 10, 11
     - ``u_sram_inverse_0``, ``u_sram_inverse_1``
     - ``fakeram_256x128``
     - level-1 inverse: vertical synthesis lines and the output row buffer
     - set by the inverse
     - inverse only

No line of samples or coefficients lives in flops. The largest state in flops is the
coarse engine's horizontal lattice state (24 sequences) and the late pass's prefetch
buffers, each under a few thousand bits. The prefetch buffers hold 3,996 bits in
all. Each of the 17 buffers has three banks of one chunk, seven samples for the eight
current positions and reference lines 4 to 8, five samples for reference lines 0 to
3. The third bank takes the next row's first chunk while a short last chunk of a row
is read, so the late pass starts the next block row without waiting for it.

Coarse engine storage
~~~~~~~~~~~~~~~~~~~~~

The coarse engine stores values at the widths of the Precision table below. At
W = 512 it uses 381 of the 384 words in the upper halves of ``u_sram_delay_3`` to
``u_sram_delay_5``, and every word of the other upper halves and of
``u_sram_coarse_0``.

.. list-table::
   :header-rows: 1

   * - Structure
     - Content
     - Bits
     - Place
   * - level-2 pending samples
     - LL rows 4k and 4k + 1 until rows 4k + 2 and 4k + 3 arrive
     - 16,384
     - ``u_sram_coarse_0``, four samples a word
   * - level-2 vertical state
     - two trees, 512 columns, four 16-bit states
     - 65,536
     - upper halves of ``u_sram_delay_0`` and ``u_sram_delay_1``, four columns a word
   * - level-3 vertical state
     - two trees, 256 columns, four 17-bit states
     - 34,816
     - low 16 bits in the upper half of ``u_sram_delay_2``, bit 16 in
       ``u_sram_coarse_1`` words 208 to 239
   * - S rows (LL2)
     - four rows of 256 values, for level 3
     - 16,384
     - upper halves of ``u_sram_delay_3`` to ``u_sram_delay_5``, 16 values a word
   * - S bins
     - eleven rows of 256 six-bit bins of S, for the side information and the
       level-2 requests
     - 16,896
     - upper halves of ``u_sram_delay_3`` to ``u_sram_delay_5``, 40 bins a word
   * - level-2 records
     - five rows of 128 positions: a and b of the three bands, then m2, then m2' in place
     - 61,440
     - upper halves of ``u_sram_delay_3`` to ``u_sram_delay_5``, eight records in three words
   * - level-3 shrunk magnitudes
     - two rows of 64 positions, six values each
     - 21,632
     - ``u_sram_coarse_1`` words 0 to 207, double-buffered
   * - horizontal lattice state
     - 24 sequences
     - about 2,100
     - flops

Row lifetimes set the slot counts. Only level 3 reads whole S values. It reads S
rows 4k to 4k + 3 while the early pass delivers lowpass rows 8k + 8 and 8k + 9,
before S row 4k + 4 is written, so S row n sits in slot n mod 4 and the engine holds
its input while level 3 has not read S row n - 4. Level 3 starts once S rows 4k to
4k + 2 and the first word of S row 4k + 3 are written, and reads each later word of
row 4k + 3 after it is written. Its fetches go before the reads of the two walks
while the input waits for S row slot n - 4, and while the groups it has left, at
eight cycles each and 32 cycles more, would outlast lowpass rows 8k + 8 and 8k + 9.
So level 3 fits between the level-2 rows of a stripe 64 samples wide. The side
information and the level-2 requests use only the bin of S, which the engine
computes as the shrinkage does and writes beside the S row. Bins row i is freed
after the late pass has used it near current row 2i + 21. With H = D the late pass of
a stripe waits at its start for reference row 4, so it runs up to ten S rows behind
the engine, and bins row n sits in slot n mod 11. A level-2 record row n lives from about current row 4n + 4 to
4n + 23, which needs five. The level-2 parents of level-1 block row i are ready
about five rows before the late pass needs them.

A z2 slot is handed from one row to the next in groups of eight positions, the
three words of one record group. Row n takes group g of its slot with its first
record there, which needs lowpass column 32g + 3 of row 4n + 2. Row n - 5 gives
group g back once the side information's walk has been granted the last unit of
group g in block row 2n - 9, the second and last block row that reads it. The
engine therefore holds lowpass column c of row 4n + 2 until group c >> 5 is given
back, so row n starts writing its slot while the walk finishes row n - 5. The five
slots and their 61,440 bits are unchanged.

The coarse engine's requests to the upper halves of the 256x256 and to the two
256x64 are chosen in a slot cycle and granted in the following cycle, and their read
data is registered three cycles after the grant. Lattice states read from
``u_sram_delay_0`` to ``u_sram_delay_2`` pass one select into a single 256-bit
register.

Five packs (S, bins, z2, m2' and m3') gather the engine's records into whole macro
words. None of them can hold back its input, so each word must be written before
a record meets the pack full. A pack lets the word written in a cycle leave before
it appends that cycle's record. The z2 pack takes a record every two cycles in odd
level-2 rows, so its write comes first among the clients of the upper halves of
``u_sram_delay_3`` to ``u_sram_delay_5`` and is granted when it asks. The m2' pack
takes a record at most every six cycles and normally waits behind the record
reads. Once it has no room for another record, its write comes second, where only
the z2 write can refuse it. The S and bins writes follow. The m3' pack writes
coarse 1, where only a state write-back comes before it.

Both lattices have a latency of 23 cycles. A level-2 group reaches the vertical
lattice five cycles after its fetch, its fourth column leaves 31 cycles after the
fetch, and its states are written back 34 cycles after the fetch. Fetches of both
levels take only every other grant cycle, always the same ones, so no fetch meets a
write-back. The magnitude unit takes a
record every two cycles and gives it out seven cycles after it arrives. The c and
d records of an odd level-2 row go first, and in chroma their returns can keep it
busy in every cycle, so level-3 records wait in a hold of twelve entries. The
level-3 fetch takes a group only while the twelve request records have room for
its records, which bounds the records between the fetch and the hold. A fetch
reserves its records' places about 80 cycles before they leave, and fetches come
every eight cycles, so fewer places would make a level-3 row of a narrow stripe
wait.

Inverse storage
~~~~~~~~~~~~~~~

The inverse keeps, for each column, seven 16-bit values of its vertical synthesis
(lo and hi of the newest rows and the partial results d and xa of the rows before),
packed eight records to seven words in words 0 to 447 of the two 256x128 used as one
512-word space (word w in macro w mod 2). Words 448 to 511 hold finished output
rows, ten samples a word, until they leave in raster order. At W = 512 this is
63,488 of 65,536 bits.

Each macro serves one access a cycle, in the order record write, row fetch, record
read and row write. A record word is written in the cycle it is packed, so it waits
in no buffer. A row word is written only in a cycle without a record write, so both
macros share one write data bus. The last word of a row holds its n samples in
positions 10 - n to 9. At one output sample a cycle the accesses take about 1.1 of
the 2 slots a cycle (0.44 record reads, 0.44 record writes, 0.1 row writes and 0.1
row fetches).

Row words are fetched in output order into a two-word sample queue, with one read
in flight, and a read returns two cycles after its grant. A full queue may request
the next word in the cycle in which its head word gives its last sample. A row whose
last word holds two samples, as at W = 112, 192, 272, 352, 432 and 512, then leaves
without an output gap at its end.

Precision
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - input and output samples
     - 12-bit unsigned
   * - level-1 lifting values, lowpass and detail
     - 16-bit two's complement
   * - complex parts at every level
     - 18-bit two's complement
   * - magnitudes
     - 18-bit unsigned
   * - level-2 lattice values, level-2 bands and LL2 (S)
     - 16-bit two's complement
   * - level-3 lattice values and bands
     - 17-bit two's complement
   * - level-2 and level-3 magnitudes, shrunk or not
     - 16-bit and 17-bit unsigned
   * - lifting and lattice constants
     - 14-bit two's complement, 12 fractional bits
   * - profile bins
     - 8-bit unsigned
   * - gain
     - 11-bit unsigned, 10 fractional bits

The model checks every value against its format. The bounds hold for every 12-bit
input.

Latency
~~~~~~~

Level-1 row r is shrunk after current row r + 3 (its own seven-row support) and the
level-2 parent of its block are available. The parent of block row i = r >> 1 is
level-2 row i >> 1, which needs level-3 row i >> 2, which needs level-1 lowpass rows up
to 8(i >> 2) + 9 and so input rows up to 8(i >> 2) + 11 <= r + 11. With D = 16 the
reference row r + 4 is accepted while current row r + 4 + D - 1 = r + 19 is already
in, which leaves about five rows for the engine.

Function
--------

The function is defined on one stripe of W x H samples. In luma mode it is applied to
the stripe. In chroma mode the even columns (Cb) and the odd columns (Cr) form two
component images of width W / 2, the function is applied to each, and the results are
interleaved again. Below, one component image x[r][c] of width N (W or W / 2) and height
H is described. The reference image y[r][c] has the same geometry.

The reference model (``model/``) is the normative form of this section, bit for bit.

Notation
~~~~~~~~

- ``R(t) = (t + 2048) >> 12`` with an arithmetic shift (floor), for products with a
  constant of 12 fractional bits.
- ``m(k)`` mirrors an index into 0 .. L - 1 without repeating the edge:
  ``m(-k) = k`` and ``m(L - 1 + k) = L - 1 - k``.
- ``>>`` is an arithmetic shift (floor) throughout.

Level-1 lifting
~~~~~~~~~~~~~~~

Level 1 uses the 5/7-tap near-symmetric filters, computed undecimated so that both
trees of each direction come out at every position. The lifting constants are
α = -819, β = 1463, γ = -860 (-1/5, 5/14 and -21/100 in 12 fractional bits). They
factor the filter set near_sym_a of the dtcwt Python package (version 0.14.0, module
``dtcwt.coeffs``, function ``biort``), which the model checks in floating point against
that package.

The one-dimensional forward transform of v[0 .. L - 1] is

- ``d[n] = v[n] + R(α (v[m(n-1)] + v[m(n+1)]))``
- ``s[n] = v[n] + R(β (d[m(n-1)] + d[m(n+1)]))``
- ``h[n] = d[n] + R(γ (s[m(n-1)] + s[m(n+1)]))``

with lowpass ``lo[n] = s[n]`` and highpass ``hi[n] = h[n]``. Position n belongs to
tree a when n is even for the lowpass and odd for the highpass, and to tree b
otherwise.

The two-dimensional transform runs down every column first, giving VL and VH, then
along every row. The row transform of VL gives LL (lowpass) and LH, and that of VH
gives HL and HH. In chroma mode the row neighbours are the neighbours within the
component.

Level-1 complex subbands
~~~~~~~~~~~~~~~~~~~~~~~~

For each block (i, j), 0 <= i < H / 2, 0 <= j < N / 2, and each detail band B in LH,
HL, HH (band index 0, 1, 2), the four trees sit at ``a = B[2i][2j]``,
``b = B[2i][2j+1]``, ``c = B[2i+1][2j]`` and ``d = B[2i+1][2j+1]``. They combine into
two complex coefficients

- ``z1 = (a - d) + j (b + c)``
- ``z2 = (a + d) + j (b - c)``

with orientation index o = 2 × band + 0 for z1 and + 1 for z2. The six orientations
are the six oriented subbands of the level. The combination is left unscaled, so it
is exactly invertible in integers.

Levels 2 and 3
~~~~~~~~~~~~~~

Levels 2 and 3 use the 10-tap quarter-shift filters (filter set qshift_a of the same
package, function ``qshift``), factored into a lattice of five rotations, each made of three lifting
steps. Tree b uses the time-reversed filter. The one-dimensional transform Q_t of
u[0 .. L - 1] (L even) for tree t keeps four delay states, all zero at the start of the
sequence. For k = 0 .. L / 2 - 1 it takes ``p = u[2k+1]``, ``q = u[2k]``, and for
stages 0 to 4 in order:

- for stages 1 to 4, first swap q with delay state number stage - 1 (the old state
  goes on, the new q is kept for the next k);
- ``p = p + R(A q)``, ``q = q + R(Bc p)``, ``p = p + R(A q)``.

Then ``lo[k] = p`` and ``hi[k] = -q`` for tree a, ``hi[k] = q`` for tree b.

.. list-table::
   :header-rows: 1

   * - Stage
     - Tree a, A
     - Tree a, Bc
     - Tree b, A
     - Tree b, Bc
   * - 0
     - -550
     - 1080
     - 550
     - -1080
   * - 1
     - 3245
     - -3987
     - -3245
     - 3987
   * - 2
     - 2171
     - -3390
     - -2171
     - 3390
   * - 3
     - -2632
     - 3725
     - 2632
     - -3725
   * - 4
     - -247
     - 492
     - 4621
     - -4066

Without rounding this lattice gives exactly the published h0a, h1a, h0b and h1b as
causal filters ``lo[k] = Σ h0[n] u[2k+1-n]``. The zero start leaves the first four
outputs of each row and column short of the true filter. These lie in the stripe
overlap that the chip discards.

Level 2 takes P = LL (H x N). Down every column, tree a runs on rows 0, 2, 4, ... and
its output k goes to row 2k of the H / 2-row arrays VL2 and VH2. Tree b runs on rows
1, 3, 5, ... and its output goes to row 2k + 1. Along every row of VL2 and VH2 the same
is done with columns, giving LL2, LH2, HL2 and HH2 of H / 2 x N / 2. The complex
combination of level 1, applied to LH2, HL2 and HH2, gives the level-2 coefficients
z2[o][i][j], i < H / 4, j < N / 4. Level 3 does the same on P = LL2 and gives
z3[o][i][j], i < H / 8, j < N / 8.

Signal level and profile bin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The local signal level is ``S[i][j] = LL2[i][j]``. Its bin is

``bin(v) = min(GRAIN_BINS - 1, (max(v, 0) × GRAIN_BINS) >> 14)``

A level-1 coefficient at (i, j) uses ``bin(S[i][j])``, a level-2 coefficient
``bin(S[2i][2j])`` and a level-3 coefficient ``bin(S[4i][4j])``. The profile entry is
``P = profile[level][bin]``, eight bits, from the working copy.

Shrinkage
~~~~~~~~~

For a complex coefficient z = (re, im), a parent magnitude p, a reference magnitude
r and a profile entry P:

- ``mag(z) = max(|re|, |im|) + (min(|re|, |im|) >> 2) + (min(|re|, |im|) >> 3)``
- ``m = mag(z)``
- ``b = max(m, p) + (min(m, p) >> 2) + (min(m, p) >> 3)``
- ``e = b + (r >> 1)``
- ``T = 16 P``
- the gain g is 1024 if T = 0, else 0 if e = 0, else ``1024 - min(1024, q)`` with
  ``q = (T × rm) >> (n + 7)``, where n is the position of the leading one of e,
  ``mant = e >> (n - 7)`` for n >= 7 and ``e << (7 - n)`` otherwise (so 128 <= mant <
  256), and ``rm = (2^24 + (mant >> 1)) / mant`` in integer division
- ``re' = (g re + 512) >> 10``, ``im' = (g im + 512) >> 10`` and the shrunk magnitude
  ``m' = (g m + 512) >> 10``

So the gain is 1 - T / e, limited to 0 .. 1, with e built from the coefficient, its
parent and the reference. With every profile entry at zero the gain is exactly 1 and
the block reproduces its input exactly.

Shrinkage runs at every level, coarse first:

- level 3: z = z3[o][i][j], p = mag(z) (the stand-in for the missing parent), r = 0,
  giving m3'[o][i][j];
- level 2: z = z2[o][i][j], p = m3'[o][i >> 1][j >> 1], r = 0, giving m2'[o][i][j];
- level 1: z = z1[o][i][j], p = m2'[o][i >> 1][j >> 1], r = mag(zr1[o][i][j]) where
  zr1 is the reference's level-1 coefficient, giving z1'.

Since only m' of the coarse levels is used, the coarse engine may hand the shrinkage
unit the magnitude as z = (m, 0), for which mag(z) = m.

Level-1 inverse
~~~~~~~~~~~~~~~

The shrunk coefficients return to the four trees by
``a' = (re1' + re2') >> 1``, ``d' = (re2' - re1') >> 1``, ``b' = (im1' + im2') >> 1``,
``c' = (im1' - im2') >> 1``, giving LH', HL' and HH'. LL is used unchanged.

The one-dimensional inverse of (lo, hi) over 0 .. L - 1 rebuilds both trees and
averages them:

- ``d[n] = hi[n] - R(γ (lo[m(n-1)] + lo[m(n+1)]))``
- ``xa[n] = lo[n] - R(β (d[m(n-1)] + d[m(n+1)]))``
- ``xb[n] = d[n] - R(α (xa[m(n-1)] + xa[m(n+1)]))``
- ``y[n] = (xa[n] + xb[n]) >> 1``

Along every row, (LL, LH') gives VL' and (HL', HH') gives VH'. Down every column,
(VL', VH') gives the output, limited to 0 .. 4095. With unmodified detail both trees
rebuild the input exactly in every step, so the output equals the input.

Data flow and units
-------------------

The current stream is analysed twice. The early pass builds the level-1 lowpass
and the coarse levels as the samples arrive. The late pass reads the current rows
again from the sample delay once their parents are known, together with the
reference rows, and walks the stripe in 2 x 2 blocks: two rows at a time, two columns
every four cycles. Each block gives six current and six reference complex
coefficients. Lane 0 takes orientations 0 to 2 in the block's first three cycles
and lane 1 takes orientations 3 to 5 one cycle later, so each block leaves one free
slot in each of two cycles for the coarse levels (0.47 coefficients a cycle against
0.5 free).

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Work
   * - ``u_stream_cur``, ``u_stream_ref``
     - ``uele_stream_in``
     - skid buffer, framing check, geometry counters, stripe number match
   * - ``u_store``
     - ``uele_coef_store``
     - sample delay and reference lines in the 256x256 and the reference window, the
       reference lag, the eight-row column streams of the late pass
   * - ``u_fwd_low``
     - ``uele_fwd_l1_low``
     - early pass: undecimated level-1 LL of the current stream, with the current window
   * - ``u_engine``
     - ``uele_engine_l23``
     - levels 2 and 3, signal level, parent magnitudes for level 1
   * - ``u_fwd_cur``, ``u_fwd_ref``
     - ``uele_fwd_l1``
     - late pass: level-1 vertical and horizontal lifting of eight-row columns, complex
       combination, one block every four cycles
   * - ``u_shrink``
     - ``uele_shrink``
     - two lanes of shrinkage for all three levels
   * - ``u_profile``
     - ``uele_profile``
     - shadow and working profile, pixel-domain registers
   * - ``u_inverse``
     - ``uele_inv_l1``
     - complex to trees, horizontal and vertical synthesis, raster output
   * - ``u_pix_out``
     - ``uele_pix_out``
     - output FIFO, framing, early stop
   * - ``u_bus_pipe``
     - ``uele_bus_pipe``
     - the bus, three stages
   * - ``u_ring``
     - ``uele_ring_node``
     - ring node, register crossing
   * - ``u_mbist``
     - ``uele_mbist``
     - March C- on all twelve macros

Internal links
~~~~~~~~~~~~~~

Units meet on valid/ready links. Every ready and every valid leaves a flop, or a
flop and one gate, so no combinational path crosses more than one unit boundary.
Inside a unit, stalled registers sit behind an ICG cell whose enable comes from a
flop. Macro read data is captured in the cycle it returns, whatever the stall.

.. list-table::
   :header-rows: 1

   * - Link
     - From, to
     - Content per transfer
   * - current samples
     - ``u_stream_cur`` to ``u_store`` and ``u_fwd_low`` together
     - sample, column, row, stripe start, last column, last row, stripe number, chroma
   * - reference samples
     - ``u_stream_ref`` to ``u_store``
     - sample, column, row, stripe start, last column, last row
   * - reference geometry
     - ``u_store`` to ``u_stream_ref``
     - width, height known flag, stripe number due next
   * - lowpass samples
     - ``u_fwd_low`` to ``u_engine``
     - LL, column, row, stripe start, last column, last row, width, chroma
   * - columns
     - ``u_store`` to ``u_fwd_cur`` and ``u_fwd_ref`` together
     - eight current and eight reference samples of rows 2i - 3 to 2i + 4 (mirrored),
       column, block row i, stripe start, last column, last block row, width, chroma
   * - blocks
     - ``u_fwd_cur`` and ``u_fwd_ref`` to ``u_shrink``
     - six complex coefficients, four LL values (current only), block position
   * - side information
     - ``u_engine`` to ``u_shrink``
     - per level-1 block in walk order: the smallest signal level of the bin of
       S[i][j] and the six parents m2'
   * - coarse requests
     - ``u_engine`` to ``u_shrink``
     - magnitude, parent, S (level 3) or the smallest signal level of its bin
       (level 2), level, tag
   * - coarse results
     - ``u_shrink`` to ``u_engine``
     - shrunk magnitude, tag (always accepted)
   * - shrunk blocks
     - ``u_shrink`` to ``u_inverse``
     - six shrunk complex coefficients, four LL values, block position
   * - output samples
     - ``u_inverse`` to ``u_pix_out``
     - sample, stripe start, end of row, end of stripe, stripe number
   * - profile
     - ``u_profile`` to ``u_shrink``
     - working bins of the three levels; a stripe-start strobe per level back
   * - registers
     - ``u_ring`` to ``u_profile``
     - register access in the pixel domain

Unit structure
~~~~~~~~~~~~~~

The scan flops of ASAP7 have only an inverted output, so a register that feeds
another register or a port costs an inverter. Registers that only pass a value on,
such as delay lines and control pipelines, therefore hold its complement where that
saves the inverter.

- Level-1 inverse. The lifting steps add the low 16 bits of each sum one stage
  ahead and finish with a short ripple, and the tree and output sums use prefix
  adders. Their result and center registers hold the complement. The row and column
  units register their reset again, so they leave reset one cycle after their reset
  input. Row writes are arbitrated from the queues' requests, and queue 1 writes a
  row only while queue 0 holds no word. The row synthesis holds d,
  the lowpass and the shrunk detail trees in 15 bits, which interval arithmetic gives
  from the forward's lowpass range and from the shrinkage, which moves every part
  toward zero. The first row step asserts that its inputs fit. Every other inverse
  value, and every column value, keeps the 16-bit format. The column unit forms its
  column pop apart from the issue, since an old stripe's slot is always a tail or
  final slot, which takes no column, and a new stripe's slot always takes one. The
  pop then needs only whether the new slot is a top slot. The column head and record
  selects are one-hot registers that rotate with each pop, and assertions compare
  the pop with the issue's and each select with the pointer it stands for.
- Macro wrappers and bus. The request register holds the complement of the
  request and drives the macro from its inverted output. The BIST compare checks the
  read word in groups of 32 bits through one tree, with both compare stages kept. The
  bus pipeline's middle stage holds the complement, so only the west stage's outputs
  need an inverter.
- Shrinkage. The lanes use radix-4 recoded multiplies. The gain multiply sums six
  partial-product rows for each part, and the product of the profile entry and the
  reciprocal sums five. The position queue holds three blocks of 101 bits. It is
  written in the fourth cycle of a block start and read when the block leaves, 15
  cycles after its start. The link to the inverse has a credit of four blocks.
- Coarse engine. Each quarter-shift stage of the lattice takes four pipeline
  registers. The first lifting of a stage multiplies only the old delay state, so its
  product is formed from the state read two registers ahead and added in the adder of
  the stage before. In the horizontal lattice the state file is read one register
  before it is written, so two steps of one sequence must still be at least two
  cycles apart, and through a one-hot select decoded from the sequence number one
  register ahead of the read. The record reads of the odd-row queue and the group
  reads of both walks use the upper halves of all three of ``u_sram_delay_3`` to
  ``u_sram_delay_5``, so at most one of them returns in a cycle. Each of the three
  readers takes its records from the read words through its own one-hot select,
  registered before the data returns. The c and d values of an odd level-2 row
  wait for a and b in 16 bits, the range of the level-2 band values. In odd level-2
  rows the record reads take every other slot cycle, so the side information's walk
  holds one more unit read ahead in a buffer. It also starts the next block row as
  soon as it has handed over the last unit of a row, so the late pass finds the side
  information of a new block row without a gap. The level-2 requests do the same.
  Their walk and parent reader start the next z2 row once the last unit of a row
  holds its records and parents, so the requests of consecutive rows leave no free
  shrinkage slot unused. At one block every four cycles the coarse requests need
  0.47 of the 0.5 free slots a cycle, and every slot lost between rows must be paid
  for by a stalled block.
- Coarse engine control. The engine registers its reset again, one copy per group
  of control registers, so it leaves reset one cycle after its reset input. The
  shrunk results from ``u_shrink`` are registered at the engine's edge, with their
  record flags and orientation decoded in front of those registers, so a result
  reaches the m2' and m3' packs one cycle later than it leaves the shrinkage. The
  pack controls of the horizontal lattice and magnitude outputs are decoded a cycle
  early from the register before each output, and each pack registers its insert
  position. Each pack also forms its write request, its flag of no room for
  another record and its macro a cycle ahead, from its next fill count, the next
  cycle's input flags and the grant, and registers them. The two walks register the
  row tests of their starts from the next cycle's row counts, and the parent reader
  registers its room test for both outcomes of the next cycle's take. The macro
  choice therefore starts at flops.
  A client whose request names at most one macro takes it exactly when it asks,
  because it is refused only for a macro already taken, so the choice takes the
  macros used before each client from those clients' requests and from the
  choices of the six clients with several macros. That leaves a serial chain of
  six clients instead of 16, and the engine asserts that its choice equals the
  serial one in every cycle. The level-3 start test reads two row distances kept
  in counters rather than subtracting the row counts. The lowpass ready is worked out for every position the next sample can
  have, from registers and the row and column of the sample taken, and the distances
  of its slot test to the side information, to the side information's walk and to
  level 3 are kept in counters as well. The z2 groups given back to the input are
  counted from the walk's grants into a register, which is a cycle late and so
  never early. The take drives a wide fan-out, and the last-column and last-row
  flags from ``u_fwd_low`` are decoded from its stripe entry late in the cycle, so
  these three only choose among the results.
- Coefficient store. The store chooses the requests of its own cycle in the engine's
  cycle before it, from registered state, so they leave flops and only the
  ``engine_slot`` select sits between them and the wrappers. It feeds the late pass
  from 17 prefetch buffers. Current buffer b serves position (b - r) mod 8 of the
  column, where r is bit 0 of the slot of row 2i - 3. Mirroring about a row keeps
  the parity of the distance from row 2i - 3, so buffer b always reads one of the
  three macros of its own parity, and a mirrored row is read twice. Reference buffer
  l serves line l, and a line that the block row does not use is read as well and
  its samples dropped. The buffers consume in step, so they fetch in step in two
  groups (the six 256x256 and the reference window), each with one chunk pointer
  that moves once every member has been granted the chunk. A word of the current
  write queue is written once the late pass has taken the columns of the slot's
  previous row up to the word's end, or once the fetch group of the six 256x256 has
  been granted the reads of those columns, which comes a few chunks earlier. The
  group's block row and columns are registered for that test, so it sees them a
  cycle late. A block row's context is planned a cycle ahead of its prepare, from
  registered mirrored distances and bases. The store takes eight copies of its reset
  straight from the top's reset register, so it leaves reset with the other units. Its
  reference ready is formed from registers, also for the next row's first word at a
  row end, and drops for one cycle after each reference stripe end. The reference
  window requests leave flops one cycle after they are chosen. The current write
  queue holds three words and the reference write queue two, so the short last word
  of a row waits beside the full word before it and neither link stops at a row end.
- Level-1 forward passes. Every register holds the proven range of its value,
  which interval arithmetic over all 12-bit inputs gives as 13 bits for the vertical
  d, 14 bits for the vertical s and h and 15 bits for every horizontal value. The
  ports keep the 16-bit and 18-bit formats. The lifting steps of the row stages add
  the neighbour sum with a prefix adder behind their selects and the low 16 bits one
  stage ahead, and the other steps keep ripple adders. The step selects are decoded
  one cycle ahead from the stage before, one copy for each lane.
- Early pass. It fetches its window in groups of eight columns, two groups in flight,
  keeps the rows it needs in a register, issues no read in the cycle after it moves
  to a new row, and keeps its own column, row and stripe counts at the horizontal
  window and at the output, which is exact because samples leave in raster order.
  Only a last-row flag travels with the samples. Each of the two group slots keeps
  its row and group tests in registers (tail, last row, row end within the group,
  first group of a luma row), so the column issue only selects them. The tail and
  last-row flags are formed from the next cycle's stripe height, because the height
  can become known while a slot waits. The other flags follow a load one cycle late,
  which is soon enough because a slot's last line returns two cycles after its read.
  The lane select is one-hot and moves with each issue. Each write queue entry holds
  the output row that reads the overwritten line last, so the write test needs no
  subtraction. Assertions compare every registered test with the combinational one.
- Late pass. It holds one finished block in its output register and at most one more
  as its last item beside the trees of its component, and stops before an item that
  would overwrite them.
- Profile. The unit registers its reset again, one cycle after its reset input.
  The working copy has no reset of its own. During a pixel reset it copies
  the shadow, which clears at the first reset edge, so a pixel reset must last two
  clock edges, which the reset synchronizer's 32 edges cover in ``func``.

Stripe ends
~~~~~~~~~~~

Every unit finishes a stripe without input from the next one. After the last row of
a stripe, the early pass computes its last two lowpass rows from the mirrored window,
and the coarse engine its last rows, without waiting for more current samples. The
next stripe's samples are accepted at the same time, and are held back only where
they would overwrite a line that the previous stripe still needs. Row slots of the
sample delay are counted across stripes, so a change of width needs no gap. The late
pass of a stripe needs only its own stripe's rows, reference and side information,
and so the last D rows of a stripe leave the block during vertical blanking.

The late pass and the inverse's row unit finish the right edge of a block row with
three flush rounds, each of which ticks every row sequence once. When the next
block row is already waiting, its items finish the edge instead, and the rounds are
dropped. This holds across a stripe end when the next stripe has the same mode. A
next stripe of the other mode waits for the rounds, since its sequences rotate
differently (two in luma, four in chroma). Without a waiting column or block the
rounds run at once, so the last stripe of a stream never waits for a later one.

The inverse's tail and final passes of a stripe share their walk with the top and
second passes of the next stripe when both have the same width. With a later stripe
entered on the current link, the tail pass waits up to 63 cycles for the next
stripe's first column. With none entered it starts at once, since a stripe's first
column needs at least 16 rows of 64 current samples and could not come within the
wait. So the last stripe of a frame or stream does not wait for a stripe that has
not begun.

A current stripe whose height breaks the limits is completed by the current stream
input, which adds rows up to the next legal height (the coarse engine takes its rows
in groups of eight). The added samples repeat the last sample taken. The reference
input ends the reference stripe at the real height and adds the same rows, and the
pixel output drops them again, so the output stripe keeps the real height and its
framing. The real heights reach both through a small queue of stripe heights.

The row counts of the units are 12 bits wide. The current stream input therefore ends
a stripe after 4,088 rows, sets ``STATUS[0]``, and takes the rows after them as the
next part, a new stripe of the same number that starts without ``cur_sos``. Every
other unit sees parts of at most 4,088 rows as stripes, and a last part of illegal
height is completed as above. A part's height reaches the queue of stripe heights as 4,095 (height - 1 all
ones), which no other stripe has. The reference input then ends the reference stripe
after the same rows and starts the next part without ``ref_sos``, and the pixel
output drops the part's end and the next part's start from the framing. The
reference lag holds as in one stripe, because the store allows the last 15 reference
rows of a part only as the current stream input takes the rows of the next part.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_pix``
     - 0.842 ns
     - everything but the ring node
   * - ``clk_ring``
     - 10 ns
     - ring node, asynchronous to ``clk_pix``

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
     - Purpose
   * - ``func``
     - ``clk_pix`` 0.842 ns, ``clk_ring`` 10 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
     - operation and at-speed capture
   * - ``shift``
     - both 10 ns
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan shift
   * - ``bist``
     - as ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST select = 1
     - memory BIST at speed

Test is full scan with 32 chains, chain 0 on the ring domain and chains 1 to 31 on
the pixel domain, stitched by location after placement. No chain ends on a
synchronizer's first stage. Clock gates are ICG cells with their test enable tied to
``test_mode``. BIST is started and read through ring registers.

LVT is the primary threshold, for the flops and the clock tree. Logic uses RVT and
SLVT, and SLVT cells are at most 32% of the cells. The floorplan check counts the
share on the placed database.

Resets
~~~~~~

Each reset pin is asserted asynchronously and released through its reset
synchronizer, whose flops are the only ones with an asynchronous clear. The pixel
synchronizer is a chain of 32 flops, two synchronizing flops and 30 hold stages, all
cleared by ``rst_pix_n``. A pulse of any length therefore gives a pixel reset of at
least 32 ``clk_pix`` edges. The ring synchronizer has two flops.

The synchronized pixel reset is registered once, and each unit takes its own copy of
that register a cycle later. The store makes its eight copies from the register
itself. The ring node also registers its synchronized reset once, and every ring
flop takes that register. A synchronizer's output falls asynchronously, so two flops
that took it directly could take it on different edges, and flops such as the request
toggle and ``ring_clearing`` of the register crossing must change on the same edge.
The synchronizer outputs close the links at once instead. ``cur_ready``, ``ref_ready``
and ``pix_valid`` are ANDed with the pixel synchronizer's output, and
``ring_in_ready`` and ``ring_out_valid`` with the ring synchronizer's. Each unit sees
the gated valid or ready, so no link transfers at an edge after its reset pin has
fallen, and the units count exactly the transfers of their ports.

Some pipelines carry their control without a reset and are cleared by clocking during
reset, behind registers that the reset sets. The pixel reset must last until the
deepest of them is clear. ``make reset-flush`` simulates the elaborated design in
three values from unknown flops, inputs and macro outputs, with the synchronized reset
held, and counts the edges after which each register that the reset can set holds a
known value. A gated clock ticks only where its enable is known to be 1. The table
gives the units that need more than eight edges. The pixel domain needs at most 28,
against the 32 that the synchronizer gives. Registers that the reset never sets,
such as data registers and registers written before they are read, are not counted.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Edges
   * - Coarse engine
     - tags carried beside the 23 registers of each lattice, and the column
       registers loaded from them
     - 28
   * - Late passes (``u_fwd_cur``, ``u_fwd_ref``)
     - control delays of the three row stages on the gated ``clk_advance``, which
       the reset opens from its second edge, and the tree selects behind them
     - 14
   * - Shrinkage
     - result flags and sums of the lanes
     - 14
   * - Level-1 inverse
     - control delays of the row steps
     - 14

In test mode each synchronizer passes its pin straight through, so that scan controls
the reset.

Size
----

The planned size is about 50,000 cells. ``GRAIN_BINS`` (16 to 64, planned 32) sets the
profile depth. It is chosen after the first synthesis to come nearest that size,
allowing about 2,300 hold buffers on the macro inputs. The first synthesis counts
far more cells than planned at every value (run record "First synthesis and
GRAIN_BINS"), so
``GRAIN_BINS`` is 16.

Known weaknesses
----------------

- The causal lattice of levels 2 and 3 delays its outputs, and the plan indexes S
  and the parents without compensating that delay. The level-2 lowpass used as S for
  input rows 2i and 2i + 1 is centred about 7 input rows above and to the left, and a
  level-3 parent about 20 rows away. This weakens the parent term and the choice of
  bin but not bit-exactness. Compensating it needs about 8 more rows of lag at level
  2 and 24 at level 3.
- The zero start of the lattice applies down the columns too, so the coarse levels,
  S and the parents are short for the first 8 or more rows of every stripe. The
  stripe overlap of the chip covers the left edge only.
- The synthesized block is about 4.0 times the planned size, 197,794 cells by the
  sign-off size check (run record "Row fetch at 112 samples wide"), over the sign-off
  limit of 150,000 cells.
- The sign-off bench has no z2 slot check. Verilator evaluates the RTL's
  assertions in every build that does not turn them off, the sign-off bench's
  included. The Makefile builds the same testbench with the z2 slot check bound
  into the coarse engine, and runs the wrap
  run, the rate runs and the twelve sign-off runs on it (``make bench-wrap``,
  ``make bench-rate``, ``make bench-rate-geometries``, ``make bench-rate-starts``
  and ``make bench-assert``).
- No proof covers the room of the coarse engine's packs. Each pack asserts that no
  record meets it full, and the assertion build checks that in every run. The S
  and bins writes can be refused by the z2 write and the urgent m2' write, and the
  room they keep for that rests on the spacing of their records, which the runs
  measure but nothing proves. The same holds for the four entries of the odd-row
  queue, which asserts the same, and whose record reads come after the z2, urgent
  m2', S and bins writes.
- A pixel reset must last 28 edges to clear the pipelines without reset, and two for
  the working profile copy to load the cleared shadow. The synchronizer gives 32 in
  ``func``. In test mode the reset comes straight from the pin, so a test sequence
  must hold ``rst_pix_n`` low for 28 edges itself.
- The 30 hold stages of the pixel reset synchronizer are flops with an asynchronous
  clear, which have no scan twin, so they stay out of the scan chains.
- Flat synthesis merges the twelve wrappers' copies of the BIST controls into one
  set, so the copies no longer shorten the BIST nets.
- A stripe of illegal height is completed with copies of its last sample, and a
  stripe of more than 4,088 rows is processed as parts of 4,088 rows, so the output
  of either is not the function of the whole stripe. The tall stripe run
  (``make bench-extra``) checks stripes of 4,096 and 4,104 rows, which have two
  parts. Stripes of three or more parts are not in the bench.
- Stripes taller than the workload's keep the rate with little margin. The rate
  run takes 4,361 cycles per 4,350 samples at 512 x 64 and the workload's stripes
  4,375. Scratch cases of an earlier RTL took 4,385 at 512 x 128 and 4,394 to 4,398
  at 256 x 64 to 256 x 256. Stripes of 512 x 256 and taller were not run, since they
  do not fit the bench's sample arrays (run record "Tall stripe slot release").
- The reference of a stripe of 16 rows may start only once its current stripe is
  complete, so at the start of each stripe the late pass waits a few cycles for the
  reference rows it reads.
- Between stripes that follow each other the inverse's tail passes wait at most 63
  cycles for the next stripe to join them. If the next stripe's first column comes
  later, the tail passes run alone and the next stripe leaves about 870 cycles late.
  This happened to the workload's last stripe while a fetch of the coarse engine
  could meet a state write-back, and in the rate and workload runs the column now
  comes 7 cycles after the tail pass is due (run record "Tall stripe slot
  release").
