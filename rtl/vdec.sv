// VDEC top level

module vdec
  import vdec_pkg::*;
#(
  parameter int N_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ahb_clk,
  input  logic         ahb_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic [127:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  output logic [47:0]  pix_data,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic         pix_first,
  output logic         pix_last,
  output logic [7:0]   pix_mb_x,
  output logic [7:0]   pix_mb_y,
  output logic [3:0]   pix_frame
);

  // resets, each synchronized in its own domain and in the other
  logic core_reset_q;
  logic ahb_reset_q;
  logic core_reset_in_ahb_q;
  logic ahb_reset_in_core_q;
  logic rst;
  logic ahb_rst;
  logic core_rst_ahb;
  logic ahb_rst_core;

  vdec_sync u_core_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_reset_q)
  );

  vdec_sync u_ahb_reset_sync (
    .clk(ahb_clk),
    .d(ahb_rst_n),
    .q(ahb_reset_q)
  );

  vdec_sync u_core_reset_to_ahb (
    .clk(ahb_clk),
    .d(rst_n),
    .q(core_reset_in_ahb_q)
  );

  vdec_sync u_ahb_reset_to_core (
    .clk(clk),
    .d(ahb_rst_n),
    .q(ahb_reset_in_core_q)
  );

  assign rst = !(core_reset_q || test_mode);
  assign ahb_rst = !(ahb_reset_q || test_mode);
  assign core_rst_ahb = !(core_reset_in_ahb_q || test_mode);
  assign ahb_rst_core = !(ahb_reset_in_core_q || test_mode);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // registers and their bus
  logic req;
  logic [11:2] req_addr;
  logic [31:0] req_wdata;
  logic req_write;
  logic ack;
  logic [31:0] ack_rdata;
  logic ack_err;

  logic enable;
  logic [8:0] width_mb;
  logic [8:0] height_mb;
  logic [1:0][63:0][7:0] matrix;

  logic evt_resync;
  logic evt_header;
  logic evt_geometry;
  logic evt_length;
  logic evt_accept;
  logic [3:0] evt_accept_mbs;
  logic evt_drop;
  logic [N_LANES-1:0] evt_code_error;
  logic evt_mb_done;
  logic header_pending;

  vdec_ahb u_ahb (
    .clk(ahb_clk),
    .rst(ahb_rst),
    .core_rst(core_rst_ahb),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .req(req),
    .addr(req_addr),
    .wdata(req_wdata),
    .write(req_write),
    .ack(ack),
    .rdata(ack_rdata),
    .resp_err(ack_err)
  );

  vdec_regs #(
    .N_LANES(N_LANES)
  ) u_regs (
    .clk(clk),
    .rst(rst),
    .ahb_rst(ahb_rst_core),
    .req(req),
    .addr(req_addr),
    .wdata(req_wdata),
    .write(req_write),
    .ack(ack),
    .rdata(ack_rdata),
    .resp_err(ack_err),
    .evt_resync(evt_resync),
    .evt_header(evt_header),
    .evt_geometry(evt_geometry),
    .evt_length(evt_length),
    .evt_accept(evt_accept),
    .evt_accept_mbs(evt_accept_mbs),
    .evt_drop(evt_drop),
    .evt_code_error(evt_code_error),
    .evt_mb_done(evt_mb_done),
    .header_pending(header_pending),
    .enable(enable),
    .width_mb(width_mb),
    .height_mb(height_mb),
    .matrix(matrix)
  );

  // stream input
  logic [N_LANES-1:0] land_valid;
  logic [127:0] land_data;
  logic land_first;
  logic land_last;
  logic [DESC_W-1:0] land_desc;
  logic [N_LANES-1:0] land_ready;

  vdec_stream_in #(
    .N_LANES(N_LANES)
  ) u_stream_in (
    .clk(clk),
    .rst(rst),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .enable(enable),
    .width_mb(width_mb),
    .height_mb(height_mb),
    .land_valid(land_valid),
    .land_data(land_data),
    .land_first(land_first),
    .land_last(land_last),
    .land_desc(land_desc),
    .land_ready(land_ready),
    .evt_resync(evt_resync),
    .evt_header(evt_header),
    .evt_geometry(evt_geometry),
    .evt_length(evt_length),
    .evt_accept(evt_accept),
    .evt_accept_mbs(evt_accept_mbs),
    .evt_drop(evt_drop),
    .header_pending(header_pending)
  );

  // lanes
  logic [N_LANES-1:0] lane_active;
  logic [N_LANES-1:0] blk_valid;
  logic [N_LANES-1:0] blk_dpcm;
  logic [N_LANES-1:0][3:0] blk_index;
  logic [N_LANES-1:0][7:0] blk_mb_x;
  logic [N_LANES-1:0][7:0] blk_mb_y;
  logic [N_LANES-1:0][3:0] blk_frame;
  logic [N_LANES-1:0][5:0] blk_qscale;
  logic [N_LANES-1:0] blk_msel;
  logic [N_LANES-1:0] blk_last_mb;
  logic [N_LANES-1:0] blk_rd_en;
  logic [N_LANES-1:0][3:0] blk_rd_addr;
  logic [N_LANES-1:0][63:0] blk_rd_data;
  logic [N_LANES-1:0] blk_done;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    vdec_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .land_valid(land_valid[lane]),
      .land_data(land_data),
      .land_first(land_first),
      .land_last(land_last),
      .land_desc(land_desc),
      .land_ready(land_ready[lane]),
      .lane_active(lane_active[lane]),
      .blk_valid(blk_valid[lane]),
      .blk_dpcm(blk_dpcm[lane]),
      .blk_index(blk_index[lane]),
      .blk_mb_x(blk_mb_x[lane]),
      .blk_mb_y(blk_mb_y[lane]),
      .blk_frame(blk_frame[lane]),
      .blk_qscale(blk_qscale[lane]),
      .blk_msel(blk_msel[lane]),
      .blk_last_mb(blk_last_mb[lane]),
      .blk_rd_en(blk_rd_en[lane]),
      .blk_rd_addr(blk_rd_addr[lane]),
      .blk_rd_data(blk_rd_data[lane]),
      .blk_done(blk_done[lane]),
      .evt_code_error(evt_code_error[lane])
    );
  end

  // coefficient pool and scheduler
  logic be_valid;
  logic be_first;
  logic [3:0] be_word;
  logic [63:0] be_data;
  logic be_dpcm;
  logic [3:0] be_index;
  logic [7:0] be_mb_x;
  logic [7:0] be_mb_y;
  logic [3:0] be_frame;
  logic [5:0] be_qscale;
  logic be_msel;
  logic be_last_mb;
  logic be_ready;
  logic dp_valid;
  logic [3:0] dp_word;
  logic [63:0] dp_data;

  vdec_coef_pool #(
    .N_LANES(N_LANES)
  ) u_coef_pool (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_active(lane_active),
    .blk_valid(blk_valid),
    .blk_dpcm(blk_dpcm),
    .blk_index(blk_index),
    .blk_mb_x(blk_mb_x),
    .blk_mb_y(blk_mb_y),
    .blk_frame(blk_frame),
    .blk_qscale(blk_qscale),
    .blk_msel(blk_msel),
    .blk_last_mb(blk_last_mb),
    .blk_rd_en(blk_rd_en),
    .blk_rd_addr(blk_rd_addr),
    .blk_rd_data(blk_rd_data),
    .blk_done(blk_done),
    .be_valid(be_valid),
    .be_first(be_first),
    .be_word(be_word),
    .be_data(be_data),
    .be_dpcm(be_dpcm),
    .be_index(be_index),
    .be_mb_x(be_mb_x),
    .be_mb_y(be_mb_y),
    .be_frame(be_frame),
    .be_qscale(be_qscale),
    .be_msel(be_msel),
    .be_last_mb(be_last_mb),
    .be_ready(be_ready),
    .dp_valid(dp_valid),
    .dp_word(dp_word),
    .dp_data(dp_data)
  );

  // back end
  logic blk_start;
  logic tile_buffer;
  logic dq_valid;
  logic [3:0] dq_word;
  logic [63:0] dq_data;
  logic idct_valid;
  logic [3:0] idct_word;
  logic [47:0] idct_data;
  logic wr_valid;
  logic wr_buffer;
  logic [7:0] wr_addr;
  logic [47:0] wr_data;
  logic wr_last;
  logic [7:0] wr_mb_x;
  logic [7:0] wr_mb_y;
  logic [3:0] wr_frame;
  logic rd_valid;
  logic rd_buffer;
  logic [7:0] rd_addr;
  logic [47:0] rd_data;
  logic [1:0] full;
  logic [1:0][7:0] full_mb_x;
  logic [1:0][7:0] full_mb_y;
  logic [1:0][3:0] full_frame;

  assign blk_start = be_valid && be_first;

  vdec_dequant u_dequant (
    .clk(clk),
    .rst(rst),
    .in_valid(be_valid),
    .in_word(be_word),
    .in_data(be_data),
    .in_qscale(be_qscale),
    .in_msel(be_msel),
    .matrix(matrix),
    .out_valid(dq_valid),
    .out_word(dq_word),
    .out_data(dq_data)
  );

  vdec_idct u_idct (
    .clk(clk),
    .rst(rst),
    .in_valid(dq_valid),
    .in_word(dq_word),
    .in_data(dq_data),
    .out_valid(idct_valid),
    .out_word(idct_word),
    .out_data(idct_data)
  );

  vdec_dpcm u_dpcm (
    .clk(clk),
    .rst(rst),
    .blk_start(blk_start),
    .blk_index(be_index),
    .blk_dpcm(be_dpcm),
    .blk_mb_x(be_mb_x),
    .blk_mb_y(be_mb_y),
    .blk_frame(be_frame),
    .blk_buffer(tile_buffer),
    .dp_valid(dp_valid),
    .dp_word(dp_word),
    .dp_data(dp_data),
    .idct_valid(idct_valid),
    .idct_word(idct_word),
    .idct_data(idct_data),
    .wr_valid(wr_valid),
    .wr_buffer(wr_buffer),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_last(wr_last),
    .wr_mb_x(wr_mb_x),
    .wr_mb_y(wr_mb_y),
    .wr_frame(wr_frame)
  );

  vdec_tile u_tile (
    .clk(clk),
    .rst(rst),
    .blk_start(blk_start),
    .blk_index(be_index),
    .blk_buffer(tile_buffer),
    .be_ready(be_ready),
    .wr_valid(wr_valid),
    .wr_buffer(wr_buffer),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_last(wr_last),
    .wr_mb_x(wr_mb_x),
    .wr_mb_y(wr_mb_y),
    .wr_frame(wr_frame),
    .rd_valid(rd_valid),
    .rd_buffer(rd_buffer),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .full(full),
    .full_mb_x(full_mb_x),
    .full_mb_y(full_mb_y),
    .full_frame(full_frame)
  );

  vdec_pixel_out u_pixel_out (
    .clk(clk),
    .rst(rst),
    .full(full),
    .full_mb_x(full_mb_x),
    .full_mb_y(full_mb_y),
    .full_frame(full_frame),
    .wr_valid(wr_valid),
    .wr_buffer(wr_buffer),
    .rd_valid(rd_valid),
    .rd_buffer(rd_buffer),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .pix_mb_x(pix_mb_x),
    .pix_mb_y(pix_mb_y),
    .pix_frame(pix_frame),
    .pix_ready(pix_ready),
    .evt_mb_done(evt_mb_done)
  );

endmodule
