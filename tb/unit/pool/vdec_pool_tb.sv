// Coefficient pool unit testbench

`timescale 1ps/1ps

module vdec_pool_tb;

  import vdec_pkg::*;

  parameter int DPCM_DELAY = DPCM_OFFSET;
  parameter int N_LANES = 4;
  parameter int STORE_ENTRIES = 32;

  localparam int CLK_HALF_PS = 588;
  localparam int MAX_MB = 64;
  localparam int MAX_BLOCKS = MAX_MB * BLOCKS_PER_MB;
  localparam int HANG_CYCLES = 20000;
  localparam int RATE_GOAL = 3980;
  localparam int SLOTS = 32;
  localparam int MAX_ENTRIES = 64;
  localparam int IDLE_LIMIT = 24;
  localparam int RELEASE_LIMIT = 2;
  localparam int TAG_QUEUE = 2;
  localparam int CLAIM_CYCLES = DPCM_DELAY + WORDS_PER_BLOCK - 1;
  localparam int STAGED_MARGIN = 8;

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
  logic scan_en = 1'b0;

  vdec_coef_pool #(
    .N_LANES(N_LANES),
    .DPCM_DELAY(DPCM_DELAY),
    .STORE_ENTRIES(STORE_ENTRIES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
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
  int dpcm_first_percent = 0;

  int error_lines = 20;

  task automatic report(input string message);
    errors++;
    if (errors <= error_lines) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Transform words carry their lane, block and word. DPCM words hold four
  // residuals between -4095 and 4095, so the store returns them unchanged.
  function automatic logic [63:0] block_word(input int lane, input int position, input int word);
    logic [31:0] mix;
    logic [63:0] residuals;
    int value;
    mix = 32'(position) * 32'h9E3779B1 ^ 32'(word) * 32'h85EBCA77 ^ 32'(lane) * 32'hC2B2AE3D;
    if (!block_is_dpcm[lane][position % MAX_BLOCKS]) begin
      return {8'(8'hA0 + lane), 20'(position), 4'(word), mix};
    end
    for (int i = 0; i < 4; i++) begin
      mix = (mix ^ (mix >> 15)) * 32'h2C1B3C6D + 32'(i);
      case (mix[3:0])
        4'd0: value = 4095;
        4'd1: value = -4095;
        4'd2: value = -1;
        4'd3: value = 0;
        default: value = int'(mix[31:8] % 24'd8191) - 4095;
      endcase
      residuals[16*i +: 16] = 16'(value);
    end
    return residuals;
  endfunction

  function automatic logic [51:0] residual_fields(input logic [63:0] word);
    return {word[60:48], word[44:32], word[28:16], word[12:0]};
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
      if (block % BLOCKS_PER_MB == 0 && dpcm_first_percent > 0) begin
        block_is_dpcm[lane][block] = $urandom_range(99, 0) < dpcm_first_percent;
      end
    end
  endtask

  // model each lane, one block every block_cycles into two staging buffers
  int decode_next [N_LANES];
  int decode_left [N_LANES];
  bit decode_busy [N_LANES];
  int finished [N_LANES];
  int head [N_LANES];
  logic [15:0] words_read [N_LANES];
  bit stall_lane [N_LANES];
  int head_since [N_LANES];
  int head_since_block [N_LANES];
  int read_run [N_LANES];
  int read_run_word [N_LANES];
  int read_run_cycle [N_LANES];
  int finished_at [N_LANES][MAX_BLOCKS];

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
        words_read[lane] = '0;
        head_since_block[lane] = -1;
        read_run[lane] = 0;
        read_run_cycle[lane] = -1000;
        blk_rd_data[lane] <= '0;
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
          if (fault == "copyword" && lane == 0 && head[lane] >= 24 && head[lane] < 48
              && block_is_dpcm[lane][head[lane]] && blk_rd_addr[lane] == 4'd3) begin
            word_value[1] = !word_value[1];
          end
          blk_rd_data[lane] <= word_value;
          words_read[lane][blk_rd_addr[lane]] = 1'b1;
          if (read_run[lane] > 0 && cycle == read_run_cycle[lane] + 1
              && int'(blk_rd_addr[lane]) == read_run_word[lane] + 1) begin
            read_run[lane]++;
          end else begin
            read_run[lane] = blk_rd_addr[lane] == 4'd0 ? 1 : 0;
          end
          read_run_word[lane] = int'(blk_rd_addr[lane]);
          read_run_cycle[lane] = cycle;
        end else begin
          blk_rd_data[lane] <= {$urandom(), $urandom()};
        end

        // release the head block
        if (blk_done[lane]) begin
          if (finished[lane] == 0) begin
            report($sformatf("lane %0d released with no finished block", lane));
          end else begin
            if (words_read[lane] != 16'hFFFF) begin
              report($sformatf("lane %0d block %0d released after reading words %04h",
                               lane, head[lane], words_read[lane]));
            end else if (read_run[lane] != WORDS_PER_BLOCK || cycle - read_run_cycle[lane] > RELEASE_LIMIT) begin
              report($sformatf("head release: lane %0d block %0d released %0d cycles after a run of %0d reads",
                               lane, head[lane], cycle - read_run_cycle[lane], read_run[lane]));
            end
            note_release(lane, head[lane]);
            finished[lane]--;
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
            finished_at[lane][(decode_next[lane] - 1) % MAX_BLOCKS] = cycle;
          end
        end
        if (!decode_busy[lane] && finished[lane] < 2 && slice_open(lane, decode_next[lane])
            && !stall_lane[lane]) begin
          decode_busy[lane] = 1'b1;
          decode_left[lane] = block_cycles[lane][decode_next[lane]];
          decode_next[lane]++;
        end

        // note when the head block became ready
        if (finished[lane] == 0) begin
          head_since_block[lane] = -1;
        end else if (head_since_block[lane] != head[lane]) begin
          head_since_block[lane] = head[lane];
          head_since[lane] = cycle;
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
      lane_active[lane] <= head[lane] < mb_total[lane] * BLOCKS_PER_MB
                           && cycle >= mb_slice_start[lane][mb % MAX_MB];
    end
  end

  // drive back-end readiness
  int ready_hold = 0;

  always @(posedge clk) begin
    if (rst) begin
      be_ready <= 1'b1;
      ready_hold = 0;
    end else if (ready_mode == 2) begin
      if (ready_hold > 0) begin
        ready_hold--;
      end else begin
        be_ready <= 1'b1;
        if ($urandom_range(1499, 0) == 0) begin
          be_ready <= 1'b0;
          ready_hold = $urandom_range(4000, 1000);
        end
      end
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
  int block_start = -1;
  int staged_empty = 0;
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
    if (reset_applied && (be_valid || dp_valid || blk_rd_en != '0 || blk_done != '0)) begin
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
      block_start = -1;
    end else begin
      // A block finished this long before a slot starts has passed the slot's decision.
      if (test_name == "staged" && !be_valid && be_ready && block_start >= 0 && last_lane >= 0
          && last_index < BLOCKS_PER_MB - 1 && (cycle - block_start) % WORDS_PER_BLOCK == 0) begin
        int waiting;
        waiting = next_out[last_lane];
        if (waiting < head[last_lane] + finished[last_lane]
            && finished_at[last_lane][waiting % MAX_BLOCKS] <= cycle - STAGED_MARGIN) begin
          report($sformatf("staged: the slot at cycle %0d passed without a block, though lane %0d's next block %0d had been finished since cycle %0d",
                           cycle, last_lane, waiting, finished_at[last_lane][waiting % MAX_BLOCKS]));
          staged_empty++;
        end
      end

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
          block_start = cycle;
          blocks_out++;
          note_accept(block_lane, block_sequence);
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


  // follow the store through a probe bound into it
  int probe_entries = 0;
  logic probe_wr_en = 1'b0;
  logic [7:0] probe_wr_entry;
  logic [63:0] probe_wr_data;
  logic probe_rd_en = 1'b0;
  logic [7:0] probe_rd_entry;
  logic probe_pass_en = 1'b0;
  logic [7:0] probe_pass_entry;
  logic [63:0] probe_pass_data;

  // and the coefficient buffers through probes bound into them
  int buffer_copies = 0;
  int buffer_copies_seen = 0;
  int buffer_copy_lane;
  int buffer_copy_block;
  int buffer_residuals = 0;
  int buffer_residuals_seen = 0;
  logic [63:0] buffer_residual_word;
  bit buffer_fault_done = 1'b0;

  // blocks, copies and store entries as the ports show them
  bit block_accepted [N_LANES][MAX_BLOCKS];
  int block_copied [N_LANES][MAX_BLOCKS];
  int copies [N_LANES];
  int copies_out [N_LANES];
  int entry_words [MAX_ENTRIES];
  int entry_reads [MAX_ENTRIES];
  int entry_lane [MAX_ENTRIES];
  int entry_block [MAX_ENTRIES];
  int entry_last_write [MAX_ENTRIES];
  int entry_busy_until [MAX_ENTRIES];
  bit entry_passing [MAX_ENTRIES];
  bit entry_passed [MAX_ENTRIES];
  string entry_freed_by [MAX_ENTRIES];
  int entry_freed_at [MAX_ENTRIES];

  // the last refused pass-through of each entry and its words still to come
  int stray_lane [MAX_ENTRIES];
  int stray_block [MAX_ENTRIES];
  int stray_next [MAX_ENTRIES];
  int stray_last [MAX_ENTRIES];
  int stray_owner [MAX_ENTRIES];
  int stray_followed = 0;
  int stray_margin = -1;
  int free_history [32];
  int last_turn_close = -1000;
  int entries_used = 0;
  int entries_peak = 0;
  int last_copy_start = 0;
  int served_lane = -1;
  int room_wait [N_LANES];

  // count the store cases that the run reached
  int fallbacks = 0;
  int passes = 0;
  int pass_cancels = 0;
  int through_releases = 0;
  int staged_pairs = 0;
  int fallback_accept [$];
  int fallback_lane = -1;
  int fallback_block;
  logic [63:0] fallback_word;
  bit claim_room [CLAIM_CYCLES+1];
  int frees_in_claim = 0;
  int copy_issue_offsets [int];
  int markers_opening = 0;
  int staging_opening = 0;
  int room_cycles = 0;
  int resets_in_copy = 0;
  int resets_in_read = 0;

  task automatic clear_tracking();
    for (int lane = 0; lane < N_LANES; lane++) begin
      for (int block = 0; block < MAX_BLOCKS; block++) begin
        block_accepted[lane][block] = 1'b0;
        block_copied[lane][block] = -1;
      end
      copies[lane] = 0;
      copies_out[lane] = 0;
      room_wait[lane] = 0;
    end
    for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
      entry_words[entry] = 0;
      entry_reads[entry] = 0;
      entry_lane[entry] = -1;
      entry_busy_until[entry] = -1000;
      entry_passing[entry] = 1'b0;
      entry_passed[entry] = 1'b0;
      entry_freed_by[entry] = "reset";
      entry_freed_at[entry] = cycle;
      stray_lane[entry] = -1;
      stray_owner[entry] = -1;
    end
    for (int i = 0; i < 32; i++) begin
      free_history[i] = 0;
    end
    last_turn_close = -1000;
    entries_used = 0;
    served_lane = -1;
    fallback_accept.delete();
    last_copy_start = cycle;
  endtask

  function automatic int pool_free();
    int used = 0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      used += copies[lane] - copies_out[lane];
    end
    return SLOTS - used;
  endfunction

  // Room as the specification gives it, taken only where the pool's lag of a
  // cycle or two cannot change it. A head of the served lane whose list is
  // empty may already be claimed by an issue, which the ports do not show.
  function automatic int tags_queued(input int lane);
    int count = 0;
    for (int block = 0; block < MAX_BLOCKS; block += BLOCKS_PER_MB) begin
      if (block_copied[lane][block] >= 0 && !block_accepted[lane][block]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit has_room(input int lane);
    bit dpcm;
    int slots;
    int entries;
    dpcm = block_is_dpcm[lane][head[lane] % MAX_BLOCKS];
    if (head[lane] % BLOCKS_PER_MB == 0 && tags_queued(lane) >= TAG_QUEUE) begin
      return 1'b0;
    end
    slots = pool_free();
    entries = probe_entries - entries_used;
    if ((served_lane == lane || served_lane < 0) && copies[lane] == copies_out[lane]) begin
      return 1'b0;
    end
    if (slots > BLOCKS_PER_MB && (!dpcm || entries > BLOCKS_PER_MB)) begin
      return 1'b1;
    end
    return served_lane == lane && slots > 0 && (!dpcm || entries > 0);
  endfunction

  // book a copy at its first word into the buffers or the store
  task automatic start_copy(input int lane, input int block);
    if (block_accepted[lane][block % MAX_BLOCKS]) begin
      report($sformatf("DS4 copy after issue: lane %0d block %0d copied after the back end took it",
                       lane, block));
    end
    if (block_copied[lane][block % MAX_BLOCKS] >= 0) begin
      report($sformatf("copy: lane %0d block %0d copied twice", lane, block));
    end
    // the decision after a turn closes copies only for the new turn's lane
    for (int other = 0; other < N_LANES; other++) begin
      if (other != lane && room_wait[other] > cycle - head_since[lane] + 8
          && cycle - last_turn_close > WORDS_PER_BLOCK) begin
        report($sformatf("DS7 oldest first: lane %0d copied while lane %0d's head had waited with room for %0d cycles",
                         lane, other, room_wait[other]));
      end
    end
    block_copied[lane][block % MAX_BLOCKS] = cycle;
    copies[lane]++;
    last_copy_start = cycle;
  endtask

  // book a block that the back end took
  task automatic note_accept(input int lane, input int block);
    int offset;
    block_accepted[lane][block % MAX_BLOCKS] = 1'b1;
    if (block_copied[lane][block % MAX_BLOCKS] >= 0) begin
      copies_out[lane]++;
      offset = cycle - block_copied[lane][block % MAX_BLOCKS];
      if (offset < 2 * WORDS_PER_BLOCK) begin
        copy_issue_offsets[offset] = copy_issue_offsets.exists(offset) ? copy_issue_offsets[offset] + 1 : 1;
      end
    end else if (block_is_dpcm[lane][block % MAX_BLOCKS] && passing_entry(lane, block) >= 0) begin
      passes++;
    end else if (block_is_dpcm[lane][block % MAX_BLOCKS]) begin
      int fewest = probe_entries;
      for (int back = 1; back <= WORDS_PER_BLOCK; back++) begin
        if (free_history[(cycle - back) % 32] < fewest) begin
          fewest = free_history[(cycle - back) % 32];
        end
      end
      // A copy and a pass can each hold an entry that no word has reached
      // yet, so three free entries leave one free for certain.
      if (fewest >= 3) begin
        report($sformatf("pass: lane %0d block %0d read from staging at the offset while %0d entries were free",
                         lane, block, fewest));
      end
      fallbacks++;
      fallback_accept.push_back(cycle);
      fallback_lane = lane;
      fallback_block = block;
      fallback_word = block_word(lane, block, 0);
    end
    if (block % BLOCKS_PER_MB == BLOCKS_PER_MB - 1) begin
      last_turn_close = cycle;
    end
    if (block % BLOCKS_PER_MB == 0 && block_is_dpcm[lane][block % MAX_BLOCKS]) begin
      if (block_copied[lane][block % MAX_BLOCKS] >= 0) begin
        markers_opening++;
      end else begin
        staging_opening++;
      end
    end
    served_lane = (block % BLOCKS_PER_MB == BLOCKS_PER_MB - 1) ? -1 : lane;
  endtask

  // find the entry that a head passes through
  function automatic int passing_entry(input int lane, input int block);
    for (int entry = 0; entry < probe_entries; entry++) begin
      if (entry_passing[entry] && entry_lane[entry] == lane && entry_block[entry] == block) begin
        return entry;
      end
    end
    return -1;
  endfunction

  // a head that passed through leaves staging after its 16 reads
  task automatic note_release(input int lane, input int block);
    if (block_copied[lane][block % MAX_BLOCKS] < 0 && finished[lane] > 1) begin
      staged_pairs++;
    end
    for (int entry = 0; entry < probe_entries; entry++) begin
      if (entry_passing[entry] && entry_lane[entry] == lane && entry_block[entry] == block) begin
        through_releases++;
      end
    end
  endtask

  // end a pass that the back end refused and free its entry
  task automatic refuse_pass(input int entry);
    pass_cancels++;
    stray_lane[entry] = entry_lane[entry];
    stray_block[entry] = entry_block[entry];
    stray_next[entry] = entry_words[entry];
    stray_last[entry] = entry_last_write[entry];
    stray_owner[entry] = -1;
    entry_passing[entry] = 1'b0;
    entry_words[entry] = 0;
    entry_lane[entry] = -1;
    entry_freed_by[entry] = "a refused issue";
    entry_freed_at[entry] = cycle;
  endtask

  // note the first word of the block that follows a refused pass in its entry
  task automatic note_owner(input int entry);
    if (stray_lane[entry] >= 0 && stray_owner[entry] < 0) begin
      stray_owner[entry] = cycle;
      stray_followed++;
      if (stray_margin < 0 || cycle - stray_last[entry] < stray_margin) begin
        stray_margin = cycle - stray_last[entry];
      end
    end
  endtask

  // A late word of a refused pass is its next word in staging order. A pass
  // of the same head into the same entry takes precedence, because it
  // writes the same words again.
  function automatic bit stray_word(input int entry, input logic [63:0] data);
    if (stray_lane[entry] < 0 || stray_next[entry] >= WORDS_PER_BLOCK) begin
      return 1'b0;
    end
    if (entry_passing[entry] && entry_words[entry] < WORDS_PER_BLOCK && residual_fields(data)
        == residual_fields(block_word(entry_lane[entry], entry_block[entry], entry_words[entry]))) begin
      return 1'b0;
    end
    return residual_fields(data)
           == residual_fields(block_word(stray_lane[entry], stray_block[entry], stray_next[entry]));
  endfunction

  // check a word written through the pass port
  task automatic store_pass(input int entry, input logic [63:0] data);
    int lane;
    if (entry >= probe_entries) begin
      report($sformatf("pass: write to entry %0d of %0d", entry, probe_entries));
      return;
    end

    // take a late word of a refused pass
    if (stray_word(entry, data)) begin
      if (stray_owner[entry] >= 0) begin
        report($sformatf("stray: word %0d of refused lane %0d block %0d written into entry %0d %0d cycles after the next block's first word",
                         stray_next[entry], stray_lane[entry], stray_block[entry], entry,
                         cycle - stray_owner[entry]));
      end
      stray_next[entry]++;
      stray_last[entry] = cycle;
      return;
    end

    if (!entry_passing[entry]) begin
      lane = -1;
      for (int candidate = 0; candidate < N_LANES; candidate++) begin
        if (finished[candidate] > 0 && block_is_dpcm[candidate][head[candidate] % MAX_BLOCKS]
            && block_copied[candidate][head[candidate] % MAX_BLOCKS] < 0
            && residual_fields(data) == residual_fields(block_word(candidate, head[candidate], 0))) begin
          lane = candidate;
        end
      end
      if (lane < 0) begin
        report($sformatf("pass: word 0 %h in entry %0d is no DPCM head left in staging", data, entry));
        return;
      end
      if (entry_words[entry] != 0) begin
        report($sformatf("pass entry: lane %0d block %0d passed into entry %0d, which holds %0d words of lane %0d block %0d",
                         lane, head[lane], entry, entry_words[entry], entry_lane[entry], entry_block[entry]));
      end
      if (served_lane >= 0 && served_lane != lane) begin
        report($sformatf("pass: lane %0d block %0d passed while lane %0d is served", lane, head[lane],
                         served_lane));
      end
      note_owner(entry);
      entry_passing[entry] = 1'b1;
      entry_passed[entry] = 1'b0;
      entry_words[entry] = 0;
      entry_reads[entry] = 0;
      entry_lane[entry] = lane;
      entry_block[entry] = head[lane];
    end else if (cycle != entry_last_write[entry] + 1) begin
      report($sformatf("pass: word %0d of entry %0d written %0d cycles after the one before",
                       entry_words[entry], entry, cycle - entry_last_write[entry]));
    end
    if (entry_words[entry] >= WORDS_PER_BLOCK) begin
      report($sformatf("pass: word written into entry %0d, which holds lane %0d block %0d", entry,
                       entry_lane[entry], entry_block[entry]));
    end else begin
      if (residual_fields(data)
          != residual_fields(block_word(entry_lane[entry], entry_block[entry], entry_words[entry]))) begin
        report($sformatf("pass: entry %0d word %0d written as %h, staging holds %h", entry,
                         entry_words[entry], data,
                         block_word(entry_lane[entry], entry_block[entry], entry_words[entry])));
      end
      entry_words[entry]++;
      if (entry_words[entry] == WORDS_PER_BLOCK) begin
        entry_passed[entry] = 1'b1;
      end
    end
    entry_last_write[entry] = cycle;
  endtask

  // A pass that stops short belongs to an issue that the back end refused,
  // and its entry is free again once the words in flight are written.
  task automatic check_pass_ends();
    for (int entry = 0; entry < probe_entries; entry++) begin
      if (entry_passing[entry] && !entry_passed[entry] && entry_last_write[entry] < cycle) begin
        if (block_accepted[entry_lane[entry]][entry_block[entry] % MAX_BLOCKS]) begin
          report($sformatf("pass: entry %0d took %0d of 16 words of lane %0d block %0d, which the back end took",
                           entry, entry_words[entry], entry_lane[entry], entry_block[entry]));
        end
        refuse_pass(entry);
      end
    end
  endtask

  // check a word shifted into a store entry
  task automatic store_write(input int entry, input logic [63:0] data);
    int lane;
    if (entry >= probe_entries) begin
      report($sformatf("store: write to entry %0d of %0d", entry, probe_entries));
      return;
    end
    if (entry_passing[entry]) begin
      report($sformatf("store: copy word written into entry %0d, which lane %0d block %0d passes through",
                       entry, entry_lane[entry], entry_block[entry]));
    end

    // A copy that starts in an entry whose pass stopped short ends that pass
    // as refused, so that the pass's later words count as strays.
    if (entry_passing[entry] && !entry_passed[entry]) begin
      refuse_pass(entry);
    end else if (entry_passing[entry]) begin
      entry_last_write[entry] = cycle;
      return;
    end

    if (entry_words[entry] == WORDS_PER_BLOCK) begin
      report($sformatf("store: word written into entry %0d, which holds an unread block", entry));
    end else if (entry_words[entry] == 0) begin
      lane = -1;
      for (int candidate = 0; candidate < N_LANES; candidate++) begin
        if (finished[candidate] > 0 && block_is_dpcm[candidate][head[candidate] % MAX_BLOCKS]
            && residual_fields(data) == residual_fields(block_word(candidate, head[candidate], 0))) begin
          lane = candidate;
        end
      end
      for (int lower = 0; lower < entry; lower++) begin
        if (entry_words[lower] == 0 && entry_busy_until[lower] < cycle - 6) begin
          report($sformatf("store entry: block written to entry %0d while entry %0d was free", entry, lower));
          if (entry_freed_by[lower] != "a copy's last read") begin
            report($sformatf("pass free: entry %0d, free after %s at cycle %0d, skipped by a copy", lower,
                             entry_freed_by[lower], entry_freed_at[lower]));
          end
          break;
        end
      end
      note_owner(entry);
      entry_lane[entry] = lane;
      entry_block[entry] = lane >= 0 ? head[lane] : -1;
      if (lane < 0) begin
        report($sformatf("store: word 0 %h in entry %0d is no lane's DPCM head", data, entry));
      end else begin
        start_copy(lane, head[lane]);
      end
    end else if (cycle != entry_last_write[entry] + 1) begin
      report($sformatf("store: word %0d of entry %0d written %0d cycles after the one before",
                       entry_words[entry], entry, cycle - entry_last_write[entry]));
    end
    if (entry_words[entry] < WORDS_PER_BLOCK) begin
      if (entry_lane[entry] >= 0 && residual_fields(data)
          != residual_fields(block_word(entry_lane[entry], entry_block[entry], entry_words[entry]))) begin
        report($sformatf("store: entry %0d word %0d written as %h, staging holds %h", entry,
                         entry_words[entry], data,
                         block_word(entry_lane[entry], entry_block[entry], entry_words[entry])));
      end
      entry_words[entry]++;
    end
    entry_last_write[entry] = cycle;
  endtask

  // check a residual word read from a store entry
  task automatic store_read(input int entry);
    if (entry >= probe_entries) begin
      report($sformatf("store read: entry %0d of %0d", entry, probe_entries));
    end else if (entry_words[entry] != WORDS_PER_BLOCK) begin
      report($sformatf("store read: entry %0d read with %0d of its 16 words written", entry, entry_words[entry]));
    end else begin
      if (entry_reads[entry] == 0 && entry_lane[entry] >= 0
          && !block_accepted[entry_lane[entry]][entry_block[entry] % MAX_BLOCKS]) begin
        report($sformatf("store read: entry %0d read before the back end took lane %0d block %0d", entry,
                         entry_lane[entry], entry_block[entry]));
      end
      entry_reads[entry]++;
      if (entry_reads[entry] == WORDS_PER_BLOCK) begin
        entry_freed_by[entry] = entry_passing[entry] ? "a pass-through's last read" : "a copy's last read";
        entry_freed_at[entry] = cycle;
        entry_words[entry] = 0;
        entry_reads[entry] = 0;
        entry_lane[entry] = -1;
        entry_passing[entry] = 1'b0;
        entry_passed[entry] = 1'b0;
        foreach (fallback_accept[i]) begin
          if (cycle - fallback_accept[i] <= CLAIM_CYCLES) begin
            frees_in_claim++;
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (reset_applied && (probe_wr_en || probe_rd_en || probe_pass_en)) begin
      report("store written or read in reset");
    end
    if (rst) begin
      clear_tracking();
    end else begin
      // take copies into the coefficient buffers and residuals found there
      if (buffer_copies != buffer_copies_seen) begin
        buffer_copies_seen = buffer_copies;
        start_copy(buffer_copy_lane, buffer_copy_block);
      end
      if (buffer_residuals != buffer_residuals_seen) begin
        buffer_residuals_seen = buffer_residuals;
        report($sformatf("residual word %h written to the coefficient buffers", buffer_residual_word));
      end

      // take store writes and reads
      if (probe_wr_en) begin
        store_write(int'(probe_wr_entry), probe_wr_data);
      end
      if (probe_pass_en) begin
        store_pass(int'(probe_pass_entry), probe_pass_data);
      end
      if (probe_rd_en) begin
        store_read(int'(probe_rd_entry));
      end
      check_pass_ends();
      entries_used = 0;
      for (int entry = 0; entry < probe_entries; entry++) begin
        if (entry_words[entry] > 0) begin
          entries_used++;
          entry_busy_until[entry] = cycle;
        end
      end
      if (entries_used > entries_peak) begin
        entries_peak = entries_used;
      end
      free_history[cycle % 32] = probe_entries - entries_used;

      // no copy slot may pass while a head with room waits
      for (int lane = 0; lane < N_LANES; lane++) begin
        int waited;
        if (finished[lane] > 0 && words_read[lane] == '0 && head_since_block[lane] == head[lane]
            && !block_accepted[lane][head[lane] % MAX_BLOCKS] && has_room(lane)) begin
          room_wait[lane]++;
          room_cycles++;
        end else begin
          room_wait[lane] = 0;
        end
        // the decision after a turn closes may pass over every other lane
        waited = room_wait[lane] < cycle - last_copy_start ? room_wait[lane] : cycle - last_copy_start;
        if (waited > IDLE_LIMIT
            && !(last_turn_close > cycle - waited && lane != served_lane
                 && waited <= IDLE_LIMIT + WORDS_PER_BLOCK)) begin
          report($sformatf("DS7 idle: no copy for %0d cycles while lane %0d's head had room (%0d slots, %0d entries free)",
                           cycle - last_copy_start, lane, pool_free(), probe_entries - entries_used));
          room_wait[lane] = 0;
        end
      end

      // note free entries during each claim of a head issued from staging
      while (fallback_accept.size() > 0 && cycle - fallback_accept[0] > CLAIM_CYCLES) begin
        void'(fallback_accept.pop_front());
      end
      foreach (fallback_accept[i]) begin
        if (entries_used < probe_entries) begin
          claim_room[cycle - fallback_accept[i]] = 1'b1;
        end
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
          @(negedge clk);
          force dut.dpcm_read = 'b11;
          @(negedge clk);
          release dut.dpcm_read;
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
          logic [63:0] residue_broken;
          wait (dp_valid);
          @(negedge clk);
          residue_broken = ~dp_data;
          force dut.dp_data = residue_broken;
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
        "idle": begin
          wait (room_wait[0] > 0 || room_wait[1] > 0 || room_wait[N_LANES-1] > 0);
          @(negedge clk);
          force dut.copy_decide = 1'b0;
          repeat (4 * WORDS_PER_BLOCK) @(negedge clk);
          release dut.copy_decide;
        end
        "marker": begin
          logic [5:0] qscale_broken;
          wait (be_first && be_dpcm && be_index == 4'd0
                && block_copied[int'(be_mb_y)][next_out[int'(be_mb_y)] % MAX_BLOCKS] >= 0);
          qscale_broken = ~be_qscale;
          force dut.be_qscale = qscale_broken;
          @(posedge clk);
          #(CLK_HALF_PS / 2);
          release dut.be_qscale;
        end
        "through": begin
          force dut.issue_through = 1'b0;
        end
        "cancelfree": begin
          force dut.entry_give_cancel = 1'b0;
        end
        "passfree": begin
          do begin
            @(negedge clk);
          end while (!(dut.entry_give && entry_passing[dut.job_entry[dut.job_head]]));
          force dut.entry_give = 1'b0;
          @(negedge clk);
          release dut.entry_give;
        end
        "copyword", "entry", "source", "buffer", "storebusy", "coverage", "recopy", "passentry",
        "password", "late", "stray": begin
        end
        default: begin
          $display("unknown fault %s", fault);
        end
      endcase
    end
  end

  // hold back the release of one head that passed through the store
  bit late_done = 1'b0;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_late
    initial begin
      if ($value$plusargs("fault=%s", fault) && fault == "late") begin
        repeat (2000) @(posedge clk);
        do begin
          @(negedge clk);
        end while (late_done || !(dut.done_delay[lane] && finished[lane] > 0
                                  && passing_entry(lane, head[lane]) >= 0));
        late_done = 1'b1;
        force dut.blk_done[lane] = 1'b0;
        repeat (3) @(negedge clk);
        force dut.blk_done[lane] = 1'b1;
        @(negedge clk);
        release dut.blk_done[lane];
      end
    end
  end

  task automatic plan_random();
    for (int lane = 0; lane < N_LANES; lane++) begin
      plan_lane(lane, $urandom_range(MAX_MB, 8), 8, 160, 15, 8, $urandom_range(300, 0), 1500);
    end
  endtask

  task automatic plan_dpcm_mix();
    dpcm_first_percent = 50;
    for (int lane = 0; lane < N_LANES; lane++) begin
      plan_lane(lane, $urandom_range(MAX_MB, 16), 8, 120, 50, 8, $urandom_range(300, 0), 600);
    end
  endtask

  // pick reset points inside a copy into the store and inside residual reads
  bit reset_in_store = 1'b0;
  bit reset_in_read = 1'b0;

  function automatic bit store_reset_point();
    for (int entry = 0; entry < probe_entries; entry++) begin
      if (!reset_in_read && entry_words[entry] >= 2 && entry_words[entry] <= 14) begin
        return 1'b1;
      end
      if (reset_in_read && entry_reads[entry] >= 2 && entry_reads[entry] <= 14) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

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
    void'($value$plusargs("errors=%d", error_lines));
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
    end else if (test_name == "staged") begin
      // Decode one lane at the back end's rate, so that each head is issued from staging.
      plan_lane(0, 8, WORDS_PER_BLOCK, WORDS_PER_BLOCK, 0, 8, 100, 0);
      for (int lane = 1; lane < N_LANES; lane++) begin
        plan_lane(lane, 0, WORDS_PER_BLOCK, WORDS_PER_BLOCK, 0, 1, 0, 0);
      end
    end else if (test_name == "backpressure") begin
      ready_mode = 1;
      for (int lane = 0; lane < N_LANES; lane++) begin
        plan_lane(lane, 30, 8, 40, 20, 8, 0, 0);
      end
    end else if (test_name == "dpcm_rate") begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        plan_lane(lane, 40, 16 * N_LANES, 16 * N_LANES, 100, 8, 0, 0);
      end
    end else if (test_name == "dpcm_mix") begin
      ready_mode = 1;
      plan_dpcm_mix();
    end else if (test_name == "fallback") begin
      ready_mode = 1;
      for (int lane = 0; lane < N_LANES; lane++) begin
        plan_lane(lane, 40, 40, 72, 85, 8, 0, 0);
      end
    end else if (test_name == "reset_store") begin
      ready_mode = 1;
      resets_left = 6;
      reset_in_store = 1'b1;
      plan_dpcm_mix();
    end else if (test_name == "stall") begin
      ready_mode = 2;
      for (int lane = 0; lane < N_LANES; lane++) begin
        plan_lane(lane, 40, 20, 100, 50, 8, 0, 0);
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
      if (resets_left > 0 && blocks_out >= next_reset && (!reset_in_store || store_reset_point())) begin
        resets_left--;
        next_reset = blocks_out + $urandom_range(300, 50);
        if (reset_in_store) begin
          $display("unit pool: reset at cycle %0d, %0d blocks out, inside a store %s", cycle, blocks_out,
                   reset_in_read ? "read" : "copy");
          resets_in_read += int'(reset_in_read);
          resets_in_copy += int'(!reset_in_read);
          reset_in_read = !reset_in_read;
        end else begin
          $display("unit pool: reset at cycle %0d, %0d blocks out", cycle, blocks_out);
        end
        rst <= 1'b1;
        repeat (3) @(posedge clk);
        if (reset_in_store) begin
          plan_dpcm_mix();
        end else begin
          plan_random();
        end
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
    $display("unit pool: store of %0d entries, %0d at most in use, %0d DPCM blocks from staging, %0d entries freed in their claims",
             probe_entries, entries_peak, fallbacks, frees_in_claim);
    $display("unit pool: macroblocks opened by a marker %0d, by a DPCM block from staging %0d",
             markers_opening, staging_opening);
    $display("unit pool: %0d DPCM heads passed through the store, %0d passes refused by the back end, %0d heads out of staging after a pass",
             passes, pass_cancels, through_releases);
    $display("unit pool: %0d entries taken by a new block after a refused pass, the first word at least %0d cycles after the pass's last",
             stray_followed, stray_margin);
    foreach (copy_issue_offsets[offset]) begin
      $display("unit pool: %0d blocks taken %0d cycles after their copy started", copy_issue_offsets[offset],
               offset);
    end

    // check what each store test had to reach
    if (probe_entries == 0) begin
      report("no DPCM store found in the pool");
    end
    if (test_name == "dpcm_mix") begin
      int earliest = -1;
      if (markers_opening == 0) begin
        report("coverage: no macroblock opened by a DPCM block from the store");
      end
      if (copy_issue_offsets.first(earliest) == 0 || earliest > WORDS_PER_BLOCK + 4) begin
        report("coverage: no block issued while its copy was under way");
      end
      if (room_cycles == 0) begin
        report("coverage: no head waited with room");
      end
      if (passes == 0 || through_releases == 0) begin
        report($sformatf("coverage: %0d passes through the store, %0d heads out of staging after a pass",
                         passes, through_releases));
      end
    end
    if (test_name == "fallback") begin
      // A head is read from staging only with every entry taken at its
      // issue, so the claim is covered from the first cycle that can see an
      // entry freed, which must come within one block slot.
      int covered = 0;
      int first = -1;
      string missing = "";
      if (pass_cancels == 0) begin
        report("coverage: no pass through the store refused by the back end");
      end
      if (stray_followed == 0) begin
        report("coverage: no entry taken by a new block after a refused pass");
      end
      foreach (claim_room[offset]) begin
        if (claim_room[offset] && first < 0) begin
          first = offset;
        end
        if (first >= 0) begin
          covered += int'(claim_room[offset]);
          if (!claim_room[offset]) begin
            missing = {missing, $sformatf(" %0d", offset)};
          end
        end
      end
      $display("unit pool: a free entry in %0d of the %0d cycles of a claim from staging from cycle %0d on, not at%s",
               covered, CLAIM_CYCLES + 1 - first, first, missing);
      if (fallbacks == 0 || first < 0 || first > WORDS_PER_BLOCK
          || covered < CLAIM_CYCLES + 1 - first + int'(fault == "coverage")) begin
        report($sformatf("coverage: free entries in %0d of %0d claim cycles from cycle %0d, %0d blocks from staging",
                         covered, CLAIM_CYCLES + 1 - first, first, fallbacks));
      end
    end
    if (test_name == "staged") begin
      $display("unit pool: %0d heads read from staging with the next block finished behind them", staged_pairs);
      $display("unit pool: %0d slots of the served macroblock passed without a block while its next block was finished",
               staged_empty);
      if (staged_pairs == 0) begin
        report("coverage: no head read from staging with the next block finished behind it");
      end
    end
    if (test_name == "reset_store" && (resets_in_copy == 0 || resets_in_read == 0)) begin
      report($sformatf("coverage: %0d resets inside a copy, %0d inside residual reads", resets_in_copy,
                       resets_in_read));
    end
    if (test_name == "dpcm_rate") begin
      $display("FIGURE pool_store_peak_entries %0d", entries_peak);
      $display("FIGURE pool_dpcm_fallbacks %0d", fallbacks);
      $display("FIGURE pool_dpcm_passes %0d", passes);
    end
    if (test_name == "rate" || test_name == "staggered" || test_name == "dpcm_rate") begin
      steady_rate = 0;
      if (steady_start >= 0) begin
        steady_busy = last_beat - steady_start + 1 - idle_after_start;
        steady_rate = 4000 * steady_busy / (last_beat - steady_start + 1);
      end
      if (test_name == "dpcm_rate") begin
        $display("FIGURE pool_dpcm_steady_samples_per_kcycle %0d (%0d idle cycles after turn %0d)",
                 steady_rate, idle_after_start, 2 * N_LANES);
      end else begin
        $display("FIGURE pool_steady_samples_per_kcycle %0d (%0d idle cycles after turn %0d)",
                 steady_rate, idle_after_start, 2 * N_LANES);
      end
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

// Copy the store ports into the bench, and break them on request
module vdec_pool_store_probe #(
  parameter int ENTRIES = 32,
  parameter int ENTRY_W = 5
) (
  input logic               clk,
  input logic               scan_en,
  input logic               wr_en,
  input logic [ENTRY_W-1:0] wr_entry,
  input logic [63:0]        wr_data,
  input logic               pass_en,
  input logic [ENTRY_W-1:0] pass_entry,
  input logic [63:0]        pass_data,
  input logic               rd_en,
  input logic [ENTRY_W-1:0] rd_entry,
  input logic [63:0]        rd_data
);

  string fault;
  logic [ENTRY_W-1:0] broken_entry;

  initial begin
    vdec_pool_tb.probe_entries = ENTRIES;
  end

  always_comb begin
    vdec_pool_tb.probe_wr_en = wr_en;
    vdec_pool_tb.probe_wr_entry = 8'(wr_entry);
    vdec_pool_tb.probe_wr_data = wr_data;
    vdec_pool_tb.probe_rd_en = rd_en;
    vdec_pool_tb.probe_rd_entry = 8'(rd_entry);
    vdec_pool_tb.probe_pass_en = pass_en;
    vdec_pool_tb.probe_pass_entry = 8'(pass_entry);
    vdec_pool_tb.probe_pass_data = pass_data;
  end

  // The copy that follows a refused pass writes its first word two cycles
  // after the pass's last, so a delay of five puts every held word after it.
  localparam int STRAY_WORDS = 3;
  localparam int STRAY_DELAY = 5;

  // Move a copy above a free entry, read a wrong entry, write in reset,
  // start a copy of a head issued from staging while it is still claimed,
  // pass a head into an entry that holds a block, break a pass word, or
  // hold back the last words of a refused pass.
  initial begin
    if ($value$plusargs("fault=%s", fault)) begin
      repeat (2000) @(negedge clk);
      case (fault)
        "recopy": begin
          do begin
            @(negedge clk);
            broken_entry = '1;
            for (int entry = 0; entry < ENTRIES; entry++) begin
              if (vdec_pool_tb.entry_words[entry] == 0) begin
                broken_entry = ENTRY_W'(entry);
              end
            end
          end while (!(vdec_pool_tb.fallback_lane >= 0 && int'(broken_entry) < ENTRIES
                       && vdec_pool_tb.finished[vdec_pool_tb.fallback_lane] > 0
                       && vdec_pool_tb.head[vdec_pool_tb.fallback_lane] == vdec_pool_tb.fallback_block));
          force vdec_dpcm_store.wr_en = 1'b1;
          force vdec_dpcm_store.wr_entry = broken_entry;
          force vdec_dpcm_store.wr_data = vdec_pool_tb.fallback_word;
          @(negedge clk);
          release vdec_dpcm_store.wr_en;
          release vdec_dpcm_store.wr_entry;
          release vdec_dpcm_store.wr_data;
        end
        "entry": begin
          do begin
            @(negedge clk);
          end while (!(wr_en && vdec_pool_tb.entry_words[wr_entry] == 0 && int'(wr_entry) < ENTRIES - 1
                       && vdec_pool_tb.entry_words[ENTRIES-1] == 0));
          force vdec_dpcm_store.wr_entry = ENTRY_W'(ENTRIES - 1);
          repeat (16) @(negedge clk);
          release vdec_dpcm_store.wr_entry;
        end
        "source": begin
          do begin
            @(negedge clk);
          end while (!(rd_en && vdec_pool_tb.entry_reads[rd_entry] == 5));
          broken_entry = ENTRY_W'((int'(rd_entry) + 1) % ENTRIES);
          force vdec_dpcm_store.rd_entry = broken_entry;
          @(negedge clk);
          release vdec_dpcm_store.rd_entry;
        end
        "passentry": begin
          do begin
            @(negedge clk);
            broken_entry = '1;
            for (int entry = 0; entry < ENTRIES; entry++) begin
              if (vdec_pool_tb.entry_words[entry] == 16 && !vdec_pool_tb.entry_passing[entry]) begin
                broken_entry = ENTRY_W'(entry);
              end
            end
          end while (!(pass_en && !vdec_pool_tb.entry_passing[pass_entry] && int'(broken_entry) < ENTRIES
                       && vdec_pool_tb.entry_words[broken_entry] == 16));
          force vdec_dpcm_store.pass_entry = broken_entry;
          repeat (16) @(negedge clk);
          release vdec_dpcm_store.pass_entry;
        end
        "password": begin
          logic [63:0] broken_word;
          do begin
            @(negedge clk);
          end while (!(pass_en && vdec_pool_tb.entry_passing[pass_entry]
                       && vdec_pool_tb.entry_words[pass_entry] == 3));
          broken_word = pass_data ^ 64'h4;
          force vdec_dpcm_store.pass_data = broken_word;
          @(negedge clk);
          release vdec_dpcm_store.pass_data;
        end
        "stray": begin
          int refused;
          logic held_valid [STRAY_WORDS];
          logic [ENTRY_W-1:0] held_entry [STRAY_WORDS];
          logic [63:0] held_data [STRAY_WORDS];

          // find a refused pass whose entry the copy decided next takes
          do begin
            do begin
              @(negedge clk);
            end while (!(vdec_pool_tb.dut.cancel && vdec_pool_tb.dut.out_through));
            refused = int'(vdec_pool_tb.dut.out_entry);
            @(negedge clk);
          end while (!(vdec_pool_tb.dut.copy_go && int'(vdec_pool_tb.dut.free_entry) == refused
                       && vdec_pool_tb.dut.dpcm_q[vdec_pool_tb.dut.copy_lane_pick]));

          // Hold the pass words still on the way and write them late. The
          // pool's own store port registers stay unforced, so they give the
          // words to hold.
          for (int step = 0; step < STRAY_WORDS + STRAY_DELAY; step++) begin
            if (step > 0) begin
              @(negedge clk);
            end
            if (step < STRAY_WORDS) begin
              held_valid[step] = vdec_pool_tb.dut.store_pass_en;
              held_entry[step] = vdec_pool_tb.dut.store_pass_entry;
              held_data[step] = vdec_pool_tb.dut.staging_data;
              force vdec_dpcm_store.pass_en = 1'b0;
            end else if (step >= STRAY_DELAY) begin
              force vdec_dpcm_store.pass_en = held_valid[step - STRAY_DELAY];
              force vdec_dpcm_store.pass_entry = held_entry[step - STRAY_DELAY];
              force vdec_dpcm_store.pass_data = held_data[step - STRAY_DELAY];
            end else begin
              release vdec_dpcm_store.pass_en;
            end
          end
          @(negedge clk);
          release vdec_dpcm_store.pass_en;
          release vdec_dpcm_store.pass_entry;
          release vdec_dpcm_store.pass_data;
        end
        "storebusy": begin
          wait (vdec_pool_tb.rst);
          repeat (2) @(negedge clk);
          force vdec_dpcm_store.wr_en = 1'b1;
          @(negedge clk);
          release vdec_dpcm_store.wr_en;
        end
        default: begin
        end
      endcase
    end
  end

endmodule

// Take copies and stray residual words from a coefficient buffer's writes
module vdec_pool_buffer_probe (
  input logic        clk,
  input logic        ce,
  input logic        we,
  input logic [7:0]  addr,
  input logic [63:0] wdata,
  input logic [63:0] rdata
);

  string fault;
  logic [63:0] broken;

  always @(posedge clk) begin
    if (ce && we && !vdec_pool_tb.rst) begin
      if (wdata[63:56] < 8'hA0 || wdata[63:56] > 8'hA7) begin
        vdec_pool_tb.buffer_residual_word = wdata;
        vdec_pool_tb.buffer_residuals++;
      end else if (wdata[35:32] == 4'd0) begin
        vdec_pool_tb.buffer_copy_lane = int'(wdata[63:56] - 8'hA0);
        vdec_pool_tb.buffer_copy_block = int'(wdata[55:36]);
        vdec_pool_tb.buffer_copies++;
      end
    end
  end

  // clear the lane byte of one written word
  initial begin
    if ($value$plusargs("fault=%s", fault) && fault == "buffer") begin
      repeat (2000) @(negedge clk);
      do begin
        @(negedge clk);
      end while (!(ce && we) || vdec_pool_tb.buffer_fault_done);
      vdec_pool_tb.buffer_fault_done = 1'b1;
      broken = {8'h00, wdata[55:0]};
      force vdec_sram_256x64.wdata = broken;
      @(negedge clk);
      release vdec_sram_256x64.wdata;
    end
  end

endmodule

bind vdec_dpcm_store vdec_pool_store_probe #(.ENTRIES(ENTRIES), .ENTRY_W(ENTRY_W)) u_probe (.*);
bind vdec_sram_256x64 vdec_pool_buffer_probe u_probe (.*);
