// AHB-Lite slave

module vdec_ahb (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        req,
  output logic [11:2] addr,
  output logic [31:0] wdata,
  output logic        write,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        resp_err
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    PENDING,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  logic ready;
  logic ack_sync;
  logic request;
  logic open;
  logic take;
  logic legal;
  logic held_legal;
  logic [1:0] reset_age;
  logic defer;
  logic [1:0] late;
  logic deferred;

  vdec_sync u_ack_sync (
    .clk(clk),
    .d(ack),
    .q(ack_sync)
  );

  // address phase
  assign request = hsel && hready && htrans[1];
  assign open = (state == IDLE) || (state == ERROR_LAST);
  assign take = !rst && open && request;
  assign legal = (hsize == 3'd2) && (haddr[1:0] == 2'b00);

  // A transfer that arrives while the synchronized reset is still asserted
  // is held with hreadyout low and served after release. The first two reset
  // cycles are skipped, so that the holding registers stay stable until the
  // core has seen the reset or the dropped request.
  always_ff @(posedge clk) begin
    reset_age <= rst ? {reset_age[0], 1'b1} : 2'b00;
  end

  assign defer = rst && (reset_age == 2'b11) && (late == 2'b00) && request;

  // A held transfer lives two cycles, which covers the synchronizer's
  // release. It is shifted out rather than cleared, so that a value from
  // power-up is gone after two reset cycles and never starts an access.
  always_ff @(posedge clk) begin
    if (!rst) begin
      late <= 2'b00;
    end else begin
      late <= {late[0], defer};
    end
  end

  assign deferred = |late;

  assign hreadyout = ready && !deferred;

  // hold the request, never reset
  always_ff @(posedge clk) begin
    if (take || defer) begin
      addr <= haddr[11:2];
      write <= hwrite;
      held_legal <= legal;
    end
    if (state == DATA && write) begin
      wdata <= hwdata;
    end
  end

  // protocol and handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      req <= 1'b0;
      ready <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        IDLE,
        ERROR_LAST: begin
          hresp <= 1'b0;
          if ((take && !legal) || (deferred && !held_legal)) begin
            state <= ERROR_FIRST;
            ready <= 1'b0;
            hresp <= 1'b1;
          end else if (take || deferred) begin
            state <= DATA;
            ready <= 1'b0;
          end else begin
            state <= IDLE;
          end
        end

        // A core reset seen in the first data cycle only delays the request,
        // because the synchronizer releases up to two cycles after rst_n does.
        DATA: begin
          if (!core_rst && !ack_sync) begin
            state <= WAIT;
            req <= 1'b1;
          end else begin
            state <= PENDING;
          end
        end

        PENDING: begin
          if (core_rst) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (!ack_sync) begin
            state <= WAIT;
            req <= 1'b1;
          end
        end

        WAIT: begin
          if (core_rst) begin
            state <= ERROR_FIRST;
            req <= 1'b0;
            hresp <= 1'b1;
          end else if (ack_sync) begin
            req <= 1'b0;
            if (resp_err) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state <= IDLE;
              ready <= 1'b1;
            end
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_LAST;
          ready <= 1'b1;
        end

        default: begin
          state <= IDLE;
          req <= 1'b0;
          ready <= 1'b1;
          hresp <= 1'b0;
        end
      endcase
    end
  end

  // read data, taken while the core holds it under ack
  always_ff @(posedge clk) begin
    if (state == WAIT && ack_sync) begin
      hrdata <= rdata;
    end
  end

endmodule
