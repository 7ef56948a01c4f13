// DPCM rebuild and tile write

module vdec_dpcm (
  input  logic        clk,
  input  logic        rst,
  input  logic        blk_start,
  input  logic [3:0]  blk_index,
  input  logic        blk_dpcm,
  input  logic [7:0]  blk_mb_x,
  input  logic [7:0]  blk_mb_y,
  input  logic [3:0]  blk_frame,
  input  logic        blk_buffer,
  input  logic        dp_valid,
  input  logic [3:0]  dp_word,
  input  logic [63:0] dp_data,
  input  logic        idct_valid,
  input  logic [3:0]  idct_word,
  input  logic [47:0] idct_data,
  output logic        wr_valid,
  output logic        wr_buffer,
  output logic [7:0]  wr_addr,
  output logic [47:0] wr_data,
  output logic        wr_last,
  output logic [7:0]  wr_mb_x,
  output logic [7:0]  wr_mb_y,
  output logic [3:0]  wr_frame
);

  // Queue the block tags from the main bus to the tile write
  // A block leaves at its last tile write, 57 cycles after its start, so up
  // to four blocks are queued.
  typedef struct packed {
    logic [3:0] index;
    logic       dpcm;
    logic [7:0] mb_x;
    logic [7:0] mb_y;
    logic [3:0] frame;
    logic       buffer;
  } block_tag_t;

  block_tag_t tag_queue [4];
  logic [1:0] tag_push;
  logic [1:0] tag_pop;
  block_tag_t head;

  always_ff @(posedge clk) begin
    if (blk_start) begin
      tag_queue[tag_push] <= '{blk_index, blk_dpcm, blk_mb_x, blk_mb_y, blk_frame, blk_buffer};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_push <= '0;
      tag_pop <= '0;
    end else begin
      if (blk_start) begin
        tag_push <= tag_push + 2'd1;
      end
      if (idct_valid && idct_word == 4'd15) begin
        tag_pop <= tag_pop + 2'd1;
      end
    end
  end

  assign head = tag_queue[tag_pop];

  // Register the residuals
  logic        residual_valid;
  logic [3:0]  residual_word;
  logic [63:0] residual;

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= dp_valid;
    end
  end

  always_ff @(posedge clk) begin
    residual_word <= dp_word;
    residual <= dp_data;
  end

  // Pick the samples above
  // Row 1 onwards takes the word written two cycles earlier. Row 0 of the
  // lower blocks takes the bottom row kept from the upper blocks.
  logic [47:0] previous;
  logic [1:0][1:0][47:0] bottom_row;
  logic [47:0] above;

  always_comb begin
    if (idct_word[3:1] != 3'd0) begin
      above = previous;
    end else if (head.index[1]) begin
      above = bottom_row[head.index[0]][idct_word[0]];
    end else begin
      above = {4{12'd2048}};
    end
  end

  // Add residuals and saturate
  logic [47:0] rebuilt;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [17:0] sum;
      sum = $signed({6'd0, above[12*i +: 12]}) + $signed({{2{residual[16*i+15]}}, residual[16*i +: 16]});
      if (sum < 18'sd0) begin
        rebuilt[12*i +: 12] = 12'd0;
      end else if (sum > 18'sd4095) begin
        rebuilt[12*i +: 12] = 12'd4095;
      end else begin
        rebuilt[12*i +: 12] = sum[11:0];
      end
    end
  end

  logic [47:0] sample;

  assign sample = head.dpcm ? rebuilt : idct_data;

  // Keep row 7 of blocks 0 and 1 of the component
  always_ff @(posedge clk) begin
    if (idct_valid && !head.index[1] && idct_word[3:1] == 3'd7) begin
      bottom_row[head.index[0]][idct_word[0]] <= sample;
    end
  end

  // Register the tile write
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
    end else begin
      wr_valid <= idct_valid;
      wr_last <= idct_valid && head.index == 4'd11 && idct_word == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    wr_buffer <= head.buffer;
    wr_addr <= {head.index, idct_word};
    wr_data <= sample;
    previous <= wr_data;
    wr_mb_x <= head.mb_x;
    wr_mb_y <= head.mb_y;
    wr_frame <= head.frame;
  end

  // Check that residual words line up with the slot of a DPCM block
  property residual_aligned;
    @(posedge clk) disable iff (rst)
      residual_valid == (idct_valid && head.dpcm);
  endproperty

  property residual_word_matches;
    @(posedge clk) disable iff (rst)
      residual_valid |-> residual_word == idct_word;
  endproperty

  assert property (residual_aligned);
  assert property (residual_word_matches);

endmodule
