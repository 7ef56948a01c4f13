// Coefficient pool unit testbench

`timescale 1ps/1ps

module vdec_pool_tb;

  import vdec_pkg::*;

  parameter int DPCM_DELAY = DPCM_OFFSET;
  parameter int N_LANES = 4;

  localparam int CLK_HALF_PS = 588;
  localparam int MAX_MB = 64;
  localparam int MAX_BLOCKS = MAX_MB * BLOCKS_PER_MB;
  localparam int HANG_CYCLES = 20000;
  localparam int RATE_GOAL = 3980;

  // generate clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  int cycle = 0;

  always #(CLK_HALF_PS) clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // connect the pool
  logic [N_LANES-1:0] lane_active;
  logic [N_LANES-1:0] blk_valid;
  logic [N_LANES-1:0] blk_dpcm;
  logic [N_LANES-1:0] blk_msel;
  logic [N_LANES-1:0] blk_last_mb;
  logic [N_LANES-1:0][3:0] blk_index;
  logic [N_LANES-1:0][3:0] blk_frame;
  logic [N_LANES-1:0][7:0] blk_mb_x;
  logic [N_LANES-1:0][7:0] blk_mb_y;
  logic [N_LANES-1:0][5:0] blk_qscale;
  logic [N_LANES-1:0][63:0] blk_rd_data;
  logic [N_LANES-1:0] blk_rd_en;
  logic [N_LANES-1:0] blk_done;
  logic [N_LANES-1:0][3:0] blk_rd_addr;
  logic [N_LANES-1:0] dh_valid;
  logic [N_LANES-1:0][27:0] dh_tag;
  logic [N_LANES-1:0] dh_take;
  logic [N_LANES-1:0] res_rd_en;
  logic [3:0] res_rd_addr;
  logic [N_LANES-1:0][63:0] res_rd_data;
  logic be_valid;
  logic be_first;
  logic [3:0] be_word;
  logic [63:0] be_data;
  logic be_dpcm;
  logic [3:0] be_index;
  logic [7:0] be_mb_x;
  logic [7:0] be_mb_y;
  logic [3:0] be_frame;
  logic [5:0] be_qscale;
  logic be_msel;
  logic be_last_mb;
  logic be_ready;
  logic dp_valid;
  logic [3:0] dp_word;
  logic [63:0] dp_data;

  vdec_coef_pool #(
    .N_LANES(N_LANES),
    .DPCM_DELAY(DPCM_DELAY)
  ) dut (
    .clk(clk),
    .rst(rst),
    .lane_active(lane_active),
    .blk_valid(blk_valid),
    .blk_dpcm(blk_dpcm),
    .blk_msel(blk_msel),
    .blk_last_mb(blk_last_mb),
    .blk_index(blk_index),
    .blk_frame(blk_frame),
    .blk_mb_x(blk_mb_x),
    .blk_mb_y(blk_mb_y),
    .blk_qscale(blk_qscale),
    .blk_rd_data(blk_rd_data),
    .blk_rd_en(blk_rd_en),
    .blk_done(blk_done),
    .blk_rd_addr(blk_rd_addr),
    .dh_valid(dh_valid),
    .dh_tag(dh_tag),
    .dh_take(dh_take),
    .res_rd_en(res_rd_en),
    .res_rd_addr(res_rd_addr),
    .res_rd_data(res_rd_data),
    .be_valid(be_valid),
    .be_first(be_first),
    .be_word(be_word),
    .be_data(be_data),
    .be_dpcm(be_dpcm),
    .be_index(be_index),
    .be_mb_x(be_mb_x),
    .be_mb_y(be_mb_y),
    .be_frame(be_frame),
    .be_qscale(be_qscale),
    .be_msel(be_msel),
    .be_last_mb(be_last_mb),
    .be_ready(be_ready),
    .dp_valid(dp_valid),
    .dp_word(dp_word),
    .dp_data(dp_data)
  );

  // hold the test settings and lane plans
  string test_name;
  string fault;
  int seed;
  int errors = 0;

  int mb_total [N_LANES];
  int block_cycles [N_LANES][MAX_BLOCKS];
  bit block_is_dpcm [N_LANES][MAX_BLOCKS];
  int mb_slice_start [N_LANES][MAX_MB];
  bit mb_slice_last [N_LANES][MAX_MB];
  int mb_qscale [N_LANES][MAX_MB];
  bit mb_msel [N_LANES][MAX_MB];
  int ready_mode;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [63:0] block_word(input int lane, input int position, input int word);
    logic [31:0] mix;
    mix = 32'(position) * 32'h9E3779B1 ^ 32'(word) * 32'h85EBCA77 ^ 32'(lane) * 32'hC2B2AE3D;
    return {8'(8'hA0 + lane), 20'(position), 4'(word), mix};
  endfunction

  // build the slices of every lane
  task automatic plan_lane(input int lane, input int mb_count, input int min_cycles,
                           input int max_cycles, input int dpcm_percent, input int max_slice,
                           input int first_start, input int max_gap);
    int mb;
    int slice_size;
    int start;
    int qscale;
    bit msel;
    mb_total[lane] = mb_count;
    mb = 0;
    start = cycle + first_start;
    while (mb < mb_count) begin
      slice_size = $urandom_range(max_slice, 1);
      if (max_slice == 8 && min_cycles == max_cycles) begin
        slice_size = 8;
      end
      if (mb + slice_size > mb_count) begin
        slice_size = mb_count - mb;
      end
      qscale = $urandom_range(63, 1);
      msel = 1'($urandom_range(1, 0));
      for (int i = 0; i < slice_size; i++) begin
        mb_slice_start[lane][mb+i] = start;
        mb_slice_last[lane][mb+i] = i == slice_size - 1;
        mb_qscale[lane][mb+i] = qscale;
        mb_msel[lane][mb+i] = msel;
      end
      mb = mb + slice_size;
      if (max_gap > 0) begin
        start = start + $urandom_range(max_gap, 0);
      end
    end
    for (int block = 0; block < mb_count * BLOCKS_PER_MB; block++) begin
      block_cycles[lane][block] = $urandom_range(max_cycles, min_cycles);
      block_is_dpcm[lane][block] = $urandom_range(99, 0) < dpcm_percent;
    end
  endtask

  // Model each lane, one block every block_cycles. A transform block waits in
  // one of two staging buffers, a DPCM block in the lookahead, which holds 11.
  localparam int HELD_MAX = 11;

  int decode_next [N_LANES];
  int staged [N_LANES];
  int held [N_LANES];
  // queue marked and taken block numbers in rings of 16
  int marked [N_LANES][16];
  int marked_first [N_LANES];
  int marked_count [N_LANES];
  int taken [N_LANES][16];
  int taken_first [N_LANES];
  int taken_count [N_LANES];
  logic [N_LANES-1:0][63:0] residual_early;
  logic [N_LANES-1:0][63:0] residual_late;
  int decode_left [N_LANES];
  bit decode_busy [N_LANES];
  int finished [N_LANES];
  int head [N_LANES];
  logic [15:0] words_read [N_LANES];
  bit stall_lane [N_LANES];

  function automatic bit slice_open(input int lane, input int block);
    return block < mb_total[lane] * BLOCKS_PER_MB
           && cycle >= mb_slice_start[lane][block / BLOCKS_PER_MB];
  endfunction

  always @(posedge clk) begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      int mb;
      logic [63:0] word_value;
      if (rst) begin
        decode_next[lane] = 0;
        decode_left[lane] = 0;
        decode_busy[lane] = 1'b0;
        finished[lane] = 0;
        head[lane] = 0;
        staged[lane] = 0;
        held[lane] = 0;
        marked_first[lane] = 0;
        marked_count[lane] = 0;
        taken_first[lane] = 0;
        taken_count[lane] = 0;
        words_read[lane] = '0;
        blk_rd_data[lane] <= '0;
        res_rd_data[lane] <= '0;
      end else begin
        // answer reads a cycle later, like the lane staging
        if (blk_rd_en[lane]) begin
          if (finished[lane] == 0) begin
            report($sformatf("lane %0d read with no finished block", lane));
          end
          word_value = block_word(lane, head[lane], int'(blk_rd_addr[lane]));
          if (fault == "data" && lane == 1 && head[lane] == 30 && blk_rd_addr[lane] == 4'd5) begin
            word_value[0] = !word_value[0];
          end
          blk_rd_data[lane] <= word_value;
          words_read[lane][blk_rd_addr[lane]] = 1'b1;
        end else begin
          blk_rd_data[lane] <= {$urandom(), $urandom()};
        end

        // answer residual reads three cycles later, like the lane's slice buffer
        res_rd_data[lane] <= residual_late[lane];
        residual_late[lane] = residual_early[lane];
        residual_early[lane] = {$urandom(), $urandom()};
        if (res_rd_en[lane]) begin
          if (taken_count[lane] == 0) begin
            report($sformatf("lane %0d residual read with no taken block", lane));
          end else begin
            residual_early[lane] = block_word(lane, taken[lane][taken_first[lane]], int'(res_rd_addr));
            if (res_rd_addr == 4'd15) begin
              taken_first[lane] = (taken_first[lane] + 1) % 16;
              taken_count[lane]--;
            end
          end
        end

        // take the oldest marked DPCM block
        if (dh_take[lane]) begin
          if (marked_count[lane] == 0) begin
            report($sformatf("lane %0d take with no marked block", lane));
          end else begin
            taken[lane][(taken_first[lane] + taken_count[lane]) % 16] = marked[lane][marked_first[lane]];
            taken_count[lane]++;
            marked_first[lane] = (marked_first[lane] + 1) % 16;
            marked_count[lane]--;
            held[lane]--;
          end
        end

        // release the head block, a DPCM block by its mark
        if (blk_done[lane]) begin
          if (finished[lane] == 0) begin
            report($sformatf("lane %0d released with no finished block", lane));
          end else if (block_is_dpcm[lane][head[lane] % MAX_BLOCKS]) begin
            if (words_read[lane] != '0) begin
              report($sformatf("lane %0d DPCM block %0d marked after reading words %04h",
                               lane, head[lane], words_read[lane]));
            end
            marked[lane][(marked_first[lane] + marked_count[lane]) % 16] = head[lane];
            marked_count[lane]++;
            finished[lane]--;
            head[lane]++;
          end else begin
            if (words_read[lane] != 16'hFFFF) begin
              report($sformatf("lane %0d block %0d released after reading words %04h",
                               lane, head[lane], words_read[lane]));
            end
            finished[lane]--;
            staged[lane]--;
            head[lane]++;
          end
          words_read[lane] = '0;
        end

        // decode, the next block starts with no idle cycle
        if (decode_busy[lane]) begin
          decode_left[lane]--;
          if (decode_left[lane] == 0) begin
            decode_busy[lane] = 1'b0;
            finished[lane]++;
            if (!block_is_dpcm[lane][(decode_next[lane] - 1) % MAX_BLOCKS]) begin
              staged[lane]++;
            end
          end
        end
        if (!decode_busy[lane] && staged[lane] < 2 && held[lane] < HELD_MAX
            && slice_open(lane, decode_next[lane]) && !stall_lane[lane]) begin
          decode_busy[lane] = 1'b1;
          decode_left[lane] = block_cycles[lane][decode_next[lane]];
          if (block_is_dpcm[lane][decode_next[lane] % MAX_BLOCKS]) begin
            held[lane]++;
          end
          decode_next[lane]++;
        end
      end

      // show the head block and its tags
      mb = head[lane] / BLOCKS_PER_MB;
      blk_valid[lane] <= finished[lane] > 0;
      blk_dpcm[lane] <= block_is_dpcm[lane][head[lane] % MAX_BLOCKS];
      blk_index[lane] <= 4'(head[lane] % BLOCKS_PER_MB);
      blk_mb_x[lane] <= 8'(mb);
      blk_mb_y[lane] <= 8'(lane);
      blk_frame[lane] <= 4'(mb >> 8);
      blk_qscale[lane] <= 6'(mb_qscale[lane][mb % MAX_MB]);
      if (fault == "tag" && lane == 2 && mb == 3) begin
        blk_qscale[lane] <= 6'(mb_qscale[lane][mb] + 1);
      end
      blk_msel[lane] <= mb_msel[lane][mb % MAX_MB];
      blk_last_mb[lane] <= mb_slice_last[lane][mb % MAX_MB];
      lane_active[lane] <= (head[lane] < mb_total[lane] * BLOCKS_PER_MB
                            && cycle >= mb_slice_start[lane][mb % MAX_MB]) || marked_count[lane] != 0;

      // show the tags of the oldest marked DPCM block that opens a macroblock
      dh_valid[lane] <= marked_count[lane] != 0;
      dh_tag[lane] <= {$urandom(), $urandom()};
      for (int i = marked_count[lane] - 1; i >= 0; i--) begin
        if (marked[lane][(marked_first[lane] + i) % 16] % BLOCKS_PER_MB == 0) begin
          int opening;
          opening = marked[lane][(marked_first[lane] + i) % 16] / BLOCKS_PER_MB;
          dh_tag[lane] <= {mb_slice_last[lane][opening % MAX_MB], mb_msel[lane][opening % MAX_MB],
                           6'(mb_qscale[lane][opening % MAX_MB]), 4'(opening >> 8), 8'(lane), 8'(opening)};
        end
      end
    end
  end

  // drive back-end readiness
  int ready_hold = 0;

  always @(posedge clk) begin
    if (rst) begin
      be_ready <= 1'b1;
      ready_hold = 0;
    end else if (ready_mode == 1) begin
      if (ready_hold > 0) begin
        ready_hold--;
      end else if (be_ready) begin
        be_ready <= $urandom_range(99, 0) >= 10;
        if ($urandom_range(999, 0) < 3) begin
          be_ready <= 1'b0;
          ready_hold = $urandom_range(3000, 200);
        end
      end else begin
        be_ready <= $urandom_range(99, 0) < 30;
      end
    end
  end

  // check the main bus and the residual bus
  int next_out [N_LANES];
  bit in_block = 1'b0;
  int block_lane;
  int block_sequence;
  int block_word_count;
  int last_lane = -1;
  int last_index = 11;
  int blocks_out = 0;
  int first_beat = -1;
  int last_beat = -1;
  int steady_start = -1;
  int turns = 0;
  int idle_after_start = 0;
  int idle_pending = 0;
  int last_progress = 0;
  int residual_due [$];
  logic [63:0] residual_value [$];
  int residual_word [$];

  logic reset_applied = 1'b0;

  always @(posedge clk) begin
    if (reset_applied && (be_valid || dp_valid || blk_rd_en != '0 || blk_done != '0 || res_rd_en != '0
                          || dh_take != '0)) begin
      report("pool busy while in reset");
    end
    reset_applied <= rst;
    if (rst) begin
      in_block = 1'b0;
      last_index = BLOCKS_PER_MB - 1;
      residual_due.delete();
      residual_word.delete();
      residual_value.delete();
      for (int lane = 0; lane < N_LANES; lane++) begin
        next_out[lane] = 0;
      end
    end else begin
      if (be_valid) begin
        last_progress = cycle;
        if (steady_start >= 0) begin
          idle_after_start += idle_pending;
        end
        idle_pending = 0;
        if (be_first) begin
          int mb;
          if (in_block) begin
            report("block started inside a block");
          end
          if (!be_ready) begin
            report("block started with be_ready low");
          end
          block_lane = int'(be_mb_y);
          if (block_lane >= N_LANES) begin
            report($sformatf("unknown lane tag %0d", block_lane));
            block_lane = 0;
          end
          block_sequence = next_out[block_lane];
          mb = block_sequence / BLOCKS_PER_MB;
          if (int'(be_index) != block_sequence % BLOCKS_PER_MB || int'({be_frame, be_mb_x}) != mb) begin
            report($sformatf("lane %0d out of order: got mb %0d block %0d, expected mb %0d block %0d",
                             block_lane, {be_frame, be_mb_x}, be_index, mb,
                             block_sequence % BLOCKS_PER_MB));
          end
          if (int'(be_qscale) != mb_qscale[block_lane][mb % MAX_MB]
              || be_msel != mb_msel[block_lane][mb % MAX_MB]
              || be_last_mb != mb_slice_last[block_lane][mb % MAX_MB]
              || be_dpcm != block_is_dpcm[block_lane][block_sequence % MAX_BLOCKS]) begin
            report($sformatf("lane %0d mb %0d block %0d: wrong tags", block_lane, mb,
                             block_sequence % BLOCKS_PER_MB));
          end
          if (last_index != BLOCKS_PER_MB - 1
              && (block_lane != last_lane || int'(be_index) != last_index + 1)) begin
            report($sformatf("macroblock of lane %0d interrupted by lane %0d", last_lane, block_lane));
          end
          if (be_index == 4'd0) begin
            turns++;
            if (turns == 2 * N_LANES + 1) begin
              steady_start = cycle;
              idle_after_start = 0;
              idle_pending = 0;
            end
          end
          last_lane = block_lane;
          last_index = int'(be_index);
          in_block = 1'b1;
          block_word_count = 0;
          blocks_out++;
          if (first_beat < 0) begin
            first_beat = cycle;
          end
        end else if (!in_block) begin
          report("word outside a block");
        end
        if (in_block) begin
          if (int'(be_word) != block_word_count) begin
            report($sformatf("word %0d where %0d expected", be_word, block_word_count));
          end
          if (be_dpcm) begin
            residual_due.push_back(cycle + DPCM_DELAY);
            residual_word.push_back(block_word_count);
            residual_value.push_back(block_word(block_lane, block_sequence, block_word_count));
          end else if (be_data !== block_word(block_lane, block_sequence, block_word_count)) begin
            report($sformatf("lane %0d block %0d word %0d: data %h, expected %h", block_lane,
                             block_sequence, block_word_count, be_data,
                             block_word(block_lane, block_sequence, block_word_count)));
          end
          block_word_count++;
          if (block_word_count == WORDS_PER_BLOCK) begin
            in_block = 1'b0;
            next_out[block_lane]++;
          end
        end
        last_beat = cycle;
      end else begin
        if (in_block) begin
          report("gap inside a block");
        end
        idle_pending++;
      end

      if (dp_valid) begin
        if (residual_due.size() == 0 || residual_due[0] != cycle) begin
          report("residual word at an unexpected cycle");
        end else begin
          if (int'(dp_word) != residual_word[0] || dp_data !== residual_value[0]) begin
            report($sformatf("residual word %0d: data %h, expected word %0d %h", dp_word, dp_data,
                             residual_word[0], residual_value[0]));
          end
          void'(residual_due.pop_front());
          void'(residual_word.pop_front());
          void'(residual_value.pop_front());
        end
      end else if (residual_due.size() > 0 && residual_due[0] == cycle) begin
        report("residual word missing");
        void'(residual_due.pop_front());
        void'(residual_word.pop_front());
        void'(residual_value.pop_front());
      end
    end
  end

  // check buffer phases against a grid of its own, not the pool's counter
  int phase_origin = -1;

  always @(posedge clk) begin
    if (rst) begin
      phase_origin = -1;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        logic enable;
        logic write;
        logic [7:0] address;
        int half;
        enable = buffer == 0 ? dut.u_buffer0.ce : dut.u_buffer1.ce;
        write = buffer == 0 ? dut.u_buffer0.we : dut.u_buffer1.we;
        address = buffer == 0 ? dut.u_buffer0.addr : dut.u_buffer1.addr;
        if (enable) begin
          if (phase_origin < 0) begin
            phase_origin = cycle - 8 * (buffer ^ int'(write)) - int'(address[2:0]);
          end
          half = ((cycle - phase_origin) / 8) % 2;
          if (half != (int'(buffer) ^ int'(write))) begin
            report($sformatf("buffer %0d %s in the wrong phase", buffer, write ? "written" : "read"));
          end
        end
      end
    end
  end

  // count the cases that the run reached
  int count_pool = 0;
  int count_staging = 0;
  int count_dpcm = 0;
  int count_cancel = 0;
  int count_full = 0;
  int least_free = 32;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.commit) begin
        if (dut.out_from_pool) begin
          count_pool++;
        end else if (dut.out_dpcm) begin
          count_dpcm++;
        end else begin
          count_staging++;
        end
      end
      if (dut.cancel) begin
        count_cancel++;
      end
      if (dut.copy_decide && dut.copy_want != '0 && dut.copy_candidate == '0) begin
        count_full++;
      end
      if (int'(dut.free_count) < least_free) begin
        least_free = int'(dut.free_count);
      end
    end
  end

  // force faults into the pool to see each check fail
  initial begin
    if ($value$plusargs("fault=%s", fault)) begin
      repeat (2000) @(posedge clk);
      case (fault)
        "phase": begin
          force dut.tick = 4'd9;
          @(posedge clk);
          release dut.tick;
        end
        "bank0": begin
          wait (dut.tick == 4'd2);
          @(negedge clk);
          force dut.mem_enable = 2'b01;
          force dut.mem_write = 2'b01;
          @(negedge clk);
          release dut.mem_enable;
          release dut.mem_write;
        end
        "bank1": begin
          wait (dut.tick == 4'd10);
          @(negedge clk);
          force dut.mem_enable = 2'b10;
          force dut.mem_write = 2'b10;
          @(negedge clk);
          release dut.mem_enable;
          release dut.mem_write;
        end
        "collision": begin
          wait (dut.read_request && !dut.read_buffer);
          @(negedge clk);
          force dut.copy_data_valid = 1'b1;
          force dut.copy_data_word = 4'd0;
          @(negedge clk);
          release dut.copy_data_valid;
          release dut.copy_data_word;
        end
        "update": begin
          wait (dut.commit && dut.out_from_pool);
          @(negedge clk);
          force dut.copy_start = 1'b1;
          @(negedge clk);
          release dut.copy_start;
        end
        "port": begin
          wait (dut.port_copy != '0);
          @(negedge clk);
          force dut.port_read = dut.port_copy;
          @(negedge clk);
          release dut.port_read;
        end
        "overlap": begin
          wait (dut.stream_busy);
          @(negedge clk);
          force dut.stream_start = 1'b1;
          @(negedge clk);
          release dut.stream_start;
        end
        "take": begin
          wait (dh_valid[0] == 1'b0);
          @(negedge clk);
          force dut.dh_take[0] = 1'b1;
          @(negedge clk);
          release dut.dh_take[0];
        end
        "valid": begin
          wait (dut.port_enable[0]);
          @(negedge clk);
          force blk_valid[0] = 1'b0;
          @(negedge clk);
          release blk_valid[0];
        end
        "index": begin
          wait (dut.issue && !dut.issue_from_pool);
          @(negedge clk);
          force dut.u_sched.issue_index = dut.u_sched.turn_index + 4'd1;
          @(negedge clk);
          release dut.u_sched.issue_index;
        end
        "gap": begin
          wait (dut.out_live);
          @(negedge clk);
          force dut.out_live = 1'b0;
          @(negedge clk);
          release dut.out_live;
        end
        "inside": begin
          wait (dut.out_live);
          @(negedge clk);
          force dut.out_first = 1'b1;
          @(negedge clk);
          release dut.out_first;
        end
        "outside": begin
          wait (!be_valid);
          @(negedge clk);
          force dut.be_valid = 1'b1;
          @(negedge clk);
          release dut.be_valid;
        end
        "start": begin
          wait (!be_ready && !dut.out_live);
          @(negedge clk);
          force dut.be_valid = 1'b1;
          force dut.be_first = 1'b1;
          @(negedge clk);
          release dut.be_valid;
          release dut.be_first;
        end
        "word": begin
          wait (dut.out_live);
          @(negedge clk);
          force dut.out_word = 4'd0;
          @(negedge clk);
          release dut.out_word;
        end
        "lane": begin
          wait (be_first);
          @(negedge clk);
          wait (be_first);
          force dut.be_mb_y = 8'd9;
          @(negedge clk);
          release dut.be_mb_y;
        end
        "order": begin
          wait (dut.out_first && be_ready);
          @(negedge clk);
          force dut.be_index = dut.out_index + 4'd1;
          @(negedge clk);
          release dut.be_index;
        end
        "release": begin
          @(negedge clk);
          force dut.blk_done = '1;
          @(negedge clk);
          release dut.blk_done;
        end
        "empty": begin
          wait (blk_valid[N_LANES-1] == 1'b0);
          @(negedge clk);
          force dut.blk_rd_en[N_LANES-1] = 1'b1;
          @(negedge clk);
          release dut.blk_rd_en[N_LANES-1];
        end
        "early": begin
          wait (!dp_valid);
          @(negedge clk);
          force dut.dp_valid = 1'b1;
          @(negedge clk);
          release dut.dp_valid;
        end
        "residue": begin
          wait (dp_valid);
          @(negedge clk);
          force dut.dp_data = ~dp_data;
          @(negedge clk);
          release dut.dp_data;
        end
        "residual": begin
          wait (dp_valid);
          @(negedge clk);
          force dut.dp_valid = 1'b0;
          @(negedge clk);
          release dut.dp_valid;
        end
        "busy": begin
          wait (rst);
          @(negedge clk);
          @(negedge clk);
          force dut.blk_done = '1;
          @(negedge clk);
          release dut.blk_done;
        end
        "hang": begin
          stall_lane[2] = 1'b1;
        end
        "slow": begin
          wait (blocks_out == 400);
          stall_lane[1] = 1'b1;
          repeat (1000) @(posedge clk);
          stall_lane[1] = 1'b0;
        end
        default: begin
          $display("unknown fault %s", fault);
        end
      endcase
    end
  end

  task automatic plan_random();
    for (int lane = 0; lane < N_LANES; lane++) begin
      plan_lane(lane, $urandom_range(MAX_MB, 8), 8, 160, 15, 8, $urandom_range(300, 0), 1500);
    end
  endtask

  // plan and run the test
  int resets_left = 0;
  int next_reset = 100;

  initial begin
    bit finished_all;
    int samples;
    int steady_busy;
    int rate;
    int steady_rate;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "rate";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int lane = 0; lane < N_LANES; lane++) begin
      stall_lane[lane] = 1'b0;
      next_out[lane] = 0;
    end
    ready_mode = 0;
    $display("unit pool: test %s, seed %0d, %0d lanes, DPCM offset %0d", test_name, seed, N_LANES,
             DPCM_DELAY);

    if (test_name == "rate") begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        plan_lane(lane, 40, 16 * N_LANES, 16 * N_LANES, 0, 8, 0, 0);
      end
    end else if (test_name == "staggered") begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        plan_lane(lane, 40, 16 * N_LANES, 16 * N_LANES, 0, 8, 256 * lane, 0);
      end
    end else if (test_name == "random") begin
      ready_mode = 1;
      plan_random();
    end else if (test_name == "reset") begin
      ready_mode = 1;
      resets_left = 4;
      plan_random();
    end else if (test_name == "dpcm") begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        plan_lane(lane, 8, 64, 64, 100, 8, 0, 0);
      end
    end else if (test_name == "idle") begin
      plan_lane(0, 24, 64, 64, 0, 8, 0, 0);
      plan_lane(1, 3, 20, 80, 10, 1, 100, 4000);
      plan_lane(2, 2, 20, 80, 10, 1, 200, 6000);
      for (int lane = 3; lane < N_LANES; lane++) begin
        plan_lane(lane, 0, 64, 64, 0, 1, 0, 0);
      end
    end else if (test_name == "tail") begin
      plan_lane(0, 1, 64, 64, 0, 1, 0, 0);
      plan_lane(1, 1, 64, 64, 0, 1, 3000, 0);
      for (int lane = 2; lane < N_LANES; lane++) begin
        plan_lane(lane, 0, 64, 64, 0, 1, 0, 0);
      end
    end else if (test_name == "backpressure") begin
      ready_mode = 1;
      for (int lane = 0; lane < N_LANES; lane++) begin
        plan_lane(lane, 30, 8, 40, 20, 8, 0, 0);
      end
    end else begin
      $display("unknown test %s", test_name);
      $display("UNIT FAIL");
      $finish;
    end

    repeat (5) @(posedge clk);
    rst <= 1'b0;

    // run until every block is out or nothing moves
    forever begin
      @(posedge clk);
      finished_all = 1'b1;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (next_out[lane] < mb_total[lane] * BLOCKS_PER_MB) begin
          finished_all = 1'b0;
        end
      end
      if (resets_left > 0 && blocks_out >= next_reset) begin
        resets_left--;
        next_reset = blocks_out + $urandom_range(300, 50);
        $display("unit pool: reset at cycle %0d, %0d blocks out", cycle, blocks_out);
        rst <= 1'b1;
        repeat (3) @(posedge clk);
        plan_random();
        rst <= 1'b0;
        last_progress = cycle;
        continue;
      end
      if (finished_all) begin
        break;
      end
      if (cycle - last_progress > HANG_CYCLES) begin
        report("no block for too long, the pool hangs");
        break;
      end
    end
    repeat (DPCM_DELAY + 20) @(posedge clk);

    $display("unit pool: blocks from pool %0d, from staging %0d, DPCM %0d, starts refused %0d",
             count_pool, count_staging, count_dpcm, count_cancel);
    $display("unit pool: copies refused %0d, fewest free slots %0d", count_full, least_free);
    samples = blocks_out * 64;
    rate = (last_beat > first_beat) ? samples * 1000 / (last_beat - first_beat + 1) : 0;
    $display("unit pool: %0d blocks in %0d cycles", blocks_out, last_beat - first_beat + 1);
    if (test_name == "dpcm") begin
      $display("FIGURE pool_dpcm_samples_per_kcycle %0d", rate);
    end else begin
      $display("FIGURE pool_samples_per_kcycle %0d", rate);
    end
    if (test_name == "rate" || test_name == "staggered") begin
      steady_rate = 0;
      if (steady_start >= 0) begin
        steady_busy = last_beat - steady_start + 1 - idle_after_start;
        steady_rate = 4000 * steady_busy / (last_beat - steady_start + 1);
      end
      $display("FIGURE pool_steady_samples_per_kcycle %0d (%0d idle cycles after turn %0d)",
               steady_rate, idle_after_start, 2 * N_LANES);
      if (steady_rate < RATE_GOAL) begin
        report($sformatf("steady rate %0d below %0d", steady_rate, RATE_GOAL));
      end
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("unit pool: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
