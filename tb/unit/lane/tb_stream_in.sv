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
  logic               header_pending;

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
    .evt_drop(evt_drop),
    .header_pending(header_pending)
  );

  typedef struct packed {
    logic [127:0] data;
    logic [31:0]  user;
    logic         last;
    logic         good_header;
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

  // Slices judged when the port takes their first beat, by their first beat serial
  int late_first[$];
  int take_cycle[int];
  bit take_dropped[int];

  // add a slice and its expected outcome. Kinds: 0 good, 1 qscale 0, 2 reserved
  // bit, 3 past the width, 4 past the height, 5 no start bit on the first beat.
  // A late slice gets its outcome only when its first beat is taken, from the
  // geometry of that cycle.
  function automatic void add_slice(int kind, int nbeats, int mbs, int mb_x, int mb_y, bit late = 1'b0);
    logic [31:0] user;
    if (late)
      late_first.push_back(beat_serial);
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
      beat.good_header = (j == 0) && (kind == 0) && !late;
      beat_serial++;
      stream.push_back(beat);
      if (late)
        continue;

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

    if (late)
      return;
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

  // judge a late slice whose first beat the port takes at the coming edge
  function automatic void judge_slice(int first);
    logic [31:0] user;
    int mbs;
    int nbeats;
    bit header_bad;
    bit geometry_bad;
    user = stream[0].user;
    mbs = int'(user[1 + D_MBCNT_LSB +: 3]) + 1;
    header_bad = (user[1 + D_QSCALE_LSB +: 6] == 6'd0) || user[31];
    geometry_bad = (int'(user[1 + D_MBX_LSB +: 8]) + mbs > int'(width_mb)) || (int'(user[1 + D_MBY_LSB +: 8]) >= int'(height_mb));
    nbeats = 1;
    while (!stream[nbeats - 1].last)
      nbeats++;
    take_cycle[first] = tick + 1;
    take_dropped[first] = header_bad || geometry_bad;
    if (header_bad) begin
      want_header++;
      want_drop++;
      return;
    end
    if (geometry_bad) begin
      want_geometry++;
      want_drop++;
      return;
    end
    for (int j = 0; j < nbeats && j < 256; j++) begin
      land_beat_t out;
      out.data = stream[j].data;
      out.first = (j == 0);
      out.last = stream[j].last || (j == 255);
      out.desc = user[DESC_W:1];
      expected[next_lane].push_back(out);
    end
    want_accept++;
    want_mbs += mbs;
    if (nbeats > 256)
      want_length++;
    next_lane = (next_lane + 1) % N_LANES;
  endfunction

  // count clock edges
  int tick = 0;

  always @(posedge clk)
    tick <= tick + 1;

  // Good headers taken and not yet counted by an accept event, by the tick of
  // the edge that took them. From the second cycle after that edge until the
  // cycle after its evt_accept, header_pending must be 1, so that STATUS.busy
  // (pending macroblocks or header_pending) covers the header.
  int pending_take[$];
  bit accept_before = 1'b0;
  int pending_misses = 0;

  always @(negedge clk) begin
    if (rst) begin
      pending_take.delete();
      accept_before = 1'b0;
    end else begin
      if (accept_before) begin
        if (pending_take.size() == 0) begin
          $display("ERROR: an accept event with no good header taken");
          errors++;
        end else begin
          void'(pending_take.pop_front());
        end
      end
      if (pending_take.size() != 0 && tick >= pending_take[0] + 1 && header_pending !== 1'b1) begin
        pending_misses++;
        if (pending_misses <= 10)
          $display("ERROR: header_pending is 0 in cycle %0d, %0d cycles after the edge that took a good header, before its accept event",
                   tick, tick - pending_take[0]);
        errors++;
      end
      accept_before = evt_accept;
    end
  end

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
      if (rst)
        s_axis_tvalid = 1'b0;
      if (!s_axis_tvalid && !rst && stream.size() != 0 && $urandom_range(0, 99) >= gap) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = stream[0].data;
        s_axis_tuser = stream[0].user;
        s_axis_tlast = stream[0].last;
      end
      taken = s_axis_tvalid && s_axis_tready;
      if (taken && late_first.size() != 0 && late_first[0] == port_taken) begin
        int first;
        first = late_first.pop_front();
        judge_slice(first);
        if (!take_dropped[first])
          pending_take.push_back(tick + 1);
      end else if (taken && stream[0].good_header) begin
        pending_take.push_back(tick + 1);
      end
    end
  end

  // apply random back-pressure and check each beat as it is taken
  int ready_share = 100;
  int landed = 0;
  logic [N_LANES-1:0] lane_blocked = '0;

  initial begin
    land_ready = '0;
    forever begin
      @(negedge clk);
      for (int lane = 0; lane < N_LANES; lane++) begin
        land_ready[lane] = !lane_blocked[lane] && ($urandom_range(0, 99) < ready_share);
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

  // Reset the unit and the bench's books after a failed trial, so that the next trial starts clean.
  task automatic recover(string name);
    @(posedge clk);
    #0.5;
    rst = 1'b1;
    repeat (3)
      @(posedge clk);
    #0.5;
    stream.delete();
    late_first.delete();
    for (int lane = 0; lane < N_LANES; lane++)
      expected[lane].delete();
    port_taken = beat_serial;
    next_lane = 0;
    lane_blocked = '0;
    enable = 1'b1;
    width_mb = 9'(WIDTH);
    height_mb = 9'(HEIGHT);
    rst = 1'b0;
    repeat (4)
      @(posedge clk);
    want_resync = seen_resync;
    want_header = seen_header;
    want_geometry = seen_geometry;
    want_length = seen_length;
    want_accept = seen_accept;
    want_mbs = seen_mbs;
    want_drop = seen_drop;
    $display("%s: unit reset after the failure", name);
  endtask

  // Trial at the slice start. Slice X (kind 0 good or 1 qscale 0, at mb_x and mb_y) and a good
  // two-beat slice Y are queued back to back, and the port is offered X's first beat in cycle 0.
  // Enable falls in cycle enable_at and stays 0 for the hold. With move set, the geometry changes
  // to new_width x new_height in cycle move_at. With block set, a one-beat slice P goes ahead of X
  // into a lane that takes no beat until cycle release_at, so X's header waits for the landing stage.
  int trials = 0;
  int trials_failed = 0;
  int headers_taken = 0;

  task automatic slice_start_trial(string name, int kind, int nbeats, int mbs, int mb_x, int mb_y, int enable_at,
                                   bit move, int move_at, int new_width, int new_height, bit block, int release_at);
    int first_x;
    int first_y;
    int start_cycle;
    int earliest;
    int latest;
    int errors_before;
    int waited;
    string outcome;
    string fault;

    fault = (kind == 1) ? "qscale 0" : "outside the geometry of that cycle";
    errors_before = errors;
    trials++;
    earliest = (block ? -3 : 0);
    earliest = (enable_at < earliest) ? enable_at : earliest;
    latest = (enable_at > 0) ? enable_at : 0;
    if (move && move_at > latest)
      latest = move_at;
    if (block && release_at > latest)
      latest = release_at;

    // step through the cycles of the trial
    @(posedge clk);
    #0.5;
    start_cycle = tick + 1 - earliest;
    for (int t = earliest; t <= latest; t++) begin
      if (block && t == -3) begin
        lane_blocked[next_lane] = 1'b1;
        add_slice(0, 1, 1, 0, 0, 1'b1);
      end
      if (t == 0) begin
        first_x = beat_serial;
        add_slice(kind, nbeats, mbs, mb_x, mb_y, 1'b1);
        first_y = beat_serial;
        add_slice(0, 2, 1, 0, 0, 1'b1);
      end
      if (t == enable_at)
        enable = 1'b0;
      if (move && t == move_at) begin
        width_mb = 9'(new_width);
        height_mb = 9'(new_height);
      end
      if (block && t == release_at)
        lane_blocked = '0;
      @(posedge clk);
      #0.5;
    end

    // hold enable at 0 and check the slice that the port started
    repeat (40)
      @(posedge clk);
    #0.5;
    if (!take_cycle.exists(first_x)) begin
      outcome = "held at its start";
    end else begin
      int taken_at;
      taken_at = take_cycle[first_x] - start_cycle;
      headers_taken++;
      outcome = $sformatf("taken in cycle %0d", taken_at);
      if (take_dropped[first_x])
        outcome = {outcome, ", to be dropped"};
      else
        outcome = {outcome, ", to land"};
      if (port_taken < first_y) begin
        $display("ERROR: %s: the port took X's header in cycle %0d with s_axis_tready 1, then only %0d of its %0d beats in 40 cycles with enable 0: s_axis_tready is held low in mid-slice",
                 name, taken_at, port_taken - first_x, nbeats);
        errors++;
      end else if (take_cycle.exists(first_y) && take_cycle[first_y] - start_cycle > enable_at + 1) begin
        $display("ERROR: %s: the port took the header of the next slice in cycle %0d with enable 0 from cycle %0d",
                 name, take_cycle[first_y] - start_cycle, enable_at);
        errors++;
      end
      if (!take_dropped[first_x] && landed_left() != 0) begin
        $display("ERROR: %s: X's header, taken in cycle %0d with s_axis_tready 1 and good by the geometry of that cycle, has not landed: %0d beats still to land with enable 0",
                 name, taken_at, landed_left());
        errors++;
      end
      if (take_dropped[first_x] && (seen_drop != want_drop || seen_header != want_header || seen_geometry != want_geometry)) begin
        $display("ERROR: %s: X's header, taken in cycle %0d with s_axis_tready 1 and bad (%s), is not dropped through its TLAST with enable 0",
                 name, taken_at, fault);
        errors++;
      end
    end

    // let the rest go with enable 1 and check the outcome of every slice
    enable = 1'b1;
    waited = 0;
    while ((stream.size() != 0 || landed_left() != 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    repeat (8)
      @(posedge clk);
    #0.5;
    if (stream.size() != 0 || landed_left() != 0 || seen_accept != want_accept || seen_drop != want_drop
        || seen_header != want_header || seen_geometry != want_geometry || seen_mbs != want_mbs) begin
      $display("ERROR: %s: after enable returns, %0d port beats and %0d lane beats are left, %0d accepts and %0d drops seen against %0d and %0d: a slice was judged on other rules than those of the cycle its header was taken in",
               name, stream.size(), landed_left(), seen_accept, seen_drop, want_accept, want_drop);
      errors++;
    end
    width_mb = 9'(WIDTH);
    height_mb = 9'(HEIGHT);
    $display("%s: X %s", name, outcome);
    if (errors != errors_before) begin
      trials_failed++;
      recover(name);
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

    // clear enable in each cycle around a slice start, lanes ready
    $display("window: enable cleared around the cycle a header is offered");
    gap = 0;
    ready_share = 100;
    for (int kind = 0; kind < 3; kind++) begin
      string label;
      label = (kind == 0) ? "good" : (kind == 1) ? "qscale 0" : "outside";
      for (int at = -2; at <= 4; at++)
        slice_start_trial($sformatf("window %s, enable 0 from cycle %0d", label, at), kind == 1, 3 + (at + 2) * 9 / 6,
                          kind == 2 ? 3 : 2, WIDTH - 2, 1, at, 1'b0, 0, 0, 0, 1'b0, 0);
    end

    // the same while the header waits for the landing stage behind a full lane
    $display("full lane: enable cleared while the header waits for a lane");
    for (int kind = 0; kind < 3; kind++) begin
      string label;
      label = (kind == 0) ? "good" : (kind == 1) ? "qscale 0" : "outside";
      for (int at = -1; at <= 14; at++)
        slice_start_trial($sformatf("full lane %s, enable 0 from cycle %0d, lane free from 12", label, at), kind == 1,
                          3 + (at + 1) % 10, kind == 2 ? 5 : 1, kind == 2 ? WIDTH - 4 : 0, HEIGHT - 1, at, 1'b0, 0, 0, 0,
                          1'b1, 12);
    end

    // move the geometry after enable falls, so that X changes sides
    $display("geometry: enable cleared, then the geometry moved around the header");
    for (int change = 0; change < 4; change++) begin
      for (int block = 0; block < 2; block++) begin
        for (int at = -1; at <= 2; at++) begin
          for (int move_at = at; move_at <= at + 6; move_at++) begin
            int mb_x;
            int mb_y;
            int new_width;
            int new_height;
            string label;
            mb_x = 0;
            mb_y = 0;
            new_width = WIDTH;
            new_height = HEIGHT;
            case (change)
              0: begin label = "inside to outside the width"; mb_x = WIDTH - 2; new_width = WIDTH - 1; end
              1: begin label = "outside to inside the width"; mb_x = WIDTH - 1; new_width = WIDTH + 1; end
              2: begin label = "inside to outside the height"; mb_y = HEIGHT - 1; new_height = HEIGHT - 1; end
              default: begin label = "outside to inside the height"; mb_y = HEIGHT; new_height = HEIGHT + 1; end
            endcase
            if (block)
              label = {label, " behind a full lane"};
            slice_start_trial($sformatf("geometry %s, enable 0 from cycle %0d, moved in cycle %0d", label, at, move_at),
                              0, 4 + move_at - at, 2, mb_x, mb_y, at, 1'b1, move_at, new_width, new_height, block, 10);
          end
        end
      end
    end
    $display("slice start trials: %0d run, %0d headers taken, %0d failed", trials, headers_taken, trials_failed);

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
