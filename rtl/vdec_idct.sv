// Inverse DCT

module vdec_idct (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [3:0]  in_word,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [3:0]  out_word,
  output logic [47:0] out_data
);

  // Route products to the partial sums
  // A half row h (k = 4h to 4h+3) adds two products to each even sum E[n]
  // and odd sum O[n], n = 0 to 3. Bit n of a mask is output n, index 0 is
  // the first half. Lane 2 products are 1892x, 784x; lanes 1 and 3 products
  // are 2009x, 1703x, 1138x, 400x.
  localparam logic [3:0] EVEN_PICK [2] = '{4'b0110, 4'b1001};
  localparam logic [3:0] EVEN_NEG0 [2] = '{4'b0000, 4'b0110};
  localparam logic [3:0] EVEN_NEG2 [2] = '{4'b1100, 4'b1010};
  localparam logic [7:0] ODD_PICK1 [2] = '{8'b11_10_01_00, 8'b01_11_00_10};
  localparam logic [7:0] ODD_PICK3 [2] = '{8'b10_00_11_01, 8'b00_01_10_11};
  localparam logic [3:0] ODD_NEG1 [2] = '{4'b0000, 4'b0010};
  localparam logic [3:0] ODD_NEG3 [2] = '{4'b1110, 4'b1010};

  // Link the passes and the stores
  logic             pass_valid [2];
  logic [3:0]       pass_word [2];
  logic [3:0][17:0] pass_in [2];
  logic             pass_out_valid [2];
  logic [3:0]       pass_out_word [2];
  logic [3:0][17:0] pass_out [2];
  logic             turn_valid [2];
  logic [3:0]       turn_word [2];
  logic [3:0][17:0] turn_out [2];

  always_comb begin
    pass_valid[0] = in_valid;
    pass_word[0] = in_word;
    for (int i = 0; i < 4; i++) begin
      pass_in[0][i] = {{2{in_data[16*i+15]}}, in_data[16*i +: 16]};
    end
    pass_valid[1] = turn_valid[0];
    pass_word[1] = turn_word[0];
    pass_in[1] = turn_out[0];
  end

  always_comb begin
    out_valid = turn_valid[1];
    out_word = turn_word[1];
    for (int i = 0; i < 4; i++) begin
      out_data[12*i +: 12] = turn_out[1][i][11:0];
    end
  end

  // Run the row pass (0) and the column pass (1)
  for (genvar pass = 0; pass < 2; pass++) begin : g_pass
    localparam int XW = (pass == 0) ? 16 : 18;
    localparam int PW = XW + 11;
    localparam int AW = XW + 13;
    // Start the even sums at the rounding constant. The column pass also adds
    // the 2048 sample offset here, as 2048 << 15.
    localparam logic [AW-1:0] EVEN_BIAS = (pass == 0) ? AW'(256) : AW'(32'h0400_4000);

    logic signed [XW-1:0] x [4];

    logic                 product_valid;
    logic [3:0]           product_word;
    logic signed [PW-1:0] p0;
    logic signed [PW-1:0] p1 [4];
    logic signed [PW-1:0] p2 [2];
    logic signed [PW-1:0] p3 [4];

    logic                 sum_valid;
    logic [3:0]           sum_word;
    logic [AW-1:0]        even [4];
    logic [AW-1:0]        odd [4];

    logic                 spare_valid;
    logic [3:0][17:0]     spare;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        x[i] = $signed(pass_in[pass][i][XW-1:0]);
      end
    end

    // Multiply by the constants
    always_ff @(posedge clk) begin
      if (rst) begin
        product_valid <= 1'b0;
      end else begin
        product_valid <= pass_valid[pass];
      end
    end

    always_ff @(posedge clk) begin
      product_word <= pass_word[pass];
      p0 <= PW'(times_1448(x[0]));
      p1[0] <= PW'(times_2009(x[1]));
      p1[1] <= PW'(times_1703(x[1]));
      p1[2] <= PW'(times_1138(x[1]));
      p1[3] <= PW'(times_400(x[1]));
      p2[0] <= PW'(times_1892(x[2]));
      p2[1] <= PW'(times_784(x[2]));
      p3[0] <= PW'(times_2009(x[3]));
      p3[1] <= PW'(times_1703(x[3]));
      p3[2] <= PW'(times_1138(x[3]));
      p3[3] <= PW'(times_400(x[3]));
    end

    // Accumulate even and odd sums over the two half rows
    // Negation is an inversion here, and its carry-in joins the constant term.
    logic [AW-1:0] even_next [4];
    logic [AW-1:0] odd_next [4];

    always_comb begin
      logic          half;
      logic [AW-1:0] operand_a;
      logic [AW-1:0] operand_b;
      logic          negate_a;
      logic          negate_b;
      logic [1:0]    pick;
      half = product_word[0];
      for (int n = 0; n < 4; n++) begin
        negate_a = EVEN_NEG0[half][n];
        negate_b = EVEN_NEG2[half][n];
        operand_a = AW'(p0) ^ {AW{negate_a}};
        operand_b = (EVEN_PICK[half][n] ? AW'(p2[1]) : AW'(p2[0])) ^ {AW{negate_b}};
        even_next[n] = (half ? even[n] : EVEN_BIAS) + operand_a + operand_b + AW'(negate_a) + AW'(negate_b);

        negate_a = ODD_NEG1[half][n];
        negate_b = ODD_NEG3[half][n];
        pick = ODD_PICK1[half][2*n +: 2];
        operand_a = AW'(p1[pick]) ^ {AW{negate_a}};
        pick = ODD_PICK3[half][2*n +: 2];
        operand_b = AW'(p3[pick]) ^ {AW{negate_b}};
        odd_next[n] = (half ? odd[n] : '0) + operand_a + operand_b + AW'(negate_a) + AW'(negate_b);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        sum_valid <= 1'b0;
      end else begin
        sum_valid <= product_valid;
      end
    end

    always_ff @(posedge clk) begin
      sum_word <= product_word;
      even <= even_next;
      odd <= odd_next;
    end

    // Butterfly, round and saturate
    // All eight outputs are formed after the second half row; the upper four
    // wait one cycle in the spare register.
    logic [3:0][17:0] result_low;
    logic [3:0][17:0] result_high;

    always_comb begin
      logic signed [AW:0] total;
      for (int n = 0; n < 4; n++) begin
        total = $signed({even[n][AW-1], even[n]}) + $signed({odd[n][AW-1], odd[n]});
        result_low[n] = round_output(total);
        total = $signed({even[3-n][AW-1], even[3-n]}) - $signed({odd[3-n][AW-1], odd[3-n]});
        result_high[n] = round_output(total);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pass_out_valid[pass] <= 1'b0;
        spare_valid <= 1'b0;
      end else begin
        pass_out_valid[pass] <= (sum_valid && sum_word[0]) || spare_valid;
        spare_valid <= sum_valid && sum_word[0];
      end
    end

    always_ff @(posedge clk) begin
      if (sum_valid && sum_word[0]) begin
        pass_out_word[pass] <= {sum_word[3:1], 1'b0};
        pass_out[pass] <= result_low;
        spare <= result_high;
      end else begin
        pass_out_word[pass] <= {pass_out_word[pass][3:1], 1'b1};
        pass_out[pass] <= spare;
      end
    end

    function automatic logic [17:0] round_output(input logic signed [AW:0] total);
      logic signed [AW:0] shifted;
      if (pass == 0) begin
        shifted = total >>> 9;
        if (shifted > (AW+1)'(131071)) begin
          return 18'h1ffff;
        end
        if (shifted < -(AW+1)'(131072)) begin
          return 18'h20000;
        end
        return shifted[17:0];
      end
      shifted = total >>> 15;
      if (shifted > (AW+1)'(4095)) begin
        return 18'd4095;
      end
      if (shifted < (AW+1)'(0)) begin
        return 18'd0;
      end
      return shifted[17:0];
    endfunction
  end

  // Transpose stores between the passes and after the column pass
  // Each store is written in place of the block being read, so consecutive
  // blocks alternate between row and column slots. A read starts 14 cycles
  // after the first write, when every column of the block is complete.
  for (genvar store_index = 0; store_index < 2; store_index++) begin : g_turn
    localparam int TW = (store_index == 0) ? 18 : 12;

    logic [TW-1:0] store [64];
    logic          write_valid;
    logic [3:0]    write_slot;
    logic [3:0][17:0] write_data;
    logic          write_orient;
    logic [12:0]   start_delay;
    logic          read_active;
    logic [3:0]    read_slot;
    logic          read_orient;

    assign write_valid = pass_out_valid[store_index];
    assign write_slot = pass_out_word[store_index];
    assign write_data = pass_out[store_index];

    // Write a row slot (orient 0) or a column slot (orient 1)
    always_ff @(posedge clk) begin
      for (int e = 0; e < 64; e++) begin
        if (write_valid && !write_orient && write_slot == 4'(e / 4)) begin
          store[e] <= write_data[e % 4][TW-1:0];
        end
        if (write_valid && write_orient && write_slot == 4'(2 * (e % 8) + e / 32)) begin
          store[e] <= write_data[(e / 8) % 4][TW-1:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_orient <= 1'b0;
        start_delay <= '0;
        read_active <= 1'b0;
        read_slot <= '0;
        read_orient <= 1'b0;
      end else begin
        if (write_valid && write_slot == 4'd15) begin
          write_orient <= !write_orient;
        end
        start_delay <= {start_delay[11:0], write_valid && write_slot == 4'd0};
        if (start_delay[12]) begin
          read_active <= 1'b1;
          read_slot <= '0;
        end else if (read_active) begin
          read_slot <= read_slot + 4'd1;
          if (read_slot == 4'd15) begin
            read_active <= 1'b0;
          end
        end
        if (read_active && read_slot == 4'd15) begin
          read_orient <= !read_orient;
        end
      end
    end

    // Read a column slot (orient 0) or a row slot (orient 1)
    logic [3:0][17:0] read_data;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        read_data[i] = '0;
        for (int s = 0; s < 16; s++) begin
          if (read_slot == 4'(s)) begin
            if (read_orient) begin
              read_data[i][TW-1:0] = store[4 * s + i];
            end else begin
              read_data[i][TW-1:0] = store[8 * (4 * (s % 2) + i) + s / 2];
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        turn_valid[store_index] <= 1'b0;
      end else begin
        turn_valid[store_index] <= read_active;
      end
    end

    always_ff @(posedge clk) begin
      turn_word[store_index] <= read_slot;
      turn_out[store_index] <= read_data;
    end
  end

  // Multiply by constants as shift-add
  function automatic logic signed [31:0] times_1448(input logic signed [31:0] x);
    return (x <<< 11) - (x <<< 9) - (x <<< 6) - (x <<< 4) - (x <<< 3);
  endfunction

  function automatic logic signed [31:0] times_2009(input logic signed [31:0] x);
    return (x <<< 11) - (x <<< 5) - (x <<< 3) + x;
  endfunction

  function automatic logic signed [31:0] times_1703(input logic signed [31:0] x);
    return (x <<< 11) - (x <<< 9) + (x <<< 7) + (x <<< 5) + (x <<< 3) - x;
  endfunction

  function automatic logic signed [31:0] times_1138(input logic signed [31:0] x);
    return (x <<< 10) + (x <<< 7) - (x <<< 4) + (x <<< 1);
  endfunction

  function automatic logic signed [31:0] times_400(input logic signed [31:0] x);
    return (x <<< 8) + (x <<< 7) + (x <<< 4);
  endfunction

  function automatic logic signed [31:0] times_1892(input logic signed [31:0] x);
    return (x <<< 11) - (x <<< 7) - (x <<< 5) + (x <<< 2);
  endfunction

  function automatic logic signed [31:0] times_784(input logic signed [31:0] x);
    return (x <<< 9) + (x <<< 8) + (x <<< 4);
  endfunction

endmodule
