// Dequantizer

module vdec_dequant (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic [3:0]            in_word,
  input  logic [63:0]           in_data,
  input  logic [5:0]            in_qscale,
  input  logic                  in_msel,
  input  logic [1:0][63:0][7:0] matrix,
  output logic                  out_valid,
  output logic [3:0]            out_word,
  output logic [63:0]           out_data
);

  logic              weight_valid;
  logic [3:0]        weight_word;
  logic [3:0][15:0]  weight_level;
  logic [3:0][7:0]   weight;
  logic [5:0]        weight_qscale;

  logic              scale_valid;
  logic [3:0]        scale_word;
  logic [3:0][15:0]  scale_level;
  logic [3:0][13:0]  scale;

  logic              partial_valid;
  logic [3:0]        partial_word;
  logic [3:0][23:0]  partial_low;
  logic [3:0][23:0]  partial_high;

  // Select the weights of the word
  // Word w holds raster indices 4w to 4w+3, so the weights are one 32-bit slice.
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    weight_word <= in_word;
    weight_level <= in_data;
    weight_qscale <= in_qscale;
    for (int i = 0; i < 4; i++) begin
      weight[i] <= matrix[in_msel][{in_word, i[1:0]}];
    end
  end

  // Multiply weight by quantizer
  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= weight_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_word <= weight_word;
    scale_level <= weight_level;
    for (int i = 0; i < 4; i++) begin
      scale[i] <= weight[i] * weight_qscale;
    end
  end

  // Multiply level by the two halves of the scale
  // The rounding constant 8 rides on the low half.
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_word <= scale_word;
    for (int i = 0; i < 4; i++) begin
      partial_low[i] <= $signed(scale_level[i]) * $signed({1'b0, scale[i][6:0]}) + 24'sd8;
      partial_high[i] <= $signed(scale_level[i]) * $signed({1'b0, scale[i][13:7]});
    end
  end

  // Add halves, shift and saturate
  logic [3:0][15:0] level_out;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [30:0] product;
      logic signed [26:0] shifted;
      product = ($signed({{7{partial_high[i][23]}}, partial_high[i]}) <<< 7) + $signed({{7{partial_low[i][23]}}, partial_low[i]});
      shifted = 27'(product >>> 4);
      if (shifted > 27'sd32767) begin
        level_out[i] = 16'h7fff;
      end else if (shifted < -27'sd32768) begin
        level_out[i] = 16'h8000;
      end else begin
        level_out[i] = shifted[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_word <= partial_word;
    out_data <= level_out;
  end

endmodule
