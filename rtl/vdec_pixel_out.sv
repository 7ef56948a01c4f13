// Pixel output

module vdec_pixel_out (
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0]       full,
  input  logic [1:0][7:0]  full_mb_x,
  input  logic [1:0][7:0]  full_mb_y,
  input  logic [1:0][3:0]  full_frame,
  input  logic             wr_valid,
  input  logic             wr_buffer,
  output logic             rd_valid,
  output logic             rd_buffer,
  output logic [7:0]       rd_addr,
  input  logic [47:0]      rd_data,
  output logic [47:0]      pix_data,
  output logic             pix_valid,
  output logic             pix_first,
  output logic             pix_last,
  output logic [7:0]       pix_mb_x,
  output logic [7:0]       pix_mb_y,
  output logic [3:0]       pix_frame,
  input  logic             pix_ready,
  output logic             evt_mb_done
);

  // Reads in flight, in the queue or on the port are limited to what the
  // queue and the port register can hold. Five would keep one read a cycle
  // going while pix_ready stays high. Twenty-four entries let the reader run
  // ahead of the port by more than the 16-cycle slot that the back end loses
  // after a late hand-over, and the port sends those words while the reader
  // waits at the next hand-over.
  localparam int DEPTH = 24;
  localparam int LIMIT = DEPTH + 1;

  logic [4:0] outstanding;
  logic       pop;

  assign pop = pix_valid && pix_ready;

  // Issue reads of the full buffer, in word order
  assign rd_valid = full[rd_buffer] && outstanding < 5'(LIMIT) && !(wr_valid && wr_buffer == rd_buffer);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_buffer <= 1'b0;
      rd_addr <= '0;
    end else if (rd_valid) begin
      if (rd_addr == 8'd191) begin
        rd_addr <= '0;
        rd_buffer <= !rd_buffer;
      end else begin
        rd_addr <= rd_addr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 5'(rd_valid) - 5'(pop);
    end
  end

  // Hold the tags of the macroblock whose first read is on its way
  logic [7:0] next_mb_x;
  logic [7:0] next_mb_y;
  logic [3:0] next_frame;

  always_ff @(posedge clk) begin
    if (rd_valid && rd_addr == 8'd0) begin
      next_mb_x <= full_mb_x[rd_buffer];
      next_mb_y <= full_mb_y[rd_buffer];
      next_frame <= full_frame[rd_buffer];
    end
  end

  // Follow reads to their data
  logic [1:0] return_valid;
  logic [1:0] return_first;
  logic [1:0] return_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[0], rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    return_first <= {return_first[0], rd_addr == 8'd0};
    return_last <= {return_last[0], rd_addr == 8'd191};
  end

  // Queue the read data
  logic [49:0] queue [DEPTH];
  logic [4:0]  queue_write;
  logic [4:0]  queue_read;
  logic [4:0]  queue_count;
  logic        queue_push;
  logic        queue_take;
  logic [49:0] queue_head;

  assign queue_push = return_valid[1];
  assign queue_take = queue_count != 5'd0 && (!pix_valid || pix_ready);
  assign queue_head = queue[queue_read];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= {return_first[1], return_last[1], rd_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == 5'(DEPTH - 1)) ? '0 : queue_write + 5'd1;
      end
      if (queue_take) begin
        queue_read <= (queue_read == 5'(DEPTH - 1)) ? '0 : queue_read + 5'd1;
      end
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_take);
    end
  end

  // Drive the port from flip-flops
  always_ff @(posedge clk) begin
    if (rst) begin
      pix_valid <= 1'b0;
      pix_first <= 1'b0;
      pix_last <= 1'b0;
      evt_mb_done <= 1'b0;
    end else begin
      if (queue_take) begin
        pix_valid <= 1'b1;
        pix_first <= queue_head[49];
        pix_last <= queue_head[48];
      end else if (pix_ready) begin
        pix_valid <= 1'b0;
      end
      evt_mb_done <= pop && pix_last;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_take) begin
      pix_data <= queue_head[47:0];
      if (queue_head[49]) begin
        pix_mb_x <= next_mb_x;
        pix_mb_y <= next_mb_y;
        pix_frame <= next_frame;
      end
    end
  end

  // Check that the queue never overflows
  property queue_no_overflow;
    @(posedge clk) disable iff (rst)
      queue_push |-> (queue_count != 5'(DEPTH) || queue_take);
  endproperty

  assert property (queue_no_overflow);

endmodule
