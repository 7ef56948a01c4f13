// Back end unit testbench

`timescale 1ps/1ps

module vdec_back_tb;

  import vdec_pkg::*;

  localparam int CLK_HALF_PS = 588;
  localparam int MAX_MB = 64;
  localparam int MAX_BLOCKS = MAX_MB * BLOCKS_PER_MB;
  localparam int TIMEOUT_CYCLES = 200000;

  // Inverse DCT constants, C[k][n]
  localparam int COS [8][8] = '{
    '{1448,  1448,  1448,  1448,  1448,  1448,  1448,  1448},
    '{2009,  1703,  1138,   400,  -400, -1138, -1703, -2009},
    '{1892,   784,  -784, -1892, -1892,  -784,   784,  1892},
    '{1703,  -400, -2009, -1138,  1138,  2009,   400, -1703},
    '{1448, -1448, -1448,  1448,  1448, -1448, -1448,  1448},
    '{1138, -2009,   400,  1703, -1703,  -400,  2009, -1138},
    '{ 784, -1892,  1892,  -784,  -784,  1892, -1892,   784},
    '{ 400, -1138,  1703, -2009,  2009, -1703,  1138,  -400}
  };

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CLK_HALF_PS) clk = !clk;

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Back end, wired as at the top level
  logic        be_valid = 1'b0;
  logic        be_first = 1'b0;
  logic [3:0]  be_word = '0;
  logic [63:0] be_data = '0;
  logic        be_dpcm = 1'b0;
  logic [3:0]  be_index = '0;
  logic [7:0]  be_mb_x = '0;
  logic [7:0]  be_mb_y = '0;
  logic [3:0]  be_frame = '0;
  logic [5:0]  be_qscale = '0;
  logic        be_msel = 1'b0;
  logic        be_ready;
  logic        dp_valid = 1'b0;
  logic [3:0]  dp_word = '0;
  logic [63:0] dp_data = '0;
  logic [1:0][63:0][7:0] matrix;
  logic [47:0] pix_data;
  logic        pix_valid;
  logic        pix_first;
  logic        pix_last;
  logic [7:0]  pix_mb_x;
  logic [7:0]  pix_mb_y;
  logic [3:0]  pix_frame;
  logic        pix_ready = 1'b0;
  logic        evt_mb_done;

  logic        dq_valid;
  logic [3:0]  dq_word;
  logic [63:0] dq_data;
  logic        idct_valid;
  logic [3:0]  idct_word;
  logic [47:0] idct_data;
  logic        blk_buffer;
  logic        wr_valid;
  logic        wr_buffer;
  logic [7:0]  wr_addr;
  logic [47:0] wr_data;
  logic        wr_last;
  logic [7:0]  wr_mb_x;
  logic [7:0]  wr_mb_y;
  logic [3:0]  wr_frame;
  logic        rd_valid;
  logic        rd_buffer;
  logic [7:0]  rd_addr;
  logic [47:0] rd_data;
  logic [1:0]  full;
  logic [1:0][7:0] full_mb_x;
  logic [1:0][7:0] full_mb_y;
  logic [1:0][3:0] full_frame;

  vdec_dequant u_dequant (
    .clk(clk),
    .rst(rst),
    .in_valid(be_valid),
    .in_word(be_word),
    .in_data(be_data),
    .in_qscale(be_qscale),
    .in_msel(be_msel),
    .matrix(matrix),
    .out_valid(dq_valid),
    .out_word(dq_word),
    .out_data(dq_data)
  );

  vdec_idct u_idct (
    .clk(clk),
    .rst(rst),
    .in_valid(dq_valid),
    .in_word(dq_word),
    .in_data(dq_data),
    .out_valid(idct_valid),
    .out_word(idct_word),
    .out_data(idct_data)
  );

  vdec_dpcm u_dpcm (
    .clk(clk),
    .rst(rst),
    .blk_start(be_valid && be_first),
    .blk_index(be_index),
    .blk_dpcm(be_dpcm),
    .blk_mb_x(be_mb_x),
    .blk_mb_y(be_mb_y),
    .blk_frame(be_frame),
    .blk_buffer(blk_buffer),
    .dp_valid(dp_valid),
    .dp_word(dp_word),
    .dp_data(dp_data),
    .idct_valid(idct_valid),
    .idct_word(idct_word),
    .idct_data(idct_data),
    .wr_valid(wr_valid),
    .wr_buffer(wr_buffer),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_last(wr_last),
    .wr_mb_x(wr_mb_x),
    .wr_mb_y(wr_mb_y),
    .wr_frame(wr_frame)
  );

  vdec_tile u_tile (
    .clk(clk),
    .rst(rst),
    .blk_start(be_valid && be_first),
    .blk_index(be_index),
    .blk_buffer(blk_buffer),
    .be_ready(be_ready),
    .wr_valid(wr_valid),
    .wr_buffer(wr_buffer),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_last(wr_last),
    .wr_mb_x(wr_mb_x),
    .wr_mb_y(wr_mb_y),
    .wr_frame(wr_frame),
    .rd_valid(rd_valid),
    .rd_buffer(rd_buffer),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .full(full),
    .full_mb_x(full_mb_x),
    .full_mb_y(full_mb_y),
    .full_frame(full_frame)
  );

  vdec_pixel_out u_pixel_out (
    .clk(clk),
    .rst(rst),
    .full(full),
    .full_mb_x(full_mb_x),
    .full_mb_y(full_mb_y),
    .full_frame(full_frame),
    .wr_valid(wr_valid),
    .wr_buffer(wr_buffer),
    .rd_valid(rd_valid),
    .rd_buffer(rd_buffer),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .pix_mb_x(pix_mb_x),
    .pix_mb_y(pix_mb_y),
    .pix_frame(pix_frame),
    .pix_ready(pix_ready),
    .evt_mb_done(evt_mb_done)
  );

  // Test content
  string test_name;
  int    block_count = 0;
  int    errors = 0;
  int    ready_percent = 100;
  int    burst_percent = 3;
  int    stall_burst = 0;
  int    gap_percent = 0;
  int    stall_length = 0;
  int    stall_after_beats = -1;
  bit    stall_request = 1'b0;
  bit    resume_pending = 1'b0;
  int    ready_seed = 0;

  bit        block_dpcm [MAX_BLOCKS];
  bit [7:0]  block_mb_x [MAX_BLOCKS];
  bit [7:0]  block_mb_y [MAX_BLOCKS];
  bit [3:0]  block_frame [MAX_BLOCKS];
  bit [5:0]  block_qscale [MAX_BLOCKS];
  bit        block_msel [MAX_BLOCKS];
  int        block_level [MAX_BLOCKS][64];
  int        block_residual [MAX_BLOCKS][64];
  int        block_scaled [MAX_BLOCKS][64];
  int        block_sample [MAX_BLOCKS][64];

  // Reference arithmetic
  function automatic int saturate(longint value, longint low, longint high);
    if (value < low) begin
      return int'(low);
    end
    if (value > high) begin
      return int'(high);
    end
    return int'(value);
  endfunction

  function automatic int dequantize(int level, int weight, int qscale);
    longint product;
    product = longint'(level) * longint'(weight) * longint'(qscale);
    return saturate((product + 8) >>> 4, -32768, 32767);
  endfunction

  task automatic inverse_dct(input int block);
    longint total;
    int row_result [64];
    for (int r = 0; r < 8; r++) begin
      for (int n = 0; n < 8; n++) begin
        total = 0;
        for (int k = 0; k < 8; k++) begin
          total += longint'(block_scaled[block][8*r+k]) * COS[k][n];
        end
        row_result[8*r+n] = saturate((total + 256) >>> 9, -131072, 131071);
      end
    end
    for (int m = 0; m < 8; m++) begin
      for (int n = 0; n < 8; n++) begin
        total = 0;
        for (int k = 0; k < 8; k++) begin
          total += longint'(row_result[8*k+n]) * COS[k][m];
        end
        block_sample[block][8*m+n] = saturate(((total + 16384) >>> 15) + 2048, 0, 4095);
      end
    end
  endtask

  task automatic rebuild(input int block);
    int position;
    int above;
    position = block % 4;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        if (r > 0) begin
          above = block_sample[block][8*(r-1)+c];
        end else if (position >= 2) begin
          above = block_sample[block-2][56+c];
        end else begin
          above = 2048;
        end
        block_sample[block][8*r+c] = saturate(above + block_residual[block][8*r+c], 0, 4095);
      end
    end
  endtask

  // Generate blocks
  // Level kinds: 0 sparse, 1 full-range random, 2 largest magnitudes with the
  // signs of one basis pattern (saturates every stage), 3 all zero, 4 eight
  // coded coefficients at random positions.
  task automatic make_block(input int block, input int mb, input bit dpcm, input int kind);
    int u;
    int v;
    int sign;
    block_dpcm[block] = dpcm;
    block_mb_x[block] = 8'(mb * 7 + 3);
    block_mb_y[block] = 8'(mb / 5);
    block_frame[block] = 4'(mb);
    block_qscale[block] = (kind == 2) ? 6'd63 : 6'($urandom_range(63, 1));
    block_msel[block] = 1'(mb % 2);
    u = $urandom_range(7, 0);
    v = $urandom_range(7, 0);
    for (int i = 0; i < 64; i++) begin
      case (kind)
        0: begin
          block_level[block][i] = ($urandom_range(3, 0) == 0) ? $urandom_range(600, 0) - 300 : 0;
        end
        1: begin
          block_level[block][i] = $urandom_range(65535, 0) - 32768;
        end
        2: begin
          sign = COS[i / 8][u] * COS[i % 8][v];
          block_level[block][i] = (sign >= 0) ? 32767 : -32768;
          if ($urandom_range(1, 0) == 1) begin
            block_level[block][i] = -block_level[block][i] - 1;
          end
        end
        default: begin
          block_level[block][i] = 0;
        end
      endcase
      case ($urandom_range(9, 0))
        0: block_residual[block][i] = 4095;
        1: block_residual[block][i] = -4095;
        default: block_residual[block][i] = $urandom_range(400, 0) - 200;
      endcase
    end
    // Scatter the coded coefficients of kind 4
    if (kind == 4) begin
      for (int coded = 0; coded < 8; ) begin
        int position;
        position = $urandom_range(63, 0);
        if (block_level[block][position] == 0) begin
          block_level[block][position] = $urandom_range(1, 0) ? $urandom_range(300, 1) : -$urandom_range(300, 1);
          coded++;
        end
      end
    end
    if (!dpcm) begin
      for (int i = 0; i < 64; i++) begin
        block_scaled[block][i] = dequantize(block_level[block][i], int'(matrix[block_msel[block]][i]), int'(block_qscale[block]));
      end
      inverse_dct(block);
    end else begin
      rebuild(block);
    end
  endtask

  task automatic make_macroblock(input int mb, input int pattern, input int kind_mode);
    bit dpcm;
    int kind;
    for (int b = 0; b < BLOCKS_PER_MB; b++) begin
      dpcm = pattern[b];
      kind = (kind_mode >= 0) ? kind_mode : $urandom_range(3, 0);
      make_block(mb * BLOCKS_PER_MB + b, mb, dpcm, kind);
    end
  endtask

  // Main bus and DPCM bus, driven on the falling edge
  int  next_block = 0;
  int  word = 0;
  bit  busy = 1'b0;
  int  first_start = -1;
  int  last_start = -1;
  int  residual_block [int];
  int  residual_word [int];
  int  dp_block = 0;

  function automatic logic [63:0] pack_levels(input int block, input int w, input bit residual);
    logic [63:0] packed_word;
    for (int i = 0; i < 4; i++) begin
      packed_word[16*i +: 16] = residual ? 16'(block_residual[block][4*w+i]) : 16'(block_level[block][4*w+i]);
    end
    return packed_word;
  endfunction

  always @(negedge clk) begin
    if (rst) begin
      busy = 1'b0;
      residual_block.delete();
      residual_word.delete();
      be_valid <= 1'b0;
      be_first <= 1'b0;
      dp_valid <= 1'b0;
    end else begin
      if (busy) begin
        word = word + 1;
        if (word == 16) begin
          busy = 1'b0;
        end
      end
      if (!busy && next_block < block_count && be_ready && $urandom_range(99, 0) >= gap_percent) begin
        busy = 1'b1;
        word = 0;
        if (first_start < 0) begin
          first_start = cycle;
        end
        last_start = cycle;
        next_block = next_block + 1;
      end
      if (busy) begin
        be_valid <= 1'b1;
        be_first <= (word == 0);
        be_word <= 4'(word);
        be_dpcm <= block_dpcm[next_block-1];
        be_index <= 4'((next_block - 1) % BLOCKS_PER_MB);
        be_mb_x <= block_mb_x[next_block-1];
        be_mb_y <= block_mb_y[next_block-1];
        be_frame <= block_frame[next_block-1];
        be_qscale <= block_qscale[next_block-1];
        be_msel <= block_msel[next_block-1];
        if (block_dpcm[next_block-1]) begin
          be_data <= {$urandom(), $urandom()};
          residual_block[cycle + DPCM_OFFSET] = next_block - 1;
          residual_word[cycle + DPCM_OFFSET] = word;
        end else begin
          be_data <= pack_levels(next_block - 1, word, 1'b0);
        end
      end else begin
        be_valid <= 1'b0;
        be_first <= 1'b0;
        be_data <= {$urandom(), $urandom()};
      end
      if (residual_block.exists(cycle)) begin
        dp_block <= residual_block[cycle];
        dp_valid <= 1'b1;
        dp_word <= 4'(residual_word[cycle]);
        dp_data <= pack_levels(residual_block[cycle], residual_word[cycle], 1'b1);
        residual_block.delete(cycle);
        residual_word.delete(cycle);
      end else begin
        dp_valid <= 1'b0;
        dp_data <= {$urandom(), $urandom()};
      end
    end
  end

  // Output readiness, in bursts
  always @(negedge clk) begin
    // Reseed this process on request, because +seed reseeds only the initial block
    if (ready_seed != 0) begin
      void'($urandom(ready_seed));
      ready_seed = 0;
    end

    if (stall_request) begin
      $display("%s: pix_ready low for %0d cycles from cycle %0d, after %0d macroblocks", test_name, stall_length, cycle, stall_after_beats / BEATS_PER_MB);
      stall_request = 1'b0;
      stall_burst = stall_length;
      resume_pending = 1'b1;
    end
    if (stall_burst > 0) begin
      stall_burst = stall_burst - 1;
      pix_ready <= 1'b0;
    end else if ($urandom_range(99, 0) < ready_percent) begin
      pix_ready <= 1'b1;
    end else begin
      pix_ready <= 1'b0;
      if ($urandom_range(99, 0) < burst_percent) begin
        stall_burst = $urandom_range(300, 20);
      end
    end
  end

  // Check the dequantizer output of transform blocks
  // DPCM blocks carry random main-bus words, which pass unchecked.
  int scaled_block = 0;

  always @(posedge clk) begin
    if (!rst && dq_valid) begin
      if (!block_dpcm[scaled_block]) begin
        for (int i = 0; i < 4; i++) begin
          if ($signed(dq_data[16*i +: 16]) != block_scaled[scaled_block][4*dq_word+i]) begin
            if (errors < 10) begin
              $display("FAIL dequantizer block %0d word %0d lane %0d: got %0d, expected %0d", scaled_block, dq_word, i, $signed(dq_data[16*i +: 16]), block_scaled[scaled_block][4*dq_word+i]);
            end
            errors++;
          end
        end
      end
      if (dq_word == 4'd15) begin
        scaled_block++;
      end
    end
  end

  // Check output beats
  int beat = 0;
  int beats_seen = 0;
  int first_beat_cycle = -1;
  int last_beat_cycle = -1;
  int idle_in_run = 0;
  int mb_done_count = 0;

  // Measure rates after a stall and over the run
  localparam int RESUME_MB = 30;
  localparam int RESUME_LIMIT = 3980;
  localparam int RANDOM_LIMIT = 3920;

  int before_stall_cycle = -1;
  int window_start_cycle = -1;
  int window_start_beats = 0;
  int window_end_cycle = -1;
  int window_mark_cycle = 0;
  int window_longest_mb = 0;
  int ready_cycles = 0;

  bit in_reset = 1'b0;
  int shared_writes = 0;
  int deferred_reads = 0;

  // Count writes behind the reader and reads that wait for the port
  always @(posedge clk) begin
    if (!rst && wr_valid && full[wr_buffer]) begin
      shared_writes++;
    end
    if (!rst && full[rd_buffer] && wr_valid && wr_buffer == rd_buffer) begin
      deferred_reads++;
    end
  end

  always @(posedge clk) begin
    in_reset <= rst;
    if (in_reset && rst && (pix_valid || be_ready || evt_mb_done)) begin
      if (errors < 10) begin
        $display("FAIL port active in reset: pix_valid %0d be_ready %0d evt_mb_done %0d", pix_valid, be_ready, evt_mb_done);
      end
      errors++;
    end
    if (!rst && evt_mb_done) begin
      mb_done_count++;
    end

    // Open the window at the first ready cycle after the stall
    if (!rst && resume_pending && pix_ready) begin
      resume_pending = 1'b0;
      window_start_cycle = cycle;
      window_start_beats = beats_seen;
      window_mark_cycle = cycle;
      $display("%s: pix_ready high again at cycle %0d, measuring the next %0d macroblocks", test_name, cycle, RESUME_MB);
    end

    // Count ready cycles from the first beat to the last
    if (!rst && pix_ready && (first_beat_cycle >= 0 || pix_valid) && beats_seen < block_count * 16) begin
      ready_cycles++;
    end

    if (!rst && pix_valid && pix_ready) begin
      int mb;
      int block;
      int row;
      int half;
      logic [47:0] expected;
      mb = beats_seen / BEATS_PER_MB;
      beat = beats_seen % BEATS_PER_MB;
      block = mb * BLOCKS_PER_MB + beat / 16;
      row = (beat / 2) % 8;
      half = beat % 2;
      for (int i = 0; i < 4; i++) begin
        expected[12*i +: 12] = 12'(block_sample[block][8*row+4*half+i]);
      end
      if (pix_data !== expected || pix_first !== (beat == 0) || pix_last !== (beat == 191) || pix_mb_x !== block_mb_x[block] || pix_mb_y !== block_mb_y[block] || pix_frame !== block_frame[block]) begin
        if (errors < 10) begin
          $display("FAIL beat %0d of macroblock %0d (block %0d %s): data %h expected %h, first %0d last %0d, tags %0d/%0d/%0d", beat, mb, block, block_dpcm[block] ? "dpcm" : "transform", pix_data, expected, pix_first, pix_last, pix_mb_x, pix_mb_y, pix_frame);
        end
        errors++;
      end
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_cycle = cycle;
      beats_seen++;

      // Time the run before the stall and each macroblock after it
      if (beats_seen == stall_after_beats) begin
        before_stall_cycle = cycle;
        stall_request = 1'b1;
      end
      if (window_start_cycle >= 0 && window_end_cycle < 0 && (beats_seen - window_start_beats) % BEATS_PER_MB == 0) begin
        if (cycle + 1 - window_mark_cycle > window_longest_mb) begin
          window_longest_mb = cycle + 1 - window_mark_cycle;
        end
        window_mark_cycle = cycle + 1;
        if (beats_seen - window_start_beats == RESUME_MB * BEATS_PER_MB) begin
          window_end_cycle = cycle;
          $display("%s: %0d macroblocks after the stall done at cycle %0d", test_name, RESUME_MB, cycle);
        end
      end
    end else if (!rst && first_beat_cycle >= 0 && beats_seen < block_count * 16) begin
      idle_in_run++;
    end
  end

  // Check that each rebuilt DPCM row reaches the tile buffer within 8 cycles
  // of its residual word, because the next row's prediction reads it back
  localparam int ROW_WRITE_LIMIT = 8;

  int pending_block [$];
  int pending_word [$];
  int pending_arrival [$];
  int rows_written = 0;
  int row_latency_worst = 0;

  always @(posedge clk) begin
    if (rst) begin
      pending_block.delete();
      pending_word.delete();
      pending_arrival.delete();
    end else begin
      if (wr_valid && pending_block.size() > 0
          && wr_addr == 8'(16 * (pending_block[0] % BLOCKS_PER_MB) + pending_word[0])) begin
        int latency;
        int row;
        int half;
        logic [47:0] expected;
        latency = cycle - pending_arrival[0];
        row = pending_word[0] / 2;
        half = pending_word[0] % 2;
        for (int i = 0; i < 4; i++) begin
          expected[12*i +: 12] = 12'(block_sample[pending_block[0]][8*row+4*half+i]);
        end
        if (latency > ROW_WRITE_LIMIT) begin
          if (errors < 10) begin
            $display("FAIL DPCM row %0d half %0d of block %0d written %0d cycles after its residuals", row, half, pending_block[0], latency);
          end
          errors++;
        end
        if (wr_data !== expected) begin
          if (errors < 10) begin
            $display("FAIL DPCM row %0d half %0d of block %0d written as %h, expected %h", row, half, pending_block[0], wr_data, expected);
          end
          errors++;
        end
        if (latency > row_latency_worst) begin
          row_latency_worst = latency;
        end
        rows_written++;
        void'(pending_block.pop_front());
        void'(pending_word.pop_front());
        void'(pending_arrival.pop_front());
      end
      if (pending_block.size() > 0 && cycle - pending_arrival[0] > ROW_WRITE_LIMIT) begin
        if (errors < 10) begin
          $display("FAIL DPCM row %0d half %0d of block %0d not written within %0d cycles of its residuals", pending_word[0] / 2, pending_word[0] % 2, pending_block[0], ROW_WRITE_LIMIT);
        end
        errors++;
        void'(pending_block.pop_front());
        void'(pending_word.pop_front());
        void'(pending_arrival.pop_front());
      end
      if (dp_valid) begin
        pending_block.push_back(dp_block);
        pending_word.push_back(int'(dp_word));
        pending_arrival.push_back(cycle);
      end
    end
  end

  // Suppress one tile write of a DPCM row on request
  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault)) begin
      if (fault != "late") begin
        $fatal(1, "UNIT FAIL: unknown fault %s", fault);
      end
      wait (!rst && pending_block.size() > 0);
      @(negedge clk);
      force u_dpcm.wr_valid = 1'b0;
      repeat (3) @(negedge clk);
      release u_dpcm.wr_valid;
    end
  end

  // Run one test
  task automatic run_blocks(input string label, input bit full_rate);
    int start_cycle;
    int expected_beats;
    expected_beats = block_count * 16;
    start_cycle = cycle;
    while (beats_seen < expected_beats && cycle - start_cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (beats_seen != expected_beats) begin
      $display("FAIL %s: %0d of %0d beats after %0d cycles", label, beats_seen, expected_beats, cycle - start_cycle);
      errors++;
    end
    if (mb_done_count != block_count / BLOCKS_PER_MB) begin
      $display("FAIL %s: %0d macroblock done events, expected %0d", label, mb_done_count, block_count / BLOCKS_PER_MB);
      errors++;
    end
    $display("%s: %0d blocks, %0d beats, first block start to last %0d cycles, output %0d beats in %0d cycles", label, block_count, beats_seen, last_start - first_start, beats_seen, last_beat_cycle - first_beat_cycle + 1);
    $display("%s: %0d writes into the buffer being read, %0d reads deferred by writes", label, shared_writes, deferred_reads);
    if (rows_written > 0) begin
      $display("%s: %0d DPCM half rows written, at most %0d cycles after their residuals", label, rows_written, row_latency_worst);
    end
    if (full_rate) begin
      if (last_start - first_start != 16 * (block_count - 1)) begin
        $display("FAIL %s: blocks not admitted back to back (%0d cycles for %0d blocks)", label, last_start - first_start, block_count);
        errors++;
      end
      if (idle_in_run != 0) begin
        $display("FAIL %s: %0d idle output cycles at full rate", label, idle_in_run);
        errors++;
      end
      $display("FIGURE samples_per_kcycle %0d", (4 * beats_seen * 1000) / (last_beat_cycle - first_beat_cycle + 1));
    end
  endtask

  initial begin
    int seed;
    int macroblocks;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "transform";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Weights, with the extremes 0 and 255 in both matrices
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 64; i++) begin
        matrix[s][i] = 8'($urandom_range(255, 0));
      end
      matrix[s][0] = 8'd255;
      matrix[s][63] = 8'd0;
      matrix[s][9] = 8'd255;
    end

    case (test_name)
      "transform": begin
        macroblocks = 24;
        for (int mb = 0; mb < macroblocks; mb++) begin
          make_macroblock(mb, 0, (mb < 4) ? mb : -1);
        end
        ready_percent = 100;
      end
      "dpcm": begin
        macroblocks = 16;
        for (int mb = 0; mb < macroblocks; mb++) begin
          int pattern;
          pattern = mb | (((mb + 5) % 16) << 4) | (((mb * 3 + 11) % 16) << 8);
          make_macroblock(mb, pattern, -1);
        end
        ready_percent = 100;
      end
      "reset": begin
        macroblocks = 8;
        for (int mb = 0; mb < macroblocks; mb++) begin
          make_macroblock(mb, int'($urandom_range(4095, 0)), -1);
        end
        ready_percent = 70;
      end
      "stall": begin
        macroblocks = 24;
        for (int mb = 0; mb < macroblocks; mb++) begin
          make_macroblock(mb, int'($urandom_range(4095, 0)), -1);
        end
        ready_percent = 60;
        gap_percent = 10;
      end
      "resume_1", "resume_5", "resume_100", "resume_2000": begin
        macroblocks = MAX_MB;
        for (int mb = 0; mb < macroblocks; mb++) begin
          make_macroblock(mb, 0, 4);
        end
        ready_percent = 100;
        stall_length = test_name.substr(7, test_name.len() - 1).atoi();
        stall_after_beats = 6 * BEATS_PER_MB;
      end
      "ready_99": begin
        macroblocks = MAX_MB;
        for (int mb = 0; mb < macroblocks; mb++) begin
          make_macroblock(mb, 0, 4);
        end
        ready_percent = 99;
        burst_percent = 0;
        ready_seed = seed;
      end
      default: begin
        $fatal(1, "UNIT FAIL: unknown test %s", test_name);
      end
    endcase
    block_count = macroblocks * BLOCKS_PER_MB;
    $display("test %s: %0d macroblocks", test_name, macroblocks);

    repeat (40) @(posedge clk);
    rst <= 1'b0;

    // Reset in mid-traffic, then decode fresh content
    if (test_name == "reset") begin
      repeat ($urandom_range(1500, 600)) @(posedge clk);
      $display("reset: asserted at cycle %0d after %0d beats", cycle, beats_seen);
      rst <= 1'b1;
      repeat (34) @(posedge clk);
      next_block = 0;
      scaled_block = 0;
      beats_seen = 0;
      mb_done_count = 0;
      first_start = -1;
      first_beat_cycle = -1;
      idle_in_run = 0;
      for (int mb = 0; mb < macroblocks; mb++) begin
        make_macroblock(mb, int'($urandom_range(4095, 0)), -1);
      end
      rst <= 1'b0;
    end

    run_blocks(test_name, test_name == "transform" || test_name == "dpcm");

    // Check the rate after the stall
    // The window starts when pix_ready returns, so the stall itself is not
    // counted. 3,980 leaves 29 cycles over the window's 5,760, which holds one
    // lost 16-cycle slot at the next buffer hand-over.
    if (stall_length > 0) begin
      int rate;
      int window_beats;

      // Measure an unfinished window up to the end of the run
      if (window_start_cycle < 0) begin
        window_start_cycle = cycle;
        window_start_beats = beats_seen;
      end
      if (window_end_cycle < 0) begin
        window_end_cycle = cycle;
      end
      window_beats = beats_seen - window_start_beats;
      if (window_beats > RESUME_MB * BEATS_PER_MB) begin
        window_beats = RESUME_MB * BEATS_PER_MB;
      end
      rate = (4 * window_beats * 1000) / (window_end_cycle - window_start_cycle + 1);

      if (before_stall_cycle >= 0) begin
        $display("%s: %0d samples per 1000 cycles before the stall", test_name, (4 * stall_after_beats * 1000) / (before_stall_cycle - first_beat_cycle + 1));
      end
      $display("%s: %0d beats in %0d cycles after the stall, the slowest macroblock in %0d", test_name, window_beats, window_end_cycle - window_start_cycle + 1, window_longest_mb);
      $display("FIGURE resume_samples_per_kcycle %0d", rate);
      if (rate < RESUME_LIMIT) begin
        $display("FAIL %s: %0d samples per 1000 cycles over the %0d macroblocks after a %0d-cycle stall, below %0d, so the back end has not returned to one block per 16 cycles once pix_ready is high again", test_name, rate, RESUME_MB, stall_length, RESUME_LIMIT);
        errors++;
      end
    end

    // Check the rate under random back-pressure
    // With pix_ready high in 99% of cycles the port can take 3,960 samples per
    // 1,000 cycles. The limit lets each low cycle cost one more cycle, such as
    // a read that waits for a write.
    if (test_name == "ready_99") begin
      int rate;
      int span;
      span = last_beat_cycle - first_beat_cycle + 1;
      rate = (4 * beats_seen * 1000) / span;
      $display("%s: pix_ready high in %0d of %0d cycles from the first beat to the last", test_name, ready_cycles, span);
      $display("FIGURE random_samples_per_kcycle %0d", rate);
      if (rate < RANDOM_LIMIT) begin
        $display("FAIL %s: %0d samples per 1000 cycles with pix_ready high in %0d of %0d cycles, below %0d, so the pixel port loses far more than the cycles in which pix_ready is low", test_name, rate, ready_cycles, span, RANDOM_LIMIT);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $fatal(1, "UNIT FAIL");
    end
    $finish;
  end

endmodule
