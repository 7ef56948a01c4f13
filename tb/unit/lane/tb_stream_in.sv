// Stream input unit testbench

module tb_stream_in;
  import vdec_pkg::*;

  localparam int N_LANES = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic [127:0]       s_axis_tdata;
  logic [31:0]        s_axis_tuser;
  logic               s_axis_tvalid;
  logic               s_axis_tlast;
  logic               s_axis_tready;
  logic               enable;
  logic [8:0]         width_mb;
  logic [8:0]         height_mb;
  logic [N_LANES-1:0] land_valid;
  logic [127:0]       land_data;
  logic               land_first;
  logic               land_last;
  logic [DESC_W-1:0]  land_desc;
  logic [N_LANES-1:0] land_ready;
  logic               evt_resync;
  logic               evt_header;
  logic               evt_geometry;
  logic               evt_length;
  logic               evt_accept;
  logic [3:0]         evt_accept_mbs;
  logic               evt_drop;

  vdec_stream_in #(.N_LANES(N_LANES)) dut (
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
    .evt_drop(evt_drop)
  );

  typedef struct packed {
    logic [127:0] data;
    logic [31:0]  user;
    logic         last;
  } port_beat_t;

  typedef struct packed {
    logic [127:0]      data;
    logic              first;
    logic              last;
    logic [DESC_W-1:0] desc;
  } land_beat_t;

  port_beat_t stream[$];
  land_beat_t expected[N_LANES][$];
  int errors = 0;
  int beat_serial = 0;

  // count expected events
  int want_resync = 0;
  int want_header = 0;
  int want_geometry = 0;
  int want_length = 0;
  int want_accept = 0;
  int want_mbs = 0;
  int want_drop = 0;
  int next_lane = 0;

  // count events seen
  int seen_resync = 0;
  int seen_header = 0;
  int seen_geometry = 0;
  int seen_length = 0;
  int seen_accept = 0;
  int seen_mbs = 0;
  int seen_drop = 0;

  localparam int WIDTH = 20;
  localparam int HEIGHT = 10;

  // add a slice and its expected outcome. Kinds: 0 good, 1 qscale 0, 2 reserved
  // bit, 3 past the width, 4 past the height, 5 no start bit on the first beat.
  function automatic void add_slice(int kind, int nbeats, int mbs, int mb_x, int mb_y);
    logic [31:0] user;
    user = '0;
    user[0] = (kind != 5);
    user[1 + D_MBCNT_LSB +: 3] = 3'(mbs - 1);
    user[1 + D_MBX_LSB +: 8] = 8'(mb_x);
    user[1 + D_MBY_LSB +: 8] = 8'(mb_y);
    user[1 + D_QSCALE_LSB +: 6] = (kind == 1) ? 6'd0 : 6'($urandom_range(1, 63));
    user[1 + D_MSEL_BIT] = 1'($urandom_range(0, 1));
    user[1 + D_FRAME_LSB +: 4] = 4'($urandom_range(0, 15));
    user[31] = (kind == 2);

    for (int j = 0; j < nbeats; j++) begin
      port_beat_t beat;
      beat.data = {$urandom(), $urandom(), 16'(beat_serial), 16'(j), $urandom()};
      beat.user = (j == 0) ? user : {$urandom() & 32'hfffffffe};
      beat.last = (j == nbeats - 1);
      beat_serial++;
      stream.push_back(beat);

      // predict the outcome of the beat
      if (kind == 5) begin
        want_resync++;
      end else if (kind != 0) begin
        if (j == 0)
          want_drop++;
      end else if (j < 256) begin
        land_beat_t out;
        out.data = beat.data;
        out.first = (j == 0);
        out.last = beat.last || (j == 255);
        out.desc = user[DESC_W:1];
        expected[next_lane].push_back(out);
      end
    end

    case (kind)
      0: begin
        want_accept++;
        want_mbs += mbs;
        if (nbeats > 256)
          want_length++;
        next_lane = (next_lane + 1) % N_LANES;
      end
      1, 2: want_header++;
      3, 4: want_geometry++;
      default: ;
    endcase
  endfunction

  // drive the port, holding each beat until it is taken
  int gap = 0;
  int port_taken = 0;

  initial begin
    bit taken = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    forever begin
      @(negedge clk);
      if (taken) begin
        void'(stream.pop_front());
        s_axis_tvalid = 1'b0;
        port_taken++;
      end
      if (!s_axis_tvalid && !rst && stream.size() != 0 && $urandom_range(0, 99) >= gap) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = stream[0].data;
        s_axis_tuser = stream[0].user;
        s_axis_tlast = stream[0].last;
      end
      taken = s_axis_tvalid && s_axis_tready;
    end
  end

  // apply random back-pressure and check each beat as it is taken
  int ready_share = 100;
  int landed = 0;

  initial begin
    land_ready = '0;
    forever begin
      @(negedge clk);
      for (int lane = 0; lane < N_LANES; lane++) begin
        land_ready[lane] = ($urandom_range(0, 99) < ready_share);
        if (land_valid[lane] && land_ready[lane]) begin
          land_beat_t want;
          if (expected[lane].size() == 0) begin
            $display("ERROR: lane %0d got an unexpected beat %h", lane, land_data);
            errors++;
          end else begin
            want = expected[lane].pop_front();
            if ({land_data, land_first, land_last} !== {want.data, want.first, want.last}
                || (land_first && land_desc !== want.desc)) begin
              $display("ERROR: lane %0d beat %h first %0d last %0d, want %h first %0d last %0d",
                       lane, land_data, land_first, land_last, want.data, want.first, want.last);
              errors++;
            end
          end
          landed++;
        end
      end
      if ($countones(land_valid) > 1) begin
        $display("ERROR: more than one lane addressed");
        errors++;
      end
    end
  end

  // count port stalls while every lane is ready
  int stalls = 0;

  always @(posedge clk) begin
    if (!rst && s_axis_tvalid && !s_axis_tready && ready_share == 100)
      stalls++;
  end

  always @(posedge clk) begin
    if (!rst) begin
      seen_resync += int'(evt_resync);
      seen_header += int'(evt_header);
      seen_geometry += int'(evt_geometry);
      seen_length += int'(evt_length);
      seen_accept += int'(evt_accept);
      seen_drop += int'(evt_drop);
      if (evt_accept)
        seen_mbs += int'(evt_accept_mbs);
    end
  end

  task automatic drain(string name);
    int waited = 0;
    while (stream.size() != 0 || landed_left() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 100000) begin
        $display("ERROR: %s: timed out, %0d port beats and %0d lane beats left", name, stream.size(), landed_left());
        errors++;
        break;
      end
    end
    repeat (8)
      @(negedge clk);
    $display("%s: done, %0d beats landed, %0d errors so far", name, landed, errors);
  endtask

  function automatic int landed_left();
    int n = 0;
    for (int lane = 0; lane < N_LANES; lane++)
      n += expected[lane].size();
    return n;
  endfunction

  task automatic check_count(string name, int seen, int want);
    if (seen != want) begin
      $display("ERROR: %s events %0d, want %0d", name, seen, want);
      errors++;
    end
  endtask

  initial begin
    enable = 1'b1;
    width_mb = 9'(WIDTH);
    height_mb = 9'(HEIGHT);
    repeat (4)
      @(negedge clk);
    if (s_axis_tready !== 1'b0) begin
      $display("ERROR: tready high in reset");
      errors++;
    end
    rst = 1'b0;

    // deal good slices round robin at full rate
    $display("deal: good slices of 1 to 256 beats");
    add_slice(0, 1, 1, 0, 0);
    add_slice(0, 256, 8, 12, 9);
    for (int s = 0; s < 10; s++)
      add_slice(0, $urandom_range(1, 40), $urandom_range(1, 8), 0, $urandom_range(0, HEIGHT - 1));
    drain("deal");
    $display("deal: %0d port stall cycles", stalls);
    if (stalls != 0) begin
      $display("ERROR: the port stalled with every lane ready");
      errors++;
    end

    // add back-pressure from the lanes and gaps on the port
    $display("pressure: random ready and valid");
    ready_share = 40;
    gap = 30;
    for (int s = 0; s < 12; s++)
      add_slice(0, $urandom_range(1, 30), 8, WIDTH - 8, HEIGHT - 1);
    drain("pressure");

    // raise every stream error, each followed by good slices
    $display("errors: header, geometry, length and start bit");
    ready_share = 80;
    gap = 10;
    add_slice(1, 3, 1, 0, 0);
    add_slice(0, 2, 1, 0, 0);
    add_slice(2, 1, 1, 0, 0);
    add_slice(0, 5, 2, 3, 3);
    add_slice(3, 4, 4, WIDTH - 3, 0);
    add_slice(0, 2, 3, WIDTH - 3, 0);
    add_slice(4, 2, 1, 0, HEIGHT);
    add_slice(0, 300, 1, 0, HEIGHT - 1);
    add_slice(5, 3, 1, 0, 0);
    add_slice(0, 257, 1, 1, 1);
    add_slice(0, 3, 1, 1, 1);
    drain("errors");

    // hold a slice start while decoding is disabled
    $display("enable: no header taken while enable is 0");
    enable = 1'b0;
    add_slice(0, 4, 1, 0, 0);
    add_slice(0, 6, 1, 0, 0);
    repeat (50) begin
      @(negedge clk);
      if (s_axis_tready || seen_accept != want_accept - 2) begin
        $display("ERROR: slice start taken while enable is 0");
        errors++;
      end
    end
    enable = 1'b1;
    while (seen_accept != want_accept - 1)
      @(negedge clk);
    enable = 1'b0;
    repeat (60)
      @(negedge clk);
    if (seen_accept != want_accept - 1 || landed_left() != 6) begin
      $display("ERROR: enable cleared mid-slice: %0d accepts, %0d beats waiting", seen_accept, landed_left());
      errors++;
    end
    enable = 1'b1;
    drain("enable");

    check_count("resync", seen_resync, want_resync);
    check_count("header", seen_header, want_header);
    check_count("geometry", seen_geometry, want_geometry);
    check_count("length", seen_length, want_length);
    check_count("accept", seen_accept, want_accept);
    check_count("macroblock", seen_mbs, want_mbs);
    check_count("drop", seen_drop, want_drop);
    $display("events: %0d accepted, %0d dropped, %0d resync beats, %0d over length",
             seen_accept, seen_drop, seen_resync, seen_length);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
