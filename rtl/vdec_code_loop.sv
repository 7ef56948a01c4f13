// Lane code loop

module vdec_code_loop
  import vdec_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              feed_valid,
  input  logic              feed_end,
  input  logic [127:0]      feed_data,
  output logic              feed_take,

  input  logic              next_ready,
  input  logic              next_lo_end,
  input  logic [127:0]      next_hi,
  input  logic [127:0]      next_lo,
  input  logic [DESC_W-1:0] next_desc,
  output logic              slice_start,
  output logic              slice_done,
  output logic              busy,

  input  logic              stage_free,
  output logic              claim,

  output logic              cmd_valid,
  output logic              cmd_zero,
  output logic              cmd_first,
  output logic              cmd_dpcm,
  output logic              cmd_end,
  output logic              cmd_error,
  output logic              cmd_fresh,
  output logic [31:0]       cmd_code,
  output logic [3:0]        cmd_q,
  output logic [2:0]        cmd_k,
  output logic              cmd_run0,
  output logic [5:0]        cmd_index,
  output logic [3:0]        cmd_block,
  output logic [2:0]        cmd_mb,
  output logic [DESC_W-1:0] cmd_desc
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    ZFILL
  } state_t;

  typedef enum logic [1:0] {
    FIRST,
    AC,
    RES
  } mode_t;

  state_t              state;
  mode_t               mode;
  logic [127:0]        word_a;
  logic [127:0]        word_b;
  logic [1:0]          word_valid;
  logic [1:0]          word_end;
  logic                pointer;
  logic                fresh;
  logic [6:0]          offset;
  logic [2:0]          k;
  logic [5:0]          pos;
  logic [5:0]          count;
  logic [3:0]          block;
  logic [2:0]          mb;
  logic                last_block;
  logic [DESC_W-1:0]   desc;

  // count leading zeros, saturating at the field width
  function automatic logic [3:0] lead_zeros(input logic [14:0] bits, input int width);
    logic [3:0] n;
    n = 4'(width);
    for (int i = 0; i < width; i++)
      if (bits[14 - width + 1 + i])
        n = 4'(width - 1 - i);
    return n;
  endfunction

  // select the current and next word tags
  logic hi_end;
  logic lo_valid;
  logic lo_end;

  assign hi_end = ~fresh & (pointer ? word_end[1] : word_end[0]);
  assign lo_valid = fresh | (pointer ? word_valid[0] : word_valid[1]);
  assign lo_end = fresh ? next_lo_end : (pointer ? word_end[0] : word_end[1]);

  // extract the code at the bit position. The two words form a ring and the
  // pointer marks the current one, so a word change moves no data.
  logic [287:0] ring;
  logic [287:0] aligned;
  logic [31:0]  code;

  assign ring = {word_a, word_b, word_a[127:96]};
  assign aligned = ring << {pointer, offset};
  assign code = fresh ? next_hi[127:96] : aligned[287:256];

  // decode the first code of a block
  logic       flag;
  logic [3:0] q_first;
  logic [5:0] len_first;
  logic       dc_last;
  logic       err_first;

  assign flag = code[31];
  assign q_first = lead_zeros(code[30:16], 15);
  assign len_first = flag ? {1'b0, q_first, 1'b0} + 6'd2 : {1'b0, q_first, 1'b0} + 6'd3;
  assign err_first = flag ? (q_first >= 4'd13) : (q_first == 4'd15);

  always_comb begin
    dc_last = 1'b0;
    for (int i = 0; i < 15; i++)
      if (q_first == 4'(i))
        dc_last = code[29 - 2 * i];
  end

  // decode a residual code
  logic [3:0] q_res;
  logic [5:0] len_res;
  logic       err_res;

  assign q_res = lead_zeros(code[31:17], 13);
  assign len_res = {1'b0, q_res, 1'b0} + 6'd1;
  assign err_res = (q_res == 4'd13);

  // decode an AC code
  logic        run0;
  logic [5:0]  run;
  logic [9:0]  level_field;
  logic [3:0]  q_ac;
  logic        escape;
  logic [4:0]  level_len;
  logic [5:0]  len_ac;
  logic [31:0] code_k;
  logic        rice_last;
  logic        ac_last;
  logic        suffix_msb;
  logic [6:0]  pos_sum;
  logic        err_ac;
  logic [2:0]  k_ac;

  assign run0 = ~code[31];
  assign run = run0 ? 6'd0 : code[30:25];
  assign level_field = run0 ? code[30:21] : code[24:15];
  assign q_ac = lead_zeros({level_field, 5'b0}, 10);
  assign escape = (q_ac == 4'd10);
  assign level_len = escape ? 5'd23 : 5'(q_ac) + 5'(k) + 5'd1;
  assign len_ac = (run0 ? 6'd3 : 6'd9) + 6'(level_len);

  // shift by k first so that the last bit needs only q
  assign code_k = code << k;

  always_comb begin
    rice_last = 1'b0;
    for (int i = 0; i < 10; i++)
      if (q_ac == 4'(i))
        rice_last = run0 ? code_k[28 - i] : code_k[22 - i];
  end

  assign ac_last = escape ? (run0 ? code[6] : code[0]) : rice_last;
  assign suffix_msb = run0 ? code[29] : code[23];
  assign pos_sum = 7'(pos) + 7'(run) + 7'd1;
  assign err_ac = pos_sum[6] | ((pos_sum[5:0] == 6'd63) & ~ac_last);

  always_comb begin
    k_ac = k;
    if (escape || q_ac >= 4'd2) begin
      if (k != 3'd5)
        k_ac = k + 3'd1;
    end else if (q_ac == 4'd0 && k != 3'd0 && !suffix_msb) begin
      k_ac = k - 3'd1;
    end
  end

  // select by mode
  logic [5:0] len;
  logic       block_end;
  logic       err_code;

  always_comb begin
    case (mode)
      FIRST: begin
        len = len_first;
        block_end = ~flag & dc_last;
        err_code = err_first;
      end
      AC: begin
        len = len_ac;
        block_end = ac_last;
        err_code = err_ac;
      end
      default: begin
        len = len_res;
        block_end = (count == 6'd63);
        err_code = err_res;
      end
    endcase
  end

  // add the length and check the slice end
  logic [7:0] sum;
  logic       err_end;
  logic       error;

  assign sum = 8'(offset) + 8'(len);
  assign err_end = hi_end | (lo_end & sum[7] & (sum[6:0] != 7'd0));
  assign error = err_code | err_end;

  // stall for a window word or a staging buffer
  logic go;
  logic lo_needed;

  assign lo_needed = offset[6] & offset[5];
  assign go = (state == RUN) & (lo_valid | ~lo_needed) & ((mode != FIRST) | stage_free);

  // count blocks and macroblocks
  logic [3:0] block_next;
  logic [2:0] mb_next;
  logic       last_block_next;

  assign block_next = (block == 4'd11) ? 4'd0 : block + 4'd1;
  assign mb_next = (block == 4'd11) ? mb + 3'd1 : mb;
  assign last_block_next = (block == 4'd10) & (mb == desc[D_MBCNT_LSB +: 3]);

  // change slices
  logic start_idle;
  logic jump;
  logic zero_emit;

  assign start_idle = (state == IDLE) & next_ready;
  assign jump = go & block_end & last_block & next_ready;
  assign zero_emit = (state == ZFILL) & stage_free;
  assign slice_start = start_idle | jump;
  assign slice_done = go & ((block_end & last_block) | error);
  assign busy = (state != IDLE);

  // load the window words. A new slice is decoded from the next-slice words
  // for one cycle while they are copied in, and a word left behind is refilled
  // a cycle after the shift, so no wide load hangs on the code length.
  logic shift;
  logic fill;
  logic fill_a;

  assign shift = go & sum[7];
  assign fill_a = pointer;
  assign fill = (state == RUN) & ~fresh & ~lo_valid & feed_valid;
  assign feed_take = fill;

  always_ff @(posedge clk) begin
    if (fresh) begin
      word_a <= next_hi;
      word_b <= next_lo;
    end else if (fill & fill_a) begin
      word_a <= feed_data;
    end else if (fill & ~fill_a) begin
      word_b <= feed_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b0;
      pointer <= 1'b0;
      word_valid <= 2'b00;
      word_end <= 2'b00;
      offset <= 7'd0;
    end else if (slice_start) begin
      fresh <= 1'b1;
      pointer <= 1'b0;
      offset <= 7'd0;
    end else begin
      fresh <= 1'b0;
      if (fresh) begin
        word_valid <= 2'b11;
        word_end <= {next_lo_end, 1'b0};
      end
      if (go)
        offset <= sum[6:0];
      if (shift) begin
        pointer <= ~pointer;
        word_valid[pointer] <= 1'b0;
      end
      if (fill) begin
        word_valid[~pointer] <= 1'b1;
        word_end[~pointer] <= feed_end;
      end
    end
  end

  // update the decode state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      mode <= FIRST;
      k <= 3'd0;
      pos <= 6'd0;
      count <= 6'd0;
      block <= 4'd0;
      mb <= 3'd0;
      last_block <= 1'b0;
    end else if (slice_start) begin
      state <= RUN;
      mode <= FIRST;
      block <= 4'd0;
      mb <= 3'd0;
      last_block <= 1'b0;
    end else if (go) begin
      case (mode)
        FIRST: begin
          k <= 3'd0;
          pos <= 6'd0;
          count <= 6'd1;
          mode <= flag ? RES : (dc_last ? FIRST : AC);
        end
        AC: begin
          k <= k_ac;
          pos <= pos_sum[5:0];
          mode <= ac_last ? FIRST : AC;
        end
        default: begin
          count <= count + 6'd1;
          mode <= (count == 6'd63) ? FIRST : RES;
        end
      endcase
      if (block_end | error) begin
        block <= block_next;
        mb <= mb_next;
        last_block <= last_block_next;
      end
      if (last_block & (block_end | error))
        state <= IDLE;
      else if (error)
        state <= ZFILL;
    end else if (zero_emit) begin
      block <= block_next;
      mb <= mb_next;
      last_block <= last_block_next;
      if (last_block)
        state <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_start)
      desc <= next_desc;
  end

  // issue the command to the lane pipeline
  assign claim = (go & (mode == FIRST)) | zero_emit;

  always_ff @(posedge clk) begin
    if (rst)
      cmd_valid <= 1'b0;
    else
      cmd_valid <= go | zero_emit;
  end

  always_ff @(posedge clk) begin
    cmd_zero <= (state == ZFILL);
    cmd_first <= (mode == FIRST);
    cmd_dpcm <= (mode == FIRST) ? flag : (mode == RES);
    cmd_end <= block_end;
    cmd_error <= (state == RUN) & error;
    cmd_fresh <= (block == 4'd0) & (mb == 3'd0);
    cmd_code <= code;
    cmd_q <= (mode == FIRST) ? q_first : ((mode == AC) ? q_ac : q_res);
    cmd_k <= k;
    cmd_run0 <= run0;
    cmd_index <= (mode == AC) ? pos_sum[5:0] : ((mode == RES) ? count : 6'd0);
    cmd_block <= block;
    cmd_mb <= mb;
    cmd_desc <= desc;
  end

endmodule
