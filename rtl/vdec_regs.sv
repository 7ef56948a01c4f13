// Control and status registers

module vdec_regs #(
  parameter int N_LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  ahb_rst,

  input  logic                  req,
  input  logic [11:2]           addr,
  input  logic [31:0]           wdata,
  input  logic                  write,
  output logic                  ack,
  output logic [31:0]           rdata,
  output logic                  resp_err,

  input  logic                  evt_resync,
  input  logic                  evt_header,
  input  logic                  evt_geometry,
  input  logic                  evt_length,
  input  logic                  evt_accept,
  input  logic [3:0]            evt_accept_mbs,
  input  logic                  evt_drop,
  input  logic [N_LANES-1:0]    evt_code_error,
  input  logic                  evt_mb_done,
  input  logic                  header_pending,

  output logic                  enable,
  output logic [8:0]            width_mb,
  output logic [8:0]            height_mb,
  output logic [1:0][63:0][7:0] matrix
);

  localparam logic [31:0] BLOCK_ID = 32'h5644_4543;

  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CTRL = 4'h1;
  localparam logic [3:0] REG_STATUS = 4'h2;
  localparam logic [3:0] REG_ERR = 4'h3;
  localparam logic [3:0] REG_GEOMETRY = 4'h4;
  localparam logic [3:0] REG_SLICE_COUNT = 4'h5;
  localparam logic [3:0] REG_MB_COUNT = 4'h6;
  localparam logic [3:0] REG_DROP_COUNT = 4'h7;
  localparam logic [3:0] REG_CODE_ERRORS = 4'h8;

  logic req_sync;
  logic access;
  logic in_low_page;
  logic in_matrix;
  logic locked;
  logic refused;
  logic error;
  logic write_ok;
  logic [31:0] read_value;
  logic [31:0] matrix_rdata;

  logic [4:0] err_flags;
  logic [4:0] err_clear;
  logic [4:0] err_set;
  logic [11:0] outstanding;
  logic busy;
  logic [31:0] slice_count;
  logic [31:0] mb_count;
  logic [31:0] drop_count;
  logic [31:0] code_errors;
  logic [$clog2(N_LANES+1)-1:0] code_error_lanes;

  vdec_sync u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  // decode one access
  assign access = req_sync && !ack && !ahb_rst;
  assign in_low_page = (addr[11:6] == 6'd0) && (addr[5:2] <= REG_CODE_ERRORS);
  assign in_matrix = (addr[11:7] == 5'b01000);
  assign locked = enable || busy;
  assign refused = write && locked && (in_matrix || (in_low_page && addr[5:2] == REG_GEOMETRY));
  assign error = !(in_low_page || in_matrix) || refused;
  assign write_ok = access && write && !error;

  // handshake, one access per request
  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!req_sync || ahb_rst) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata <= write ? 32'd0 : read_value;
      resp_err <= error;
    end
  end

  // read mux
  always_comb begin
    read_value = 32'd0;
    if (in_matrix) begin
      read_value = matrix_rdata;
    end else begin
      case (addr[5:2])
        REG_ID: read_value = BLOCK_ID;
        REG_CTRL: read_value = {31'd0, enable};
        REG_STATUS: read_value = {30'd0, ahb_rst, busy};
        REG_ERR: read_value = {27'd0, err_flags};
        REG_GEOMETRY: read_value = {7'd0, height_mb, 7'd0, width_mb};
        REG_SLICE_COUNT: read_value = slice_count;
        REG_MB_COUNT: read_value = mb_count;
        REG_DROP_COUNT: read_value = drop_count;
        REG_CODE_ERRORS: read_value = code_errors;
        default: read_value = 32'd0;
      endcase
    end
  end

  // control and geometry
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      width_mb <= 9'd0;
      height_mb <= 9'd0;
    end else if (write_ok && !in_matrix) begin
      if (addr[5:2] == REG_CTRL) begin
        enable <= wdata[0];
      end
      if (addr[5:2] == REG_GEOMETRY) begin
        width_mb <= wdata[8:0];
        height_mb <= wdata[24:16];
      end
    end
  end

  // error flags, a set in the same cycle as a clear wins
  assign err_clear = (write_ok && !in_matrix && addr[5:2] == REG_ERR) ? wdata[4:0] : 5'd0;
  assign err_set = {|evt_code_error, evt_length, evt_geometry, evt_header, evt_resync};

  always_ff @(posedge clk) begin
    if (rst) begin
      err_flags <= 5'd0;
    end else begin
      err_flags <= (err_flags & ~err_clear) | err_set;
    end
  end

  // macroblocks accepted and not yet delivered
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 12'd0;
    end else begin
      outstanding <= outstanding + (evt_accept ? 12'(evt_accept_mbs) : 12'd0) - (evt_mb_done ? 12'd1 : 12'd0);
    end
  end

  // a taken header counts before its macroblocks do
  assign busy = (outstanding != 12'd0) || header_pending;

  // status counters
  always_comb begin
    code_error_lanes = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      code_error_lanes = code_error_lanes + ($clog2(N_LANES+1))'(evt_code_error[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_count <= 32'd0;
      mb_count <= 32'd0;
      drop_count <= 32'd0;
      code_errors <= 32'd0;
    end else begin
      slice_count <= slice_count + (evt_accept ? 32'd1 : 32'd0);
      mb_count <= mb_count + (evt_mb_done ? 32'd1 : 32'd0);
      drop_count <= drop_count + (evt_drop ? 32'd1 : 32'd0);
      code_errors <= code_errors + 32'(code_error_lanes);
    end
  end

  vdec_matrix u_matrix (
    .clk(clk),
    .rst(rst),
    .write(write_ok && in_matrix),
    .word(addr[6:2]),
    .wdata(wdata),
    .rdata(matrix_rdata),
    .matrix(matrix)
  );

endmodule
