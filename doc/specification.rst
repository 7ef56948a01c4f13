VDEC specification
==================

VDEC decodes intra-coded 4:4:4 video with 12-bit samples at one 8x8 block per
16 core cycles, which is 4 samples per cycle or 3.4 Gsamples/s at 850 MHz.
Slices arrive on a 128-bit AXI4-Stream port and are dealt to four entropy
decoding lanes. Decoded blocks collect in a shared coefficient pool, from which
one back end dequantizes them, runs the inverse DCT at four samples per cycle
and writes the samples into one of two tile buffers. The pixel port reads the
tile buffers as four-sample beats tagged with their macroblock position. An
AHB-Lite slave on its own clock reaches the control registers, the frame
geometry and two weight matrices, all of which live in the core clock domain.

The ports and registers are listed in the interface description
(*VDEC interface*). This document defines the function bit-exactly, the
microarchitecture, the rates and the physical plan.

Stream and slice format
-----------------------

A slice is a run of beats on the stream port that ends with a beat carrying
``s_axis_tlast``. Its first beat carries the slice header on ``s_axis_tuser``.
On every other beat ``s_axis_tuser`` is ignored, and its bit 0 must be 0 there: after a core
reset the stream input takes the next beat with bit 0 set as a slice start.

.. table:: Slice header on ``s_axis_tuser`` (first beat)

   ======== ============ ==========================================================
   bits     field        meaning
   ======== ============ ==========================================================
   0        sos          start of slice, must be 1 on a first beat
   3:1      mb_count_m1  macroblocks in the slice minus one (1 to 8 macroblocks)
   11:4     mb_x         column of the first macroblock
   19:12    mb_y         row of the macroblocks
   25:20    qscale       slice quantizer, 1 to 63 (0 is a bad header)
   26       msel         weight matrix select
   30:27    frame        frame number, carried to the pixel port
   31       reserved     must be 0 (1 is a bad header)
   ======== ============ ==========================================================

A slice covers macroblocks ``(mb_x + i, mb_y)`` for ``i`` from 0 to
``mb_count_m1``. A slice is at most 256 beats long (4,096 bytes).

The payload of a slice is one bit string. Beat ``j`` of the slice carries bits
``128*j`` to ``128*j + 127`` of the string, the first of them in
``s_axis_tdata[127]`` and the last in ``s_axis_tdata[0]``. The string holds the
macroblocks in order, with no header or alignment between them. Bits after the
last block of the slice are padding and are ignored.

Macroblock and block syntax
---------------------------

A macroblock holds 12 blocks of 8x8 samples: the four luma blocks Y0 to Y3, then
Cb0 to Cb3, then Cr0 to Cr3. Within a component, block 0 is the top left, 1 the
top right, 2 the bottom left and 3 the bottom right 8x8 quarter of the 16x16
macroblock. The block index ``b`` runs from 0 to 11 in this order.

Every code starts at the current bit position and is read MSB first. The first
code of a block begins with a one-bit flag: 0 for a transform block, 1 for a
DPCM block.

Transform block
~~~~~~~~~~~~~~~

A transform block is a DC code followed by zero or more AC codes. Each code
carries one coded coefficient and a ``last`` bit. The block ends after the code
whose ``last`` bit is 1, so a block with ``c`` coded coefficients has exactly
``c`` codes.

.. table:: DC code

   ============ ============================================================
   field        content
   ============ ============================================================
   flag         1 bit, 0
   prefix       ``q`` zero bits and a one bit, ``q`` at most 14
   info         ``q`` bits, the value ``t``
   last         1 bit
   ============ ============================================================

The code value is ``v = 2^q - 1 + t``. It maps to the DC difference
``d = (v + 1) / 2`` for odd ``v`` and ``d = -v / 2`` for even ``v``
(0, 1, -1, 2, -2 and so on). The longest DC code is 31 bits. A prefix of 15 or
more zero bits is a code error.

.. table:: AC code

   ============ ============================================================
   field        content
   ============ ============================================================
   run          ``0`` for a run of 0, or ``1`` and six bits of the run (0 to 63)
   level        a Rice code with parameter ``k`` or an escape, below
   sign         1 bit, 1 for a negative level
   last         1 bit
   ============ ============================================================

The level field starts with ``q`` zero bits, counted by a leading-zero count.

- For ``q`` from 0 to 9 the zeros are followed by a one bit and ``k`` suffix
  bits ``s``. The magnitude is ``m = q * 2^k + s``.
- For ``q`` of 10 or more, the code is an escape: exactly ten zero bits, then
  13 bits that give ``m`` directly. The bit after the tenth zero is the first of
  the 13.

The level is ``m + 1`` with the sign applied, so a coded coefficient is never
zero. AC levels therefore lie between -8192 and 8192. The longest AC code is
``7 + 10 + 13 + 1 + 1 = 32`` bits; the longest code without escape is 24 bits.

The parameter ``k`` is 0 at the first AC code of every block and is updated
after every AC code:

- an escape, or ``q`` of 2 or more, sets ``k`` to ``min(k + 1, 5)``;
- ``q`` of 0 with ``k`` above 0 and the first suffix bit 0 (``s < 2^(k-1)``)
  sets ``k`` to ``k - 1``;
- anything else leaves ``k`` unchanged.

Coefficient positions count along the zigzag scan. The DC code sets position 0.
Each AC code moves the position to ``p + run + 1``. A position above 63 is a
code error, and so is a code at position 63 whose ``last`` bit is 0. The
zigzag scan maps a scan position to the raster index ``row * 8 + column``:

::

   0  1  8 16  9  2  3 10 17 24 32 25 18 11  4  5
  12 19 26 33 40 48 41 34 27 20 13  6  7 14 21 28
  35 42 49 56 57 50 43 36 29 22 15 23 30 37 44 51
  58 59 52 45 38 31 39 46 53 60 61 54 47 55 62 63

Every coefficient not coded in a block is zero.

DC prediction
~~~~~~~~~~~~~

The DC level of a transform block is ``pred + d`` in 16-bit two's complement
arithmetic (the sum wraps). ``pred`` is the DC level of the previous transform
block of the same slice, whatever its component, and 0 for the first transform
block of a slice. DPCM blocks leave ``pred`` unchanged.

DPCM block
~~~~~~~~~~

A DPCM block carries 64 residual codes in raster order. The first of them
follows the flag bit in the block's first code. A residual code is a signed
Exp-Golomb code of order 0 with the same mapping as the DC code and no
``last`` bit: ``q`` zero bits and a one bit (``q`` at most 12), then ``q``
info bits. A prefix of 13 or more zero bits is a code error. Residuals lie
between -4095 and 4095, and the longest residual code is 25 bits (26 with the
flag).

Code errors
~~~~~~~~~~~

A code error is one of:

- a prefix longer than its code allows (DC 14, residual 12 zero bits);
- an AC position above 63, or position 63 reached with ``last`` 0;
- a code that does not lie wholly within the slice's beats.

After a code error the lane stops reading the slice. The block in error and
every later block of the slice are delivered as transform blocks with all 64
coefficients zero, so each of their samples is 2048. The error is counted in
the status registers, and the lane continues at the first beat of its next
slice.

Sample reconstruction
---------------------

Dequantization
~~~~~~~~~~~~~~

Each level ``L`` at raster index ``i`` (DC included) is scaled by the weight
``W = matrix[msel][i]`` (8 bits, 0 to 255) and the slice quantizer ``Q``:

::

   P = L * W * Q                                 (signed, exact)
   F = clamp((P + 8) >> 4, -32768, 32767)        (arithmetic shift)

Inverse DCT
~~~~~~~~~~~

The transform is separable and exact in integers. The constant matrix is
``C[k][n] = round(4096 * c(k) * cos((2n + 1) * k * pi / 16))`` with
``c(0) = sqrt(1/8)`` and ``c(k) = 1/2`` otherwise:

::

   k=0   1448  1448  1448  1448  1448  1448  1448  1448
   k=1   2009  1703  1138   400  -400 -1138 -1703 -2009
   k=2   1892   784  -784 -1892 -1892  -784   784  1892
   k=3   1703  -400 -2009 -1138  1138  2009   400 -1703
   k=4   1448 -1448 -1448  1448  1448 -1448 -1448  1448
   k=5   1138 -2009   400  1703 -1703  -400  2009 -1138
   k=6    784 -1892  1892  -784  -784  1892 -1892   784
   k=7    400 -1138  1703 -2009  2009 -1703  1138  -400

The row pass and then the column pass are, for row ``r`` and column ``n``:

::

   A[r][n] = sum over k of F[r][k] * C[k][n]
   R[r][n] = clamp((A[r][n] + 256) >> 9, -131072, 131071)
   B[m][n] = sum over k of R[k][n] * C[k][m]
   S[m][n] = clamp(((B[m][n] + 16384) >> 15) + 2048, 0, 4095)

``A`` fits 30 signed bits and ``B`` 32. Any factoring (even and odd
butterflies, shared partial products) is allowed as long as every sum is
exact. On blocks that come from a forward DCT of 12-bit content, S differs
from the double-precision inverse DCT, rounded, by at most two in any sample.
About a fifth of the samples differ by one; a difference of two is rare and
comes from the rounded DC constant (1448 for 1448.15) and the three fraction
bits kept between the passes.

DPCM rebuild
~~~~~~~~~~~~

A DPCM sample is ``S[r][c] = clamp(U[r][c] + res[r][c], 0, 4095)``. The sample
above, ``U``, is ``S[r-1][c]`` of the same block for rows 1 to 7. For row 0 it
is 2048 in blocks 0 and 1 of a component. In blocks 2 and 3 it is row 7 of
block 0 and of block 1 of the same component and macroblock, whether that
block was a transform block, a DPCM block or a zero-filled block.

Output order and tags
---------------------

A macroblock leaves the pixel port as 192 beats of four samples. Beat ``j``
carries component ``j / 64``, block ``(j / 16) % 4``, row ``(j / 2) % 8`` and
half row ``j % 2``. Sample ``i`` of the beat (column ``4 * half + i``) is in
``pix_data[12*i + 11 : 12*i]``. ``pix_first`` marks beat 0 and ``pix_last``
beat 191. ``pix_mb_x``, ``pix_mb_y`` and ``pix_frame`` hold the macroblock's
position and frame on every beat.

The macroblocks of one slice leave in order. The order between slices is free:
a receiver places each macroblock by its tags. Two macroblocks in flight never
carry the same tags as long as a frame number is not reused while a slice of it
is in the block, which holds when frames are numbered in sequence modulo 16
and at most 15 slices are in flight (four lanes hold at most eight).

Errors at the stream port
-------------------------

.. table:: Stream errors

   ====================== ======================================================= ==================
   case                   outcome                                                 flag in ERR
   ====================== ======================================================= ==================
   beat without sos at a  dropped, and every beat after it up to a beat with sos  ``resync``
   slice start
   bad header             the slice is dropped up to and including its TLAST beat ``header``
   outside the geometry   ``mb_x + mb_count > WIDTH`` or ``mb_y >= HEIGHT``:       ``geometry``
                          dropped like a bad header
   over 256 beats         beat 255, the 256th, ends the slice, later beats up to   ``length``
                          TLAST are dropped; the slice is decoded from its 256
                          beats
   code error             see Code errors                                          ``code``
   ====================== ======================================================= ==================

A header with both faults sets only ``header``. Dropped slices produce no
output and are counted in ``DROP_COUNT``; beats dropped for a missing sos
are not counted there. A
slice header is accepted only while ``CTRL.enable`` is 1. While it is 0, the
stream input holds ``s_axis_tready`` low at a slice start and finishes a slice
that it has already accepted.

Resets
------

``rst_n`` resets the core domain and ``ahb_rst_n`` the AHB domain. Both are
asserted and released through two-stage synchronizers of plain flip-flops in
their own domain, so assertion and release both fall on a clock edge, and each
is also synchronized into the other domain. Every control flip-flop has a
synchronous reset. In shift mode (``test_mode`` 1) both synchronized resets are
held released.

.. table:: What each reset does alone

   =============== ================================================================================
   reset           effect
   =============== ================================================================================
   ``rst_n``       Clears the stream input, lanes, pool, scheduler, back end, pixel output and every
                   register (matrices, geometry and counters to their reset values). While it is
                   in effect ``s_axis_tready`` and ``pix_valid`` are 0, and an AHB access ends with
                   an ERROR response. An access waiting for the core when the reset reaches it
                   ends with ERROR, and its write may or may not have taken effect. After release
                   the stream input drops beats up to a beat with sos.
   ``ahb_rst_n``   Returns the AHB slave to idle with ``hreadyout`` 1. Core registers keep their
                   values and decoding goes on. An access in flight is carried out whole in the
                   core or not at all, and the core answers no request until the AHB side is out
                   of reset.
   =============== ================================================================================

Each reset must be held asserted for at least 40 ns, which is 16 cycles of
``ahb_clk`` and 34 of ``clk``, with both clocks running. The figure covers the
two synchronizer stages in the reset's own domain (3 cycles of its clock with
the sampling cycle), the synchronizer into the other domain (3 cycles of
``ahb_clk``, 7.5 ns), the request and acknowledge handshake returning to idle
(each side sees the other's level drop within 3 cycles of its own clock, 15 ns
in all) and one cycle of synchronous clear, and leaves about half of it as
margin. An access may start in the first cycle after either reset ends.

Microarchitecture
-----------------

.. table:: Units

   ================== ======== ====================================================================
   module             clock    function
   ================== ======== ====================================================================
   vdec               both     top level, reset synchronizers, scan ports
   vdec_stream_in     clk      AXI4-Stream slave, header and geometry checks, deals slices to lanes
   vdec_lane          clk      slice buffer chunks and ring, bit reader, code loop, inverse scan,
                               DC predictor, double block staging, DPCM lookahead
   vdec_code_loop     clk      single-cycle code loop: window shift, leading-zero count, code
                               length, parameter update, next bit position
   vdec_coef_pool     clk      two 256x64 coefficient buffers, shared slots, writer arbiter, bank
                               phases, lane order queues, residual stream
   vdec_mb_sched      clk      picks the next macroblock and issues its blocks in order
   vdec_regs          clk      register file and the core side of the AHB handshake
   vdec_matrix        clk      two weight matrices of 64 x 8 bits
   vdec_dequant       clk      level x weight x quantizer, four per cycle
   vdec_idct          clk      row pass, transpose store, column pass, four samples per cycle
   vdec_dpcm          clk      DPCM rebuild in step with the inverse DCT's output
   vdec_tile          clk      two 256x64 tile buffers, one macroblock each, ping-pong
   vdec_pixel_out     clk      reads tile buffers into tagged beats
   vdec_ahb           ahb_clk  AHB-Lite protocol and the requesting side of the handshake
   vdec_sram_256x128  clk      wrapper of one slice buffer macro
   vdec_sram_256x64   clk      wrapper of one coefficient or tile buffer macro
   vdec_clock_gate    any      wrapper of the kit's integrated clock gate, test enable on scan_en
   vdec_sync          any      two-stage synchronizer of plain flip-flops
   ================== ======== ====================================================================

Shared words
~~~~~~~~~~~~

A coefficient word holds four 16-bit two's complement values of one half row of
a block: word ``w`` (0 to 15) holds raster indices ``8 * (w / 2) + 4 * (w % 2)
+ i`` in bits ``16*i + 15 : 16*i``. Staging buffers, the coefficient pool and
the back end's input use this word for levels and for DPCM residuals. A
lookahead word in a slice buffer holds one row of a DPCM block, residual
``(r, c)`` in bits ``16*c + 15 : 16*c`` of word ``r``, so it carries
coefficient words ``2r`` (bits 63:0) and ``2r + 1`` (bits 127:64). A tile
word holds four 12-bit samples of the same half row in bits 47:0, and word
``j`` of a tile buffer is beat ``j`` of the macroblock.

Stream input
~~~~~~~~~~~~

The stream input registers the port and checks each header. An accepted slice
goes to lane ``n % 4`` for the ``n``-th accepted slice since reset. Its beats
are handed to that lane over a valid/ready landing port; ``s_axis_tready``
falls while the lane cannot take a beat. The lane stores the beats in its
slice buffer, described below.

Lanes
~~~~~

A lane decodes one slice at a time at one code per cycle, with no idle cycle
between blocks, macroblocks or slices as long as its data has landed. The bit
reader keeps a 256-bit window over the slice and reads the slice buffer ahead
of it; it needs a word at most every 4 cycles, because no code exceeds 32
bits. The next slice lands behind the read position in the other cycles, so a
lane starts its next slice without waiting for it to land. Beats of a slice
still landing are read as they arrive, and the code loop waits for a word
that has not landed.

A lane decodes each block into one of two staging buffers of 64 x 16 bits with
a 64-bit nonzero mask, so clearing a block takes one cycle. A block claims
either free buffer when its first code is decoded. A transform block keeps
its buffer until the pool has copied it or the back end has read it. A DPCM
block keeps its buffer only while it is decoded, for its tags and for the
zero block that a code error leaves, and frees it after its last residual,
because its residuals go to the slice buffer (see `DPCM lookahead`_). A lane
keeps the order of its finished blocks in a queue whose entries name a
staging buffer or the lookahead, and offers the oldest one, its front, to the
pool and scheduler.

Slice buffer
~~~~~~~~~~~~

The slice buffer of a lane is one 256x128 SRAM, managed as 32 chunks of 8
words. A chunk holds either slice data or one decoded DPCM block. Slice data
keeps the logical ring of 256 positions, with its slice records and ring
arithmetic. Position ``p`` is stored in word ``p % 8`` of the chunk that a
32-entry chunk map gives for logical chunk ``(p / 8) % 32``, so only the
physical address passes through the map. The landing takes a free chunk when
it writes the first word of a logical chunk. It may do so only while the
logical chunk 32 places earlier has been freed, so a logical chunk never has
two physical chunks.

A slice chunk is freed once all of its positions lie behind the oldest
position still needed. That is the read position while the lane reads a
slice, else the start of the oldest slice not yet started, else the landing
position. A release pointer follows that position one chunk per cycle. A
code error ends the reading of its slice at once, while its zero blocks are
still being delivered, so the rest of that slice is freed over the next
cycles, and beats of it that are still to land are freed as they land. A
slice of 256 beats with an error in its first block therefore lands whole
and never waits for a chunk.

Free chunks are handed out through two spare registers, one for the next
DPCM block and one for the landing. The DPCM spare is refilled first, so the
landing can take the last free chunk only while the DPCM spare is full.
While the lane has decoded a DPCM block in its current or its previous
slice, slice data may hold at most 18 chunks (144 words), so that the
lookahead always finds its 13 chunks (see `DPCM lookahead`_). The landing
then takes a new chunk only while fewer than 18 are held from the release
pointer on. When it stops there, the reader has at least 17 chunks of landed
data ahead of it, so it never waits for its own data. Otherwise slice data
may hold 31 chunks (248 words).

.. table:: Slice buffer port, highest priority first

   ===================== ===================================== ==========================
   access                when                                  worst case in 16 cycles
   ===================== ===================================== ==========================
   residual read         fixed time after a DPCM block of the  8 (one word carries two
                         lane is taken by the back end          coefficient words)
   bit reader word       current slice, window needs a word    4
   residual row write    one per 8 residual codes, held in a   2
                         one-word write register
   next slice words      first two words of the next slice     2 per slice
   landing               a stream beat for this lane           the rest
   ===================== ===================================== ==========================

Residual reads come at most every other cycle, so a bit reader word waits at
most one cycle. The reader asks for a word as soon as the window takes the
previous one, and the word arrives 3 cycles later, or 4 after a wait. The
window cannot take the next word sooner, because a code uses at most 32 of a
word's 128 bits, so the wait never stalls the code loop. Residual rows
collect in a register of seven residuals beside the one-word write register,
and the eighth residual completes the word in the write register. A row waits there at most 3 cycles for the port, so the register
is empty well before the next row completes 8 codes later. The landing can
find no port cycle in a window of 16 that also holds the two words of the
next slice. Over a turn of 192 cycles in which every block of the lane is a
DPCM block it still gets at least 192 - 96 - 48 - 24 - 2 = 22 port cycles,
and about 10 in 16 outside the lane's turn, 0.5 words a cycle on average,
while the lane consumes at most 0.25.

DPCM lookahead
~~~~~~~~~~~~~~

A decoded DPCM block is 64 residuals of 16 bits, exactly one chunk. A DPCM
block takes the DPCM spare chunk after its first code, and its residuals are
collected row by row and written to the chunk through the row write
register, one word for every 8 residual codes. When its last residual is
decoded, the block enters the lane's lookahead queue with its chunk, and the
order queue gets a lookahead entry. Only a DPCM block that opens a
macroblock (block 0) keeps its tags, in a queue of four, because the
scheduler takes the tags of the other blocks of a macroblock from block 0.
The lane shows the scheduler the tags at the head of that queue beside its
oldest marked DPCM block.

The back end takes a DPCM block when it accepts the block's slot. Its chunk
then moves to the lane's residual read queue, which holds the chunks of taken
blocks in the order in which they are read. Row ``r`` is read from the slice
buffer ``38 + 2 * r`` cycles after the take, and its two coefficient words
reach the DPCM rebuild at ``41 + 2 * r`` and ``42 + 2 * r``. The rebuild keeps
the row above in its own registers and writes a row's last word into the
tile buffer 6 cycles after the row left the slice buffer, within the 8
cycles that the next row's prediction allows. The chunk is freed 53 cycles
after the take, one cycle after the read of its last row.

A lane starts a block only while a staging buffer is free, the DPCM spare is
full, fewer than 11 DPCM blocks are held (finished or in decode, and not yet
taken by the back end) and the tag queue has room. The lane does not know
whether a block is a DPCM block before its first code, so every block start
waits on all four. A full tag queue means that the lane is at least three
macroblocks ahead of the back end, more than any rate needs.

Held blocks and blocks being read together never exceed 12. A block is read
for 53 cycles after its take, and in any 53 cycles the lane starts at most one
DPCM block, because each takes 64 cycles. Every block taken in the last 53
cycles has therefore left the held count, and at most one block has joined
it, so the held and the read blocks add up to at most 11 + 1. The lookahead
uses at most 13 chunks (104 words) with the spare. With the limit of 18
chunks on slice data and the landing's spare, the 32 chunks are all
accounted for.

A lane always makes progress. When a block start waits for the DPCM spare,
every chunk is in use and the lane holds a DPCM block that the back end will
free. When it waits for the tag queue or the held count, it holds DPCM blocks
too. A held block is taken in the lane's next turn, because every older
block of the lane is finished, and a taken block frees its chunk within 53
cycles. The lookahead never holds more than 13 chunks and slice data keeps at
least 18, so the landing always finds room once the reader moves on.

A code error in a DPCM block frees its chunk at once. The block becomes a
zero transform block in the staging buffer that it still holds, and the rest
of the slice follows as zero blocks through staging, as for a transform
block (see `Code errors`_). Rows already written to the chunk are never read.

A core reset empties the chunk map, both spares, the order, lookahead and
residual read queues, and returns all 32 chunks to the free list, together
with the reset of every other unit, so no block survives it. The DPCM spare
and the landing's spare are refilled within two cycles after the reset. The
slice buffer's contents are not cleared, and nothing reads a chunk before it
is written again.

Coefficient pool and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pool holds 32 block slots of 16 words in two single-port 256x64 buffers:
words 0 to 7 of slot ``s`` at address ``8 * s + w`` of buffer 0, words 8 to 15
at ``8 * s + w - 8`` of buffer 1. Time is cut into phases of 8 cycles. In even
phases buffer 0 is read and buffer 1 written, in odd phases the reverse, so a
block is written in an odd and then an even phase and read in an even and then
an odd phase, and both the writer and the reader move one block per 16 cycles.

The pool takes each lane's blocks from the lane's front, in order. A
transform block at the front is copied into a slot. A DPCM block at the
front is marked: it stays in the lane's lookahead, and the mark takes no slot
and no port cycle. Each lane has an order queue of 64 bits in the pool, one
for each block that it has copied or marked and not yet sent to the back end,
0 for a slot and 1 for a marked DPCM block. Transform blocks behind a DPCM
block therefore go on into the pool, and the lane goes on decoding.

The scheduler serves one macroblock at a time. It takes the lanes in round
robin, skips a lane that holds no accepted slice, and issues the 12 blocks of
the macroblock in order. The next block of the served lane is the head of its
order queue, from its slot or from the oldest marked DPCM block of the lane.
Only when the order queue is empty does the scheduler take a transform block
straight from the lane's staging. It starts a macroblock as soon as its first
block is ready. Slots for the rest of the macroblock being served are always
kept free, so the lane being served can never be blocked by the others. Pool
slots are shared between lanes.

A DPCM block is taken from its lane when the back end accepts it, and the
next block of the same lane can follow in the next slot.
The block's 16 residual words are then read from the lane's slice buffer,
one slice buffer word every other cycle, and arrive on a separate residual
bus of 64 bits per lane, so they never meet the lane's staging reads. They
reach the DPCM rebuild ``DPCM_OFFSET`` (41) cycles after the block's slot,
when the inverse DCT would write the same word. The tile buffer therefore
keeps one writer stream, in block order. Only one residual stream runs at a
time in VDEC, because the back end takes one block per 16 cycles.

Back end and tile buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

The back end takes a block over 16 consecutive cycles, one coefficient word a
cycle, and writes 16 tile words a block, in word order. The dequantizer scales
four levels a cycle, the inverse DCT keeps four samples a cycle through a row
pass, a transpose store and a column pass, and the DPCM rebuild replaces the
inverse DCT's output in a DPCM block's slot. The bottom rows of the upper two
blocks of the current component are kept in a 16-sample register for DPCM row
0 of blocks 2 and 3, so the back end never reads a tile buffer.

The two tile buffers alternate per macroblock. At full rate the pixel output
reads a full buffer while the back end writes the other, and the buffers
change hands with no idle cycle. Under back-pressure on ``pix_ready`` the back
end admits a block into the buffer still being read once the reader has
issued the reads of that block's words, so its writes trail the reader. A
write wins the macro's single port and the read waits a cycle, so a tile
macro sees at most one access a cycle and no word is overwritten before it
is read. The inverse DCT takes 43 cycles from a coefficient word on its
input to the tile write of the same word, and DPCM residual words arrive 41
cycles after the block's coefficient words (``DPCM_OFFSET``).

Rates
-----

One block per 16 cycles is 4 samples per cycle, 3,400 Msamples/s at 850 MHz.
4096x2160 4:4:4 at 120 frames/s needs 3,185 Msamples/s, 3.75 samples per
cycle, so the margin is 6.7%.

A lane decodes one code per cycle, so a block of ``c`` coded coefficients takes
``c`` cycles and four lanes deliver 4 coefficients a cycle. On the densest
legal content, 64 coded coefficients in every block, the lanes are exactly as
fast as the back end, and full rate needs every lane busy in every cycle.

.. table:: Pool lookahead at 64 codes a block

   ========================================= ============================
   item                                      figure
   ========================================= ============================
   macroblock turn in the back end           12 blocks x 16 = 192 cycles
   blocks a lane decodes in its own turn     192 / 64 = 3
   blocks a lane decodes between its turns   576 / 64 = 9
   finished blocks needed at a turn start    9 plus the one in staging
   lane holdings, out of phase, in total     about 25 blocks
   pool slots                                32
   ========================================= ============================

The throughput workload (``+test=workload``) is 48 back-to-back slices of
eight macroblocks, every block with 64 coded coefficients, no DPCM, with
``pix_ready`` high. The first macroblock comes from one lane at a quarter of
the back end's rate while the other lanes fill, and the last ones drain the
same way, so a run loses a fixed number of cycles once. The run needs enough
slices (73,728 cycles at full rate) to keep that loss under the goal's
allowance. It prints ``FIGURE samples_per_kcycle N``, the samples
delivered per 1,000 cycles from the first to the last output beat. The goal is
at least 3,980, which allows 0.5% for the run's drain.

A slice lands whole only when the lane has room for it, and the stream
input waits at that slice until it has, so a lane's next slice must fit
beside the rest of its current one before the next lane runs dry. Slice data
of a lane can use up to 248 words on transform content, and the chunk being
read can hold up to 7 words already read. A next slice of ``S`` beats
therefore lands whole while ``241 - S`` words of the current slice are left.
Transform content keeps full rate for slices of up to about 240 beats. The
workload's slices have 234 to 237 beats, and the lane then has at least 100
cycles of work left when its next slice has landed, so the next lane's slice
lands in time. A longer slice is decoded correctly, but the other lanes can
wait for their next slices.

A DPCM block of 64 residual codes also takes 64 cycles in its lane, so a lane
of DPCM content needs the same lookahead as dense transform content. It
cannot use the pool, so it is held in the lane's slice buffer. In a turn the
back end issues block ``i`` of the macroblock ``16 * i`` cycles after block 0.
A lane that starts its turn with ``h`` finished blocks at the cap restarts
decoding within 8 cycles of the issue of block 0, once that block is taken,
and offers block ``h + k`` at most ``8 + 64 * (k + 1) + 6`` cycles after the
turn starts (6 cycles from the last code to the lane's front). Block 11 is
then in time when ``78 + 64 * (11 - h) <= 176``, that is ``h >= 10``.

.. table:: DPCM lookahead at 64 codes a block

   ========================================= ==================================
   item                                      figure
   ========================================= ==================================
   finished blocks needed at a turn start    10
   blocks held, finished or in decode (cap)  11
   blocks decoded between turns              9, so a lane returns to the cap
   blocks being read after their take        4, from 53 cycles / 16
   blocks held or being read, at most        12
   chunks for the lookahead                  12 + 1 spare = 13 (104 words)
   chunks for slice data, and its spare      18 (144 words) + 1
   ========================================= ==================================

All-DPCM content then runs at full rate for slices of up to 136 beats, which
is about 180 bits per block (2.8 bits a residual) in slices of eight
macroblocks. With 144 words for slice data, less up to 7 already read, a next
slice of ``S`` beats lands whole while ``137 - S`` words of the current slice
are left. Even with none left, the next lane, a turn behind, has about 192
cycles of work, more than the 136 cycles in which its own next slice lands.
The DPCM run (``dpcm_heavy``) uses slices of 104 to 107 beats. Content that
mixes DPCM and transform blocks has the same limit, because the limit on
slice data holds while the lane decodes any DPCM block.

Longer DPCM slices are decoded correctly but slower, because the lookahead
and the current and next slices then need more than the 256 words of a
slice buffer. A slice of 256 beats of DPCM content needs up to 104 words of
lookahead beside its own 256, so no arrangement of the eight SRAMs meets the
rate for it. ``make dpcm-rate`` measures the rate on 16 slices of eight
macroblocks for growing slice lengths. It fails when all-DPCM slices of up to
136 beats give less than 3,980.

.. table:: DPCM rate against slice length (``make dpcm-rate``)

   ========================================== ==================== ========================
   content                                    slice length         samples per 1,000 cycles
   ========================================== ==================== ========================
   all DPCM                                   101 to 104 beats     4,000
   all DPCM                                   138 to 141 beats     4,000
   all DPCM                                   167 to 170 beats     3,445
   all DPCM                                   209 to 214 beats     2,768
   all DPCM                                   253 to 256 beats     2,161
   every fourth block DPCM, the rest 64 codes 178 to 180 beats     3,449
   every fourth block DPCM, the rest 64 codes 191 to 193 beats     3,315
   ========================================== ==================== ========================

Before the lookahead, every all-DPCM length gave about 965.

The DPCM run of the bench prints ``FIGURE dpcm_samples_per_kcycle N`` in the
same way as the workload, and its goal is the same 3,980.

Floorplan
---------

The block is a 4:1 rectangle whose long edges abut the tape-channel and audio
blocks and carry no signal pins. The stream input, AHB, clocks, resets and
test pins sit on the west edge and the pixel output on the east edge. The
core is sized for 50% starting utilization, counting standard cells and
macros by their LEF sizes in the synthesized netlist:

.. table:: Outline derivation

   ================================ ==============================
   item                             figure
   ================================ ==============================
   standard cells (LEF size)        11,858 um2
   macros: 4 x 16.72 x 84 um        5,618 um2
   macros: 4 x 16.72 x 42 um        2,809 um2
   core at 50%                      40,570 um2
   core, 4:1                        402.84 x 100.71 um
   die, with 6.48 um for the ring   415.80 x 113.67 um
   ================================ ==============================

The table was derived from the netlist before the DPCM lookahead. The
lookahead raises the standard cells to 13,870 um2, which fills the same core
to 55.0%. At 50% the die grows to 436.32 x 118.80 um, beyond the outline
that was frozen with the RTL.

The core is at least 90 um high, so every macro stands upright and its pins,
all on one long edge on M4, face the logic it serves. From west to east the
macros follow the data: the four slice buffers, each followed by its lane,
then the two coefficient buffers stacked in one column with pins facing
west to the pool writer, the back end, and the two tile buffers stacked in
one column with pins facing west to the inverse DCT, with the output stage
east of them. Macros have 2 um halos, and the rows beside each pin edge are
kept for the hold buffers of the SRAM inputs.

Signals route on M1 to M7. The macros block M1 to M4, and of M5 to M7 only
M6 runs east to west, so buses cross a macro on M6: its 84 um edge gives
about 1,300 M6 tracks, against 128 bits of input data for each slice buffer
and 64 bits of read data for each coefficient buffer. Each lane sends the
pool about 200 signals (staging data, residual data, the tags of its front
and of its oldest marked DPCM block, and strobes), so the last slice buffer
is crossed by about 600 lane signals besides the stream data. The supply mesh uses M8
and M9: M9 straps over the whole core at a 10.8 um pitch for each net, joined
to the M1 and M2 rails by via stacks, M8 straps over the SRAMs joined to
their M4 supply stripes, and an M8/M9 ring.

The core clock enters at the west pin and runs as a trunk along the core's
centre line to eight taps, below which the leaves are built. The SRAM clock
pins hang on the register tree, so that the macros are clocked with the
flip-flops that talk to them.

Clocks and modes
----------------

.. table:: Clocks

   ======= ========= ================== ========
   clock   port      func               shift
   ======= ========= ================== ========
   core    clk       1.176 ns (850 MHz) 10 ns
   AHB     ahb_clk   2.5 ns (400 MHz)   10 ns
   ======= ========= ================== ========

``ahb_clk`` is asynchronous to ``clk``. The modes are ``func`` (``scan_en`` 0,
``test_mode`` 0) and ``shift`` (both 1). Uncertainty is 35 ps for setup and
10 ps for hold. Every crossing between the clocks is a synchronizer or data
held stable under a synchronized handshake; the handshake data paths are
bounded to one ``clk`` period.
