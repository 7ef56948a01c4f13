// Stream input

module vdec_stream_in
  import vdec_pkg::*;
#(
  parameter int N_LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [127:0]         s_axis_tdata,
  input  logic [31:0]          s_axis_tuser,
  input  logic                 s_axis_tvalid,
  input  logic                 s_axis_tlast,
  output logic                 s_axis_tready,

  input  logic                 enable,
  input  logic [8:0]           width_mb,
  input  logic [8:0]           height_mb,

  output logic [N_LANES-1:0]   land_valid,
  output logic [127:0]         land_data,
  output logic                 land_first,
  output logic                 land_last,
  output logic [DESC_W-1:0]    land_desc,
  input  logic [N_LANES-1:0]   land_ready,

  output logic                 evt_resync,
  output logic                 evt_header,
  output logic                 evt_geometry,
  output logic                 evt_length,
  output logic                 evt_accept,
  output logic [3:0]           evt_accept_mbs,
  output logic                 evt_drop,
  output logic                 header_pending
);

  localparam int LANE_W = (N_LANES > 1) ? $clog2(N_LANES) : 1;

  // register the port in a two-beat skid buffer
  logic [127:0] skid_data [2];
  logic [31:0]  skid_user [2];
  logic [1:0]   skid_last;
  logic [1:0]   skid_start;
  logic [8:0]   skid_width [2];
  logic [8:0]   skid_height [2];
  logic         skid_wr;
  logic         skid_rd;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         push;
  logic         pop;
  logic         port_start;
  logic         port_start_next;

  assign push = s_axis_tvalid & s_axis_tready;
  assign skid_count_next = skid_count + 2'(push) - 2'(pop);
  assign port_start_next = push ? (s_axis_tlast | (port_start & ~s_axis_tuser[0])) : port_start;

  // Keep the geometry of the cycle in which the port took each beat, so that a
  // header is judged by the geometry it was taken under. The check runs on the
  // buffered beat rather than at the port to keep the tuser inputs one flop deep.
  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[skid_wr] <= s_axis_tdata;
      skid_user[skid_wr] <= s_axis_tuser;
      skid_last[skid_wr] <= s_axis_tlast;
      skid_start[skid_wr] <= port_start;
      skid_width[skid_wr] <= width_mb;
      skid_height[skid_wr] <= height_mb;
    end
  end

  // hold tready low ahead of a slice start while decoding is disabled
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_wr <= 1'b0;
      skid_rd <= 1'b0;
      skid_count <= 2'd0;
      port_start <= 1'b1;
      s_axis_tready <= 1'b0;
    end else begin
      if (push)
        skid_wr <= ~skid_wr;
      if (pop)
        skid_rd <= ~skid_rd;
      skid_count <= skid_count_next;
      port_start <= port_start_next;
      s_axis_tready <= (skid_count_next != 2'd2) & (enable | ~port_start_next);
    end
  end

  // check each buffered beat as a header
  logic [1:0]   entry_valid;
  logic [3:0]   entry_mbs [2];
  logic [1:0]   entry_header_bad;
  logic [1:0]   entry_geometry_bad;
  logic [1:0]   entry_good;

  assign entry_valid[0] = (skid_count == 2'd2) | ((skid_count == 2'd1) & ~skid_rd);
  assign entry_valid[1] = (skid_count == 2'd2) | ((skid_count == 2'd1) & skid_rd);

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    assign entry_mbs[entry] = {1'b0, skid_user[entry][1 + D_MBCNT_LSB +: 3]} + 4'd1;
    assign entry_header_bad[entry] = (skid_user[entry][1 + D_QSCALE_LSB +: 6] == 6'd0) | skid_user[entry][31];
    assign entry_geometry_bad[entry] =
        ({2'b00, skid_user[entry][1 + D_MBX_LSB +: 8]} + 10'(entry_mbs[entry]) > {1'b0, skid_width[entry]})
      | ({1'b0, skid_user[entry][1 + D_MBY_LSB +: 8]} >= skid_height[entry]);
    assign entry_good[entry] = entry_valid[entry] & skid_start[entry] & skid_user[entry][0]
                             & ~entry_header_bad[entry] & ~entry_geometry_bad[entry];
  end

  // Register the wait to keep the header check out of the register block's
  // write decision. The flop stays 1 for one cycle past acceptance, which
  // bridges the cycle before the register block counts the slice's macroblocks.
  always_ff @(posedge clk) begin
    if (rst)
      header_pending <= 1'b0;
    else
      header_pending <= |entry_good;
  end

  // select the oldest beat
  logic [127:0] head_data;
  logic [31:0]  head_user;
  logic         head_last;
  logic         head_valid;
  logic [3:0]   head_mbs;
  logic         header_bad;
  logic         geometry_bad;

  assign head_data = skid_data[skid_rd];
  assign head_user = skid_user[skid_rd];
  assign head_last = skid_last[skid_rd];
  assign head_valid = (skid_count != 2'd0);
  assign head_mbs = entry_mbs[skid_rd];
  assign header_bad = entry_header_bad[skid_rd];
  assign geometry_bad = entry_geometry_bad[skid_rd];

  // track the slice and deal it to a lane
  logic               in_slice;
  logic               dropping;
  logic [7:0]         beat_count;
  logic [LANE_W-1:0]  next_lane;
  logic [LANE_W-1:0]  slice_lane;
  logic               out_valid;
  logic               out_free;
  logic               expect_start;
  logic               accept;
  logic               pass;
  logic               drop_bad;
  logic               drop_beat;
  logic               too_long;

  assign out_free = ~out_valid | (|(land_valid & land_ready));
  assign expect_start = ~in_slice & ~dropping;
  assign drop_beat = head_valid & (dropping | (expect_start & ~head_user[0]));
  // The port takes a slice start only if enable was 1 in the cycle before,
  // because tready is held low at a slice start otherwise. Decide the header
  // without enable, so that one taken as enable falls is still accepted or dropped.
  assign drop_bad = head_valid & expect_start & head_user[0] & (header_bad | geometry_bad);
  assign accept = head_valid & expect_start & head_user[0] & ~header_bad & ~geometry_bad & out_free;
  assign pass = head_valid & in_slice & out_free;
  assign too_long = (beat_count == 8'd255) & ~head_last;
  assign pop = drop_beat | drop_bad | accept | pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_slice <= 1'b0;
      dropping <= 1'b0;
      beat_count <= 8'd0;
      next_lane <= '0;
      slice_lane <= '0;
    end else begin
      if (dropping & head_valid & head_last)
        dropping <= 1'b0;
      if (drop_bad)
        dropping <= ~head_last;
      if (accept) begin
        in_slice <= ~head_last;
        beat_count <= 8'd1;
        slice_lane <= next_lane;
        next_lane <= (next_lane == LANE_W'(N_LANES - 1)) ? '0 : next_lane + 1'b1;
      end
      if (pass) begin
        beat_count <= beat_count + 8'd1;
        if (head_last) begin
          in_slice <= 1'b0;
        end else if (too_long) begin
          in_slice <= 1'b0;
          dropping <= 1'b1;
        end
      end
    end
  end

  // hold the beat for its lane
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      land_valid <= '0;
    end else if (accept | pass) begin
      out_valid <= 1'b1;
      land_valid <= '0;
      land_valid[accept ? next_lane : slice_lane] <= 1'b1;
    end else if (out_free) begin
      out_valid <= 1'b0;
      land_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept | pass) begin
      land_data <= head_data;
      land_first <= accept;
      land_last <= head_last | (pass & too_long);
    end
    if (accept)
      land_desc <= head_user[DESC_W:1];
  end

  // pulse error and count events
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_resync <= 1'b0;
      evt_header <= 1'b0;
      evt_geometry <= 1'b0;
      evt_length <= 1'b0;
      evt_accept <= 1'b0;
      evt_drop <= 1'b0;
    end else begin
      evt_resync <= head_valid & expect_start & ~head_user[0];
      evt_header <= drop_bad & header_bad;
      evt_geometry <= drop_bad & ~header_bad;
      evt_length <= pass & too_long;
      evt_accept <= accept;
      evt_drop <= drop_bad;
    end
  end

  always_ff @(posedge clk) begin
    evt_accept_mbs <= head_mbs;
  end

endmodule
