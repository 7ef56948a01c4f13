VDEC interface
==============

This is what you see at the ports and registers of ``vdec``. The function
behind them, the slice format and the arithmetic are in the *VDEC
specification*.

Ports
-----

.. table:: Clocks, resets and test

   ============= ===== ===== =================================================================
   port          dir   width function
   ============= ===== ===== =================================================================
   clk           in    1     core clock, 850 MHz
   rst_n         in    1     core reset, active low, asynchronous, at least 40 ns
   ahb_clk       in    1     AHB clock, 400 MHz, asynchronous to clk
   ahb_rst_n     in    1     AHB reset, active low, asynchronous, at least 40 ns
   scan_en       in    1     scan shift enable, also the clock gates' test enable; 0 in func
   test_mode     in    1     holds both synchronized resets released; 0 in func
   scan_in       in    9     scan chain inputs, chains 0 to 7 on clk, chain 8 on ahb_clk
   scan_out      out   9     scan chain outputs
   ============= ===== ===== =================================================================

.. table:: Stream input, clock clk

   ============== ===== ===== ==============================================================
   port           dir   width function
   ============== ===== ===== ==============================================================
   s_axis_tdata   in    128   slice payload, first bit in bit 127
   s_axis_tuser   in    32    slice header on a slice's first beat, bit 0 start of slice
   s_axis_tvalid  in    1     beat valid
   s_axis_tready  out   1     beat taken when valid and ready are both 1
   s_axis_tlast   in    1     last beat of a slice
   ============== ===== ===== ==============================================================

.. table:: AHB-Lite slave, clock ahb_clk

   ========== ===== ===== ===================================================================
   port       dir   width function
   ========== ===== ===== ===================================================================
   hsel       in    1     slave select
   haddr      in    12    byte address
   htrans     in    2     IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
   hwrite     in    1     write
   hsize      in    3     only 2 (32 bits) is served
   hwdata     in    32    write data, in the data phase
   hready     in    1     bus ready, the previous transfer has ended
   hreadyout  out   1     this slave's ready
   hrdata     out   32    read data
   hresp      out   1     0 OKAY, 1 ERROR
   ========== ===== ===== ===================================================================

.. table:: Pixel output, clock clk

   =========== ===== ===== ======================================================================
   port        dir   width function
   =========== ===== ===== ======================================================================
   pix_data    out   48    four 12-bit samples of one half row, sample i in bits 12i+11:12i
   pix_valid   out   1     beat valid
   pix_ready   in    1     beat taken when valid and ready are both 1
   pix_first   out   1     first beat of a macroblock
   pix_last    out   1     last (192nd) beat of a macroblock
   pix_mb_x    out   8     macroblock column
   pix_mb_y    out   8     macroblock row
   pix_frame   out   4     frame number from the slice header
   =========== ===== ===== ======================================================================

Both stream ports follow AXI4-Stream rules: once ``valid`` is 1 it stays 1 and
the beat stays unchanged until ``ready`` is 1. ``s_axis_tready`` may fall at
any beat (back-pressure from a full slice buffer ring, or a slice start while
``CTRL.enable`` is 0). ``pix_ready`` may stay low for any number of cycles; the
block then stops taking stream beats once its buffers are full, and loses
nothing. While the core is in reset ``s_axis_tready`` and ``pix_valid`` are 0.

Registers
---------

Every register lives in the core domain. An access is a 32-bit word at a
word-aligned address. Each access crosses to the core through a four-phase
request and acknowledge handshake, so every transfer sees wait states and the
slave takes one access at a time. The core performs the access in one cycle,
so a read returns a value that the core held in one cycle, even while the core
updates the register.

.. table:: Register map

   ========== ============ ====== ============ ===================================================
   address    name         access reset        content
   ========== ============ ====== ============ ===================================================
   0x000      ID           R      0x56444543   block identifier
   0x004      CTRL         RW     0            bit 0 enable: slice headers are accepted
   0x008      STATUS       R      0            bit 0 busy, bit 1 core domain's view of ahb reset
                                               (always 0 when read)
   0x00C      ERR          R/W1C  0            sticky flags, a 1 written clears: bit 0 resync,
                                               bit 1 header, bit 2 geometry, bit 3 length,
                                               bit 4 code
   0x010      GEOMETRY     RW*    0            bits 8:0 WIDTH in macroblocks (1 to 256), bits
                                               24:16 HEIGHT in macroblocks (1 to 256)
   0x014      SLICE_COUNT  R      0            slice headers accepted, modulo 2^32
   0x018      MB_COUNT     R      0            macroblocks delivered at the pixel port, modulo
                                               2^32
   0x01C      DROP_COUNT   R      0            slices dropped (bad header, geometry), modulo 2^32
   0x020      CODE_ERRORS  R      0            slices with a code error, modulo 2^32
   0x400      MATRIX0      RW*    0x10101010   16 words, word j holds weights of raster indices
   to 0x43C                                    4j to 4j+3, index 4j+i in bits 8i+7:8i
   0x440      MATRIX1      RW*    0x10101010   the same for matrix 1
   to 0x47C
   ========== ============ ====== ============ ===================================================

Unused bits read as 0 and ignore writes. RW* marks registers whose writes are
refused while ``CTRL.enable`` is 1 or ``STATUS.busy`` is 1: such a write gets an
ERROR response and changes nothing. Clearing ``CTRL.enable`` stops the stream
input from taking further slice headers and lets every slice whose header beat
it has taken finish. Poll ``STATUS.busy`` before loading matrices or geometry
for the next sequence.

A slice header that passes its checks counts in ``STATUS.busy`` from the
second cycle after the port takes its beat, and ``STATUS.busy`` stays 1 until
every macroblock of every such slice has left the pixel port. ``SLICE_COUNT``
counts the header later, when the stream input hands it to its lane. The
hand-off waits while that lane's slice buffer is full, so ``SLICE_COUNT`` can
lag the header beat by more than 60 cycles while ``STATUS.busy`` is already 1.
A bad header or one outside the geometry never sets ``STATUS.busy``.

Writes to read-only registers are ignored with an OKAY response. An access to
an address outside the map, an access with ``hsize`` other than 2, or an
unaligned address gets an ERROR response.

Responses
~~~~~~~~~

A transfer in its address phase with ``hsel``, ``hready`` and ``htrans`` NONSEQ
or SEQ is taken. ``hreadyout`` then stays 0 until the core answers. An OKAY
ends with ``hreadyout`` 1 and ``hresp`` 0, and a read's data on ``hrdata`` in
that cycle. An ERROR takes the standard two cycles: ``hresp`` 1 with
``hreadyout`` 0, then ``hresp`` 1 with ``hreadyout`` 1. IDLE and BUSY transfers
get a zero-wait OKAY.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - write to GEOMETRY or a matrix while enabled or busy
     - ERROR, nothing changes
   * - ERR write of 1 in the cycle that the core sets the same flag
     - the flag stays set (set wins)
   * - counter read while the core counts
     - the value of one core cycle; the count is never lost
   * - access while the core is in reset
     - ERROR, within 6 cycles of ``ahb_clk`` of the address phase, never a hang
   * - access in flight when ``rst_n`` asserts
     - ERROR; the write may or may not have taken effect
   * - access in flight when ``ahb_rst_n`` asserts
     - the slave returns to idle; the core carries the access out whole or not at all
   * - access in the first cycle after a reset
     - served normally (ERROR while the other domain is still in reset); after ``ahb_rst_n`` the slave holds ``hreadyout`` 0 for the two cycles of its synchronizer and then serves it
   * - slice start while ``CTRL.enable`` is 0
     - ``s_axis_tready`` 0 until enable is 1
   * - ``CTRL.enable`` cleared after the port has taken a header beat
     - the header is accepted or dropped as if enable were 1, the slice is
       taken up to its TLAST beat, the next one waits
