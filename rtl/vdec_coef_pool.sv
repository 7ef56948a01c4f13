// Coefficient pool

module vdec_coef_pool
  import vdec_pkg::*;
#(
  parameter int N_LANES = 4,
  parameter int DPCM_DELAY = DPCM_OFFSET
) (
  input  logic clk,
  input  logic rst,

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

  input  logic [N_LANES-1:0] dh_valid,
  input  logic [N_LANES-1:0][27:0] dh_tag,
  output logic [N_LANES-1:0] dh_take,

  output logic [N_LANES-1:0] res_rd_en,
  output logic [3:0] res_rd_addr,
  input  logic [N_LANES-1:0][63:0] res_rd_data,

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
  localparam int ORDER_DEPTH = 64;

  // Start the residual reads of an accepted DPCM block this many cycles after
  // its acceptance. The lane returns a residual word four cycles after the
  // read starts, and the word leaves the pool one cycle later.
  localparam int RESIDUAL_LEAD = DPCM_DELAY - 5;
  localparam int COMMIT_TICK = 3;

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

  logic [N_LANES-1:0] mark_ready;

  always_ff @(posedge clk) begin
    dpcm_q <= blk_dpcm;
    index_q <= blk_index;
  end

  // register which lanes show a marked DPCM block
  always_ff @(posedge clk) begin
    if (rst)
      mark_ready <= '0;
    else
      mark_ready <= dh_valid;
  end

  // Lane heads not yet taken by a copy or a read. Hide a head for two cycles
  // after its release, so a lane that shows its next block late is not read
  // as the old one.
  logic [N_LANES-1:0] claim;
  logic [N_LANES-1:0] done_mask;
  logic [N_LANES-1:0] done_mask_late;
  logic [N_LANES-1:0] head_ready;
  logic [N_LANES-1:0] copy_want;

  logic [N_LANES-1:0] mark;

  assign head_ready = valid_q & ~claim & ~done_mask & ~done_mask_late;
  assign copy_want = head_ready & ~dpcm_q;
  assign mark = head_ready & dpcm_q;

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

  // each lane's order of copied and marked blocks, and its marked block
  logic [N_LANES-1:0] order_any;
  logic [N_LANES-1:0] order_front;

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
    .head_index(index_q),
    .head_tag(head_tag),
    .pool_count(pool_count),
    .queue_tag(queue_front),
    .order_any(order_any),
    .order_front(order_front),
    .mark_ready(mark_ready),
    .mark_tag(dh_tag),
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
  // slot freed in that cycle, which only delays a copy. No lane other than the
  // served one copies in the cycle after a turn ends, because the reserve of
  // the next turn is not yet known.
  logic room_served;
  logic room_other;

  always_ff @(posedge clk) begin
    if (rst) begin
      room_served <= 1'b0;
      room_other <= 1'b0;
    end else begin
      room_served <= free_count != 6'd0;
      room_other <= !turn_closing && free_count > reserve;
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
  logic out_dpcm;
  logic [LANE_W-1:0] out_lane;
  logic [SLOT_W-1:0] out_slot;
  logic [3:0] out_index;

  assign commit = out_valid && out_first && be_ready;
  assign cancel = out_valid && out_first && !be_ready;

  // read lane words two cycles ahead of the buffer write
  logic copy_run;
  logic copy_start;
  logic [3:0] copy_word;
  logic [LANE_W-1:0] copy_lane;
  logic [SLOT_W-1:0] copy_slot;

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

  // record each lane's order of copied and marked blocks, 1 for a mark
  logic [N_LANES-1:0][ORDER_DEPTH-1:0] order_bits;
  logic [N_LANES-1:0][5:0] order_head;
  logic [N_LANES-1:0][6:0] order_count;
  logic order_pop;

  assign order_pop = commit && (out_from_pool || out_dpcm);

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_order
    logic push;
    logic [5:0] tail;

    assign push = mark[lane] || (copy_start && copy_lane == LANE_W'(lane));
    assign tail = order_head[lane] + order_count[lane][5:0];
    assign order_any[lane] = order_count[lane] != 7'd0;
    assign order_front[lane] = order_bits[lane][order_head[lane]];

    always_ff @(posedge clk) begin
      if (push)
        order_bits[lane][tail] <= mark[lane];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        order_head[lane] <= 6'd0;
        order_count[lane] <= 7'd0;
      end else begin
        if (order_pop && out_lane == LANE_W'(lane))
          order_head[lane] <= order_head[lane] + 6'd1;
        order_count[lane] <= order_count[lane] + 7'(push) - 7'(order_pop && out_lane == LANE_W'(lane));
      end
    end
  end

  // sequence reads for the main bus
  logic read_run;
  logic [3:0] read_word;
  logic read_from_pool;
  logic read_dpcm;
  logic [LANE_W-1:0] read_lane;
  logic [SLOT_W-1:0] read_slot;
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

  always_ff @(posedge clk) begin
    if (read_decide && issue) begin
      read_from_pool <= issue_from_pool;
      read_dpcm <= issue_dpcm;
      read_lane <= issue_lane;
      read_slot <= list_first[issue_lane];
      read_index <= issue_index;
      read_tag <= issue_tag;
    end
  end

  assign read_staging = read_run && !read_from_pool && !read_dpcm;

  // Delay each accepted DPCM block to the start of its residual stream.
  // Blocks are accepted only at tick COMMIT_TICK, so one entry a slot records
  // them, and the streams follow one another on one counter for all lanes.
  localparam int LEAD_SLOTS = (RESIDUAL_LEAD - 1) / 16 + 1;
  localparam int START_TICK = (COMMIT_TICK + RESIDUAL_LEAD) % 16;

  logic [LEAD_SLOTS-1:0] lead_valid;
  logic [LEAD_SLOTS-1:0][LANE_W-1:0] lead_source;
  logic stream_start;
  logic stream_busy;
  logic [3:0] stream_count;
  logic [LANE_W-1:0] stream_held_source;
  logic stream_read;
  logic [3:0] stream_word;
  logic [LANE_W-1:0] stream_source;

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_valid <= '0;
    end else if (tick == 4'(COMMIT_TICK)) begin
      lead_valid <= (LEAD_SLOTS)'({lead_valid, commit && out_dpcm});
    end
  end

  always_ff @(posedge clk) begin
    if (tick == 4'(COMMIT_TICK)) begin
      lead_source <= (LEAD_SLOTS * LANE_W)'({lead_source, out_lane});
    end
  end

  assign stream_start = tick == 4'(START_TICK) && lead_valid[LEAD_SLOTS-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_busy <= 1'b0;
      stream_count <= 4'd0;
    end else if (stream_start) begin
      stream_busy <= 1'b1;
      stream_count <= 4'd1;
    end else if (stream_busy) begin
      if (stream_count == 4'd15) begin
        stream_busy <= 1'b0;
      end
      stream_count <= stream_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      stream_held_source <= lead_source[LEAD_SLOTS-1];
    end
  end

  assign stream_read = stream_start || stream_busy;
  assign stream_word = stream_start ? 4'd0 : stream_count;
  assign stream_source = stream_start ? lead_source[LEAD_SLOTS-1] : stream_held_source;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_rd_en <= '0;
    end else begin
      res_rd_en <= '0;
      res_rd_en[stream_source] <= stream_read;
    end
  end

  always_ff @(posedge clk) begin
    res_rd_addr <= stream_word;
  end

  // take the marked block from its lane when the back end accepts it
  always_ff @(posedge clk) begin
    if (rst) begin
      dh_take <= '0;
    end else begin
      dh_take <= '0;
      dh_take[out_lane] <= commit && out_dpcm;
    end
  end

  // drive the lane read ports
  logic [N_LANES-1:0] port_copy;
  logic [N_LANES-1:0] port_read;
  logic [N_LANES-1:0] port_enable;
  logic [N_LANES-1:0][3:0] port_address;
  logic [N_LANES-1:0] port_last;
  logic [N_LANES-1:0] done_delay;

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      port_copy[lane] = copy_run && copy_lane == LANE_W'(lane);
      port_read[lane] = read_staging && read_lane == LANE_W'(lane);
      port_enable[lane] = port_copy[lane] || port_read[lane];
      port_address[lane] = port_copy[lane] ? copy_word : read_word;
      port_last[lane] = port_enable[lane] && port_address[lane] == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_rd_en <= '0;
      blk_rd_addr <= '0;
      done_delay <= '0;
      blk_done <= '0;
      done_mask <= '0;
      done_mask_late <= '0;
    end else begin
      blk_rd_en <= port_enable;
      blk_rd_addr <= port_address;
      done_delay <= port_last | mark;
      blk_done <= done_delay;
      done_mask <= blk_done;
      done_mask_late <= done_mask;
    end
  end

  // claim a head from its copy, mark or read decision until its release
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (rst || blk_done[lane]) begin
        claim[lane] <= 1'b0;
      end else if (copy_go && copy_lane_pick == LANE_W'(lane)) begin
        claim[lane] <= 1'b1;
      end else if (mark[lane]) begin
        claim[lane] <= 1'b1;
      end else if (read_decide && issue && !issue_from_pool && !issue_dpcm && issue_lane == LANE_W'(lane)) begin
        claim[lane] <= 1'b1;
      end else if (cancel && !out_from_pool && !out_dpcm && out_lane == LANE_W'(lane)) begin
        claim[lane] <= 1'b0;
      end
    end
  end

  // carry copied words to the buffers
  logic copy_port_valid;
  logic [3:0] copy_port_word;
  logic [LANE_W-1:0] copy_port_lane;
  logic [SLOT_W-1:0] copy_port_slot;
  logic copy_data_valid;
  logic [3:0] copy_data_word;
  logic [LANE_W-1:0] copy_data_lane;
  logic [SLOT_W-1:0] copy_data_slot;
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
    copy_data_word <= copy_port_word;
    copy_data_lane <= copy_port_lane;
    copy_data_slot <= copy_port_slot;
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

  assign read_request = read_run && read_from_pool;
  assign read_buffer = read_word[3];
  assign read_address = {read_slot, read_word[2:0]};
  assign write_request = copy_data_valid;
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
  logic [LANE_W-1:0] main_port_lane;
  logic main_data_valid;
  logic [3:0] main_data_word;
  logic main_data_from_pool;
  logic [LANE_W-1:0] main_data_lane;
  logic main_capture_valid;
  logic [3:0] main_capture_word;
  logic main_capture_from_pool;
  logic [63:0] staging_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_port_valid <= 1'b0;
      main_data_valid <= 1'b0;
      main_capture_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      main_port_valid <= read_run;
      main_data_valid <= main_port_valid;
      main_capture_valid <= main_data_valid;
      out_valid <= main_capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    main_port_word <= read_word;
    main_port_from_pool <= read_from_pool;
    main_port_lane <= read_lane;
    main_data_word <= main_port_word;
    main_data_from_pool <= main_port_from_pool;
    main_data_lane <= main_port_lane;
    main_capture_word <= main_data_word;
    main_capture_from_pool <= main_data_from_pool;
    if (main_data_valid && !main_data_from_pool) begin
      staging_data <= blk_rd_data[main_data_lane];
    end
  end

  always_ff @(posedge clk) begin
    out_word <= main_capture_word;
    if (main_capture_from_pool) begin
      out_data <= mem_rdata_q[main_capture_word[3]];
    end else begin
      out_data <= staging_data;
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
      out_lane <= read_lane;
      out_slot <= read_slot;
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

  // carry residual words, four cycles from the read to the lane's data
  logic [3:0] residual_valid;
  logic [3:0][3:0] residual_word;
  logic [3:0][LANE_W-1:0] residual_source;

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_valid <= '0;
      dp_valid <= 1'b0;
    end else begin
      residual_valid <= {residual_valid[2:0], stream_read};
      dp_valid <= residual_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    residual_word <= {residual_word[2:0], stream_word};
    residual_source <= {residual_source[2:0], stream_source};
    dp_word <= residual_word[3];
    if (residual_valid[3]) begin
      dp_data <= res_rd_data[residual_source[3]];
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
    !(stream_start && stream_busy));
  assert property (@(posedge clk) disable iff (rst)
    commit |-> tick == 4'(COMMIT_TICK));
  assert property (@(posedge clk) disable iff (rst)
    !(copy_start && commit && out_from_pool));

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_port_check
    assert property (@(posedge clk) disable iff (rst)
      $onehot0({port_copy[lane], port_read[lane]}));
    assert property (@(posedge clk) disable iff (rst)
      port_enable[lane] |-> blk_valid[lane]);
  end

endmodule
