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
is in the block. The block holds at most 27 slices, with slices of one
macroblock each: two headers in the input stage, five slices in each lane (the
slice it decodes and four slice records), three whole macroblocks in the 32
pool slots and the eight staging buffers, and the two macroblocks of the tile
buffers. Frames numbered in sequence modulo 16 therefore keep the tags unique
when every frame has at least two slices.

Errors at the stream port
-------------------------

.. table:: Stream errors

   ====================== ======================================================= ==================
   case                   outcome                                                 flag in ERR
   ====================== ======================================================= ==================
   beat without sos at a  dropped, and every beat after it up to a beat with sos. ``resync``
   slice start            Each dropped beat sets the flag.
   bad header             the slice is dropped up to and including its TLAST beat ``header``
   outside the geometry   ``mb_x + mb_count > WIDTH`` or ``mb_y >= HEIGHT``:       ``geometry``
                          dropped like a bad header
   over 256 beats         beat 256 ends the slice, later beats up to TLAST are     ``length``
                          dropped; the slice is decoded from its 256 beats
   code error             see Code errors                                          ``code``
   ====================== ======================================================= ==================

A header with both faults sets only ``header``. Dropped slices produce no
output and are counted in ``DROP_COUNT``; beats dropped for a missing sos
are not counted there.

At a slice start, ``s_axis_tready`` is 1 only if ``CTRL.enable`` was 1 in the
cycle before, so the port holds a slice start for as long as enable stays 0. A
header that the port has taken is judged once, against the geometry of the
cycle in which the port took its beat, and is then accepted or dropped by that
verdict whatever ``CTRL.enable`` does later. Either way the stream input takes
the rest of the slice up to its TLAST beat.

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
   ``rst_n``       Clears the stream input, lanes, pool, DPCM store, scheduler, back end, pixel
                   output and every register (matrices, geometry and counters to their reset
                   values). While it is
                   in effect ``s_axis_tready`` and ``pix_valid`` are 0, and an AHB access ends with
                   an ERROR response. An access waiting for the core when the reset reaches it
                   ends with ERROR, and its write may or may not have taken effect. After release
                   the stream input drops beats up to a beat with sos, and sets ERR.resync for
                   them.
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
   vdec_lane          clk      slice buffer ring, bit reader, code loop, inverse scan, DC
                               predictor, double block staging
   vdec_code_loop     clk      single-cycle code loop: window shift, leading-zero count, code
                               length, parameter update, next bit position
   vdec_coef_pool     clk      two 256x64 coefficient buffers, shared slots, writer arbiter, bank
                               phases
   vdec_mb_sched      clk      picks the next macroblock and issues its blocks in order
   vdec_regs          clk      register file and the core side of the AHB handshake
   vdec_matrix        clk      two weight matrices of 64 x 8 bits
   vdec_dpcm_store    clk      register store of decoded DPCM residuals, 32 block entries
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
the back end's input use this word for levels and for DPCM residuals. A tile
word holds four 12-bit samples of the same half row in bits 47:0, and word
``j`` of a tile buffer is beat ``j`` of the macroblock.

Stream input
~~~~~~~~~~~~

The stream input registers the port and checks each header. An accepted slice
goes to lane ``n % 4`` for the ``n``-th accepted slice since reset. Its beats
are handed to that lane over a valid/ready landing port; ``s_axis_tready``
falls while the lane cannot take a beat. The lane stores the beats in its
256-word slice buffer, used as a ring.

Lanes
~~~~~

A lane decodes one slice at a time at one code per cycle, with no idle cycle
between blocks, macroblocks or slices as long as its data has landed. The bit
reader keeps a 256-bit window over the ring and has priority on the slice
buffer port; it needs a word at most every 4 cycles, because no code exceeds
32 bits. The next slice lands behind the read position in the other cycles,
so a lane starts its next slice without waiting for it to land. Beats of a
slice still landing are read as they arrive, and the code loop waits for a
word that has not landed.

A lane decodes each block into one of two staging buffers of 64 x 16 bits with
a 64-bit nonzero mask, so clearing a block takes one cycle. The oldest finished
block is offered to the pool and scheduler with its tags; the other buffer is
decoded meanwhile. A lane with both buffers finished waits.

Coefficient pool and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pool holds 32 block slots of 16 words in two single-port 256x64 buffers:
words 0 to 7 of slot ``s`` at address ``8 * s + w`` of buffer 0, words 8 to 15
at ``8 * s + w - 8`` of buffer 1. Time is cut into phases of 8 cycles. In even
phases buffer 0 is read and buffer 1 written, in odd phases the reverse, so a
block is written in an odd and then an even phase and read in an even and then
an odd phase, and both the writer and the reader move one block per 16 cycles.

The scheduler serves one macroblock at a time. It takes the lanes in round
robin, skips a lane that holds no accepted slice, and issues the 12 blocks of
the macroblock in order, each from the pool or, if not yet copied, straight
from the lane's staging. It starts a macroblock as soon as its first block is
ready. Slots for the rest of the macroblock being served are always kept free,
so the lane being served can never be blocked by the others. Pool slots are
shared between lanes.

The last staging read of a block falls in the cycle of the next slot
decision. The lane's head is released one cycle after the lane answers that
read, and it is hidden from the copy and slot decisions for two more cycles,
so the lane cannot show its next block in time for that decision. If the
served lane has no block in the pool at the decision, the slot is held for
the lane's next block (a follow-on issue). The head being read is then
released one cycle early, with the answer to its last read, and the scheduler
checks the lane two cycles after the decision and issues the block if the
lane shows it. The block's staging reads run one cycle behind the slot, and
the pool takes each word straight from the lane's read port instead of its
capture register, so the block still reaches the back end in its slot. If the
lane shows no block, the slot passes empty. A follow-on block cannot be
followed in turn, because its own last read comes one cycle after the next
decision.

A DPCM block is copied like a transform block, but into the DPCM store
instead of the coefficient buffers (below), and takes its 16-cycle slot in the
back end like any block. Its residual rows reach the DPCM rebuild only when
that slot reaches the stage where the inverse DCT writes the tile buffer, so
the tile buffer has one writer stream, in block order.

DPCM store
~~~~~~~~~~

The store holds decoded DPCM blocks between their lane's staging and their
slot in the back end, so that a lane can decode ahead of its turn on DPCM
content as it does on transform content. DPCM residuals never enter the
coefficient buffers. The store is a register array beside the pool:

.. table:: DPCM store

   ======================= ==========================================================
   item                    figure
   ======================= ==========================================================
   entries                 32, one block each (allocation unit)
   entry                   16 words of four 13-bit residuals, 832 bits
   capacity                2,048 residuals, 26,624 bits
   write                   one word a cycle from the copy sequencer, and one word a
                           cycle from a DPCM head issued from staging
   read                    one word a cycle, to the DPCM rebuild
   registers               scan flip-flops without reset, a clock gate for each
                           bit of each entry, which clocks that bit's 16 stages,
                           1,664 in all
   ======================= ==========================================================

An entry is a 16-word shift register. The copy sequencer writes a block's words
0 to 15 in order, each shifting the entry by one word, and the residual reads
take them out in the same order, each shifting it again, so the entry needs no
word address and no word multiplexer. Only the entry's output word goes
through the 32-way read multiplexer. The entry's 52 clock gates, one for each
bit, are enabled in the cycles that write or read it, and each clocks the 16
stages of its bit and nothing else. A gate drives its stages directly, unless
they were placed far apart, when the clock tree puts a buffer at their
centre as for any gate. ``make check-store-gates`` checks on the final
layout that each gate clocks, directly or through one buffer, exactly the 16
stages of its own bit of its own entry; in the record run of release 1.2.2
it found all 1,664 gates doing so. A path from one stage to the next
therefore starts and ends behind one gate, so the clock reaches both flip-flops from the same point and the
clock tree's skew does not count against its hold time. With ``scan_en`` at 1
every gate passes the clock. A gate for a whole residual (208 flip-flops), an
entry (832) or a row of the store would need a tree of its own under it,
because those flip-flops lie spread over the store, and such trees ended 150
to 230 ps after the register tree's leaves. A gate for each residual of each
stage (13 flip-flops, release 1.1.1) puts the two ends of every stage-to-stage
path behind different gates on different leaves. Odd stages hold their word
inverted, so that the kit's scan flip-flops, which have only an inverted
output, chain with no inverter between stages. Residuals lie between -4095
and 4095, so the store keeps bits 12:0 of each 16-bit staging value and
sign-extends them on the way out.

The scan chains run through each bit's 16 stages in shift order, so that a
stage's scan input is the same net as its data input and every scan link
inside a bit is also its shift path. Only the link from one bit's stage 15 to
the next bit's stage 0 crosses from one gate to another. Once the clock tree
is built, the chains are ordered again so that the bits of one leaf follow
each other, and a link crosses from one leaf to another only where the chain
leaves a leaf (section Clocks and modes).

Behind one gate both ends of a stage-to-stage path are clocked from the
gate's output, within 1 to 2 ps of each other. That alone does not hold the
path with the flow's 15 ps margin: at the fast corner the kit's LVT scan
flip-flop takes 29.6 ps from clock to ``QN`` and needs 5 to 6 ps of hold on a
falling data input, so with the 10 ps hold uncertainty such a path has 12.6
ps of slack. The store's flip-flops are therefore RVT wherever their setup
slack allows it, by the rule for every scan flip-flop (section Clocks and
modes), because the RVT flip-flop's clock-to-output is about 7 ps longer. Its
hold time is about 3 ps shorter on ``D`` and about the same on ``SI``.

Copy. Every 16 cycles the copy sequencer takes the oldest waiting staging head
that has room (table below), whatever its kind, so a head without room never
holds up one that has it. A transform block goes to a free pool slot in the
coefficient buffers as before. A DPCM block takes a free pool slot that holds
no data, a marker, and the lowest free store entry. A marker is a pool slot
like any other: it keeps the block's place in its lane's list, the block's
index and, for block 0, the macroblock's tags, and it also records the number
of the block's store entry. Its 16 words are read from staging one a cycle and shifted into the
entry. The four lanes decode one residual a cycle each, four in all, and the
store takes one word of four residuals a cycle, so the store keeps up with the
lanes together. Lanes do not write the store directly, because that would need
a write multiplexer from four lanes in front of every entry and up to four
allocations in one cycle, where the copy needs one write port and one
allocation every 16 cycles. Only finished blocks are copied, so an entry never
holds part of a block.

Order. Each lane's list in the pool holds its copied blocks in decoding order,
markers among transform blocks. The scheduler issues the front of the served
lane's list or, with the list empty, the lane's staging head, so the back end
takes every lane's blocks in order whatever their kind or place. A head is
claimed from the copy decision, and its block joins the list in the next
cycle, when the copy starts, so the scheduler never sees it in neither place
or in both. A head issued from staging stays claimed until its last word has
been read from staging, 16 cycles after issue, or for a DPCM block read at the
offset, its last residual word 56 cycles after acceptance, so it cannot also
be copied. The lane's other staging buffer becomes the head only then.

Read. When the scheduler issues a marker, no coefficient buffer is read, and
the block's residual word ``w`` reaches the DPCM rebuild ``DPCM_OFFSET`` (41)
cycles after the block's coefficient word ``w`` would have, exactly as from
staging. The entry is freed after its word 15 is read, and the marker's pool
slot when the back end accepts the block, as any slot. From acceptance to the
last residual read takes 56 cycles, and blocks are accepted at most once every
16 cycles, so up to four DPCM blocks can be waiting for or in their residual
reads at once. The residual sequencer keeps them in a queue of four in
acceptance order, each with its source: a store entry, or a lane's staging
for a DPCM block issued from there.

.. table:: Room for a copy

   ============== ======================== ==========================
   head's lane    pool slot                store entry (DPCM head)
   ============== ======================== ==========================
   served         any free slot            any free entry
   other lane     more free than reserve   more free than reserve
   ============== ======================== ==========================

The reserve is the number of blocks of the served macroblock that are not yet
in the pool. Two rules of the pool also limit room. The pool keeps the tags of
two macroblocks a lane, so a block-0 head waits while two of its lane's
macroblocks have tags queued. The copy decision that follows the close of a
turn does not yet know the new turn's reserve, so it takes the largest, 12,
for the other lanes. A head that gets no room stays in staging. Its lane
decodes the next block into its other staging buffer and then waits, and no
block is lost, because a head leaves staging only once it is copied or read. The served lane
never waits for the store. A DPCM head of the served lane that is not yet
copied, typically one finished after the last copy decision, is issued
straight from staging in its turn. If a store entry is free, the head passes
through it: the main bus reads its 16 words from staging in its slot, as for a
transform head, and writes them into the entry through the store's second
write port, so the head leaves staging after 16 cycles and its residuals come
from the entry at the usual offset. The second port is needed because copies
and pass-throughs each write for 16 cycles in every 16 when the lanes are
busy, at different ticks. Only with no entry free are the residuals read from
staging at the offset, the path that every DPCM block took before the store.
That path keeps the back end going with any store contents, so a full store
costs rate but cannot deadlock. Entries held by other lanes are freed as their
turns come round. A DPCM block read from staging holds its lane's head for 56
cycles, so the lane's next block can start only about 40 cycles after its
slot. If the back end does not accept a block that passes through the store,
its entry is freed and the head, still in staging, is issued again. Up to
three of its words still on the way land in the freed entry, and the next
copy or pass-through shifts them out, because an entry returns the last 16
words written. This holds only while the last stray word lands before the
next owner's first word: the last lands 3 cycles after the entry is freed,
and the earliest new owner, a copy decided in the next cycle, writes its
first word 5 cycles after it. A passed-through block's last word reaches its entry 19 cycles
after issue and its first residual read comes ``DPCM_OFFSET`` + 3 cycles
after issue, so the offset must be at least 17, which the pool checks when it
is built.

Resets and errors. ``rst_n`` frees every entry and slot, empties the residual
queue and stops a copy or pass-through under way. The residual registers have no reset and
are read only after a copy has written all 16 words of their entry. A code
error inside a DPCM block ends it in staging as a zero-filled transform block
(section Code errors), which is copied to the coefficient buffers and never
reaches the store.

.. table:: Cost of the store, estimated before synthesis

   =================================================== =========== ============
   part                                                cells       area (um2)
   =================================================== =========== ============
   26,624 residual flip-flops (SDFHx1, 0.3645 um2)     26,624      9,704
   1,664 clock gates (ICGx5 once the tree is built)    1,664       534
   read multiplexer, 32 ways x 52 bits                 about 850   about 140
   second write port, 2:1 at each entry's tail         1,664       about 170
   write bus buffers                                   about 200   about 20
   free map, markers' entry numbers, residual queue    about 900   about 200
   hold buffers on the store's direct links (layout)   1,097       80
   total, without hold buffers                         about       about
                                                       31,900      10,770
   =================================================== =========== ============

Synthesis of commit ``44c991e`` gives 106,799 cells against release 1.0's
73,676 (33,123 more), 48,676 registers against 21,679, and 20,715 um2 of
standard cells by LEF size against 11,858 (8,857 more; the estimate above
counts scan flip-flops, which replace the synthesized ones later). The layout
of that commit adds about 53,400 hold buffers, most of them on the store's
direct paths from one shift stage to the next and along the scan chains.

The layout of release 1.1.1, with a gate for each residual of each stage,
holds 52,967 hold buffers: 29,412 on the store's stage-to-stage paths, 6,504
on its scan links, 553 at SRAM inputs and 16,498 in the rest of the block,
nearly all of them on scan links (``make hold-buffers``, run record *Hold
buffers of the store*). With a gate for each bit, the chains ordered by
leaf and RVT flip-flops, the release 1.2.1 record run (commit ``654f8ae``)
holds 3,047 hold buffers: 1,101 on the store's scan links from one bit to the
next, none on a stage-to-stage path, 179 at SRAM inputs and 1,767 in the
rest of the block. The synthesized figures replace
the estimate under Rates. The store takes the standard cells from about
11,900 um2 to about 22,300 um2 after scan insertion, so the outline is derived again at 50% from
the synthesized netlist (section Floorplan) within the bound of 68,000 um2 on
the die, and the cell count stays under the ceiling of 150,000.

The entry count follows from the lookahead. Four lanes out of phase by one
turn each hold 9, 6, 3 and 0 finished blocks at a turn's start, 18 in all, and
the blocks in residual reads add up to four, so 22 entries are the least that
can hold all-DPCM content at full rate. On dense transform content the lanes
hold 20 to 21 blocks in the pool in steady state (a probe of the pool's
occupancy on the throughput workload, release 1.0 RTL), which with four in
residual reads and a reserve of 3 at a turn's start would take 28 or 29. The
count is a parameter of the store. Measured, the rate is not monotonic in it,
because the lanes settle into a phase that depends on the store's size:

.. table:: All-DPCM rate against the entry count, samples per 1,000 cycles

   ======= ============= ============= =============
   entries 101-104 beats 166-170 beats 253-256 beats
   ======= ============= ============= =============
   20      3,321         3,322         3,424
   22      3,695         3,919         3,615
   24      3,993         4,000         3,619
   26      3,999         4,000         3,831
   28      3,841         --            3,987
   30      4,000         --            3,987
   32      4,000         4,000         3,987
   ======= ============= ============= =============

At 28 entries and 104-beat slices the lanes settle into a phase in which each
lane waits 16 cycles for a staging buffer twice in every 800 cycles, because
the one copy decision in every 16 cycles cannot take all the waiting heads in
time. The served lane then finishes the last block of its turn after that
block's slot, and two slots in every 800 cycles pass empty. A follow-on issue
cannot fill them, because the block is not yet decoded. At 30 and 32 entries
every row of the rate table and slices of 138 to 142 and 208 to 214 beats meet the goal.
The store keeps 32 entries, one for each pool slot, which leaves margin over
30 at about 1,000 um2. The figures come from bench builds with the count set
by hand, on 48-slice all-DPCM cases written like those of ``make dpcm-rate``.
At 3,987 the run is at its start-up limit, and more entries gain nothing.

DPCM rows and the tile buffer. The rule that a DPCM row reaches the tile
buffer within 8 cycles of leaving its lane exists because the next row's
prediction reads the row back. Here a DPCM row is a row of rebuilt samples,
which exists only in the DPCM rebuild: the rebuild adds a residual word to the
row above, which it keeps in its own registers, and writes the row to the
tile buffer within 2 cycles of its residuals' arrival. The store holds residuals, which no prediction
reads back, so their time in the store is not bounded by the rule.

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
reads a full buffer while the back end writes the other, and the buffers change
hands with no idle cycle. The back end cannot stall, so the first tile write of
a block lands exactly 43 cycles after the block is admitted. This is the inverse
DCT's latency from a coefficient word on its input to the tile write of the
same word. DPCM residual words arrive 41 cycles after the block's coefficient
words (``DPCM_OFFSET``) and are written in the same cycles.

A block may enter the buffer that the pixel output is still reading once the
reader has issued the reads of that block's words, and only if the reads that
the reader still owes in that buffer, plus the tile writes already admitted to
it that have not landed, come to no more than 43. A write wins the macro's
single port and the read waits a cycle, so each pending write costs the reader
one cycle. At full rate the sum is exactly 43 at every hand-over. If
``pix_ready`` stays high from the cycle before an admission, the reader leaves
the buffer before that block's first write. If it falls later, writes can land
while the reader is still in the buffer. They trail the reader, so a tile macro
still sees at most one access a cycle and no word is overwritten before it is
read. The late reader holds back further admissions until it has caught up, the
back end loses one 16-cycle slot, and you get one block per 16 cycles again as
soon as ``pix_ready`` stays high.

Because the hand-over has no slack, a reader that is one cycle late costs the
back end a whole slot, and the reader then waits at the next hand-over. The
pixel output holds up to 24 read words in a queue behind its port register and
allows at most 25 reads between issue and the port, one more than the queue
holds, so the queue cannot overflow. While ``pix_ready`` is low the reader goes
on reading into the queue, and the port sends those words while the reader
waits. The queue holds more words than the 16-cycle slot that a late
hand-over costs the back end, so the port loses little beyond the cycles in
which ``pix_ready`` is low. With ``pix_ready`` high in 99% of cycles at random
the back end's unit bench (``ready_99``) reads 3,924 to 3,951 samples per
1,000 cycles on seeds 1 to 5, against at most 3,960 that the port can take.

Rates
-----

One block per 16 cycles is 4 samples per cycle, 3,400 Msamples/s at 850 MHz.
4096x2160 4:4:4 at 120 frames/s needs 3,185 Msamples/s, 3.75 samples per
cycle, so the margin is 6.7%. The figures are those of four lanes. Other lane
counts serve trial synthesis only.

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

DPCM content runs at the rate of transform content with the same number of
codes. A DPCM block of 64 residual codes takes its lane 64 cycles, like a
transform block with 64 coded coefficients, and leaves staging through the
same copy decision or the same staging read, so the lanes keep the lookahead
that full rate needs whatever the share of DPCM blocks and the slice length.
Two consecutive blocks of the served lane can both come from staging, the
second as a follow-on issue (section Coefficient pool and scheduler), and the
copy decision after the close of a turn still copies for the other lanes
while more than 12 slots are free (and, for a DPCM head, more than 12
entries). The rate falls when the store
is full and a served lane's DPCM head is read from staging at the offset,
because that head stays in staging for 56 cycles, and it depends on the phase
that the lanes settle into (section DPCM store), so the figures below hold
for the content measured.

The figures assume stream input that delivers each slice's bits at least as
fast as its lane decodes them, on average. Input with gaps reaches the same
rate once every lane has a slice: with ``s_axis_tvalid`` high in 40% of the
cycles, transform blocks of 48 coded coefficients run at 4,000 samples per
1,000 cycles between macroblocks 64 and 320, as with back-to-back input. Only
the first macroblocks, whose slices are still landing, take longer, so a run
timed from its first beat shows less.

.. table:: Rate by content, samples per 1,000 cycles

   ===================================================== =========== ========
   content                                               slice beats measured
   ===================================================== =========== ========
   dense transform blocks (throughput workload)          about 235   3,990
   all DPCM (``dpcm`` run, 48 slices)                    256         3,987
   all DPCM                                              136         4,000
   all DPCM                                              192         3,998
   every second block DPCM                               256         3,987
   every fourth block DPCM, dense transform blocks       179 to 193  3,999
   a quarter of the blocks DPCM at random, low levels    224 to 242  3,991
   48 codes a block, ``s_axis_tvalid`` in 50% of cycles  186 to 188  4,000
   48 codes a block, ``s_axis_tvalid`` in 40% of cycles  186 to 188  4,000
   ===================================================== =========== ========

The DPCM run of the bench times 48 back-to-back slices of eight all-DPCM
macroblocks, each slice 256 beats long, and prints ``FIGURE
dpcm_samples_per_kcycle N``. ``make dpcm-rate`` times the other rows, the
last two from macroblock 64 to 320 and the quarter-DPCM row on three
drawings. Both are held to the goal of 3,980.

Floorplan
---------

The block is a 4:1 rectangle whose long edges abut the tape-channel and audio
blocks and carry no signal pins. The stream input, AHB, clocks, resets and
test pins sit on the west edge and the pixel output on the east edge. The
die is 4:1, and the core lies 6.48 um inside it on every side, which holds
the supply ring. The core is sized for 50% starting utilization, counting
standard cells and macros by their LEF sizes in the synthesized netlist.

The floorplan solves (4h - 12.96)(h - 12.96) = A for the die height h, where
A is the core area that 50% asks for, rounds the core height up to whole rows
and makes the die width four die heights. Twice the margin is 48 rows, and
four rows are 20 sites, so the die lands on the row and site grids at exactly
4:1. The rounding is taken up by the utilization, which ends just under 50%.

.. table:: Outline derivation

   ================================ ============================ ==========================
   item                             figure                       from
   ================================ ============================ ==========================
   standard cells (LEF size)        20,715 um2                   synthesis, ``44c991e``
   macros: 4 x 16.72 x 84 um        5,618 um2                    synthesis, ``44c991e``
   macros: 4 x 16.72 x 42 um        2,809 um2                    synthesis, ``44c991e``
   core area A at 50%               58,283 um2                   the two lines above
   die height h solving the area    128.91 um                    A above
   core height, whole rows          116.10 um (430 rows)         floorplan, ``44c991e``
   die, 4:1                         516.24 x 129.06 um           floorplan, ``44c991e``
   die area                         66,626 um2                   floorplan, ``44c991e``
   core                             503.28 x 116.10 um           floorplan, ``44c991e``
   starting utilization             49.87%                       floorplan, ``44c991e``
   aspect error                     none (9,560 sites, 478 rows) floorplan, ``44c991e``
   ================================ ============================ ==========================

The figures are printed by ``make floorplan`` (``flow/floorplan.tcl``) on the
netlist of commit ``44c991e``, the RTL freeze of the DPCM store. This is the
outline of release 1.1, within the limits' bound of 68,000 um2 on the die.
Release 1.0's netlist (11,858 um2 of standard cells) gave a 4:1 die of
436.32 x 109.08 um by the same rule.

From release 1.2 on, the die, the macro placement and the signal pins are
those of release 1.1.1, which integration has taken, whatever the netlist
asks for. ``flow/boundary.tcl``, generated by ``scripts/boundary.py`` from
the final DEF of commit ``fa8387d``, holds them, and the floorplan takes the
die, puts each macro and draws each pin shape from it, after printing the
die that the rule above derives (520.56 x 130.14 um for the current
netlist, in the record run of release 1.2.2). ``make check-boundary`` compares the final DEF with that file to
the database unit, and fails on a pin moved by one track. The regions below
are still sized from the netlist, and only place the macros when no boundary
is given.

The core is at least 90 um high, so every macro stands upright and its pins,
all on one long edge on M4, face the logic it serves. From west to east the
macros follow the data: the four slice buffers, each followed by its lane's
code loop, then the lanes' staging buffers and the back end, the two
coefficient buffers stacked in one column with pins facing west, the DPCM
store, and the two tile buffers stacked in one column with pins facing west,
with the output stage east of them. Macros have 2 um halos, and the rows
beside each pin edge are kept for the hold buffers of the SRAM inputs.

The regions between the macro columns are sized from the cells that the
floorplan's rules (``region_rules`` in ``flow/settings.tcl``) give to each
unit group, in this order:

.. table:: Regions, west to east

   ============ ================================================================
   region       what it holds and why it lies there
   ============ ================================================================
   west         stream input, AHB slave, registers and resets, at their pins
   lane 0 to 3  each lane's ring control and code loop, beside its slice buffer
   staging      the lanes' staging buffers: their 64-bit read ports feed the
                pool's copy and main buses at the coefficient buffers, while
                the code loop writes them through a port of about 30 bits
   back end     dequantizer, inverse DCT, DPCM rebuild and matrices, fed by the
                coefficient buffers' and the staging buffers' read buses, which
                both start west of the coefficient buffers
   pool         copy and read sequencers, scheduler, beside the coefficient
                buffers' pins
   store        the DPCM store, one block of 26,624 registers whose three
                buses (52 and 64 bits) run to the pool and the DPCM rebuild,
                between the coefficient and tile buffers
   output       pixel output, between the tile buffers and the east pins
   ============ ================================================================

The staging and the back end share their span, the staging in the south half
and the back end in the north half, and the tile buffers' write bus crosses
the store. Earlier drawings put the store west of the coefficient buffers, or
the back end beside the store east of them; in both the placement swapped
them, which is why the back end is drawn west (run record of the DPCM store).

.. figure:: layout_units.png
   :width: 100%
   :alt: Routed standard cells coloured by unit group, with the eight SRAMs
         outlined and named

   Standard cells of the routed layout by unit group, with the SRAMs
   outlined. The picture is generated by ``make layout-picture``
   (``flow/picture_units.py``), and the line under the legend names the
   commit that drew it.

The picture colours each register by the unit group that the floorplan's
rules give its name. Every other cell takes the group of most of its
neighbours, as in the floorplan, and the few that neither reaches, mostly
clock buffers, are grey. Fillers, taps, signal wires and the supply mesh are
left out. The hold buffers of the store's shift and scan paths take the
store's colour.

Signals route on M1 to M7. The macros block M1 to M4, and of M5 to M7 only
M6 runs east to west, so buses cross a macro on M6: its 84 um edge gives
about 1,300 M6 tracks, against 128 bits of input data for each slice buffer
and 64 bits of read data for each coefficient buffer. The supply grid is
described below.

Supply grid
~~~~~~~~~~~

The SoC feeds the block from bumps on a 50 um pitch for each rail, ``VSS``
offset half a pitch along x from ``VDD``, with 16 um pads. On the 516.24 um
die that gives 10 x 2 = 20 bumps a rail, ten columns in two rows. In the
workload the block draws about 80 mW, so each rail carries about 115 mA,
about 5.7 mA a bump, and the limit of 3% at 0.7 V allows 21 mV. The drop is
shared out between its parts as follows.

.. table:: IR-drop budget for each rail

   ============================== ======== ========================================
   part                           budget   what sets it
   ============================== ======== ========================================
   bump to the M9 straps          3 mV     number of straps under each pad
   spreading over M9 and M8       4 mV     sheet resistance of the M8/M9 mesh
   via stacks down to the rails   1 mV     stacks at every rail and M9 crossing
   rails between stacks           6 mV     stack spacing along a rail, heavy cells
   reserve                        7 mV     routed design and sign-off extraction
   ============================== ======== ========================================

Supply straps are on M8 and M9 only. M8 and M9 have a sheet resistance of
about 0.4 ohm a square, so a single layer of straps cannot carry the current
sideways: with M9 straps alone, current reaches the logic between two macro
columns over the rails, and the drop was 14.5% (``VDD``) in the second
sign-off run. The grid is therefore a mesh of both layers over the whole
core, macros included:

- M9 straps 1.4 um wide at a 5 um pitch for each net, placed so that every
  bump pad lies over four ``VDD`` or three ``VSS`` straps. At this pitch the
  mesh reads 1.4 ohm a square for each net along y.
- M8 straps 0.2 um wide, one centred over every rail and of the rail's net,
  which reads 1.1 ohm a square for each net along x. An M8 strap covers no
  rail of the other net, so the via stacks of every rail pass beside it.
- M8 to M9 vias at every crossing, about 15,000 arrays for each net.
- Via stacks from the M2 rail up to M9 at every crossing of a rail with an M9
  strap of its net, about 11,000 for each net, at most seven cuts a level.
  That is a stack every 5 um along a rail, so no cell is more than 2.5 um of
  rail from a stack.
- Rails on M1 and M2, 18 nm wide, joined along their length.
- The SRAMs' M4 supply pins are crossed by M5 straps 0.312 um wide at a
  3.84 um pitch, joined by via stacks to the M8 straps that run over them.
  This is the SRAMs' own supply connection and the only supply metal on M5.
- An M8/M9 ring 2 um outside the core.

M6 and M7 allow at most 640 nm across a shape, so the stacks keep to seven
cuts a level, and the wide power via rule is left out because it spaces V6
cuts closer than the rules allow.

.. figure:: supply_grid.png
   :width: 100%
   :alt: M9 straps of both nets over the M8 mesh, with the SRAMs, the bump
         pads and their feed points

   The supply grid of the routed layout: M9 straps by net over the M8 mesh,
   the SRAMs outlined, the 16 um bump pads and the feed points of the
   ``[power]`` table, with the detail window marked in green. Drawn by
   ``make supply-pictures`` from the final layout of the release 1.2.1
   record run (commit ``654f8ae``; the picture reads ``654f8ae-dirty``
   because that run had already rewritten ``doc/layout_units.png`` and
   ``runs/signoff.csv`` in its checkout).

.. figure:: supply_grid_detail.png
   :width: 100%
   :alt: Rails, M8 and M9 straps and via stacks in a 12 x 4 um window

   A 12 x 4 um window of logic at (50, 50) um, magnified 25 times. Each M8
   strap lies over a rail of its own net, and a via stack joins the rail to
   every M9 strap of that net that it crosses. Each via level is drawn as
   the outline of its cuts. Drawn in the same run as the grid above.

You can redraw both grid pictures with ``make supply-pictures``
(``flow/picture_grid.py``), which reads the routed DEF and the feed points,
stops if a feed point lies on no strap under a pad of its net, and writes
the commit that drew them under the legend.

The table below and the grid trials are those of release 1.0, whose die
was 415.80 x 113.67 um and had 8 x 2 bumps a rail. Its sign-off run read
4.85 mV on ``VDD`` (0.69%) and 5.23 mV on ``VSS`` (0.75%), and the layout
tool's own analysis of the same routed database (``make ir-estimate``)
split the ``VDD`` figure into its parts by feeding the grid in three ways:

.. table:: ``VDD`` drop by part, layout tool's estimate of the routed design

   ==================================== ============ ==============
   part                                 M9 only      final mesh
   ==================================== ============ ==============
   bump to the straps and along M9      26.1 mV      2.4 mV
   sideways to the logic strips         43.8 mV      0.6 mV
   via stacks and rails                 8.2 mV       2.9 mV
   total at the bump feed points        78.1 mV      5.9 mV
   ==================================== ============ ==============

The first two parts are the difference between feeding at the bumps and
feeding along the whole length of the straps under the bumps, and between
that and feeding every M9 strap along its length. The stacks take about
0.1 mV of the last part (about 10 uA through 11 ohm each), and the rails the
rest, worst at clock buffers, whose current a rail carries to the nearest
stack. The grid trials and the sign-off figures are recorded with the runs.

.. figure:: ir_drop.png
   :width: 100%
   :alt: Static IR drop of VDD and VSS over the die, worst drop in each
         2 x 2 um bin, with the SRAMs outlined and the worst points marked

   Static IR drop of the release 1.2.1 record run (``make signoff`` on a
   clean checkout of commit ``654f8ae``, run folder ``vdec``), the worst
   drop in each 2 x 2 um bin on one colour scale for both rails. The worst
   points are 5.37 mV (0.77%) on ``VDD`` at (495.3, 38.1) um, at a buffer at
   the east end of the clock trunk, and 6.21 mV (0.89%) on ``VSS`` at
   (20.4, 40.0) um, at a buffer at its west end. Drawn by ``make
   supply-pictures`` in that run's checkout (the picture reads
   ``654f8ae-dirty``, for the reason given above).

The IR-drop map is also drawn by ``make supply-pictures``
(``flow/picture_ir.py``), from the voltage maps of the sign-off run in
``IR_MAP_DIR``, and its caption names that run and the commit that drew it.

The 4:1 die has 10 x 2 bumps a rail, each pad over four ``VDD`` or three
``VSS`` straps, with feed points generated for it, and the pictures of this
section are drawn from it. The sign-off run of the frozen database in the
record run of release 1.2.2 (commit ``5bb2947``) reads 5.37 mV (0.77%) on
``VDD`` and 6.21 mV (0.89%) on ``VSS`` with 81.9 mW on the workload at TT.
The breakdown in the table was not measured on the 4:1 die.

The core clock enters at the west pin and runs as a trunk along the core's
centre line to eight taps, below which the leaves are built. Each tap drives
the first level of its leaf tree itself, with no root buffer of its own. A
clock gate whose registers lie far apart drives them through a buffer at
their centre, and the leaf trees are built once these buffers stand, so that
their delay is balanced with the rest. The SRAM clock pins hang on the
register tree, so that the macros are clocked with the flip-flops that talk
to them. The tree's own limits are 60 ps of skew, 450 ps of insertion delay
and 60 ps of slew at every pin of the tree, at each corner in both modes
(``make check-clock-tree``).

Clocks and modes
----------------

.. table:: Clocks

   ======= ========= ================== ========
   clock   port      func               shift
   ======= ========= ================== ========
   core    clk       1.176 ns (850 MHz) 10 ns
   AHB     ahb_clk   2.5 ns (400 MHz)   10 ns
   ======= ========= ================== ========

``ahb_clk`` is asynchronous to ``clk``. The modes are ``func``, with
``scan_en`` and ``test_mode`` held at 0, and ``shift``, with ``test_mode``
held at 1. Uncertainty is 35 ps for setup and 10 ps for hold. Every crossing
between the clocks is a synchronizer or data held stable under a
synchronized handshake; the handshake data paths are bounded to one ``clk``
period.

In ``shift`` the scan enable is not held but timed as an input, like the scan
data ports. It may change from 0 to 2 ns (a fifth of the period) after an
edge of either clock, counted from the mean clock arrival at the registers,
and every scan flip-flop and clock gate times it against its own clock. The
buffer tree that takes it to 49,755 flip-flops and 2,176 clock gates is
therefore held to setup, hold and the slew limits. The layout reads both
modes from placement on, with a scene for each corner, so that its design
and hold repairs see that tree. The clock tree is built on the functional
constraints alone.

Every flip-flop is a scan flip-flop on one of nine chains, eight on ``clk``
and one on ``ahb_clk``, with their ends at the west edge. After placement
they are stitched by location in bands of equal length, each flip-flop's
scan input driven straight by the previous one's ``QN``. Flip-flops that one
clock gate drives and that form one shift register are stitched in shift
order. Once the clock tree is built, each chain keeps its flip-flops and ends
and is ordered again by the tree's leaves: the flip-flops of one leaf follow
each other, those of one clock gate within them, and the leaves follow the
band as before. A scan link inside a leaf is then clocked from a common point
a few ps from both ends. The new order costs about 20 ps of setup at the slow
corner before the tree's repair, which the repair recovers, and about 3% of
routed wire (hold-buffer record, trials A to D). The layout's own checks see
the chains only as stitched after placement, so the final chains are checked
by the scan flush of the routed netlist (``make dft-check-final``).

A direct link from one flip-flop to the next, a scan link or a shift stage,
has no logic to hold it. At the fast corner with both ends on one leaf, an
LVT scan flip-flop leaves such a link about 12.6 ps of hold slack after the
10 ps uncertainty, short of the flow's 15 ps margin. Once the tree is built,
every LVT scan flip-flop whose setup slack at the slow corner is more than 60
ps, on its data input and on the paths it launches, is given the RVT flavour,
whose clock-to-output is about 7 ps longer at the fast corner. At the slow
corner the RVT flip-flop costs up to about 35 ps of clock-to-output and setup
time, which the 60 ps leave room for, and the repairs that follow mend setup
where it moved. The rule reads slack, not names, so a store flip-flop on a
path with less room keeps the LVT flavour. Release 1.1.1,
with LVT flip-flops and chains ordered only by location, needed one hold
buffer on nearly every direct link.

Timing exceptions
-----------------

The functional constraints (``constraints/vdec_func.sdc``) hold eight
exceptions: two case analyses, whose values set the mode, and six path
exceptions. The shift constraints (``constraints/vdec_shift.sdc``) hold
seven: the case analysis of ``test_mode`` and the same six path exceptions.
Every crossing and both reset inputs keep a setup bound of one ``clk`` period
(1,176 ps in ``func``, 10 ns in ``shift``) and lose only their hold check,
which has no meaning between asynchronous clocks. No exception removes a
check between registers of one clock, and no multicycle path is used.

.. list-table:: Timing exceptions
   :header-rows: 1
   :widths: 34 12 10 44

   * - command
     - mode and line
     - endpoints
     - reason and endpoints
   * - ``set_case_analysis 0 [get_ports scan_en]``
     - func 15
     - 51,931
     - Selects the data input of every scan flip-flop and the functional
       enable of every clock gate. The shift paths and ``scan_en`` itself
       are timed in ``shift``.
   * - ``set_case_analysis 0 [get_ports test_mode]``
     - func 16
     - 2,076
     - Selects the synchronized resets, which are timed from their
       synchronizers.
   * - ``set_case_analysis 1 [get_ports test_mode]``
     - shift 16
     - 2,076
     - Holds both synchronized resets released during shift.
   * - ``set_max_delay $clk_period -ignore_clock_latency -from [get_ports
       {rst_n ahb_rst_n}]``
     - func 76, shift 83
     - 4, 4
     - The first stages of the four reset synchronizers (each reset in its
       own domain and in the other). The bound keeps the wires from the west
       pins short.
   * - ``set_false_path -hold -from [get_ports {rst_n ahb_rst_n}]``
     - func 78, shift 85
     - 4, 4
     - The same four synchronizer stages. The reset inputs are asynchronous,
       and the synchronizers resolve them.
   * - ``set_max_delay $clk_period -ignore_clock_latency -from [get_clocks
       clk] -to [get_clocks ahb_clk]``
     - func 84, shift 91
     - 37, 129
     - The AHB read data (``hrdata``, 32), three response and state bits,
       the acknowledge synchronizer and the core reset synchronizer of the
       AHB domain. The core holds the data stable while the acknowledge
       passes two synchronizer stages. In ``shift`` also the scan enables of
       the 92 flip-flops on ``ahb_clk``, for the arrival of ``scan_en``
       against ``clk``.
   * - ``set_max_delay $clk_period -ignore_clock_latency -from [get_clocks
       ahb_clk] -to [get_clocks clk]``
     - func 86, shift 93
     - 1,083, 52,922
     - The matrix store (1,024), the read data register (32), the frame
       geometry (18), the error flags (5), the enable, the response error,
       the request synchronizer and the AHB reset synchronizer of the core
       domain. The AHB slave holds address, write data and direction stable
       while the request passes two synchronizer stages. In ``shift`` also
       the scan enables of the 49,663 flip-flops and 2,176 clock gates on
       ``clk``, for the arrival of ``scan_en`` against ``ahb_clk``.
   * - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks
       ahb_clk]``
     - func 88, shift 95
     - 37, 129
     - The same endpoints as the bound from ``clk`` to ``ahb_clk``.
   * - ``set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks
       clk]``
     - func 90, shift 97
     - 1,083, 52,922
     - The same endpoints as the bound from ``ahb_clk`` to ``clk``.

For a path exception the count is the number of endpoints of the paths that
its ``-from``, ``-through`` and ``-to`` lists select, for the check that it
changes (setup for ``set_max_delay``, hold for ``set_false_path -hold``),
taken before the path exceptions are applied. For a case analysis it is the
number of endpoints in the fanout of the held port. The counts and these
slacks come from ``make exception-endpoints`` in the release 1.2.1 record
run of commit ``654f8ae``, timed at SS with that layout's extracted
parasitics. At SS the three bounds are met with at least 158.6 ps in
``func`` and 5,656.1 ps in ``shift``.

Because ``scan_en`` is timed against both clocks in ``shift``, the two
crossing bounds there also take its arrival under the other clock, at every
scan flip-flop and clock gate. Each of these pins keeps its setup and hold
check against its own clock, and the bound adds a loose setup limit beside
it. The 92 and 51,839 extra endpoints are why the ``shift`` counts are so
much larger than the ``func`` ones.

The sign-off run of the same commit reports 15 exceptions and 108,358
excepted endpoints. It counts the three case analyses as exceptions but
gives them no endpoints. The twelve path exceptions reach 2,248 endpoints in
``func`` and 106,110 in ``shift``, 108,358 in both, which is the sign-off
figure. These are only 53,053 distinct pins, because each pin is counted under its bound and under
its hold false path, and once in each mode, and because the two
synchronizers that take one domain's reset into the other are reached both
from the reset ports and across the clocks.

``make exception-endpoints`` fails when it cannot parse an exception line
(an unknown option, or an exception inside another command), when an
exception reaches no endpoint, when a bound is missed, and when its sums
differ from the sign-off report (``EXCEPTION_SIGNOFF_REPORT``, by default
that of the last ``make signoff``). ``make exception-endpoints-selftest``
shows each of these failures on planted constraint lines.
Kit update
----------

A kit release after sign-off bans two groups of standard cells and raises the
wire capacitance of M1 to M4 by 10%. The frozen database takes both changes
in an ECO, and the ECO database must meet the same targets. Every figure
below is derived from the installed kit's Liberty by ``eco/kit_views.py``,
which lists the banned cells in ``build/eco/platform/banned_cells.txt``.

Banned cells
~~~~~~~~~~~~

A cell is banned when its drive is xp33 (``INVxp33``, ``NAND2xp33``), or when
it is an AOI or OAI cell with a three-input stack.

An AOI or OAI cell is one inverting stage whose networks hold devices both in
series and in parallel. NAND, NOR and inverter cells are not, and neither are
the non-inverting AO and OA cells, which are a separate family ending in an
inverter. The compound cells ``A2O1A1I``, ``A2O1A1O1I`` and ``O2A1O1I`` are
AOI and OAI cells under this rule.

"Three-input stack" has two readings: a group of three inputs (``AOI31``,
``OAI33``), or three devices in series in either the pull-down or the pull-up
network. The wider reading is taken, so a cell is banned when either holds.
It adds the cells with three or more input groups (``AOI211``, ``AOI221``,
``OAI222``), whose complementary network places one device of each group in
series. The rule is applied to the Liberty function, not to the cell name.
The complement of the output function is the pull-down network's function,
and the longest of its prime implicants is the number of devices in series
in that network. The longest prime implicant of its dual gives the same for
the pull-up network. A cell is banned when either number is 3 or more.

The rule bans 41 kinds of cell in each of the LVT, RVT and SLVT flavours,
123 cells in all. Synthesis and the layout already bar the fractional drives,
so the banned instances of the frozen design are AOI and OAI cells of drive
x1.

Each banned instance is replaced as follows:

1. An allowed cell with the same pins and function, in the same flavour,
   takes its place. A cell of the same width is preferred, then the smallest
   drive (``INVxp33`` becomes ``INVxp67``, ``NAND2xp33`` becomes
   ``NAND2xp5``).
2. Where the kit has no such cell, the function is rebuilt from cells with at
   most two devices in series: ``AND2`` or ``OR2`` for wide groups, ``AO21``,
   ``AO22``, ``OA21``, ``OA22``, ``OR2`` or ``AND2`` to join groups, and
   ``AOI21``, ``AOI22``, ``OAI21``, ``OAI22``, ``NOR2`` or ``NAND2`` as the
   last stage. ``AOI211`` becomes ``OR2`` into ``AOI21``, and ``AOI221``
   becomes ``AO21`` into ``AOI21``. The generator proves each such network
   equal to the banned cell over every input combination.

The rebuilt networks avoid the non-inverting AO and OA cells with three-input
groups as well, so that no replacement carries a three-device stack. Note that
the frozen design holds 20,026 AO and OA instances whose first stage has a
three-device stack (``AO32x1`` 9,026, ``OA332x1`` 4,248, ``AO332x1`` 2,120 and
others). They are outside the ban as written. If the release is meant to cover
them, the design needs a new synthesis with those cells barred, because an
ECO of that size is a new netlist.

Wire capacitance
~~~~~~~~~~~~~~~~

The capacitance of M1 to M4 is raised by 10% in two places, so that the ECO's
own timing and the sign-off extraction see the same change:

* the layout tool's layer values, the ``set_layer_rc -capacitance`` of M1 to
  M4 in the kit's ``setRC.tcl``, scaled by 1.1;
* the extraction rules, the coupling and fringe columns of every M1 to M4
  table of the kit's ``rcx_patterns.rules``, scaled by 1.1.

Resistance is unchanged. The kit's layer value for M1 is 1e-10 pF/um, so only
the extraction rules carry M1's capacitance. The average wire values of the
kit (``set_wire_rc``) are left as they are, because the ECO times the routed
design from extracted parasitics and uses the averages only for the few new
nets between repair and routing.
