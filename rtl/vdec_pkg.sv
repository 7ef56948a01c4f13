// VDEC shared constants

package vdec_pkg;

  // slice descriptor, header bits 30:1
  localparam int DESC_W = 30;
  localparam int D_MBCNT_LSB = 0;
  localparam int D_MBX_LSB = 3;
  localparam int D_MBY_LSB = 11;
  localparam int D_QSCALE_LSB = 19;
  localparam int D_MSEL_BIT = 25;
  localparam int D_FRAME_LSB = 26;

  // block and macroblock
  localparam int BLOCKS_PER_MB = 12;
  localparam int WORDS_PER_BLOCK = 16;
  localparam int BEATS_PER_MB = 192;

  // cycles from a block's coefficient word w on the back-end input to its
  // DPCM residual word w on the DPCM input
  localparam int DPCM_OFFSET = 41;

endpackage
