// DPCM residual store

module vdec_dpcm_store #(
  parameter int ENTRIES = 32,
  parameter int ENTRY_W = 5
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               wr_en,
  input  logic [ENTRY_W-1:0] wr_entry,
  input  logic [63:0]        wr_data,
  input  logic               pass_en,
  input  logic [ENTRY_W-1:0] pass_entry,
  input  logic [63:0]        pass_data,
  input  logic               rd_en,
  input  logic [ENTRY_W-1:0] rd_entry,
  output logic [63:0]        rd_data
);

  localparam int WORDS = 16;
  localparam int WIDTH = 52;

  // cut each residual to 13 bits
  logic [WIDTH-1:0] copy_word;
  logic [WIDTH-1:0] pass_word;
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      copy_word[13 * i +: 13] = wr_data[16 * i +: 13];
      pass_word[13 * i +: 13] = pass_data[16 * i +: 13];
    end
  end

  // Shift an entry by one word on a write or a read. Odd stages hold their
  // word inverted, so the inverting scan flip-flops chain with no inverter.
  // Each bit of an entry has one clock gate for its 16 stages, which drives
  // them directly: a path from one stage to the next starts and ends behind
  // the same gate, and the gate hangs from a leaf of the register tree with
  // no tree of its own.
  logic [ENTRIES-1:0][WIDTH-1:0] head_word;
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic copy_hit;
    logic pass_hit;
    logic read_hit;
    logic shift;
    logic [WIDTH-1:0] tail_word;

    assign copy_hit = wr_en && wr_entry == ENTRY_W'(entry);
    assign pass_hit = pass_en && pass_entry == ENTRY_W'(entry);
    assign read_hit = rd_en && rd_entry == ENTRY_W'(entry);
    assign shift = copy_hit || pass_hit || read_hit;
    assign tail_word = pass_hit ? pass_word : copy_word;

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      logic gclk;
      logic [WORDS-1:0] stage;

      vdec_clock_gate u_gate (
        .clk(clk),
        .en(shift),
        .test_en(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        stage <= {~stage[WORDS-2:0], tail_word[bit_index]};
      end

      assign head_word[entry][bit_index] = ~stage[WORDS-1];
    end
  end

  // register the word leaving the head
  logic [WIDTH-1:0] read_word;
  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_word <= head_word[rd_entry];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rd_data[16 * i +: 16] = {{3{read_word[13 * i + 12]}}, read_word[13 * i +: 13]};
    end
  end

endmodule
