// Coefficient pool

module vdec_coef_pool
  import vdec_pkg::*;
#(
  parameter int N_LANES = 4,
  parameter int DPCM_DELAY = DPCM_OFFSET,
  parameter int STORE_ENTRIES = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [N_LANES-1:0] lane_active,
  input  logic [N_LANES-1:0] blk_valid,
  input  logic [N_LANES-1:0] blk_dpcm,
  input  logic [N_LANES-1:0] blk_msel,
  input  logic [N_LANES-1:0] blk_last_mb,
  input  logic [N_LANES-1:0][3:0] blk_index,
  input  logic [N_LANES-1:0][3:0] blk_frame,
  input  logic [N_LANES-1:0][7:0] blk_mb_x,
  input  logic [N_LANES-1:0][7:0] blk_mb_y,
  input  logic [N_LANES-1:0][5:0] blk_qscale,
  input  logic [N_LANES-1:0][63:0] blk_rd_data,
  output logic [N_LANES-1:0] blk_rd_en,
  output logic [N_LANES-1:0] blk_done,
  output logic [N_LANES-1:0][3:0] blk_rd_addr,

  output logic be_valid,
  output logic be_first,
  output logic [3:0] be_word,
  output logic [63:0] be_data,
  output logic be_dpcm,
  output logic [3:0] be_index,
  output logic [7:0] be_mb_x,
  output logic [7:0] be_mb_y,
  output logic [3:0] be_frame,
  output logic [5:0] be_qscale,
  output logic be_msel,
  output logic be_last_mb,
  input  logic be_ready,

  output logic dp_valid,
  output logic [3:0] dp_word,
  output logic [63:0] dp_data
);

  localparam int LANE_W = (N_LANES > 1) ? $clog2(N_LANES) : 1;
  localparam int SLOTS = 32;
  localparam int SLOT_W = 5;
  localparam int TAG_W = 28;
  localparam int QUEUE_DEPTH = 2;
  localparam int ENTRY_W = $clog2(STORE_ENTRIES);
  // Wait this long after a DPCM block is accepted before its first residual
  // read. The residual path has one register less than the main bus, and
  // loading the timer takes one more cycle.
  localparam int DPCM_WAIT = DPCM_DELAY - 4;

  // A block passed through the store writes its last word 19 cycles after its
  // issue, and its first residual read shifts the entry DPCM_DELAY + 3 cycles
  // after, so a shorter offset would read a part-written entry.
  if (DPCM_DELAY < 17) begin : g_offset_check
    $error("vdec_coef_pool: DPCM_DELAY %0d is under 17", DPCM_DELAY);
  end

  // Count the DPCM blocks that can wait for or be in their residual reads:
  // one is accepted at most every 16 cycles, and each is held DPCM_WAIT + 16.
  localparam int JOB_W = $clog2((DPCM_WAIT + 16) / 16 + 1);
  localparam int JOBS = 1 << JOB_W;

  // count bank phases, ticks 0-7 read buffer 0 and ticks 8-15 buffer 1
  logic [3:0] tick;
  logic copy_decide;
  logic read_decide;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick <= 4'd0;
    end else begin
      tick <= tick + 4'd1;
    end
  end

  assign copy_decide = tick == 4'd4;
  assign read_decide = tick == 4'd14;

  // pack lane head tags
  logic [N_LANES-1:0][TAG_W-1:0] head_tag;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_head_tag
    assign head_tag[lane] = {blk_last_mb[lane], blk_msel[lane], blk_qscale[lane],
                             blk_frame[lane], blk_mb_y[lane], blk_mb_x[lane]};
  end

  // register lane state before any decision uses it
  logic [N_LANES-1:0] active_q;
  logic [N_LANES-1:0] valid_q;
  logic [N_LANES-1:0] dpcm_q;
  logic [N_LANES-1:0][3:0] index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= '0;
      valid_q <= '0;
    end else begin
      active_q <= lane_active;
      valid_q <= blk_valid;
    end
  end

  always_ff @(posedge clk) begin
    dpcm_q <= blk_dpcm;
    index_q <= blk_index;
  end

  // Lane heads not yet taken by a copy or a read. Hide a head for two cycles
  // after its release, so a lane that shows its next block late is not read
  // as the old one.
  logic [N_LANES-1:0] claim;
  logic [N_LANES-1:0] done_mask;
  logic [N_LANES-1:0] done_mask_late;
  logic [N_LANES-1:0] head_ready;
  logic [N_LANES-1:0] copy_want;

  assign head_ready = valid_q & ~claim & ~done_mask & ~done_mask_late;
  assign copy_want = head_ready;

  // age waiting heads, the oldest is copied first
  logic [N_LANES-1:0][5:0] wait_age;
  logic [N_LANES-1:0][N_LANES-1:0] older;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (rst || !copy_want[lane]) begin
        wait_age[lane] <= 6'd0;
      end else if (wait_age[lane] != 6'h3F) begin
        wait_age[lane] <= wait_age[lane] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      for (int other = 0; other < N_LANES; other++) begin
        if (rst) begin
          older[lane][other] <= lane <= other;
        end else begin
          older[lane][other] <= wait_age[lane] > wait_age[other]
                                || (wait_age[lane] == wait_age[other] && lane <= other);
        end
      end
    end
  end

  // track free slots, lane lists and macroblock tags
  logic [SLOTS-1:0] slot_free;
  logic [5:0] free_count;
  logic [SLOT_W-1:0] free_slot;
  logic [SLOTS-1:0][SLOT_W-1:0] slot_next;
  logic [N_LANES-1:0][SLOT_W-1:0] list_first;
  logic [N_LANES-1:0][SLOT_W-1:0] list_last;
  logic [N_LANES-1:0][5:0] pool_count;
  logic [N_LANES-1:0][QUEUE_DEPTH-1:0][TAG_W-1:0] queue_tag;
  logic [N_LANES-1:0][1:0] queue_count;
  logic [N_LANES-1:0][TAG_W-1:0] queue_front;

  always_comb begin
    free_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        free_slot = SLOT_W'(slot);
      end
    end
  end

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_queue_front
    assign queue_front[lane] = queue_tag[lane][0];
  end

  // track free store entries and the store entry of each marker slot
  logic [STORE_ENTRIES-1:0] entry_free;
  logic [5:0] entry_free_count;
  logic [ENTRY_W-1:0] free_entry;
  logic [SLOTS-1:0] slot_dpcm;
  logic [SLOTS-1:0][ENTRY_W-1:0] slot_entry;
  logic [N_LANES-1:0] front_dpcm;

  always_comb begin
    free_entry = '0;
    for (int entry = STORE_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_free[entry]) begin
        free_entry = ENTRY_W'(entry);
      end
    end
  end

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_front_dpcm
    assign front_dpcm[lane] = slot_dpcm[list_first[lane]];
  end
  // pick the next block of the served macroblock
  logic issue;
  logic issue_from_pool;
  logic issue_dpcm;
  logic [LANE_W-1:0] issue_lane;
  logic [3:0] issue_index;
  logic [TAG_W-1:0] issue_tag;
  logic commit;
  logic cancel;
  logic [N_LANES-1:0] served;
  logic [5:0] reserve;
  logic turn_closing;
  logic [TAG_W-1:0] out_tag;

  vdec_mb_sched #(
    .N_LANES(N_LANES),
    .LANE_W(LANE_W),
    .TAG_W(TAG_W)
  ) u_sched (
    .clk(clk),
    .rst(rst),
    .lane_active(active_q),
    .head_valid(valid_q),
    .head_ready(head_ready),
    .head_dpcm(dpcm_q),
    .front_dpcm(front_dpcm),
    .head_index(index_q),
    .head_tag(head_tag),
    .pool_count(pool_count),
    .queue_tag(queue_front),
    .decide(read_decide),
    .issue(issue),
    .issue_from_pool(issue_from_pool),
    .issue_dpcm(issue_dpcm),
    .issue_lane(issue_lane),
    .issue_index(issue_index),
    .issue_tag(issue_tag),
    .commit(commit),
    .commit_tag(out_tag),
    .served(served),
    .reserve(reserve),
    .turn_closing(turn_closing)
  );

  // Register the slot limits a cycle ahead of the copy decision. They miss a
  // slot freed in that cycle, which only delays a copy. In the cycle after a
  // turn ends the reserve of the next turn is not yet known, so the other lanes
  // copy then only while more are free than a whole macroblock needs.
  logic room_served;
  logic room_other;
  logic store_room_served;
  logic store_room_other;

  always_ff @(posedge clk) begin
    if (rst) begin
      room_served <= 1'b0;
      room_other <= 1'b0;
      store_room_served <= 1'b0;
      store_room_other <= 1'b0;
    end else begin
      room_served <= free_count != 6'd0;
      room_other <= free_count > (turn_closing ? 6'(BLOCKS_PER_MB) : reserve);
      store_room_served <= entry_free_count != 6'd0;
      store_room_other <= entry_free_count > (turn_closing ? 6'(BLOCKS_PER_MB) : reserve);
    end
  end

  // pick a head to copy
  logic [N_LANES-1:0] copy_candidate;
  logic [N_LANES-1:0] copy_pick;
  logic copy_go;
  logic [LANE_W-1:0] copy_lane_pick;

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      copy_candidate[lane] = copy_want[lane]
                             && (served[lane] ? room_served : room_other)
                             && (!dpcm_q[lane] || (served[lane] ? store_room_served : store_room_other))
                             && !(index_q[lane] == 4'd0 && queue_count[lane] == 2'(QUEUE_DEPTH));
    end
    for (int lane = 0; lane < N_LANES; lane++) begin
      copy_pick[lane] = copy_candidate[lane] && ((~copy_candidate | older[lane]) == '1);
    end
    copy_lane_pick = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (copy_pick[lane]) begin
        copy_lane_pick = LANE_W'(lane);
      end
    end
  end

  assign copy_go = copy_decide && copy_candidate != '0;

  // describe the block at the output
  logic out_valid;
  logic out_first;
  logic out_live;
  logic [3:0] out_word;
  logic [63:0] out_data;
  logic out_from_pool;
  logic out_through;
  logic out_dpcm;
  logic [LANE_W-1:0] out_lane;
  logic [SLOT_W-1:0] out_slot;
  logic [ENTRY_W-1:0] out_entry;
  logic [3:0] out_index;

  assign commit = out_valid && out_first && be_ready;
  assign cancel = out_valid && out_first && !be_ready;

  // read lane words two cycles ahead of the buffer write
  logic copy_run;
  logic copy_start;
  logic [3:0] copy_word;
  logic [LANE_W-1:0] copy_lane;
  logic [SLOT_W-1:0] copy_slot;
  logic copy_dpcm;
  logic [ENTRY_W-1:0] copy_entry;
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_run <= 1'b0;
      copy_word <= 4'd0;
    end else if (copy_go) begin
      copy_run <= 1'b1;
      copy_word <= 4'd0;
    end else begin
      if (copy_word == 4'd15) begin
        copy_run <= 1'b0;
      end
      copy_word <= copy_word + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_go) begin
      copy_lane <= copy_lane_pick;
      copy_slot <= free_slot;
      copy_dpcm <= dpcm_q[copy_lane_pick];
      copy_entry <= free_entry;
    end
  end

  // Book a copy in the cycle after its decision, to keep the wide slot and
  // queue updates off the decision path. Nothing reads them in between.
  assign copy_start = copy_run && copy_word == 4'd0;

  // update slots and lists on a copy or an accepted pool block
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= '1;
      free_count <= 6'(SLOTS);
      pool_count <= '0;
      queue_count <= '0;
    end else if (copy_start) begin
      slot_free[copy_slot] <= 1'b0;
      free_count <= free_count - 6'd1;
      pool_count[copy_lane] <= pool_count[copy_lane] + 6'd1;
      if (index_q[copy_lane] == 4'd0) begin
        queue_count[copy_lane] <= queue_count[copy_lane] + 2'd1;
      end
    end else if (commit && out_from_pool) begin
      slot_free[out_slot] <= 1'b1;
      free_count <= free_count + 6'd1;
      pool_count[out_lane] <= pool_count[out_lane] - 6'd1;
      if (out_index == 4'd0) begin
        queue_count[out_lane] <= queue_count[out_lane] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_first <= '0;
      list_last <= '0;
    end else if (copy_start) begin
      if (pool_count[copy_lane] == 6'd0) begin
        list_first[copy_lane] <= copy_slot;
      end
      list_last[copy_lane] <= copy_slot;
    end else if (commit && out_from_pool) begin
      list_first[out_lane] <= slot_next[out_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      slot_dpcm[copy_slot] <= copy_dpcm;
      slot_entry[copy_slot] <= copy_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      if (pool_count[copy_lane] != 6'd0) begin
        slot_next[list_last[copy_lane]] <= copy_slot;
      end
      if (index_q[copy_lane] == 4'd0) begin
        queue_tag[copy_lane][queue_count[copy_lane]] <= head_tag[copy_lane];
      end
    end else if (commit && out_from_pool && out_index == 4'd0) begin
      for (int entry = 0; entry < QUEUE_DEPTH - 1; entry++) begin
        queue_tag[out_lane][entry] <= queue_tag[out_lane][entry+1];
      end
    end
  end

  // Pass a DPCM head issued from staging through a free store entry, so that
  // it leaves staging after its 16 reads as a transform head does. With the
  // store full its residuals are read from staging at the DPCM offset.
  logic issue_through;

  assign issue_through = !issue_from_pool && issue_dpcm && store_room_served;

  // sequence reads for the main bus
  logic read_run;
  logic [3:0] read_word;
  logic read_from_pool;
  logic read_dpcm;
  logic read_through;
  logic [LANE_W-1:0] read_lane;
  logic [SLOT_W-1:0] read_slot;
  logic [ENTRY_W-1:0] read_entry;
  logic [3:0] read_index;
  logic [TAG_W-1:0] read_tag;
  logic read_staging;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_run <= 1'b0;
      read_word <= 4'd0;
    end else if (read_decide) begin
      read_run <= issue;
      read_word <= 4'd0;
    end else begin
      if (cancel || read_word == 4'd15) begin
        read_run <= 1'b0;
      end
      read_word <= read_word + 4'd1;
    end
  end

  // A staging read of the served lane ends at the next decision, before the
  // lane can show its next block. With no block of that lane in the pool the
  // slot is then given to the next block anyway: the head is released a cycle
  // early, the lane is checked two cycles later, when it shows that block, and
  // the block is read from staging one cycle behind the usual schedule. The
  // capture stage takes its words straight from the lane, which makes up that
  // cycle. The check also needs the release of the block before, so a late
  // release never reads that block twice. A follow-on read cannot itself be
  // followed, because its own last read comes a cycle late.
  logic follow_start;
  logic follow_wait;
  logic follow_check;
  logic follow_go;
  logic [LANE_W-1:0] follow_lane;
  logic follow_run;
  logic [3:0] follow_word;
  logic follow_now;
  logic [3:0] follow_word_now;
  logic follow_dpcm;
  logic follow_through;
  logic follow_dpcm_now;
  logic follow_through_now;
  logic follow_staging;
  logic [ENTRY_W-1:0] follow_entry;

  assign follow_start = read_decide && !issue && read_staging && read_word == 4'd15 && served[read_lane];
  assign follow_go = follow_check && done_mask[follow_lane] && blk_valid[follow_lane] && served[follow_lane];
  assign follow_now = follow_go || follow_run;
  assign follow_word_now = follow_go ? 4'd0 : follow_word;
  assign follow_dpcm_now = follow_go ? blk_dpcm[follow_lane] : follow_dpcm;
  assign follow_through_now = follow_go ? blk_dpcm[follow_lane] && store_room_served : follow_through;
  assign follow_staging = follow_now && (!follow_dpcm_now || follow_through_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      follow_wait <= 1'b0;
      follow_check <= 1'b0;
      follow_run <= 1'b0;
      follow_word <= 4'd0;
    end else begin
      follow_wait <= follow_start;
      follow_check <= follow_wait;
      if (follow_go) begin
        follow_run <= 1'b1;
        follow_word <= 4'd1;
      end else begin
        if (cancel || follow_word == 4'd15) begin
          follow_run <= 1'b0;
        end
        follow_word <= follow_word + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (follow_start) begin
      follow_lane <= read_lane;
    end
    if (follow_go) begin
      follow_dpcm <= follow_dpcm_now;
      follow_through <= follow_through_now;
      follow_entry <= free_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (read_decide && issue) begin
      read_from_pool <= issue_from_pool;
      read_dpcm <= issue_dpcm;
      read_through <= issue_through;
      read_lane <= issue_lane;
      read_slot <= list_first[issue_lane];
      read_entry <= issue_from_pool ? slot_entry[list_first[issue_lane]] : free_entry;
      read_index <= issue_index;
      read_tag <= issue_tag;
    end else if (follow_go) begin
      read_from_pool <= 1'b0;
      read_dpcm <= follow_dpcm_now;
      read_through <= follow_through_now;
      read_lane <= follow_lane;
      read_slot <= list_first[follow_lane];
      read_entry <= free_entry;
      read_index <= issue_index;
      read_tag <= issue_tag;
    end
  end

  assign read_staging = read_run && !read_from_pool && (!read_dpcm || read_through);

  // Queue residual reads in acceptance order. A job starts DPCM_WAIT + 1
  // cycles after its block is accepted, and blocks are accepted at least 16
  // cycles apart, so the 16 reads of one job end before the next one starts.
  logic job_push;
  logic [DPCM_WAIT:0] job_line;
  logic [JOBS-1:0] job_from_store;
  logic [JOBS-1:0][ENTRY_W-1:0] job_entry;
  logic [JOBS-1:0][LANE_W-1:0] job_lane;
  logic [JOB_W-1:0] job_head;
  logic [JOB_W-1:0] job_tail;
  logic [JOB_W:0] job_count;
  logic seq_active;
  logic [3:0] seq_word;
  logic dpcm_go;
  logic [3:0] dpcm_word_now;
  logic dpcm_last;
  logic dpcm_store_read;
  logic [N_LANES-1:0] dpcm_read;

  assign job_push = commit && out_dpcm;
  assign dpcm_go = job_line[DPCM_WAIT] || seq_active;
  assign dpcm_word_now = seq_active ? seq_word : 4'd0;
  assign dpcm_last = dpcm_go && dpcm_word_now == 4'd15;
  assign dpcm_store_read = dpcm_go && job_from_store[job_head];

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      dpcm_read[lane] = dpcm_go && !job_from_store[job_head] && job_lane[job_head] == LANE_W'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_line <= '0;
      job_head <= '0;
      job_tail <= '0;
      job_count <= '0;
      seq_active <= 1'b0;
      seq_word <= 4'd0;
    end else begin
      job_line <= {job_line[DPCM_WAIT-1:0], job_push};
      if (job_push) begin
        job_tail <= job_tail + 1'b1;
      end
      if (dpcm_last) begin
        job_head <= job_head + 1'b1;
      end
      job_count <= job_count + (JOB_W + 1)'(job_push) - (JOB_W + 1)'(dpcm_last);
      if (dpcm_last) begin
        seq_active <= 1'b0;
      end else if (dpcm_go) begin
        seq_active <= 1'b1;
        seq_word <= dpcm_word_now + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_from_store[job_tail] <= out_from_pool || out_through;
      job_entry[job_tail] <= out_entry;
      job_lane[job_tail] <= out_lane;
    end
  end

  // take a store entry on a DPCM copy, free it on its last residual read
  logic entry_take;
  logic entry_take_through;
  logic entry_give;
  logic entry_give_cancel;

  assign entry_take = copy_start && copy_dpcm;
  assign entry_take_through = (read_decide && issue && issue_through) || (follow_go && follow_through_now);
  assign entry_give = dpcm_last && job_from_store[job_head];
  assign entry_give_cancel = cancel && out_through;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_free <= '1;
      entry_free_count <= 6'(STORE_ENTRIES);
    end else begin
      if (entry_take) begin
        entry_free[copy_entry] <= 1'b0;
      end
      if (entry_take_through) begin
        entry_free[free_entry] <= 1'b0;
      end
      if (entry_give) begin
        entry_free[job_entry[job_head]] <= 1'b1;
      end
      if (entry_give_cancel) begin
        entry_free[out_entry] <= 1'b1;
      end
      entry_free_count <= entry_free_count - 6'(entry_take) - 6'(entry_take_through)
                          + 6'(entry_give) + 6'(entry_give_cancel);
    end
  end

  // drive the lane read ports
  logic [N_LANES-1:0] port_copy;
  logic [N_LANES-1:0] port_main;
  logic [N_LANES-1:0] port_follow;
  logic [N_LANES-1:0] port_read;
  logic [N_LANES-1:0] port_enable;
  logic [N_LANES-1:0][3:0] port_address;
  logic [N_LANES-1:0] port_last;
  logic [N_LANES-1:0] done_delay;
  logic [N_LANES-1:0] done_early;
  logic [N_LANES-1:0] done_late;

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      port_copy[lane] = copy_run && copy_lane == LANE_W'(lane);
      port_main[lane] = read_staging && read_lane == LANE_W'(lane);
      port_follow[lane] = follow_staging && follow_lane == LANE_W'(lane);
      port_read[lane] = port_main[lane] || port_follow[lane];
      port_enable[lane] = port_copy[lane] || port_read[lane] || dpcm_read[lane];
      if (port_copy[lane]) begin
        port_address[lane] = copy_word;
      end else if (port_main[lane]) begin
        port_address[lane] = read_word;
      end else if (port_follow[lane]) begin
        port_address[lane] = follow_word_now;
      end else begin
        port_address[lane] = dpcm_word_now;
      end
      port_last[lane] = port_enable[lane] && port_address[lane] == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_rd_en <= '0;
      blk_rd_addr <= '0;
      done_delay <= '0;
      done_late <= '0;
      done_mask <= '0;
      done_mask_late <= '0;
    end else begin
      blk_rd_en <= port_enable;
      blk_rd_addr <= port_address;
      done_delay <= port_last;
      done_late <= done_delay & ~done_early;
      done_mask <= blk_done;
      done_mask_late <= done_mask;
    end
  end

  // Release a head awaiting a follow-on read with its last read, a cycle
  // early, so the lane shows its next block at the follow-on check. The lane
  // answers that read from the released buffer. Every other head is released
  // a cycle later.
  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      done_early[lane] = done_delay[lane] && follow_wait && follow_lane == LANE_W'(lane);
    end
  end

  assign blk_done = done_early | done_late;

  // claim a head from its copy or read decision until its release
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (rst || blk_done[lane]) begin
        claim[lane] <= 1'b0;
      end else if (copy_go && copy_lane_pick == LANE_W'(lane)) begin
        claim[lane] <= 1'b1;
      end else if (read_decide && issue && !issue_from_pool && issue_lane == LANE_W'(lane)) begin
        claim[lane] <= 1'b1;
      end else if (follow_go && follow_lane == LANE_W'(lane)) begin
        claim[lane] <= 1'b1;
      end else if (cancel && !out_from_pool && out_lane == LANE_W'(lane)) begin
        claim[lane] <= 1'b0;
      end
    end
  end

  // carry copied words to the buffers
  logic copy_port_valid;
  logic [3:0] copy_port_word;
  logic [LANE_W-1:0] copy_port_lane;
  logic [SLOT_W-1:0] copy_port_slot;
  logic copy_port_dpcm;
  logic [ENTRY_W-1:0] copy_port_entry;
  logic copy_data_valid;
  logic [3:0] copy_data_word;
  logic [LANE_W-1:0] copy_data_lane;
  logic [SLOT_W-1:0] copy_data_slot;
  logic copy_data_dpcm;
  logic [ENTRY_W-1:0] copy_data_entry;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_port_valid <= 1'b0;
      copy_data_valid <= 1'b0;
    end else begin
      copy_port_valid <= copy_run;
      copy_data_valid <= copy_port_valid;
    end
  end

  always_ff @(posedge clk) begin
    copy_port_word <= copy_word;
    copy_port_lane <= copy_lane;
    copy_port_slot <= copy_slot;
    copy_port_dpcm <= copy_dpcm;
    copy_port_entry <= copy_entry;
    copy_data_word <= copy_port_word;
    copy_data_lane <= copy_port_lane;
    copy_data_slot <= copy_port_slot;
    copy_data_dpcm <= copy_port_dpcm;
    copy_data_entry <= copy_port_entry;
    if (copy_data_valid) begin
      write_data <= blk_rd_data[copy_data_lane];
    end
  end

  // drive the buffer ports
  logic read_request;
  logic write_request;
  logic read_buffer;
  logic write_buffer;
  logic [7:0] read_address;
  logic [7:0] write_address;
  logic [1:0] mem_enable_next;
  logic [1:0] mem_write_next;
  logic [1:0][7:0] mem_address_next;
  logic [1:0] mem_enable;
  logic [1:0] mem_write;
  logic [1:0][7:0] mem_address;
  logic [1:0][63:0] mem_rdata;
  logic [1:0][63:0] mem_rdata_q;

  assign read_request = read_run && read_from_pool && !read_dpcm;
  assign read_buffer = read_word[3];
  assign read_address = {read_slot, read_word[2:0]};
  assign write_request = copy_data_valid && !copy_data_dpcm;
  assign write_buffer = copy_data_word[3];
  assign write_address = {copy_data_slot, copy_data_word[2:0]};

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      mem_write_next[buffer] = write_request && write_buffer == 1'(buffer);
      mem_enable_next[buffer] = mem_write_next[buffer]
                                || (read_request && read_buffer == 1'(buffer));
      mem_address_next[buffer] = mem_write_next[buffer] ? write_address : read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_enable <= '0;
      mem_write <= '0;
      mem_address <= '0;
    end else begin
      mem_enable <= mem_enable_next;
      mem_write <= mem_write_next;
      mem_address <= mem_address_next;
    end
  end

  vdec_sram_256x64 u_buffer0 (
    .clk(clk),
    .ce(mem_enable[0]),
    .we(mem_write[0]),
    .addr(mem_address[0]),
    .wdata(write_data),
    .rdata(mem_rdata[0])
  );

  vdec_sram_256x64 u_buffer1 (
    .clk(clk),
    .ce(mem_enable[1]),
    .we(mem_write[1]),
    .addr(mem_address[1]),
    .wdata(write_data),
    .rdata(mem_rdata[1])
  );

  // register buffer read data with no logic in front
  always_ff @(posedge clk) begin
    mem_rdata_q <= mem_rdata;
  end

  // carry the main bus through port, data, capture and output
  logic main_port_valid;
  logic [3:0] main_port_word;
  logic main_port_from_pool;
  logic main_port_through;
  logic [ENTRY_W-1:0] main_port_entry;
  logic [LANE_W-1:0] main_port_lane;
  logic main_data_valid;
  logic [3:0] main_data_word;
  logic main_data_from_pool;
  logic main_data_through;
  logic [ENTRY_W-1:0] main_data_entry;
  logic [LANE_W-1:0] main_data_lane;
  logic main_capture_valid;
  logic [3:0] main_capture_word;
  logic main_capture_from_pool;
  logic main_capture_follow;
  logic [63:0] staging_data;
  logic [63:0] staging_word;
  logic follow_port_valid;
  logic [3:0] follow_port_word;
  logic follow_port_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_port_valid <= 1'b0;
      main_data_valid <= 1'b0;
      main_capture_valid <= 1'b0;
      main_capture_follow <= 1'b0;
      follow_port_valid <= 1'b0;
      follow_port_pass <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      main_port_valid <= read_run;
      main_data_valid <= main_port_valid;
      main_capture_valid <= main_data_valid || follow_port_valid;
      main_capture_follow <= follow_port_valid;
      follow_port_valid <= follow_now;
      follow_port_pass <= follow_now && follow_through_now;
      out_valid <= main_capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    main_port_word <= read_word;
    main_port_from_pool <= read_from_pool;
    main_port_through <= read_through && !read_from_pool;
    main_port_entry <= read_entry;
    main_port_lane <= read_lane;
    main_data_word <= main_port_word;
    main_data_from_pool <= main_port_from_pool;
    main_data_through <= main_port_through;
    main_data_entry <= main_port_entry;
    main_data_lane <= main_port_lane;
    follow_port_word <= follow_word_now;
    main_capture_word <= follow_port_valid ? follow_port_word : main_data_word;
    main_capture_from_pool <= main_data_from_pool && !follow_port_valid;
    if (main_data_valid && !main_data_from_pool) begin
      staging_data <= blk_rd_data[main_data_lane];
    end
  end

  // take a follow-on word from the lane, a cycle after the usual capture
  assign staging_word = main_capture_follow ? blk_rd_data[follow_lane] : staging_data;

  always_ff @(posedge clk) begin
    out_word <= main_capture_word;
    if (main_capture_from_pool) begin
      out_data <= mem_rdata_q[main_capture_word[3]];
    end else begin
      out_data <= staging_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_first <= 1'b0;
    end else begin
      out_first <= main_capture_valid && main_capture_word == 4'd0;
    end
  end

  // move the descriptor to the output with word 0
  always_ff @(posedge clk) begin
    if (main_capture_valid && main_capture_word == 4'd0) begin
      out_from_pool <= read_from_pool;
      out_dpcm <= read_dpcm;
      out_through <= read_through && !read_from_pool;
      out_lane <= read_lane;
      out_slot <= read_slot;
      out_entry <= read_entry;
      out_index <= read_index;
      out_tag <= read_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_live <= 1'b0;
    end else if (commit) begin
      out_live <= 1'b1;
    end else if (out_valid && out_word == 4'd15) begin
      out_live <= 1'b0;
    end
  end

  // start a block only with be_ready, its other words follow regardless
  assign be_valid = out_valid && (out_first ? be_ready : out_live);
  assign be_first = out_valid && out_first && be_ready;
  assign be_word = out_word;
  assign be_data = out_data;
  assign be_dpcm = out_dpcm;
  assign be_index = out_index;
  assign be_mb_x = out_tag[7:0];
  assign be_mb_y = out_tag[15:8];
  assign be_frame = out_tag[19:16];
  assign be_qscale = out_tag[25:20];
  assign be_msel = out_tag[26];
  assign be_last_mb = out_tag[27];

  // shift DPCM copies into the store and residual reads out of it
  logic store_wr_en;
  logic [ENTRY_W-1:0] store_wr_entry;
  logic store_pass_en;
  logic [ENTRY_W-1:0] store_pass_entry;
  logic store_rd_en;
  logic [ENTRY_W-1:0] store_rd_entry;
  logic [63:0] store_rd_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_wr_en <= 1'b0;
      store_pass_en <= 1'b0;
      store_rd_en <= 1'b0;
    end else begin
      store_wr_en <= copy_data_valid && copy_data_dpcm;
      store_pass_en <= (main_data_valid && main_data_through) || follow_port_pass;
      store_rd_en <= dpcm_store_read;
    end
  end

  always_ff @(posedge clk) begin
    store_wr_entry <= copy_data_entry;
    store_pass_entry <= follow_port_pass ? follow_entry : main_data_entry;
    store_rd_entry <= job_entry[job_head];
  end

  vdec_dpcm_store #(
    .ENTRIES(STORE_ENTRIES),
    .ENTRY_W(ENTRY_W)
  ) u_dpcm_store (
    .clk(clk),
    .scan_en(scan_en),
    .wr_en(store_wr_en),
    .wr_entry(store_wr_entry),
    .wr_data(write_data),
    .pass_en(store_pass_en),
    .pass_entry(store_pass_entry),
    .pass_data(staging_word),
    .rd_en(store_rd_en),
    .rd_entry(store_rd_entry),
    .rd_data(store_rd_data)
  );

  // carry residual words
  logic dpcm_port_valid;
  logic [3:0] dpcm_port_word;
  logic dpcm_port_store;
  logic [LANE_W-1:0] dpcm_port_lane;
  logic dpcm_data_valid;
  logic [3:0] dpcm_data_word;
  logic dpcm_data_store;
  logic [LANE_W-1:0] dpcm_data_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      dpcm_port_valid <= 1'b0;
      dpcm_data_valid <= 1'b0;
      dp_valid <= 1'b0;
    end else begin
      dpcm_port_valid <= dpcm_go;
      dpcm_data_valid <= dpcm_port_valid;
      dp_valid <= dpcm_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    dpcm_port_word <= dpcm_word_now;
    dpcm_port_store <= job_from_store[job_head];
    dpcm_port_lane <= job_lane[job_head];
    dpcm_data_word <= dpcm_port_word;
    dpcm_data_store <= dpcm_port_store;
    dpcm_data_lane <= dpcm_port_lane;
    dp_word <= dpcm_data_word;
    if (dpcm_data_valid) begin
      dp_data <= dpcm_data_store ? store_rd_data : blk_rd_data[dpcm_data_lane];
    end
  end

  // check bank phases and port sharing
  assert property (@(posedge clk) disable iff (rst)
    !(read_request && write_request && read_buffer == write_buffer));
  assert property (@(posedge clk) disable iff (rst)
    mem_enable[0] |-> mem_write[0] == tick[3]);
  assert property (@(posedge clk) disable iff (rst)
    mem_enable[1] |-> mem_write[1] == !tick[3]);
  assert property (@(posedge clk) disable iff (rst)
    $onehot0(dpcm_read));
  assert property (@(posedge clk) disable iff (rst)
    job_line[DPCM_WAIT] |-> !seq_active && job_count != '0);
  assert property (@(posedge clk) disable iff (rst)
    job_push |-> job_count != (JOB_W + 1)'(JOBS) || dpcm_last);
  assert property (@(posedge clk) disable iff (rst)
    entry_take |-> entry_free[copy_entry]);
  assert property (@(posedge clk) disable iff (rst)
    !(store_wr_en && store_rd_en && store_wr_entry == store_rd_entry));
  assert property (@(posedge clk) disable iff (rst)
    !(store_pass_en && store_rd_en && store_pass_entry == store_rd_entry));
  assert property (@(posedge clk) disable iff (rst)
    !(store_pass_en && store_wr_en && store_pass_entry == store_wr_entry));
  assert property (@(posedge clk) disable iff (rst)
    entry_take_through |-> entry_free[free_entry]);
  assert property (@(posedge clk) disable iff (rst)
    !(copy_start && commit && out_from_pool));
  assert property (@(posedge clk) disable iff (rst)
    follow_go |-> blk_index[follow_lane] == issue_index);
  assert property (@(posedge clk) disable iff (rst)
    !(follow_port_valid && main_data_valid));

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_port_check
    assert property (@(posedge clk) disable iff (rst)
      $onehot0({port_copy[lane], port_read[lane], dpcm_read[lane]}));
    assert property (@(posedge clk) disable iff (rst)
      !(port_main[lane] && port_follow[lane]));
    assert property (@(posedge clk) disable iff (rst)
      port_enable[lane] |-> blk_valid[lane]);
  end

endmodule
