// VDEC top-level testbench

`timescale 1ns / 1ps

module vdec_tb;

  // case storage limits
  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_PIXEL_BEATS = 1 << 18;
  localparam int MAX_MBS = MAX_PIXEL_BEATS / 192;
  localparam int MAX_SLICES = 1 << 14;

  // register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_ERR = 12'h00C;
  localparam logic [11:0] A_GEOMETRY = 12'h010;
  localparam logic [11:0] A_SLICE_COUNT = 12'h014;
  localparam logic [11:0] A_MB_COUNT = 12'h018;
  localparam logic [11:0] A_DROP_COUNT = 12'h01C;
  localparam logic [11:0] A_CODE_ERRORS = 12'h020;
  localparam logic [11:0] A_MATRIX0 = 12'h400;
  localparam logic [11:0] A_MATRIX1 = 12'h440;
  localparam logic [31:0] ID_VALUE = 32'h5644_4543;
  localparam logic [31:0] MATRIX_RESET = 32'h1010_1010;

  // AHB responses as the bench sees them
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int HUNG = 3;

  // macroblock states
  localparam int MB_PENDING = 0;
  localparam int MB_ACTIVE = 1;
  localparam int MB_DONE = 2;
  localparam int MB_CANCELLED = 3;

  // resets taken from the specification
  localparam real RESET_NS = 40.0;
  localparam real AHB_PERIOD_NS = 2.5;
  localparam int AHB_ERROR_CYCLES = 4;
  localparam int DPCM_FLOOR = 900;

  // Drive a little after the falling edge and sample a little later, so that neither meets a rising edge.
  localparam real DRIVE_NS = 0.01;
  localparam real SAMPLE_NS = 0.02;

  // bench timeouts
  localparam int AHB_HANG_CYCLES = 200;
  localparam longint STALL_CYCLES = 40000;

  // DUT ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_clk = 1'b0;
  logic ahb_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic [127:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic [47:0] pix_data;
  logic pix_valid;
  logic pix_ready = 1'b0;
  logic pix_first;
  logic pix_last;
  logic [7:0] pix_mb_x;
  logic [7:0] pix_mb_y;
  logic [3:0] pix_frame;

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  vdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .ahb_clk(ahb_clk),
    .ahb_rst_n(ahb_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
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
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .pix_mb_x(pix_mb_x),
    .pix_mb_y(pix_mb_y),
    .pix_frame(pix_frame)
  );

  // clocks
  real period_ns = 1.176;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start ahb_clk at an odd offset so that its edges never line up with clk.
  initial begin
    #0.371;
    forever begin
      #(AHB_PERIOD_NS / 2.0);
      ahb_clk = ~ahb_clk;
    end
  end

  longint cycle = 0;

  task automatic clk_drive_point();
    @(negedge clk);
    #(DRIVE_NS);
  endtask

  task automatic ahb_drive_point();
    @(negedge ahb_clk);
    #(DRIVE_NS);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Loop bounds held in variables, so that loops around bus accesses are not unrolled.
  int matrix_words = 32;
  int write_attempts = 50;
  int reset_kinds = 3;
  int reset_phases = 5;
  int reset_accesses = 4;
  int read_only_registers = 6;
  int unmapped_addresses = 8;
  int hsize_values = 8;
  int random_resets = 6;

  // failures and progress
  int errors = 0;
  bit finished = 1'b0;
  string test_name = "workload";
  string phase = "start";

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("BENCH FAIL [%0.1f ns] %s: %s", $realtime, phase, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d failures", errors);
      finish_run_now();
    end
  endfunction

  function automatic void set_phase(string name);
    phase = name;
    $display("[%0.1f ns] %s", $realtime, name);
  endfunction

  // Report and stop. The caller must return at once, because the run ends only at the end of the time step.
  function automatic void abort_run(string message);
    fail(message);
    finish_run_now();
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, phase, message);
  endfunction

  // random numbers, one xorshift generator per process
  int unsigned random_state [5] = '{32'h1F2E_3D4C, 32'h5B6A_7988, 32'h0A1B_2C3D, 32'h7711_3355, 32'h2468_ACE1};

  function automatic int unsigned next_random(int which);
    int unsigned x;
    x = random_state[which];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[which] = x;
    return x;
  endfunction

  function automatic int random_range(int which, int low, int high);
    return low + int'(next_random(which) % (high - low + 1));
  endfunction

  localparam int RANDOM_STREAM = 0;
  localparam int RANDOM_PIXEL = 1;
  localparam int RANDOM_CONTROL = 2;
  localparam int RANDOM_POLL = 3;
  localparam int RANDOM_BUS = 4;

  // case data
  logic [164:0] stream_mem [MAX_BEATS];
  logic [68:0] expect_mem [MAX_PIXEL_BEATS];
  logic [32:0] meta_mem [16];
  logic [32:0] matrix_mem [33];
  int stream_beats = 0;
  int expect_mbs = 0;
  string case_name = "";

  // slice map, known for cases without dropped or cut slices
  bit slice_map_valid = 1'b0;
  int slice_count = 0;
  int slice_start [MAX_SLICES];
  int slice_first_mb [MAX_SLICES];
  int slice_mbs [MAX_SLICES];
  int slice_next_mb [MAX_SLICES];
  int beat_slice [MAX_BEATS];
  int mb_slice [MAX_MBS];

  // expected macroblocks, one FIFO per tag in file order
  int mb_state [MAX_MBS];
  int mb_next [MAX_MBS];
  int tag_head [int];

  // monitor state
  bit monitor_on = 1'b0;
  int pixel_beat = 0;
  int pixel_mb = -1;
  logic [19:0] pixel_tag = '0;
  int beats_taken = 0;
  int mbs_done = 0;
  int mbs_since_core_reset = 0;
  longint first_beat_cycle = 0;
  longint last_beat_cycle = 0;
  longint last_progress_cycle = 0;

  // traffic settings
  int ready_mode = 0;
  int gap_mode = 0;
  int stall_left = 0;
  int stream_pos = 0;
  int stream_pause_at = -1;
  bit stream_done = 1'b1;
  bit quiet_tuser = 1'b0;
  bit drain_frames = 1'b0;

  // reset bookkeeping
  int core_epoch = 0;
  bit core_reset_window = 1'b0;
  int release_stream_pos = 0;
  bit resync_expected = 1'b0;
  bit resets_done = 1'b0;

  function automatic logic [19:0] tag_of(int index);
    return expect_mem[index][67:48];
  endfunction

  function automatic string tag_text(logic [19:0] tag);
    return $sformatf("frame %0d mb_y %0d mb_x %0d", tag[19:16], tag[15:8], tag[7:0]);
  endfunction

  // file loading
  string names_of_case_files [4] = '{"stream.hex", "expect.hex", "meta.hex", "matrix.hex"};

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    case_name = name;

    // check the four files
    foreach (names_of_case_files[i]) begin
      if (!file_exists({dir, names_of_case_files[i]})) begin
        abort_run($sformatf("cannot read %s%s", dir, names_of_case_files[i]));
        return;
      end
    end

    // preset sentinels to find short files
    for (int i = 0; i < MAX_BEATS; i++) begin
      stream_mem[i] = {1'b1, 164'b0};
    end
    for (int i = 0; i < MAX_PIXEL_BEATS; i++) begin
      expect_mem[i] = {1'b1, 68'b0};
    end
    for (int i = 0; i < 16; i++) begin
      meta_mem[i] = {1'b1, 32'b0};
    end
    for (int i = 0; i < 33; i++) begin
      matrix_mem[i] = {1'b1, 32'b0};
    end

    $readmemh({dir, "stream.hex"}, stream_mem);
    $readmemh({dir, "expect.hex"}, expect_mem);
    $readmemh({dir, "meta.hex"}, meta_mem);
    $readmemh({dir, "matrix.hex"}, matrix_mem);

    // check sizes against meta.hex
    for (int i = 0; i < 9; i++) begin
      if (meta_mem[i][32]) begin
        abort_run($sformatf("meta.hex of %s has fewer than 9 words", name));
        return;
      end
    end
    stream_beats = int'(meta_mem[0][31:0]);
    expect_mbs = int'(meta_mem[1][31:0]);
    if (stream_beats < 1 || stream_beats >= MAX_BEATS) begin
      abort_run($sformatf("%s: stream beat count %0d out of range", name, stream_beats));
      return;
    end
    if (expect_mbs < 0 || expect_mbs >= MAX_MBS) begin
      abort_run($sformatf("%s: macroblock count %0d out of range", name, expect_mbs));
      return;
    end
    if (stream_mem[stream_beats - 1][164] || !stream_mem[stream_beats][164]) begin
      abort_run($sformatf("%s: stream.hex does not hold %0d beats", name, stream_beats));
      return;
    end
    for (int i = 0; i < stream_beats; i++) begin
      if (stream_mem[i][163:161] != 3'b000) begin
        abort_run($sformatf("%s: stream.hex line %0d is not a beat", name, i));
        return;
      end
    end
    if (!expect_mem[expect_mbs * 192][68] || (expect_mbs > 0 && expect_mem[expect_mbs * 192 - 1][68])) begin
      abort_run($sformatf("%s: expect.hex does not hold %0d macroblocks", name, expect_mbs));
      return;
    end
    if (matrix_mem[31][32] || !matrix_mem[32][32]) begin
      abort_run($sformatf("%s: matrix.hex does not hold 32 words", name));
      return;
    end
    note($sformatf("case %s: %0d stream beats, %0d macroblocks, ERR 0x%02h, drops %0d, code errors %0d, slices %0d",
                   name, stream_beats, expect_mbs, meta_mem[2][31:0], meta_mem[3][31:0], meta_mem[4][31:0],
                   meta_mem[5][31:0]));

    build_slice_map();
    clear_expectations();
  endtask

  // Map slices to expected macroblocks only where every slice is decoded whole.
  function automatic void build_slice_map();
    int beat;
    int mb;
    slice_map_valid = 1'b0;
    slice_count = 0;
    if ((meta_mem[2][3:0] != 4'h0) || (meta_mem[3][31:0] != 0)) begin
      return;
    end
    beat = 0;
    mb = 0;
    while (beat < stream_beats) begin
      logic [31:0] header;
      int count;
      header = stream_mem[beat][159:128];
      if (!header[0] || slice_count >= MAX_SLICES) begin
        fail($sformatf("%s: beat %0d starts a slice without sos", case_name, beat));
        return;
      end
      count = int'(header[3:1]) + 1;
      slice_start[slice_count] = beat;
      slice_first_mb[slice_count] = mb;
      slice_mbs[slice_count] = count;
      for (int i = 0; i < count; i++) begin
        logic [19:0] tag;
        tag = {header[30:27], header[19:12], header[11:4] + 8'(i)};
        if (mb + i >= expect_mbs || tag_of((mb + i) * 192) != tag) begin
          fail($sformatf("%s: slice %0d does not match expect.hex at macroblock %0d", case_name, slice_count, mb + i));
          return;
        end
        mb_slice[mb + i] = slice_count;
      end
      mb += count;
      do begin
        beat_slice[beat] = slice_count;
        beat++;
      end while (beat < stream_beats && !stream_mem[beat - 1][160]);
      slice_count++;
    end
    if (mb != expect_mbs) begin
      fail($sformatf("%s: slices hold %0d macroblocks, expect.hex %0d", case_name, mb, expect_mbs));
      return;
    end
    slice_map_valid = 1'b1;
  endfunction

  function automatic void rebuild_tag_index();
    tag_head.delete();
    for (int k = expect_mbs - 1; k >= 0; k--) begin
      int key;
      if (mb_state[k] == MB_PENDING) begin
        key = int'(tag_of(k * 192));
        mb_next[k] = tag_head.exists(key) ? tag_head[key] : -1;
        tag_head[key] = k;
      end
    end
  endfunction

  function automatic void clear_expectations();
    for (int k = 0; k < expect_mbs; k++) begin
      mb_state[k] = MB_PENDING;
    end
    for (int s = 0; s < slice_count; s++) begin
      slice_next_mb[s] = slice_first_mb[s];
    end
    rebuild_tag_index();
    pixel_beat = 0;
    pixel_mb = -1;
    beats_taken = 0;
    mbs_done = 0;
    mbs_since_core_reset = 0;
    release_stream_pos = 0;
    resync_expected = 1'b0;
  endfunction

  // Add a macroblock that the bench builds itself, with every sample equal.
  function automatic void add_flat_mb(logic [19:0] tag, logic [11:0] sample);
    for (int j = 0; j < 192; j++) begin
      expect_mem[expect_mbs * 192 + j] = {1'b0, tag, {4{sample}}};
    end
    expect_mem[(expect_mbs + 1) * 192] = {1'b1, 68'b0};
    mb_state[expect_mbs] = MB_PENDING;
    expect_mbs++;
    rebuild_tag_index();
  endfunction

  // pixel output monitor
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [69:0] previous_beat = '0;
  logic previous_rst_n = 1'b0;
  int core_reset_negedges = 0;

  function automatic void take_beat();
    logic [19:0] tag;
    int index;
    tag = {pix_frame, pix_mb_y, pix_mb_x};
    if (beats_taken == 0) begin
      first_beat_cycle = cycle;
    end
    beats_taken++;
    last_beat_cycle = cycle;
    last_progress_cycle = cycle;

    // find the macroblock at its first beat
    if (pixel_beat == 0) begin
      if (!pix_first) begin
        fail($sformatf("beat 0 of a macroblock (%s) without pix_first", tag_text(tag)));
      end
      if (!tag_head.exists(int'(tag))) begin
        fail($sformatf("macroblock %s is not expected, or arrives twice", tag_text(tag)));
        pixel_mb = -1;
      end
      else begin
        pixel_mb = tag_head[int'(tag)];
        if (mb_next[pixel_mb] < 0) begin
          tag_head.delete(int'(tag));
        end
        else begin
          tag_head[int'(tag)] = mb_next[pixel_mb];
        end
        mb_state[pixel_mb] = MB_ACTIVE;
        if (slice_map_valid) begin
          if (slice_next_mb[mb_slice[pixel_mb]] != pixel_mb) begin
            fail($sformatf("macroblock %s leaves out of order within slice %0d", tag_text(tag), mb_slice[pixel_mb]));
          end
          slice_next_mb[mb_slice[pixel_mb]] = pixel_mb + 1;
        end
      end
      pixel_tag = tag;
    end
    else begin
      if (pix_first) begin
        fail($sformatf("pix_first on beat %0d of macroblock %s", pixel_beat, tag_text(pixel_tag)));
      end
      if (tag != pixel_tag) begin
        fail($sformatf("tags change from %s to %s at beat %0d", tag_text(pixel_tag), tag_text(tag), pixel_beat));
      end
    end

    // compare the beat
    if (pix_last != (pixel_beat == 191)) begin
      fail($sformatf("pix_last is %0d on beat %0d of macroblock %s", pix_last, pixel_beat, tag_text(pixel_tag)));
    end
    if (pixel_mb >= 0) begin
      index = pixel_mb * 192 + pixel_beat;
      if (pix_data !== expect_mem[index][47:0]) begin
        fail($sformatf("macroblock %s beat %0d (component %0d block %0d row %0d half %0d): got %012h, expected %012h",
                       tag_text(pixel_tag), pixel_beat, pixel_beat / 64, (pixel_beat / 16) % 4, (pixel_beat / 2) % 8,
                       pixel_beat % 2, pix_data, expect_mem[index][47:0]));
      end
    end

    // close the macroblock
    if (pixel_beat == 191) begin
      if (pixel_mb >= 0) begin
        mb_state[pixel_mb] = MB_DONE;
      end
      mbs_done++;
      mbs_since_core_reset++;
      pixel_beat = 0;
      pixel_mb = -1;
      if (mbs_done % 64 == 0) begin
        note($sformatf("%0d of %0d macroblocks checked", mbs_done, expect_mbs));
      end
    end
    else begin
      pixel_beat++;
    end
  endfunction

  // sample point of the pixel port
  always @(negedge clk) begin
    #(SAMPLE_NS);
    if (!rst_n) begin
      core_reset_negedges++;
    end
    else begin
      core_reset_negedges = 0;
    end

    if (resets_done) begin
      // outputs known after reset
      if ($isunknown({s_axis_tready, pix_valid})) begin
        fail("s_axis_tready or pix_valid unknown");
      end
      if (pix_valid && $isunknown({pix_first, pix_last, pix_mb_x, pix_mb_y, pix_frame})) begin
        fail("pixel control outputs unknown while pix_valid is 1");
      end

      // quiet ports in core reset
      if (core_reset_negedges >= 4 && (s_axis_tready || pix_valid)) begin
        fail($sformatf("s_axis_tready %0d pix_valid %0d while the core is in reset", s_axis_tready, pix_valid));
      end

      // valid held and beat stable under back-pressure
      if (rst_n && previous_rst_n && previous_valid && !previous_ready) begin
        if (!pix_valid) begin
          fail("pix_valid falls before the beat is taken");
        end
        else if ({pix_first, pix_last, pix_frame, pix_mb_y, pix_mb_x, pix_data} != previous_beat) begin
          fail("pixel beat, tags or marks change under back-pressure");
        end
      end
      if (monitor_on && pix_valid && pix_ready) begin
        take_beat();
      end
    end
    previous_valid = pix_valid;
    previous_ready = pix_ready;
    previous_beat = {pix_first, pix_last, pix_frame, pix_mb_y, pix_mb_x, pix_data};
    previous_rst_n = rst_n;
  end

  // pix_ready patterns: always high, random, random with long stalls, or held low
  always @(negedge clk) begin
    #(DRIVE_NS);
    case (ready_mode)
      0: pix_ready = 1'b1;
      1: pix_ready = (next_random(RANDOM_PIXEL) % 100) >= 30;
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          pix_ready = 1'b0;
        end
        else if (next_random(RANDOM_PIXEL) % 6000 == 0) begin
          stall_left = random_range(RANDOM_PIXEL, 200, 2000);
          pix_ready = 1'b0;
        end
        else begin
          pix_ready = (next_random(RANDOM_PIXEL) % 100) >= 30;
        end
      end
      default: pix_ready = 1'b0;
    endcase
  end

  // Hold a slice of a new frame until every macroblock of the earlier slices has left.
  function automatic bit frame_waits(int beat);
    int s;
    if (!slice_map_valid) begin
      return 1'b0;
    end
    s = beat_slice[beat];
    if (s == 0 || slice_start[s] != beat || stream_mem[beat][158:155] == stream_mem[slice_start[s - 1]][158:155]) begin
      return 1'b0;
    end
    for (int k = 0; k < slice_first_mb[s]; k++) begin
      if (mb_state[k] == MB_PENDING || mb_state[k] == MB_ACTIVE) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // stream driver, AXI4-Stream master
  task automatic drive_stream();
    bit fire;
    stream_done = 1'b0;
    clk_drive_point();
    while (stream_pos < stream_beats) begin
      int idle;

      // pick a gap before the beat
      idle = 0;
      if (gap_mode != 0) begin
        int roll;
        roll = int'(next_random(RANDOM_STREAM) % 1000);
        if (roll < 150) begin
          idle = random_range(RANDOM_STREAM, 1, 4);
        end
        else if (roll < 152 && gap_mode == 2) begin
          idle = random_range(RANDOM_STREAM, 100, 1000);
        end
      end
      while (idle > 0 || stream_pause_at == stream_pos || (drain_frames && frame_waits(stream_pos))) begin
        s_axis_tvalid = 1'b0;
        if (idle > 0) begin
          idle--;
        end
        clk_drive_point();
      end

      // offer the beat until taken
      s_axis_tvalid = 1'b1;
      s_axis_tdata = stream_mem[stream_pos][127:0];
      s_axis_tuser = stream_mem[stream_pos][159:128];

      // After a core reset the DUT takes the next beat with tuser bit 0 set as a header, whatever its place.
      // Clear that bit on payload beats in the reset runs, so that the slice cut by the reset leaves no
      // stray header behind.
      if (quiet_tuser && slice_map_valid && slice_start[beat_slice[stream_pos]] != stream_pos) begin
        s_axis_tuser[0] = 1'b0;
      end
      s_axis_tlast = stream_mem[stream_pos][160];
      do begin
        #(SAMPLE_NS - DRIVE_NS);
        fire = s_axis_tvalid && s_axis_tready;
        clk_drive_point();
      end while (!fire);
      stream_pos++;
      last_progress_cycle = cycle;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    stream_done = 1'b1;
  endtask

  // AHB-Lite master
  bit ahb_lock = 1'b0;
  int ahb_count = 0;
  bit ahb_queue_write [8];
  logic [11:0] ahb_queue_addr [8];
  logic [31:0] ahb_queue_wdata [8];
  logic [2:0] ahb_queue_size [8];
  logic [31:0] ahb_queue_rdata [8];
  int ahb_queue_resp [8];
  int ahb_queue_waits [8];

  function automatic void ahb_drive_address(int index);
    if (index < ahb_count) begin
      hsel = 1'b1;
      haddr = ahb_queue_addr[index];
      htrans = 2'b10;
      hwrite = ahb_queue_write[index];
      hsize = ahb_queue_size[index];
    end
    else begin
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
    end
  endfunction

  // Run the queued transfers back to back, each address phase overlapping the previous data phase.
  task automatic ahb_run();
    int address_index;
    int data_index;
    int waits;
    for (int i = 0; i < ahb_count; i++) begin
      ahb_queue_resp[i] = ABORTED;
      ahb_queue_rdata[i] = '0;
      ahb_queue_waits[i] = 0;
    end
    if (!ahb_rst_n) begin
      return;
    end
    address_index = 0;
    data_index = -1;
    waits = 0;

    ahb_drive_point();
    forever begin
      ahb_drive_address(address_index);
      if (data_index >= 0 && ahb_queue_write[data_index]) begin
        hwdata = ahb_queue_wdata[data_index];
      end
      else begin
        hwdata = next_random(RANDOM_BUS);
      end
      #(SAMPLE_NS - DRIVE_NS);

      // the coming rising edge ends the data phase and takes the address phase when hready is 1
      if (hready) begin
        if (data_index >= 0) begin
          ahb_queue_resp[data_index] = hresp ? ERROR : OKAY;
          ahb_queue_rdata[data_index] = hrdata;
          ahb_queue_waits[data_index] = waits;
          last_progress_cycle = cycle;
        end
        data_index = address_index < ahb_count ? address_index : -1;
        if (data_index >= 0) begin
          address_index++;
        end
        waits = 0;
      end
      else begin
        waits++;
        if (waits > AHB_HANG_CYCLES) begin
          fail($sformatf("AHB access to 0x%03h hangs with hreadyout 0", ahb_queue_addr[data_index < 0 ? 0 : data_index]));
          if (data_index >= 0) begin
            ahb_queue_resp[data_index] = HUNG;
          end
          ahb_drive_address(ahb_count);
          return;
        end
      end
      if (data_index < 0 && address_index >= ahb_count) begin
        break;
      end
      ahb_drive_point();

      // A master in reset drives any data, so the slave must have taken the write data already.
      if (!ahb_rst_n) begin
        ahb_drive_address(ahb_count);
        hwdata = ~hwdata;
        return;
      end
    end
  endtask

  // Run every transfer from one process, so that the master is built once.
  bit ahb_request = 1'b0;

  always begin
    wait (ahb_request);
    ahb_run();
    ahb_request = 1'b0;
  end

  task automatic ahb_execute();
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic ahb_acquire();
    do begin
      @(posedge ahb_clk);
    end while (ahb_lock);
    ahb_lock = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_lock = 1'b0;
  endtask

  // One transfer without the lock, for callers that hold it.
  task automatic ahb_single(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                            output logic [31:0] rdata, output int resp);
    ahb_count = 1;
    ahb_queue_write[0] = write;
    ahb_queue_addr[0] = addr;
    ahb_queue_wdata[0] = wdata;
    ahb_queue_size[0] = size;
    ahb_execute();
    rdata = ahb_queue_rdata[0];
    resp = ahb_queue_resp[0];
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                            output logic [31:0] rdata, output int resp);
    ahb_acquire();
    ahb_single(write, addr, wdata, size, rdata, resp);
    ahb_release();
  endtask

  function automatic string resp_text(int resp);
    case (resp)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABORTED: return "cut off by ahb_rst_n";
      default: return "no response";
    endcase
  endfunction

  // Check register accesses in one process, so that each call site stays small.
  bit check_request = 1'b0;
  bit check_write = 1'b0;
  bit check_compare = 1'b0;
  logic [11:0] check_addr = '0;
  logic [31:0] check_data = '0;
  logic [31:0] check_rdata = '0;
  int check_expected = OKAY;
  string check_name = "";

  always begin
    int resp;
    wait (check_request);
    ahb_access(check_write, check_addr, check_data, 3'd2, check_rdata, resp);
    if (resp != check_expected && check_write) begin
      fail($sformatf("write 0x%08h to 0x%03h: %s, expected %s", check_data, check_addr, resp_text(resp),
                     resp_text(check_expected)));
    end
    else if (resp != check_expected) begin
      fail($sformatf("read from 0x%03h: %s 0x%08h, expected %s", check_addr, resp_text(resp), check_rdata,
                     resp_text(check_expected)));
    end
    else if (check_compare && check_rdata !== check_data) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", check_name, check_addr, check_rdata, check_data));
    end
    check_request = 1'b0;
  end

  task automatic register_check(bit write, logic [11:0] addr, logic [31:0] data, int expected, bit compare, string name);
    while (check_request) begin
      @(posedge ahb_clk);
    end
    check_write = write;
    check_addr = addr;
    check_data = data;
    check_expected = expected;
    check_compare = compare;
    check_name = name;
    check_request = 1'b1;
    wait (!check_request);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input int expected = OKAY);
    register_check(1'b1, addr, data, expected, 1'b0, "");
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, input int expected = OKAY);
    register_check(1'b0, addr, 32'h0, expected, 1'b0, "");
    data = check_rdata;
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    register_check(1'b0, addr, expected, OKAY, 1'b1, name);
  endtask

  // Write until OKAY, for accesses that can meet the end of a core reset.
  task automatic ahb_write_retry(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int resp;
    for (int attempt = 0; attempt < write_attempts; attempt++) begin
      ahb_access(1'b1, addr, data, 3'd2, unused, resp);
      if (resp == OKAY) begin
        return;
      end
      repeat (4) @(posedge ahb_clk);
    end
    fail($sformatf("write to 0x%03h never gets OKAY after a reset", addr));
  endtask

  // AHB-Lite response rules on the slave's outputs
  logic ahb_data_phase = 1'b0;
  logic previous_hresp = 1'b0;
  logic previous_hreadyout = 1'b1;
  logic previous_ahb_rst_n = 1'b0;
  logic hwrite_data_phase = 1'b0;

  always @(negedge ahb_clk) begin
    #(SAMPLE_NS);
    if (resets_done && ahb_rst_n && previous_ahb_rst_n) begin
      if ($isunknown({hreadyout, hresp})) begin
        fail("hreadyout or hresp unknown");
      end
      if (!ahb_data_phase && !(hreadyout && !hresp)) begin
        fail($sformatf("hreadyout %0d hresp %0d with no transfer in its data phase", hreadyout, hresp));
      end
      if (previous_hresp && !previous_hreadyout && !(hresp && hreadyout)) begin
        fail("first ERROR cycle not followed by hresp 1 with hreadyout 1");
      end
      if (hresp && hreadyout && !(previous_hresp && !previous_hreadyout)) begin
        fail("ERROR ends without its first cycle");
      end
      if (ahb_data_phase && hreadyout && !hresp && !hwrite_data_phase && $isunknown(hrdata)) begin
        fail("hrdata unknown at the end of a read");
      end
    end

    // track the data phase for the next edge
    if (!ahb_rst_n) begin
      ahb_data_phase = 1'b0;
    end
    else if (hready) begin
      ahb_data_phase = hsel && htrans[1];
      hwrite_data_phase = hwrite;
    end
    previous_hresp = hresp;
    previous_hreadyout = hreadyout;
    previous_ahb_rst_n = ahb_rst_n;
  end

  // resets
  // Assert both resets together and release each after its own length, so that neither domain runs from its
  // random start state.
  task automatic reset_staggered(real core_ns, real ahb_ns);
    rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    if (core_ns < ahb_ns) begin
      #(core_ns);
      rst_n = 1'b1;
      #(ahb_ns - core_ns);
      ahb_rst_n = 1'b1;
    end
    else begin
      #(ahb_ns);
      ahb_rst_n = 1'b1;
      #(core_ns - ahb_ns);
      rst_n = 1'b1;
    end
    repeat (8) @(posedge ahb_clk);
    resets_done = 1'b1;
  endtask

  task automatic reset_both();
    reset_staggered(RESET_NS, RESET_NS);
  endtask

  // Forget the macroblocks of every slice that had begun entering the DUT before the core reset ended.
  function automatic void core_reset_released();
    if (pixel_mb >= 0) begin
      mb_state[pixel_mb] = MB_CANCELLED;
    end
    pixel_beat = 0;
    pixel_mb = -1;
    mbs_since_core_reset = 0;
    release_stream_pos = stream_pos;
    if (slice_map_valid) begin
      for (int s = 0; s < slice_count; s++) begin
        if (slice_start[s] < stream_pos) begin
          for (int k = slice_first_mb[s]; k < slice_first_mb[s] + slice_mbs[s]; k++) begin
            if (mb_state[k] == MB_PENDING || mb_state[k] == MB_ACTIVE) begin
              mb_state[k] = MB_CANCELLED;
            end
          end
        end
      end
    end
    resync_expected = stream_pos < stream_beats && slice_map_valid && slice_start[beat_slice[stream_pos]] != stream_pos;
    rebuild_tag_index();
  endfunction

  // register programming
  task automatic program_case(bit retry);
    for (int j = 0; j < matrix_words; j++) begin
      if (retry) begin
        ahb_write_retry(A_MATRIX0 + 12'(4 * j), matrix_mem[j][31:0]);
      end
      else begin
        ahb_write(A_MATRIX0 + 12'(4 * j), matrix_mem[j][31:0]);
      end
    end
    ahb_write(A_GEOMETRY, meta_mem[6][31:0]);
    for (int j = 0; j < matrix_words; j++) begin
      ahb_expect(A_MATRIX0 + 12'(4 * j), matrix_mem[j][31:0], $sformatf("matrix word %0d", j));
    end
    ahb_expect(A_GEOMETRY, meta_mem[6][31:0], "GEOMETRY");
    ahb_write(A_CTRL, meta_mem[7][31:0]);
  endtask

  // waiting
  task automatic wait_delivered();
    last_progress_cycle = cycle;
    forever begin
      int pending;
      pending = 0;
      for (int k = 0; k < expect_mbs; k++) begin
        if (mb_state[k] == MB_PENDING || mb_state[k] == MB_ACTIVE) begin
          pending++;
        end
      end
      if (pending == 0 && stream_done) begin
        return;
      end
      if (cycle - last_progress_cycle > STALL_CYCLES) begin
        fail($sformatf("no progress for %0d cycles: %0d macroblocks missing, stream at beat %0d of %0d",
                       STALL_CYCLES, pending, stream_pos, stream_beats));
        report_missing();
        finish_run();
      end
      repeat (256) @(posedge clk);
    end
  endtask

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int k = 0; k < expect_mbs; k++) begin
      if (mb_state[k] == MB_PENDING || mb_state[k] == MB_ACTIVE) begin
        if (shown < 8) begin
          fail($sformatf("macroblock %0d (%s) missing", k, tag_text(tag_of(k * 192))));
        end
        shown++;
      end
    end
  endfunction

  task automatic wait_idle();
    logic [31:0] status;
    for (int i = 0; i < 2000; i++) begin
      ahb_read(A_STATUS, status);
      if (!status[0]) begin
        return;
      end
      repeat (20) @(posedge clk);
    end
    fail("STATUS.busy stays 1 after every macroblock has left");
  endtask

  task automatic check_counters(logic [31:0] err, logic [31:0] drops, logic [31:0] code_errors, logic [31:0] slices,
                                logic [31:0] mbs);
    ahb_expect(A_ERR, err, "ERR");
    ahb_expect(A_DROP_COUNT, drops, "DROP_COUNT");
    ahb_expect(A_CODE_ERRORS, code_errors, "CODE_ERRORS");
    ahb_expect(A_SLICE_COUNT, slices, "SLICE_COUNT");
    ahb_expect(A_MB_COUNT, mbs, "MB_COUNT");
    ahb_expect(A_STATUS, 32'h0, "STATUS");
  endtask

  // Let extra beats show, then compare the registers with meta.hex.
  task automatic finish_case();
    wait_delivered();
    wait_idle();
    repeat (500) @(posedge clk);
    report_missing();
    check_counters(meta_mem[2][31:0], meta_mem[3][31:0], meta_mem[4][31:0], meta_mem[5][31:0], meta_mem[1][31:0]);
    if (mbs_done != expect_mbs) begin
      fail($sformatf("%0d macroblocks delivered, %0d expected", mbs_done, expect_mbs));
    end
    note($sformatf("case %s done: %0d macroblocks, %0d beats", case_name, mbs_done, beats_taken));
  endtask

  // Run one case from reset to the register check.
  task automatic run_case(string name, int ready, int gaps, bit reset_first = 1'b1);
    set_phase(name);
    if (reset_first) begin
      monitor_on = 1'b0;
      reset_both();
    end
    load_case(name);
    ready_mode = ready;
    gap_mode = gaps;
    stream_pos = 0;
    stream_pause_at = -1;
    monitor_on = 1'b1;
    program_case(1'b0);
    note("registers programmed, stream starts");
    fork
      drive_stream();
    join_none
    finish_case();
  endtask

  function automatic int samples_per_kcycle();
    longint span;
    span = last_beat_cycle - first_beat_cycle + 1;
    if (beats_taken == 0 || span <= 0) begin
      return 0;
    end
    return int'((longint'(beats_taken) * 4 * 1000) / span);
  endfunction

  function automatic void finish_run_now();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    monitor_on = 1'b0;
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d failures in %s", errors, test_name);
    end
    $finish;
  endfunction

  task automatic finish_run();
    finish_run_now();
    wait (1'b0);
  endtask

  // tests
  task automatic test_workload();
    run_case("workload", 0, 0);
    $display("FIGURE samples_per_kcycle %0d", samples_per_kcycle());
    note($sformatf("%0d beats from cycle %0d to %0d", beats_taken, first_beat_cycle, last_beat_cycle));
  endtask

  task automatic test_random();
    string name;
    string pressure;
    if (!$value$plusargs("case=%s", name)) begin
      name = "random_a";
    end
    if (!$value$plusargs("pressure=%s", pressure)) begin
      pressure = "stalls";
    end
    if (pressure == "random") begin
      run_case(name, 1, 1);
    end
    else begin
      run_case(name, 2, 2);
    end
  endtask

  task automatic test_dpcm();
    int rate;
    run_case("dpcm_patterns", 1, 1);
    run_case("dpcm_heavy", 0, 0);
    rate = samples_per_kcycle();
    $display("FIGURE dpcm_samples_per_kcycle %0d", rate);
    if (rate < DPCM_FLOOR) begin
      fail($sformatf("DPCM rate %0d samples per 1,000 cycles is under the floor of %0d", rate, DPCM_FLOOR));
    end
  endtask

  task automatic test_errors();
    run_case("errors", 0, 1);
  endtask

  task automatic test_slices();
    run_case("short_slices", 0, 0);
    run_case("frames", 0, 1);
  endtask

  // Serve each lane alone, queue slices at chosen ring positions and end slices early on code errors.
  task automatic test_lanes();
    drain_frames = 1'b1;
    run_case("lanes", 0, 0);
    drain_frames = 1'b0;
  endtask

  // register tests
  function automatic logic [31:0] header_word(int mbs, int mb_x, int mb_y, int qscale, int msel, int frame);
    return {1'b0, 4'(frame), 1'(msel), 6'(qscale), 8'(mb_y), 8'(mb_x), 3'(mbs - 1), 1'b1};
  endfunction

  function automatic void put_beat(logic last, logic [31:0] user, logic [127:0] data);
    stream_mem[stream_beats] = {1'b0, 3'b000, last, user, data};
    stream_beats++;
    stream_mem[stream_beats] = {1'b1, 164'b0};
  endfunction

  function automatic logic [31:0] matrix_pattern(int word);
    return {8'(8 * word + 1), 8'(8 * word + 3) ^ 8'hA5, 8'(255 - word), 8'(word * 7 + 5)};
  endfunction

  // Drive one IDLE or BUSY transfer, which must get a zero-wait OKAY.
  task automatic ahb_idle_transfer(logic [1:0] kind);
    ahb_acquire();
    ahb_drive_point();
    hsel = 1'b1;
    haddr = A_CTRL;
    htrans = kind;
    hwrite = 1'b1;
    hsize = 3'd2;
    ahb_drive_point();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h1;
    #(SAMPLE_NS - DRIVE_NS);
    if (!hreadyout || hresp) begin
      fail($sformatf("htrans %0d gets hreadyout %0d hresp %0d", kind, hreadyout, hresp));
    end
    ahb_drive_point();
    ahb_release();
  endtask

  // A NONSEQ write with hsel 0 must not reach the registers.
  task automatic ahb_unselected_write();
    ahb_acquire();
    ahb_drive_point();
    hsel = 1'b0;
    haddr = A_CTRL;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    ahb_drive_point();
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h1;
    repeat (2) ahb_drive_point();
    ahb_release();
  endtask

  task automatic ahb_sized_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size, int expected);
    logic [31:0] unused;
    int resp;
    ahb_access(1'b1, addr, data, size, unused, resp);
    if (resp != expected) begin
      fail($sformatf("write to 0x%03h with hsize %0d: %s, expected %s", addr, size, resp_text(resp), resp_text(expected)));
    end
  endtask

  bit hammer_on = 1'b0;
  bit hammer_done = 1'b1;
  int hammer_count = 0;

  // Write garbage to the geometry and matrices, which must be refused while enabled or busy.
  task automatic hammer_refused_writes();
    hammer_done = 1'b0;
    while (hammer_on) begin
      logic [11:0] addr;
      logic [31:0] value;
      addr = (next_random(RANDOM_CONTROL) % 4 == 0) ? A_GEOMETRY : A_MATRIX0 + 12'(4 * (next_random(RANDOM_CONTROL) % 32));
      value = next_random(RANDOM_CONTROL);
      ahb_write(addr, value, ERROR);
      hammer_count++;
      repeat (random_range(RANDOM_CONTROL, 0, 30)) @(posedge ahb_clk);
    end
    hammer_done = 1'b1;
  endtask

  task automatic wait_stream_at(int position, int limit);
    for (int i = 0; i < limit && stream_pos < position; i++) begin
      @(posedge clk);
    end
    if (stream_pos < position) begin
      fail($sformatf("stream stops at beat %0d before beat %0d", stream_pos, position));
    end
  endtask

  task automatic check_matrices_and_geometry(logic [31:0] geometry);
    for (int j = 0; j < matrix_words; j++) begin
      ahb_expect(A_MATRIX0 + 12'(4 * j), matrix_mem[j][31:0], $sformatf("matrix word %0d", j));
    end
    ahb_expect(A_GEOMETRY, geometry, "GEOMETRY");
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [11:0] unmapped [8] = '{12'h024, 12'h028, 12'h100, 12'h3FC, 12'h480, 12'h4FC, 12'h800, 12'hFFC};
    logic [11:0] read_only [6] = '{A_ID, A_STATUS, A_SLICE_COUNT, A_MB_COUNT, A_DROP_COUNT, A_CODE_ERRORS};
    logic [31:0] read_only_reset [6] = '{ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

    // check reset values
    set_phase("reset values");
    reset_both();
    ahb_expect(A_ID, ID_VALUE, "ID");
    ahb_expect(A_CTRL, 32'h0, "CTRL");
    ahb_expect(A_STATUS, 32'h0, "STATUS");
    ahb_expect(A_ERR, 32'h0, "ERR");
    ahb_expect(A_GEOMETRY, 32'h0, "GEOMETRY");
    ahb_expect(A_SLICE_COUNT, 32'h0, "SLICE_COUNT");
    ahb_expect(A_MB_COUNT, 32'h0, "MB_COUNT");
    ahb_expect(A_DROP_COUNT, 32'h0, "DROP_COUNT");
    ahb_expect(A_CODE_ERRORS, 32'h0, "CODE_ERRORS");
    for (int j = 0; j < matrix_words; j++) begin
      ahb_expect(A_MATRIX0 + 12'(4 * j), MATRIX_RESET, $sformatf("matrix word %0d", j));
    end

    // check IDLE, BUSY and unselected transfers
    set_phase("idle transfers");
    ahb_idle_transfer(2'b00);
    ahb_idle_transfer(2'b01);
    ahb_unselected_write();
    ahb_expect(A_CTRL, 32'h0, "CTRL after an unselected write");

    // write and read every writable register
    set_phase("read and write");
    ahb_write(A_CTRL, 32'hFFFF_FFFF);
    ahb_expect(A_CTRL, 32'h1, "CTRL");
    ahb_write(A_CTRL, 32'h0);
    ahb_expect(A_CTRL, 32'h0, "CTRL");
    ahb_write(A_GEOMETRY, 32'hFFFF_FFFF);
    ahb_expect(A_GEOMETRY, 32'h01FF_01FF, "GEOMETRY");
    ahb_write(A_GEOMETRY, 32'h00A5_015A);
    ahb_expect(A_GEOMETRY, 32'h00A5_015A, "GEOMETRY");
    for (int j = 0; j < matrix_words; j++) begin
      ahb_write(A_MATRIX0 + 12'(4 * j), matrix_pattern(j));
    end
    for (int j = 0; j < matrix_words; j++) begin
      ahb_expect(A_MATRIX0 + 12'(4 * j), matrix_pattern(j), $sformatf("matrix word %0d", j));
    end

    // run pipelined transfers, each address phase in the previous data phase
    set_phase("pipelined transfers");
    ahb_acquire();
    ahb_count = 4;
    ahb_queue_write = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    ahb_queue_addr = '{A_MATRIX1 + 12'h014, A_MATRIX1 + 12'h014, A_ERR, A_ID, 12'h0, 12'h0, 12'h0, 12'h0};
    ahb_queue_wdata = '{32'hC3A5_5A3C, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    ahb_queue_size = '{3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2};
    ahb_execute();
    for (int i = 0; i < 4; i++) begin
      if (ahb_queue_resp[i] != OKAY) begin
        fail($sformatf("pipelined transfer %0d: %s", i, resp_text(ahb_queue_resp[i])));
      end
    end
    if (ahb_queue_rdata[1] !== 32'hC3A5_5A3C || ahb_queue_rdata[3] !== ID_VALUE) begin
      fail($sformatf("pipelined reads return 0x%08h and 0x%08h", ahb_queue_rdata[1], ahb_queue_rdata[3]));
    end
    ahb_release();

    // write read-only registers
    set_phase("read-only registers");
    for (int i = 0; i < read_only_registers; i++) begin
      ahb_write(read_only[i], 32'hFFFF_FFFF);
      ahb_expect(read_only[i], read_only_reset[i], $sformatf("read-only register 0x%03h", read_only[i]));
    end
    ahb_write(A_ERR, 32'hFFFF_FFFF);
    ahb_expect(A_ERR, 32'h0, "ERR");

    // check ERROR responses
    set_phase("error responses");
    for (int i = 0; i < unmapped_addresses; i++) begin
      ahb_read(unmapped[i], data, ERROR);
      ahb_write(unmapped[i], 32'h1, ERROR);
    end
    ahb_write(12'h005, 32'h1, ERROR);
    ahb_write(12'h402, 32'h0, ERROR);
    ahb_read(12'h013, data, ERROR);
    for (int size = 0; size < hsize_values; size++) begin
      if (size != 2) begin
        ahb_sized_write(A_CTRL, 32'h1, 3'(size), ERROR);
        ahb_sized_write(A_MATRIX0, 32'h0, 3'(size), ERROR);
      end
    end
    ahb_expect(A_CTRL, 32'h0, "CTRL after refused writes");
    ahb_expect(A_MATRIX0, matrix_pattern(0), "matrix word 0 after refused writes");

    // refuse geometry and matrix writes while enabled
    set_phase("writes while enabled");
    ahb_write(A_CTRL, 32'h1);
    ahb_write(A_GEOMETRY, 32'h0001_0001, ERROR);
    ahb_write(A_MATRIX0 + 12'h00C, 32'h0, ERROR);
    ahb_write(A_MATRIX1 + 12'h03C, 32'h0, ERROR);
    ahb_expect(A_GEOMETRY, 32'h00A5_015A, "GEOMETRY while enabled");
    ahb_expect(A_MATRIX0 + 12'h00C, matrix_pattern(3), "matrix word 3 while enabled");
    ahb_expect(A_MATRIX1 + 12'h03C, matrix_pattern(31), "matrix word 31 while enabled");
    ahb_write(A_CTRL, 32'h0);

    test_error_flags();
    test_busy_writes();
  endtask

  // Raise every ERR flag with slices built here, then clear them one by one.
  task automatic test_error_flags();
    logic [127:0] zero_payload;
    set_phase("error flags");
    zero_payload = '0;
    monitor_on = 1'b0;
    case_name = "error flags";
    stream_beats = 0;
    expect_mbs = 0;
    slice_map_valid = 1'b0;
    slice_count = 0;
    expect_mem[0] = {1'b1, 68'b0};
    for (int j = 0; j < 16; j++) begin
      meta_mem[j] = '0;
    end

    // beat without sos, bad qscale, reserved bit, outside the geometry
    put_beat(1'b1, 32'h0000_0000, {4{32'hDEAD_BEEF}});
    put_beat(1'b0, header_word(1, 0, 0, 0, 0, 1), zero_payload);
    put_beat(1'b1, 32'h0, zero_payload);
    put_beat(1'b1, header_word(1, 0, 0, 5, 0, 2) | 32'h8000_0000, zero_payload);
    put_beat(1'b1, header_word(1, 0, 2, 5, 0, 3), zero_payload);
    put_beat(1'b1, header_word(2, 3, 0, 5, 0, 4), zero_payload);

    // A zero payload fails its first DC code, so the over-length slice decodes to one flat macroblock.
    put_beat(1'b0, header_word(1, 1, 1, 1, 0, 7), zero_payload);
    for (int j = 1; j < 300; j++) begin
      put_beat(j == 299, 32'h0, zero_payload);
    end
    clear_expectations();
    add_flat_mb({4'd7, 8'd1, 8'd1}, 12'h800);

    ahb_write(A_GEOMETRY, 32'h0002_0004);
    ahb_write(A_CTRL, 32'h1);
    ready_mode = 0;
    gap_mode = 0;
    stream_pos = 0;
    stream_pause_at = -1;
    monitor_on = 1'b1;
    fork
      drive_stream();
    join_none
    wait_delivered();
    wait_idle();
    repeat (500) @(posedge clk);
    report_missing();
    check_counters(32'h1F, 32'd4, 32'd1, 32'd1, 32'd1);

    // clear with W1C
    ahb_write(A_ERR, 32'h0);
    ahb_expect(A_ERR, 32'h1F, "ERR after writing 0");
    ahb_write(A_ERR, 32'h1);
    ahb_expect(A_ERR, 32'h1E, "ERR after clearing resync");
    ahb_write(A_ERR, 32'hFFFF_FFE6);
    ahb_expect(A_ERR, 32'h18, "ERR after clearing header and geometry");
    ahb_write(A_ERR, 32'h8);
    ahb_expect(A_ERR, 32'h10, "ERR after clearing length");
    ahb_write(A_ERR, 32'h10);
    ahb_expect(A_ERR, 32'h0, "ERR after clearing code");
    ahb_write(A_CTRL, 32'h0);
  endtask

  // Refused writes while busy and while enabled under traffic, and enable cleared in mid-slice.
  task automatic test_busy_writes();
    logic [31:0] status;
    int next_start;
    set_phase("writes while busy");
    monitor_on = 1'b0;
    reset_both();
    load_case("short_slices");
    if (!slice_map_valid || slice_count < 2 || slice_start[1] < 3) begin
      fail("short_slices does not start with a slice of three beats or more");
      return;
    end
    next_start = slice_start[1];
    ready_mode = 3;
    gap_mode = 0;
    stream_pos = 0;
    stream_pause_at = 2;
    monitor_on = 1'b1;
    program_case(1'b0);
    fork
      drive_stream();
    join_none
    wait_stream_at(2, 5000);
    repeat (50) @(posedge clk);

    // clear enable in mid-slice, then write while busy
    ahb_write(A_CTRL, 32'h0);
    ahb_read(A_STATUS, status);
    if (!status[0]) begin
      fail("STATUS.busy is 0 with a slice accepted and no macroblock out");
    end
    ahb_write(A_GEOMETRY, 32'h0003_0003, ERROR);
    ahb_write(A_MATRIX0, 32'h0, ERROR);
    ahb_write(A_MATRIX1 + 12'h024, 32'hFFFF_FFFF, ERROR);
    check_matrices_and_geometry(meta_mem[6][31:0]);

    // finish the slice, then hold at the next slice start
    set_phase("enable cleared in mid-slice");
    stream_pause_at = -1;
    ready_mode = 1;
    wait_stream_at(next_start, 20000);
    repeat (2000) @(posedge clk);
    if (stream_pos != next_start) begin
      fail($sformatf("stream goes on to beat %0d with enable 0, the next slice starts at beat %0d", stream_pos, next_start));
    end
    else begin
      note($sformatf("stream holds at beat %0d with enable 0", next_start));
    end

    // decode the rest under refused writes
    set_phase("writes while enabled, in traffic");
    ahb_write(A_CTRL, 32'h1);
    hammer_on = 1'b1;
    fork
      hammer_refused_writes();
    join_none
    ready_mode = 2;
    gap_mode = 1;
    wait_delivered();
    hammer_on = 1'b0;
    wait (hammer_done);
    note($sformatf("%0d refused writes in traffic", hammer_count));
    finish_case();
    check_matrices_and_geometry(meta_mem[6][31:0]);
  endtask

  // background register traffic for the reset tests
  bit poll_on = 1'b0;
  bit poll_done = 1'b1;

  task automatic poll_registers();
    int last_mb_count;
    int epoch;
    poll_done = 1'b0;
    last_mb_count = 0;
    epoch = core_epoch;
    while (poll_on) begin
      int choice;
      int resp;
      logic [31:0] data;
      bit refused_write;
      choice = int'(next_random(RANDOM_POLL) % 6);
      refused_write = 1'b0;
      case (choice)
        0: ahb_access(1'b0, A_MB_COUNT, 32'h0, 3'd2, data, resp);
        1: ahb_access(1'b0, A_STATUS, 32'h0, 3'd2, data, resp);
        2: ahb_access(1'b0, A_SLICE_COUNT, 32'h0, 3'd2, data, resp);
        3: ahb_access(1'b1, A_ERR, 32'h0, 3'd2, data, resp);
        4: ahb_access(1'b1, A_ID, 32'hFFFF_FFFF, 3'd2, data, resp);
        default: begin
          if (!core_reset_window) begin
            refused_write = 1'b1;
            ahb_access(1'b1, A_GEOMETRY, 32'h0, 3'd2, data, resp);
          end
          else begin
            resp = ABORTED;
          end
        end
      endcase
      if (epoch != core_epoch) begin
        epoch = core_epoch;
        last_mb_count = 0;
      end
      if (resp == OKAY && refused_write) begin
        fail("GEOMETRY write accepted while enabled");
      end
      if (resp == ERROR && !refused_write && !core_reset_window) begin
        fail($sformatf("poll access %0d gets ERROR with the core out of reset", choice));
      end
      if (resp == OKAY && choice == 0 && !core_reset_window) begin
        if (int'(data) < last_mb_count) begin
          fail($sformatf("MB_COUNT goes back from %0d to %0d", last_mb_count, data));
        end
        if (int'(data) > mbs_since_core_reset) begin
          fail($sformatf("MB_COUNT reads %0d with %0d macroblocks out", data, mbs_since_core_reset));
        end
        last_mb_count = int'(data);
      end
      repeat (random_range(RANDOM_POLL, 0, 12)) @(posedge ahb_clk);
    end
    poll_done = 1'b1;
  endtask

  // reset pulses
  real reset_start = 0.0;
  string reset_names [3] = '{"AHB reset", "core reset", "both resets"};

  // Take the bus while a reset is asserted, so that an access can start in the first cycle after it.
  task automatic take_bus_before(real deadline);
    while (ahb_lock && $realtime < deadline) begin
      @(posedge ahb_clk);
    end
    if (ahb_lock) begin
      fail("an AHB access is still in flight when the reset ends");
      while (ahb_lock) begin
        @(posedge ahb_clk);
      end
    end
    ahb_lock = 1'b1;
  endtask

  task automatic wait_until(real when);
    if (when > $realtime) begin
      #(when - $realtime);
    end
  endtask

  // kind: 0 AHB reset alone, 1 core reset alone, 2 both together
  task automatic pulse_reset(int kind, bit reprogram);
    logic [31:0] data;
    int resp;
    reset_start = $realtime;
    if (kind != 0) begin
      core_epoch++;
      core_reset_window = 1'b1;
      rst_n = 1'b0;
    end
    if (kind != 1) begin
      ahb_rst_n = 1'b0;
    end
    take_bus_before(reset_start + RESET_NS);
    wait_until(reset_start + RESET_NS);
    rst_n = 1'b1;
    ahb_rst_n = 1'b1;

    // access in the first cycle after the reset
    ahb_single(1'b0, A_ID, 32'h0, 3'd2, data, resp);
    if (kind == 0) begin
      if (resp != OKAY || data !== ID_VALUE) begin
        fail($sformatf("ID read in the first cycle after ahb_rst_n: %s 0x%08h", resp_text(resp), data));
      end
    end
    else if (!(resp == ERROR || (resp == OKAY && data === ID_VALUE))) begin
      fail($sformatf("ID read in the first cycle after rst_n: %s 0x%08h", resp_text(resp), data));
    end
    if (kind != 0) begin
      core_reset_released();
    end
    ahb_release();
    note($sformatf("%s of %0.1f ns released at stream beat %0d, first access %s", reset_names[kind], RESET_NS,
                   stream_pos, resp_text(resp)));
    if (kind != 0 && reprogram) begin
      program_case(1'b1);
      core_reset_window = 1'b0;
    end
  endtask

  // Check the counters against the slices that entered after the last core reset.
  task automatic finish_reset_case();
    int slices_after;
    int mbs_after;
    wait_delivered();
    wait_idle();
    repeat (500) @(posedge clk);
    report_missing();
    slices_after = 0;
    mbs_after = 0;
    for (int s = 0; s < slice_count; s++) begin
      if (slice_start[s] >= release_stream_pos) begin
        slices_after++;
        mbs_after += slice_mbs[s];
      end
    end
    check_counters({31'b0, resync_expected}, 32'd0, 32'd0, 32'(slices_after), 32'(mbs_after));
    if (mbs_since_core_reset != mbs_after) begin
      fail($sformatf("%0d macroblocks out since the last core reset, %0d expected", mbs_since_core_reset, mbs_after));
    end
    note($sformatf("case %s done: %0d macroblocks checked, %0d after the last core reset", case_name, mbs_done, mbs_after));
  endtask

  function automatic int slice_at_fraction(int percent, int min_beats);
    for (int s = slice_count * percent / 100; s < slice_count; s++) begin
      if (s + 1 < slice_count && slice_start[s + 1] - slice_start[s] >= min_beats) begin
        return s;
      end
    end
    return -1;
  endfunction

  task automatic start_reset_case(string default_case);
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      name = default_case;
    end
    load_case(name);
    if (!slice_map_valid || meta_mem[4][31:0] != 0) begin
      fail($sformatf("case %s has no exact slice map or has code errors, so resets cannot cut it", name));
      finish_run();
    end
    ready_mode = 2;
    gap_mode = 1;
    stream_pos = 0;
    stream_pause_at = -1;
    quiet_tuser = 1'b1;
    monitor_on = 1'b1;
    program_case(1'b0);
    fork
      drive_stream();
    join_none
  endtask

  // Wait until a macroblock is part way out of the pixel port.
  task automatic wait_pixel_busy();
    for (int i = 0; i < 100000; i++) begin
      if (pixel_mb >= 0 && pixel_beat > 16) begin
        return;
      end
      @(posedge clk);
    end
    fail("no macroblock on the pixel port to cut");
  endtask

  // Read ERR once the stream has passed the first slice start after a core reset.
  task automatic check_resync_flag();
    int next_start;
    next_start = release_stream_pos;
    while (next_start < stream_beats && slice_start[beat_slice[next_start]] != next_start) begin
      next_start++;
    end
    wait_stream_at(next_start < stream_beats ? next_start + 1 : stream_beats, 100000);
    repeat (20) @(posedge clk);
    ahb_expect(A_ERR, {31'b0, resync_expected}, "ERR after a core reset");
  endtask

  task automatic test_reset_core();
    int s;
    set_phase("core reset in mid-slice");
    reset_both();
    start_reset_case("frames");

    // reset with a slice half taken and a macroblock half out
    s = slice_at_fraction(25, 3);
    if (s < 0) begin
      fail("no slice of three beats or more to cut");
      finish_run();
    end
    stream_pause_at = slice_start[s] + 1;
    wait_stream_at(slice_start[s] + 1, 100000);
    wait_pixel_busy();
    stream_pause_at = -1;
    #(period_ns * 0.37);
    pulse_reset(1, 1'b1);
    check_resync_flag();

    // reset between slices with a macroblock half out
    set_phase("core reset between slices");
    s = slice_at_fraction(60, 1);
    if (s < 0) begin
      fail("no slice left to hold the stream at");
      finish_run();
    end
    stream_pause_at = slice_start[s];
    wait_stream_at(slice_start[s], 100000);
    wait_pixel_busy();
    pulse_reset(1, 1'b1);
    stream_pause_at = -1;
    check_resync_flag();
    finish_reset_case();
  endtask

  task automatic test_reset_ahb();
    set_phase("AHB reset in traffic");
    reset_both();
    start_reset_case("frames");
    ready_mode = 1;
    poll_on = 1'b1;
    fork
      poll_registers();
    join_none
    for (int event_index = 0; event_index < 6 && !stream_done; event_index++) begin
      repeat (random_range(RANDOM_CONTROL, 500, 2500)) @(posedge clk);
      #(period_ns * 0.29);
      pulse_reset(0, 1'b0);
    end
    poll_on = 1'b0;
    wait (poll_done);
    finish_case();
  endtask

  // Cut one write at each cycle of its handshake with each reset.
  task automatic test_reset_handshake();
    logic [31:0] data;
    int resp;
    int span;
    // AHB reset of minimum length from the random start, with the core held in reset
    set_phase("AHB reset alone from a random start");
    reset_staggered(2.0 * RESET_NS, RESET_NS);

    set_phase("handshake length");
    ahb_acquire();
    ahb_single(1'b1, A_MATRIX1, 32'h1234_5678, 3'd2, data, resp);
    span = ahb_queue_waits[0] + 1;
    ahb_release();
    if (resp != OKAY) begin
      fail($sformatf("plain write gets %s", resp_text(resp)));
    end
    note($sformatf("a write takes %0d AHB cycles from its address phase", span));

    for (int kind = 0; kind < reset_kinds; kind++) begin
      set_phase({reset_names[kind], " in a handshake"});
      for (int point = 0; point < (span + 3) * reset_phases; point++) begin
        int offset;
        logic [11:0] addr;
        logic [31:0] old_value;
        logic [31:0] new_value;
        int write_resp;
        real done_time;
        real start_time;
        offset = point / reset_phases;
        addr = A_MATRIX1 + 12'(4 * (point % 16));
        old_value = {8'h3C, 8'(point), 8'(kind), 8'hC3};
        new_value = {8'hA5 ^ 8'(kind), 8'h5A ^ 8'(point), 8'h69, 8'h96};
        ahb_write_retry(addr, old_value);

        // start the write and assert the reset during it
        ahb_acquire();
        done_time = 0.0;
        start_time = 0.0;
        fork
          begin
            ahb_single(1'b1, addr, new_value, 3'd2, data, write_resp);
            done_time = $realtime;
          end
          begin
            repeat (offset) @(posedge ahb_clk);
            #(0.1 + 0.5 * (point % reset_phases));
            start_time = $realtime;
            if (kind != 0) begin
              rst_n = 1'b0;
            end
            if (kind != 1) begin
              ahb_rst_n = 1'b0;
            end
          end
        join

        // check how the write ended
        if (write_resp == HUNG) begin
          fail($sformatf("write hangs with the reset %0d cycles into it", offset));
        end
        if (kind == 0 && write_resp == ERROR) begin
          fail($sformatf("write gets ERROR with AHB reset %0d cycles into it", offset));
        end
        if (kind == 1 && write_resp == ABORTED) begin
          fail("write cut off with ahb_rst_n high");
        end

        // release and read in the first cycle after the reset
        wait_until(start_time + RESET_NS);
        rst_n = 1'b1;
        ahb_rst_n = 1'b1;
        ahb_single(1'b0, addr, 32'h0, 3'd2, data, resp);
        if (kind == 0 && resp != OKAY) begin
          fail($sformatf("read in the first cycle after ahb_rst_n gets %s", resp_text(resp)));
        end
        for (int attempt = 0; attempt < 50 && resp == ERROR; attempt++) begin
          repeat (2) @(posedge ahb_clk);
          ahb_single(1'b0, addr, 32'h0, 3'd2, data, resp);
        end
        if (resp != OKAY) begin
          fail($sformatf("read after the reset gets %s", resp_text(resp)));
        end
        if (kind == 0) begin
          if (write_resp == OKAY && done_time <= start_time && data !== new_value) begin
            fail($sformatf("write done before the AHB reset is lost: 0x%08h", data));
          end
          if (data !== old_value && data !== new_value) begin
            fail($sformatf("AHB reset %0d cycles into a write leaves 0x%08h, neither 0x%08h nor 0x%08h",
                           offset, data, old_value, new_value));
          end
        end
        else begin
          if (write_resp == OKAY && done_time <= start_time && data !== MATRIX_RESET) begin
            fail($sformatf("core reset after a finished write leaves 0x%08h", data));
          end
          if (data !== MATRIX_RESET && data !== new_value) begin
            fail($sformatf("core reset %0d cycles into a write leaves 0x%08h, neither 0x%08h nor 0x%08h",
                           offset, data, MATRIX_RESET, new_value));
          end
        end

        // no late write
        repeat (30) @(posedge ahb_clk);
        begin
          logic [31:0] again;
          ahb_single(1'b0, addr, 32'h0, 3'd2, again, resp);
          if (resp != OKAY || again !== data) begin
            fail($sformatf("word changes after the reset from 0x%08h to 0x%08h (%s)", data, again, resp_text(resp)));
          end
        end
        ahb_release();
      end
      note($sformatf("offsets 0 to %0d done, %0d reset phases each", span + 2, reset_phases));
    end

    // access while the core is in reset
    set_phase("access during core reset");
    ahb_write(A_CTRL, 32'h1);
    rst_n = 1'b0;
    reset_start = $realtime;
    repeat (8) @(posedge ahb_clk);
    for (int i = 0; i < reset_accesses; i++) begin
      ahb_acquire();
      ahb_single(i[0], i[1] ? A_MATRIX0 + 12'h008 : A_CTRL, 32'h0000_0000, 3'd2, data, resp);
      if (resp != ERROR) begin
        fail($sformatf("access %0d in core reset gets %s", i, resp_text(resp)));
      end
      else if (ahb_queue_waits[0] + 1 > AHB_ERROR_CYCLES) begin
        fail($sformatf("access %0d in core reset ends %0d cycles after its address phase", i, ahb_queue_waits[0] + 1));
      end
      ahb_release();
    end
    wait_until(reset_start + 100.0);
    rst_n = 1'b1;
    ahb_write_retry(A_CTRL, 32'h0);
    ahb_expect(A_MATRIX0 + 12'h008, MATRIX_RESET, "matrix word 2 after writes in core reset");
    ahb_expect(A_GEOMETRY, 32'h0, "GEOMETRY after core reset");
  endtask

  task automatic test_reset_random();
    int kinds [6] = '{1, 0, 2, 2, 1, 0};

    // core reset of minimum length from the random start, with the AHB side held in reset
    set_phase("core reset alone from a random start");
    reset_staggered(RESET_NS, 2.0 * RESET_NS);
    ahb_write_retry(A_CTRL, 32'h0);

    // resets at random times into traffic
    set_phase("random resets in traffic");
    start_reset_case("random_b");
    poll_on = 1'b1;
    fork
      poll_registers();
    join_none
    for (int i = 0; i < random_resets; i++) begin
      repeat (random_range(RANDOM_CONTROL, 300, 3000)) @(posedge clk);
      if (stream_pos * 10 > stream_beats * 8) begin
        break;
      end
      #(period_ns * real'(random_range(RANDOM_CONTROL, 1, 99)) / 100.0);
      pulse_reset(kinds[i], 1'b1);
      if (kinds[i] != 0) begin
        check_resync_flag();
      end
    end
    poll_on = 1'b0;
    wait (poll_done);
    finish_reset_case();
  endtask

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("timeout_us=%f", limit_us)) begin
      limit_us = 1500.0;
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
    finish_run();
  end

  // test selection
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      for (int i = 0; i < 5; i++) begin
        random_state[i] = random_state[i] ^ (32'(seed) * 32'h9E37_79B9);
        if (random_state[i] == 0) begin
          random_state[i] = 32'h1;
        end
        void'(next_random(i));
      end
    end
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "dpcm": test_dpcm();
      "errors": test_errors();
      "slices": test_slices();
      "lanes": test_lanes();
      "ahb": test_ahb();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_handshake": test_reset_handshake();
      "reset_random": test_reset_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
