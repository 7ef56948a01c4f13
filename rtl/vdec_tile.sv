// Tile buffers

module vdec_tile (
  input  logic             clk,
  input  logic             rst,
  input  logic             blk_start,
  input  logic [3:0]       blk_index,
  output logic             blk_buffer,
  output logic             be_ready,
  input  logic             wr_valid,
  input  logic             wr_buffer,
  input  logic [7:0]       wr_addr,
  input  logic [47:0]      wr_data,
  input  logic             wr_last,
  input  logic [7:0]       wr_mb_x,
  input  logic [7:0]       wr_mb_y,
  input  logic [3:0]       wr_frame,
  input  logic             rd_valid,
  input  logic             rd_buffer,
  input  logic [7:0]       rd_addr,
  output logic [47:0]      rd_data,
  output logic [1:0]       full,
  output logic [1:0][7:0]  full_mb_x,
  output logic [1:0][7:0]  full_mb_y,
  output logic [1:0][3:0]  full_frame
);

  // Track the blocks admitted to the back end
  logic [3:0] next_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_index <= '0;
      blk_buffer <= 1'b0;
    end else if (blk_start) begin
      if (next_index == 4'd11) begin
        next_index <= '0;
        blk_buffer <= !blk_buffer;
      end else begin
        next_index <= next_index + 4'd1;
      end
    end
  end

  // Count the tile writes admitted to the target buffer and not yet landed
  // The count restarts when the target changes, because the other buffer's
  // last writes landed a macroblock earlier.
  logic [6:0] pending;
  logic [6:0] pending_next;

  always_comb begin
    pending_next = pending;
    if (blk_start && next_index == 4'd11) begin
      pending_next = '0;
    end else begin
      if (blk_start) begin
        pending_next = pending_next + 7'd16;
      end
      if (wr_valid && wr_buffer == blk_buffer) begin
        pending_next = pending_next - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // Admit a block once its 16 words of the target buffer have been read
  // The reader holds a full buffer until it has issued all 192 reads, and
  // words of the next macroblock may follow it into the same buffer. Block i
  // writes words 16i to 16i+15, which the reader has passed once its read
  // address is at 16(i+1) or beyond.
  logic reader_ahead;

  assign reader_ahead = rd_buffer == blk_buffer && rd_addr[7:4] > next_index;

  // Admit it into the buffer being read only if the reader can leave in time
  // The back end cannot stall, so the first write lands WRITE_LATENCY cycles
  // after the admission, and each pending write to the buffer costs the reader
  // a cycle. A late reader then holds admissions back instead of sharing the
  // port with the writer from then on.
  localparam int WRITE_LATENCY = 43;

  logic [8:0] reads_owed;
  logic       reader_clear;

  assign reads_owed = 9'd192 - 9'(rd_addr) - 9'(rd_valid);
  assign reader_clear = reads_owed + 9'(pending_next) <= 9'(WRITE_LATENCY);

  always_ff @(posedge clk) begin
    if (rst) begin
      be_ready <= 1'b0;
    end else begin
      be_ready <= !full[blk_buffer] || (reader_ahead && reader_clear);
    end
  end

  // Mark a buffer full when its macroblock is complete
  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (wr_valid && wr_last && wr_buffer == b[0]) begin
          full[b] <= 1'b1;
        end else if (rd_valid && rd_buffer == b[0] && rd_addr == 8'd191) begin
          full[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (wr_valid && wr_last && wr_buffer == b[0]) begin
        full_mb_x[b] <= wr_mb_x;
        full_mb_y[b] <= wr_mb_y;
        full_frame[b] <= wr_frame;
      end
    end
  end

  // Register the macro inputs
  // The writer has the port; the reader asks only in cycles without a write
  // to the same buffer.
  logic [1:0]       macro_ce;
  logic [1:0]       macro_we;
  logic [1:0][7:0]  macro_addr;
  logic [63:0]      macro_wdata;
  logic [1:0][63:0] macro_rdata;
  logic             read_buffer;
  logic             data_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= '0;
      macro_we <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        macro_ce[b] <= (wr_valid && wr_buffer == b[0]) || (rd_valid && rd_buffer == b[0]);
        macro_we[b] <= wr_valid && wr_buffer == b[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      macro_addr[b] <= (wr_valid && wr_buffer == b[0]) ? wr_addr : rd_addr;
    end
    macro_wdata <= {16'd0, wr_data};
    read_buffer <= rd_buffer;
    data_buffer <= read_buffer;
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    vdec_sram_256x64 u_sram (
      .clk(clk),
      .ce(macro_ce[b]),
      .we(macro_we[b]),
      .addr(macro_addr[b]),
      .wdata(macro_wdata),
      .rdata(macro_rdata[b])
    );
  end

  assign rd_data = macro_rdata[data_buffer][47:0];

  // Check one access per macro and cycle, and no unread word overwritten
  property single_access;
    @(posedge clk) disable iff (rst)
      !(wr_valid && rd_valid && wr_buffer == rd_buffer);
  endproperty

  property write_behind_reader;
    @(posedge clk) disable iff (rst)
      (wr_valid && full[wr_buffer]) |-> (rd_buffer == wr_buffer && wr_addr < rd_addr);
  endproperty

  property admitted_in_order;
    @(posedge clk) disable iff (rst)
      blk_start |-> blk_index == next_index;
  endproperty

  assert property (single_access);
  assert property (write_behind_reader);
  assert property (admitted_in_order);

endmodule
