// Entropy decoding lane

module vdec_lane
  import vdec_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              land_valid,
  input  logic [127:0]      land_data,
  input  logic              land_first,
  input  logic              land_last,
  input  logic [DESC_W-1:0] land_desc,
  output logic              land_ready,

  output logic              lane_active,

  output logic              blk_valid,
  output logic              blk_dpcm,
  output logic [3:0]        blk_index,
  output logic [7:0]        blk_mb_x,
  output logic [7:0]        blk_mb_y,
  output logic [3:0]        blk_frame,
  output logic [5:0]        blk_qscale,
  output logic              blk_msel,
  output logic              blk_last_mb,
  input  logic              blk_rd_en,
  input  logic [3:0]        blk_rd_addr,
  output logic [63:0]       blk_rd_data,
  input  logic              blk_done,

  output logic              dh_valid,
  output logic [27:0]       dh_tag,
  input  logic              dh_take,

  input  logic              res_rd_en,
  input  logic [3:0]        res_rd_addr,
  output logic [63:0]       res_rd_data,

  output logic              evt_code_error
);

  localparam int DEPTH = 4;
  localparam int HELD_MAX = 11;
  localparam int LOOK_DEPTH = 16;
  localparam int OPEN_DEPTH = 4;
  localparam int ORDER_DEPTH = 16;
  localparam int READ_DEPTH = 4;
  localparam int SLICE_CHUNKS_DPCM = 18;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_FEED,
    READ_NEXT_HI,
    READ_NEXT_LO
  } read_t;

  // map scan position to raster index, entry 0 last
  localparam logic [63:0][5:0] RASTER = {
    6'd63, 6'd62, 6'd55, 6'd47, 6'd54, 6'd61, 6'd60, 6'd53,
    6'd46, 6'd39, 6'd31, 6'd38, 6'd45, 6'd52, 6'd59, 6'd58,
    6'd51, 6'd44, 6'd37, 6'd30, 6'd23, 6'd15, 6'd22, 6'd29,
    6'd36, 6'd43, 6'd50, 6'd57, 6'd56, 6'd49, 6'd42, 6'd35,
    6'd28, 6'd21, 6'd14, 6'd7,  6'd6,  6'd13, 6'd20, 6'd27,
    6'd34, 6'd41, 6'd48, 6'd40, 6'd33, 6'd26, 6'd19, 6'd12,
    6'd5,  6'd4,  6'd11, 6'd18, 6'd25, 6'd32, 6'd24, 6'd17,
    6'd10, 6'd3,  6'd2,  6'd9,  6'd16, 6'd8,  6'd1,  6'd0
  };

  // hold slices not yet started, oldest first
  logic [8:0]        rec_start [DEPTH];
  logic [8:0]        rec_end [DEPTH];
  logic [DEPTH-1:0]  rec_complete;
  logic [DESC_W-1:0] rec_desc [DEPTH];
  logic [1:0]        rec_head;
  logic [1:0]        rec_tail;
  logic [2:0]        rec_count;

  // track the slice being decoded
  logic       cur_active;
  logic [8:0] cur_rd_pos;
  logic [8:0] cur_end;
  logic       cur_complete;

  // track landing
  logic [8:0] wr_pos;
  logic       landing;
  logic       land_in_cur;

  // hold words for the code loop
  read_t        read_q;
  logic         feed_valid;
  logic         feed_end;
  logic [127:0] feed_data;
  logic         next_hi_valid;
  logic         next_lo_valid;
  logic         next_lo_end;
  logic [127:0] next_hi;
  logic [127:0] next_lo;

  // take code loop events a cycle late
  logic start_q;
  logic done_q;

  // pick the ring read
  logic [8:0] cur_limit;
  logic       cur_past;
  logic       feed_need;
  logic       feed_read;
  logic       feed_push_end;
  logic [8:0] head_start;
  logic [8:0] head_second;
  logic [8:0] head_limit;
  logic       next_ok;
  logic       next_hi_want;
  logic       next_hi_read;
  logic       next_lo_need;
  logic       next_lo_past;
  logic       next_lo_read;
  logic       next_lo_push_end;
  logic       read_now;
  logic [7:0] read_addr;
  read_t      read_kind;

  // residual reads and row writes go ahead of the bit reader's prefetch
  logic       res_port;
  logic       row_port;
  logic       row_pending;

  assign cur_limit = cur_complete ? cur_end : wr_pos;
  assign cur_past = cur_complete & (cur_rd_pos == cur_end);
  assign feed_need = cur_active & ~start_q & ~feed_valid & (read_q != READ_FEED);
  assign feed_read = feed_need & ~cur_past & (cur_rd_pos != cur_limit) & ~res_port;
  assign row_port = row_pending & ~res_port & ~feed_read;
  assign feed_push_end = feed_need & cur_past;

  assign head_start = rec_start[rec_head];
  assign head_second = head_start + 9'd1;
  assign head_limit = rec_complete[rec_head] ? rec_end[rec_head] : wr_pos;
  assign next_ok = (rec_count != 3'd0) & ~start_q;
  assign next_hi_want = ~next_hi_valid & (read_q != READ_NEXT_HI);
  assign next_hi_read = next_ok & next_hi_want & ~feed_read & ~res_port & ~row_port;
  assign next_lo_need = next_ok & ~next_lo_valid & (read_q != READ_NEXT_LO);
  assign next_lo_past = rec_complete[rec_head] & (head_second == rec_end[rec_head]);
  assign next_lo_read = next_lo_need & ~next_lo_past & (head_second != head_limit) & ~feed_read & ~next_hi_want
                        & ~res_port & ~row_port;
  assign next_lo_push_end = next_lo_need & next_lo_past;

  assign read_now = feed_read | next_hi_read | next_lo_read;

  // Map slice positions to chunks. Look up both candidates before the read
  // is chosen, to keep the map off the path from the choice to the macro.
  logic [4:0] chunk_map [32];
  logic [8:0] next_pos;
  logic [7:0] feed_addr;
  logic [7:0] next_addr;

  assign next_pos = next_hi_want ? head_start : head_second;
  assign feed_addr = {chunk_map[cur_rd_pos[7:3]], cur_rd_pos[2:0]};
  assign next_addr = {chunk_map[next_pos[7:3]], next_pos[2:0]};
  assign read_addr = feed_read ? feed_addr : next_addr;

  always_comb begin
    if (feed_read)
      read_kind = READ_FEED;
    else if (next_hi_read)
      read_kind = READ_NEXT_HI;
    else if (next_lo_read)
      read_kind = READ_NEXT_LO;
    else
      read_kind = READ_NONE;
  end

  // land beats in cycles without another access
  logic [8:0] space_pos;
  logic [8:0] used;
  logic [5:0] release_chunk;
  logic [5:0] span;
  logic       new_chunk;
  logic       land_room;
  logic       land_write;
  logic       land_spare_valid;
  logic [4:0] land_spare;
  logic [4:0] land_chunk;
  logic       dpcm_mode;
  logic [7:0] land_addr;

  assign space_pos = cur_active ? cur_rd_pos : ((rec_count != 3'd0) ? head_start : wr_pos);
  assign used = wr_pos - space_pos;
  assign span = wr_pos[8:3] - release_chunk;
  assign new_chunk = wr_pos[2:0] == 3'd0;
  assign land_room = ~new_chunk | (land_spare_valid & ~span[5] & (~dpcm_mode | (span < 6'(SLICE_CHUNKS_DPCM))));
  assign land_ready = ~read_now & ~res_port & ~row_port & ~used[8] & land_room & (rec_count != 3'(DEPTH));
  assign land_write = land_valid & land_ready;
  assign land_addr = {new_chunk ? land_spare : land_chunk, wr_pos[2:0]};

  always_ff @(posedge clk) begin
    if (land_write & new_chunk)
      land_chunk <= land_spare;
  end

  for (genvar c = 0; c < 32; c++) begin : g_map
    logic gclk;

    vdec_clock_gate u_gate (
      .clk(clk),
      .en(land_write & new_chunk & (wr_pos[7:3] == 5'(c))),
      .test_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk)
      chunk_map[c] <= land_spare;
  end

  // store slices and lookahead blocks
  logic [127:0] ring_rdata;
  logic [7:0]   res_addr;
  logic [7:0]   row_addr;
  logic [127:0] row_data;
  logic         ring_ce;
  logic         ring_we;
  logic [7:0]   ring_addr;

  assign ring_ce = res_port | row_port | read_now | land_write;
  assign ring_we = row_port | land_write;

  always_comb begin
    if (res_port)
      ring_addr = res_addr;
    else if (row_port)
      ring_addr = row_addr;
    else if (land_write)
      ring_addr = land_addr;
    else
      ring_addr = read_addr;
  end

  vdec_sram_256x128 u_ring (
    .clk(clk),
    .ce(ring_ce),
    .we(ring_we),
    .addr(ring_addr),
    .wdata(row_port ? row_data : land_data),
    .rdata(ring_rdata)
  );

  // decode one code a cycle
  logic              feed_take;
  logic              next_ready;
  logic              slice_start;
  logic              slice_done;
  logic              loop_busy;
  logic              stage_free;
  logic              claim;
  logic              cmd_valid;
  logic              cmd_zero;
  logic              cmd_first;
  logic              cmd_dpcm;
  logic              cmd_end;
  logic              cmd_error;
  logic              cmd_fresh;
  logic [31:0]       cmd_code;
  logic [3:0]        cmd_q;
  logic [2:0]        cmd_k;
  logic              cmd_run0;
  logic [5:0]        cmd_index;
  logic [3:0]        cmd_block;
  logic [2:0]        cmd_mb;
  logic [DESC_W-1:0] cmd_desc;

  assign next_ready = next_hi_valid & next_lo_valid & next_ok;

  vdec_code_loop u_loop (
    .clk(clk),
    .rst(rst),
    .feed_valid(feed_valid),
    .feed_end(feed_end),
    .feed_data(feed_data),
    .feed_take(feed_take),
    .next_ready(next_ready),
    .next_lo_end(next_lo_end),
    .next_hi(next_hi),
    .next_lo(next_lo),
    .next_desc(rec_desc[rec_head]),
    .slice_start(slice_start),
    .slice_done(slice_done),
    .busy(loop_busy),
    .stage_free(stage_free),
    .claim(claim),
    .cmd_valid(cmd_valid),
    .cmd_zero(cmd_zero),
    .cmd_first(cmd_first),
    .cmd_dpcm(cmd_dpcm),
    .cmd_end(cmd_end),
    .cmd_error(cmd_error),
    .cmd_fresh(cmd_fresh),
    .cmd_code(cmd_code),
    .cmd_q(cmd_q),
    .cmd_k(cmd_k),
    .cmd_run0(cmd_run0),
    .cmd_index(cmd_index),
    .cmd_block(cmd_block),
    .cmd_mb(cmd_mb),
    .cmd_desc(cmd_desc)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      start_q <= slice_start;
      done_q <= slice_done;
    end
  end

  // capture read data
  always_ff @(posedge clk) begin
    if (rst)
      read_q <= READ_NONE;
    else
      read_q <= read_kind;
  end

  always_ff @(posedge clk) begin
    if (read_q == READ_FEED)
      feed_data <= ring_rdata;
    if (read_q == READ_NEXT_HI)
      next_hi <= ring_rdata;
    if (read_q == READ_NEXT_LO)
      next_lo <= ring_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_valid <= 1'b0;
      feed_end <= 1'b0;
    end else if (start_q) begin
      feed_valid <= 1'b0;
    end else if (read_q == READ_FEED) begin
      feed_valid <= 1'b1;
      feed_end <= 1'b0;
    end else if (feed_push_end) begin
      feed_valid <= 1'b1;
      feed_end <= 1'b1;
    end else if (feed_take) begin
      feed_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_q) begin
      next_hi_valid <= 1'b0;
      next_lo_valid <= 1'b0;
      next_lo_end <= 1'b0;
    end else begin
      if (read_q == READ_NEXT_HI)
        next_hi_valid <= 1'b1;
      if (read_q == READ_NEXT_LO) begin
        next_lo_valid <= 1'b1;
        next_lo_end <= 1'b0;
      end else if (next_lo_push_end) begin
        next_lo_valid <= 1'b1;
        next_lo_end <= 1'b1;
      end
    end
  end

  // record slices as they land
  logic       pop;
  logic       push;
  logic       land_end;
  logic       land_to_cur;
  logic [1:0] rec_newest;

  assign pop = start_q;
  assign push = land_write & land_first;
  assign land_end = land_write & land_last & ~land_first;
  assign land_to_cur = land_in_cur | (start_q & landing & (rec_count == 3'd1));
  assign rec_newest = rec_tail - 2'd1;

  always_ff @(posedge clk) begin
    if (push) begin
      rec_start[rec_tail] <= wr_pos;
      rec_end[rec_tail] <= wr_pos + 9'd1;
      rec_desc[rec_tail] <= land_desc;
    end
    if (land_end & ~land_to_cur)
      rec_end[rec_newest] <= wr_pos + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_head <= 2'd0;
      rec_tail <= 2'd0;
      rec_count <= 3'd0;
      rec_complete <= '0;
    end else begin
      if (push) begin
        rec_tail <= rec_tail + 2'd1;
        rec_complete[rec_tail] <= land_last;
      end
      if (land_end & ~land_to_cur)
        rec_complete[rec_newest] <= 1'b1;
      if (pop)
        rec_head <= rec_head + 2'd1;
      rec_count <= rec_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_pos <= 9'd0;
      landing <= 1'b0;
    end else begin
      if (land_write)
        wr_pos <= wr_pos + 9'd1;
      if (land_write & land_last)
        landing <= 1'b0;
      else if (push)
        landing <= 1'b1;
    end
  end

  // advance the reader in the current slice
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_active <= 1'b0;
      land_in_cur <= 1'b0;
    end else if (start_q) begin
      cur_active <= 1'b1;
      land_in_cur <= landing & (rec_count == 3'd1) & ~(land_write & land_last);
    end else if (done_q) begin
      cur_active <= 1'b0;
      land_in_cur <= 1'b0;
    end else if (push) begin
      land_in_cur <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      cur_rd_pos <= head_start + (next_lo_end ? 9'd1 : 9'd2);
      cur_end <= rec_end[rec_head];
    end else if (feed_read) begin
      cur_rd_pos <= cur_rd_pos + 9'd1;
    end
    if (land_end & land_to_cur)
      cur_end <= wr_pos + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      cur_complete <= 1'b0;
    else if (land_end & land_to_cur)
      cur_complete <= 1'b1;
    else if (start_q)
      cur_complete <= rec_complete[rec_head];
  end

  // claim either free staging buffer
  logic [1:0] busy;
  logic       cur_buf;
  logic       claim_buf;
  logic       p3_buf;
  logic       front_buf;
  logic       front_look;
  logic       front_valid;
  logic       look_room;
  logic       open_room;
  logic       dpcm_spare_valid;
  logic       dpcm_finish;
  logic       dpcm_fail;
  logic       stage_finish;

  assign claim_buf = busy[0];
  assign stage_free = ~(busy[0] & busy[1]) & dpcm_spare_valid & look_room & open_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 2'b00;
      cur_buf <= 1'b0;
    end else begin
      if (claim) begin
        busy[claim_buf] <= 1'b1;
        cur_buf <= claim_buf;
      end
      if (dpcm_finish)
        busy[p3_buf] <= 1'b0;
      if (blk_done & ~front_look)
        busy[front_buf] <= 1'b0;
    end
  end

  // extract the level fields
  logic [4:0]  eg_shift;
  logic [31:0] eg_field;
  logic [14:0] eg_value;
  logic [31:0] ac_level;
  logic [31:0] rice_tail;
  logic [13:0] rice_mag;
  logic        rice_sign;
  logic [13:0] ac_mag;
  logic        ac_sign;
  logic        use_eg;

  assign use_eg = cmd_first | cmd_dpcm;
  assign eg_shift = (cmd_first ? 5'd30 : 5'd31) - {cmd_q, 1'b0};
  assign eg_field = cmd_code >> eg_shift;
  assign eg_value = eg_field[14:0] & ((15'd1 << (cmd_q + 4'd1)) - 15'd1);

  assign ac_level = cmd_run0 ? (cmd_code << 1) : (cmd_code << 7);
  assign rice_tail = ac_level << (cmd_q + 4'd1);
  assign rice_mag = (14'(cmd_q) << cmd_k) | 14'(rice_tail[31:27] >> (3'd5 - cmd_k));
  assign rice_sign = rice_tail[5'd31 - 5'(cmd_k)];
  assign ac_mag = (cmd_q == 4'd10) ? {1'b0, ac_level[21:9]} : rice_mag;
  assign ac_sign = (cmd_q == 4'd10) ? ac_level[8] : rice_sign;

  logic        p2_valid;
  logic        p2_write;
  logic        p2_clear;
  logic        p2_first;
  logic        p2_full;
  logic        p2_dpcm;
  logic        p2_dc;
  logic        p2_eg;
  logic        p2_fresh;
  logic        p2_buf;
  logic [13:0] p2_mag;
  logic        p2_neg;
  logic [5:0]  p2_raster;

  always_ff @(posedge clk) begin
    if (rst)
      p2_valid <= 1'b0;
    else
      p2_valid <= cmd_valid;
  end

  always_ff @(posedge clk) begin
    p2_write <= ~cmd_zero & ~cmd_error;
    p2_clear <= cmd_zero | cmd_error;
    p2_first <= cmd_first;
    p2_full <= cmd_zero | cmd_error | cmd_end;
    p2_dpcm <= cmd_dpcm & ~cmd_zero & ~cmd_error;
    p2_dc <= cmd_first & ~cmd_dpcm;
    p2_eg <= use_eg;
    p2_fresh <= cmd_fresh;
    p2_buf <= cur_buf;
    p2_mag <= use_eg ? eg_value[14:1] : ac_mag;
    p2_neg <= use_eg ? eg_value[0] : ac_sign;
    if (cmd_first)
      p2_raster <= 6'd0;
    else if (cmd_dpcm)
      p2_raster <= cmd_index;
    else
      p2_raster <= RASTER[cmd_index];
  end

  // write block tags when the block starts
  logic [3:0] tag_index [2];
  logic [7:0] tag_mb_x [2];
  logic [7:0] tag_mb_y [2];
  logic [3:0] tag_frame [2];
  logic [5:0] tag_qscale [2];
  logic       tag_msel [2];
  logic       tag_last_mb [2];

  always_ff @(posedge clk) begin
    if (cmd_valid & (cmd_first | cmd_zero)) begin
      tag_index[cur_buf] <= cmd_block;
      tag_mb_x[cur_buf] <= cmd_desc[D_MBX_LSB +: 8] + 8'(cmd_mb);
      tag_mb_y[cur_buf] <= cmd_desc[D_MBY_LSB +: 8];
      tag_frame[cur_buf] <= cmd_desc[D_FRAME_LSB +: 4];
      tag_qscale[cur_buf] <= cmd_desc[D_QSCALE_LSB +: 6];
      tag_msel[cur_buf] <= cmd_desc[D_MSEL_BIT];
      tag_last_mb[cur_buf] <= (cmd_mb == cmd_desc[D_MBCNT_LSB +: 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      evt_code_error <= 1'b0;
    else
      evt_code_error <= cmd_valid & cmd_error;
  end

  // form the level and predict the DC
  logic [15:0] pred;
  logic [15:0] pred_base;
  logic [15:0] value;

  logic        carry_in;

  assign pred_base = (p2_dc & ~p2_fresh) ? pred : 16'd0;
  assign carry_in = p2_eg ? p2_neg : ~p2_neg;
  assign value = pred_base + ({2'b00, p2_mag} ^ {16{p2_neg}}) + {15'd0, carry_in};

  always_ff @(posedge clk) begin
    if (p2_valid & p2_write & p2_dc)
      pred <= value;
    else if (p2_valid & p2_first & p2_fresh)
      pred <= 16'd0;
  end

  logic        p3_valid;
  logic        p3_write;
  logic        p3_clear;
  logic        p3_first;
  logic        p3_full;
  logic        p3_dpcm;
  logic [5:0]  p3_raster;
  logic [15:0] p3_value;

  always_ff @(posedge clk) begin
    if (rst)
      p3_valid <= 1'b0;
    else
      p3_valid <= p2_valid;
  end

  always_ff @(posedge clk) begin
    p3_write <= p2_write;
    p3_clear <= p2_clear;
    p3_first <= p2_first;
    p3_full <= p2_full;
    p3_dpcm <= p2_dpcm;
    p3_buf <= p2_buf;
    p3_raster <= p2_raster;
    p3_value <= value;
  end

  // write staging entries, one clock gate each
  logic [63:0] entry_sel;
  logic [15:0] entry [2][64];
  logic [63:0] mask [2];

  always_comb begin
    entry_sel = '0;
    entry_sel[p3_raster] = 1'b1;
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar i = 0; i < 64; i++) begin : g_entry
      logic gclk;
      logic [15:0] data;

      vdec_clock_gate u_gate (
        .clk(clk),
        .en(p3_valid & p3_write & ~p3_dpcm & (p3_buf == 1'(b)) & entry_sel[i]),
        .test_en(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk)
        data <= p3_value;

      assign entry[b][i] = data;
    end

    always_ff @(posedge clk) begin
      if (p3_valid & (p3_buf == 1'(b))) begin
        if (p3_clear)
          mask[b] <= '0;
        else if (p3_first)
          mask[b] <= entry_sel;
        else
          mask[b] <= mask[b] | entry_sel;
      end
    end
  end

  // sort finished blocks into staging and lookahead
  logic look_active;
  logic look_start;

  assign look_start = p3_valid & p3_first & p3_dpcm;
  assign dpcm_finish = p3_valid & p3_full & p3_dpcm & look_active;
  assign dpcm_fail = p3_valid & p3_full & ~p3_dpcm & look_active;
  assign stage_finish = p3_valid & p3_full & ~p3_dpcm;

  always_ff @(posedge clk) begin
    if (rst)
      look_active <= 1'b0;
    else if (look_start)
      look_active <= 1'b1;
    else if (p3_valid & p3_full)
      look_active <= 1'b0;
  end

  // keep block order, one entry per finished block
  logic             order_look [ORDER_DEPTH];
  logic             order_buf [ORDER_DEPTH];
  logic [4:0]       order_head;
  logic [4:0]       order_tail;
  logic             order_push;

  assign order_push = stage_finish | dpcm_finish;
  assign front_valid = order_head != order_tail;
  assign front_look = order_look[order_head[3:0]];
  assign front_buf = order_buf[order_head[3:0]];

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_look[order_tail[3:0]] <= dpcm_finish;
      order_buf[order_tail[3:0]] <= p3_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= 5'd0;
      order_tail <= 5'd0;
    end else begin
      if (order_push)
        order_tail <= order_tail + 5'd1;
      if (blk_done)
        order_head <= order_head + 5'd1;
    end
  end

  // hand out free chunks, the DPCM spare first
  logic [31:0] chunk_free;
  logic [31:0] chunk_release;
  logic [4:0]  dpcm_spare;
  logic [4:0]  free_pick;
  logic        free_any;
  logic        walk;
  logic        res_last;
  logic [4:0]  look_chunk;
  logic [4:0]  read_chunk [READ_DEPTH];
  logic [2:0]  read_head;

  always_comb begin
    free_pick = '0;
    for (int i = 31; i >= 0; i--)
      if (chunk_free[i])
        free_pick = 5'(i);
  end

  assign free_any = |chunk_free;
  assign walk = space_pos[8:3] != release_chunk;

  always_comb begin
    chunk_release = '0;
    if (walk)
      chunk_release[chunk_map[release_chunk[4:0]]] = 1'b1;
    if (res_last)
      chunk_release[read_chunk[read_head[1:0]]] = 1'b1;
    if (dpcm_fail)
      chunk_release[look_chunk] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_free <= '1;
      dpcm_spare_valid <= 1'b0;
      land_spare_valid <= 1'b0;
      release_chunk <= 6'd0;
    end else begin
      chunk_free <= chunk_free | chunk_release;
      if (!dpcm_spare_valid && free_any) begin
        chunk_free[free_pick] <= 1'b0;
        dpcm_spare_valid <= 1'b1;
      end else if (!land_spare_valid && free_any) begin
        chunk_free[free_pick] <= 1'b0;
        land_spare_valid <= 1'b1;
      end
      if (look_start)
        dpcm_spare_valid <= 1'b0;
      if (land_write & new_chunk)
        land_spare_valid <= 1'b0;
      if (walk)
        release_chunk <= release_chunk + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!dpcm_spare_valid)
      dpcm_spare <= free_pick;
    if (dpcm_spare_valid && !land_spare_valid)
      land_spare <= free_pick;
    if (look_start)
      look_chunk <= dpcm_spare;
  end

  // collect residual rows and write them to the block's chunk
  logic [15:0] row [7];
  logic        residual;
  logic        row_done;

  assign residual = p3_valid & p3_dpcm & p3_write;
  assign row_done = residual & (p3_raster[2:0] == 3'd7);

  for (genvar c = 0; c < 7; c++) begin : g_row
    logic gclk;

    vdec_clock_gate u_gate (
      .clk(clk),
      .en(residual & (p3_raster[2:0] == 3'(c))),
      .test_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk)
      row[c] <= p3_value;
  end

  // Drop a row still waiting when its block fails, because the chunk is freed
  // at once and the landing may take it again.
  always_ff @(posedge clk) begin
    if (rst || dpcm_fail)
      row_pending <= 1'b0;
    else if (row_done)
      row_pending <= 1'b1;
    else if (row_port)
      row_pending <= 1'b0;
  end

  logic row_gclk;

  vdec_clock_gate u_row_gate (
    .clk(clk),
    .en(row_done),
    .test_en(scan_en),
    .gclk(row_gclk)
  );

  always_ff @(posedge row_gclk) begin
    row_data <= {p3_value, row[6], row[5], row[4], row[3], row[2], row[1], row[0]};
    row_addr <= {look_chunk, p3_raster[5:3]};
  end

  // queue finished DPCM blocks with their chunks
  logic [4:0]  look_place [LOOK_DEPTH];
  logic        look_opens [LOOK_DEPTH];
  logic [4:0]  look_tail;
  logic [4:0]  look_mark;
  logic [4:0]  look_take;
  logic [4:0]  held;
  logic        block_opens;

  always_ff @(posedge clk) begin
    if (look_start)
      block_opens <= tag_index[p3_buf] == 4'd0;
  end

  for (genvar e = 0; e < LOOK_DEPTH; e++) begin : g_look
    logic gclk;

    vdec_clock_gate u_gate (
      .clk(clk),
      .en(dpcm_finish & (look_tail[3:0] == 4'(e))),
      .test_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      look_place[e] <= look_chunk;
      look_opens[e] <= block_opens;
    end
  end

  // Keep tags only for DPCM blocks that open a macroblock, because the pool
  // takes the tags of every later block of the macroblock from block 0.
  logic [27:0] open_tag [OPEN_DEPTH];
  logic [2:0]  open_head;
  logic [2:0]  open_tail;
  logic        open_push;
  logic        open_drop;
  logic        open_pop;

  assign open_push = look_start & (tag_index[p3_buf] == 4'd0);
  assign open_drop = dpcm_fail & block_opens;
  assign open_pop = dh_take & look_opens[look_take[3:0]];

  for (genvar e = 0; e < OPEN_DEPTH; e++) begin : g_open
    logic gclk;

    vdec_clock_gate u_gate (
      .clk(clk),
      .en(open_push & (open_tail[1:0] == 2'(e))),
      .test_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk)
      open_tag[e] <= {tag_last_mb[p3_buf], tag_msel[p3_buf], tag_qscale[p3_buf], tag_frame[p3_buf],
                      tag_mb_y[p3_buf], tag_mb_x[p3_buf]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_head <= 3'd0;
      open_tail <= 3'd0;
      open_room <= 1'b0;
    end else begin
      if (open_push)
        open_tail <= open_tail + 3'd1;
      else if (open_drop)
        open_tail <= open_tail - 3'd1;
      if (open_pop)
        open_head <= open_head + 3'd1;
      open_room <= (open_tail - open_head) < 3'(OPEN_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      look_tail <= 5'd0;
      look_mark <= 5'd0;
      look_take <= 5'd0;
    end else begin
      if (dpcm_finish)
        look_tail <= look_tail + 5'd1;
      if (blk_done & front_look)
        look_mark <= look_mark + 5'd1;
      if (dh_take)
        look_take <= look_take + 5'd1;
    end
  end

  assign held = look_tail - look_take + 5'(look_active);

  // Leave the lookahead its 13 chunks while this slice or the one before it
  // holds DPCM blocks. Slice data may then take 18 chunks and the landing's
  // spare one.
  logic dpcm_seen;
  logic dpcm_seen_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      dpcm_seen <= 1'b0;
      dpcm_seen_before <= 1'b0;
    end else if (start_q) begin
      dpcm_seen <= 1'b0;
      dpcm_seen_before <= dpcm_seen;
    end else if (look_start) begin
      dpcm_seen <= 1'b1;
    end
  end

  assign dpcm_mode = dpcm_seen | dpcm_seen_before;

  always_ff @(posedge clk) begin
    if (rst)
      look_room <= 1'b0;
    else
      look_room <= held < 5'(HELD_MAX);
  end

  assign dh_valid = look_take != look_mark;
  assign dh_tag = open_tag[open_head[1:0]];

  // read residual words for the back end, two per slice buffer word
  logic [2:0]  read_tail;
  logic        res_go;
  logic [3:0]  res_word;
  logic        res_data_go;
  logic        res_data_odd;
  logic [63:0] res_high;

  for (genvar e = 0; e < READ_DEPTH; e++) begin : g_read
    logic gclk;

    vdec_clock_gate u_gate (
      .clk(clk),
      .en(dh_take & (read_tail[1:0] == 2'(e))),
      .test_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk)
      read_chunk[e] <= look_place[look_take[3:0]];
  end

  assign res_port = res_go & ~res_word[0];
  assign res_addr = {read_chunk[read_head[1:0]], res_word[3:1]};
  assign res_last = res_go & (res_word == 4'd15);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_head <= 3'd0;
      read_tail <= 3'd0;
      res_go <= 1'b0;
      res_data_go <= 1'b0;
    end else begin
      if (dh_take)
        read_tail <= read_tail + 3'd1;
      if (res_last)
        read_head <= read_head + 3'd1;
      res_go <= res_rd_en;
      res_data_go <= res_go;
    end
  end

  always_ff @(posedge clk) begin
    res_word <= res_rd_addr;
    res_data_odd <= res_word[0];
  end

  logic res_gclk;
  logic high_gclk;

  vdec_clock_gate u_res_gate (
    .clk(clk),
    .en(res_data_go),
    .test_en(scan_en),
    .gclk(res_gclk)
  );

  vdec_clock_gate u_high_gate (
    .clk(clk),
    .en(res_data_go & ~res_data_odd),
    .test_en(scan_en),
    .gclk(high_gclk)
  );

  always_ff @(posedge res_gclk)
    res_rd_data <= res_data_odd ? res_high : ring_rdata[63:0];

  always_ff @(posedge high_gclk)
    res_high <= ring_rdata[127:64];

  always_ff @(posedge clk) begin
    if (rst)
      lane_active <= 1'b0;
    else
      lane_active <= loop_busy | cur_active | (rec_count != 3'd0) | (|busy) | front_valid | (look_take != look_tail);
  end

  // Offer the front block. The pool only marks a DPCM block at the front, so
  // its tags are shown from the lookahead queue alone, once it is marked.
  assign blk_valid = front_valid;
  assign blk_dpcm = front_look;
  assign blk_index = tag_index[front_buf];
  assign blk_mb_x = tag_mb_x[front_buf];
  assign blk_mb_y = tag_mb_y[front_buf];
  assign blk_frame = tag_frame[front_buf];
  assign blk_qscale = tag_qscale[front_buf];
  assign blk_msel = tag_msel[front_buf];
  assign blk_last_mb = tag_last_mb[front_buf];

  // check queue limits and port sharing
  assert property (@(posedge clk) disable iff (rst) blk_done |-> blk_valid);
  assert property (@(posedge clk) disable iff (rst) dh_take |-> dh_valid);
  assert property (@(posedge clk) disable iff (rst) res_go |-> read_head != read_tail);
  assert property (@(posedge clk) disable iff (rst) (read_tail - read_head) <= 3'(READ_DEPTH));
  assert property (@(posedge clk) disable iff (rst) (look_tail - look_take) <= 5'(LOOK_DEPTH));
  assert property (@(posedge clk) disable iff (rst) (open_tail - open_head) <= 3'(OPEN_DEPTH));
  assert property (@(posedge clk) disable iff (rst) open_pop |-> open_head != open_tail);
  assert property (@(posedge clk) disable iff (rst) (order_tail - order_head) <= 5'(ORDER_DEPTH));
  assert property (@(posedge clk) disable iff (rst) look_start |-> dpcm_spare_valid);
  assert property (@(posedge clk) disable iff (rst)
    p3_valid & p3_dpcm & p3_write & (p3_raster[2:0] == 3'd7) |-> !row_pending || row_port);
  assert property (@(posedge clk) disable iff (rst) (chunk_free & chunk_release) == '0);

  always_ff @(posedge clk) begin
    if (blk_rd_en) begin
      for (int i = 0; i < 4; i++)
        blk_rd_data[16 * i +: 16] <= mask[front_buf][4 * blk_rd_addr + i] ? entry[front_buf][4 * blk_rd_addr + i] : 16'd0;
    end
  end

endmodule
