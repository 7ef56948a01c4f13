// Lane unit testbench

module tb_lane;
  import vdec_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // connect the lane
  logic              land_valid;
  logic [127:0]      land_data;
  logic              land_first;
  logic              land_last;
  logic [DESC_W-1:0] land_desc;
  logic              land_ready;
  logic              lane_active;
  logic              blk_valid;
  logic              blk_dpcm;
  logic [3:0]        blk_index;
  logic [7:0]        blk_mb_x;
  logic [7:0]        blk_mb_y;
  logic [3:0]        blk_frame;
  logic [5:0]        blk_qscale;
  logic              blk_msel;
  logic              blk_last_mb;
  logic              blk_rd_en;
  logic [3:0]        blk_rd_addr;
  logic [63:0]       blk_rd_data;
  logic              blk_done;
  logic              dh_valid;
  logic [27:0]       dh_tag;
  logic              dh_take;
  logic              res_rd_en;
  logic [3:0]        res_rd_addr;
  logic [63:0]       res_rd_data;
  logic              evt_code_error;

  vdec_lane #(.LANE(0)) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .land_valid(land_valid),
    .land_data(land_data),
    .land_first(land_first),
    .land_last(land_last),
    .land_desc(land_desc),
    .land_ready(land_ready),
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
    .dh_valid(dh_valid),
    .dh_tag(dh_tag),
    .dh_take(dh_take),
    .res_rd_en(res_rd_en),
    .res_rd_addr(res_rd_addr),
    .res_rd_data(res_rd_data),
    .evt_code_error(evt_code_error)
  );

  // queue expected blocks and landing beats
  typedef struct packed {
    logic [3:0]        index;
    logic [7:0]        mb_x;
    logic [7:0]        mb_y;
    logic [3:0]        frame;
    logic [5:0]        qscale;
    logic              msel;
    logic              last_mb;
    logic              dpcm;
    logic [63:0][15:0] coef;
  } block_t;

  typedef struct packed {
    logic [127:0]      data;
    logic              first;
    logic              last;
    logic [DESC_W-1:0] desc;
  } beat_t;

  block_t expected[$];
  block_t marked[$];
  bit     reading = 1'b0;
  beat_t  beats[$];
  int     errors = 0;
  int     blocks_checked = 0;
  int     code_errors_seen = 0;
  int     code_errors_expected = 0;

  // build a slice bit by bit
  bit          bits[$];
  int          block_end_bit[$];
  logic [15:0] pred;
  int          k;

  localparam int ZIGZAG [64] = '{
    0,  1,  8,  16, 9,  2,  3,  10, 17, 24, 32, 25, 18, 11, 4,  5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6,  7,  14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63
  };

  // append bits, MSB first
  function automatic void put(int unsigned value, int width);
    for (int i = width - 1; i >= 0; i--)
      bits.push_back(value[i]);
  endfunction

  // append an Exp-Golomb code of order 0
  function automatic void put_golomb(int unsigned v);
    int q = 0;
    while (((v + 1) >> (q + 1)) != 0)
      q++;
    put(0, q);
    put(v + 1, q + 1);
  endfunction

  function automatic int unsigned signed_map(int d);
    return (d > 0) ? (2 * d - 1) : (-2 * d);
  endfunction

  // append an AC code and adapt k
  function automatic void put_ac(int run, int level, bit last, bit force_escape);
    int unsigned m = (level < 0) ? (-level - 1) : (level - 1);
    int q = m >> k;
    bit escape = force_escape || (q >= 10);
    if (run == 0) begin
      put(0, 1);
    end else begin
      put(1, 1);
      put(run, 6);
    end
    if (escape) begin
      put(0, 10);
      put(m, 13);
    end else begin
      put(0, q);
      put(1, 1);
      put(m, k);
    end
    put(level < 0, 1);
    put(last, 1);
    if (escape || q >= 2) begin
      if (k < 5)
        k++;
    end else if (q == 0 && k > 0 && ((m >> (k - 1)) & 1) == 0) begin
      k--;
    end
  endfunction

  function automatic int random_level(int style);
    int magnitude;
    case (style)
      0: magnitude = 1;
      1: magnitude = 1 + $urandom_range(0, 3);
      2: magnitude = 1 + $urandom_range(0, 40);
      default: magnitude = 1 + $urandom_range(0, 8191);
    endcase
    if (style == 2 && $urandom_range(0, 15) == 0)
      magnitude = 1 + $urandom_range(0, 8191);
    return $urandom_range(0, 1) ? -magnitude : magnitude;
  endfunction

  // append a transform block of a given number of coded coefficients
  function automatic void put_transform(ref block_t blk, input int coded, input int style);
    int d = $urandom_range(0, 32766) - 16383;
    int pos = 0;
    int remaining;
    blk.dpcm = 1'b0;
    blk.coef = '0;
    if (style == 3)
      d = $urandom_range(0, 1) ? 16383 : -16383;
    if (style == 4)
      d = $urandom_range(0, 6) - 3;
    pred = pred + 16'(d);
    blk.coef[0] = pred;
    k = 0;
    put(0, 1);
    put_golomb(signed_map(d));
    put(coded == 1, 1);
    for (int c = 1; c < coded; c++) begin
      int run;
      int level;
      remaining = coded - c;
      run = $urandom_range(0, 63 - pos - remaining);
      if (coded == 64)
        run = 0;
      pos = pos + run + 1;
      level = random_level(style);
      put_ac(run, level, c == coded - 1, style != 0 && $urandom_range(0, 30) == 0);
      blk.coef[ZIGZAG[pos]] = 16'(level);
    end
  endfunction

  function automatic void put_dpcm(ref block_t blk, input int style);
    blk.dpcm = 1'b1;
    put(1, 1);
    for (int i = 0; i < 64; i++) begin
      int r = $urandom_range(0, 8190) - 4095;
      if (style < 2)
        r = $urandom_range(0, 6) - 3;
      blk.coef[i] = 16'(r);
      put_golomb(signed_map(r));
    end
  endfunction

  // append a code error. Kinds: 1 DC prefix, 2 residual prefix, 3 position
  // over 63, 4 position 63 without last, 5 slice cut inside the block.
  function automatic void put_error(int kind);
    int pos = 0;
    k = 0;
    case (kind)
      1: begin
        put(0, 1);
        put(0, 15);
      end
      2: begin
        put(1, 1);
        for (int i = 0; i < 5; i++)
          put_golomb($urandom_range(0, 20));
        put(0, 13);
      end
      3: begin
        put(0, 1);
        put_golomb(3);
        put(0, 1);
        put_ac(30, 2, 0, 0);
        put_ac(40, -1, 1, 0);
      end
      default: begin
        put(0, 1);
        put_golomb(3);
        put(0, 1);
        put_ac(20, 5, 0, 0);
        put_ac(41, 1, 0, 0);
      end
    endcase
    for (int i = 0; i < 300; i++)
      put($urandom_range(0, 1), 1);
  endfunction

  // build one slice: style 0..3 sets level sizes, dpcm_share in percent
  function automatic void build_slice(int mbs, int mb_x, int mb_y, int frame, int qscale, bit msel,
                                      int coded, int style, int dpcm_share,
                                      int error_kind, int error_block, int pad_beats);
    logic [DESC_W-1:0] desc;
    int total = 12 * mbs;
    int nbeats;
    bit   slice_error = (error_kind != 0);
    block_t blk;

    desc = '0;
    desc[D_MBCNT_LSB +: 3] = 3'(mbs - 1);
    desc[D_MBX_LSB +: 8] = 8'(mb_x);
    desc[D_MBY_LSB +: 8] = 8'(mb_y);
    desc[D_QSCALE_LSB +: 6] = 6'(qscale);
    desc[D_MSEL_BIT] = msel;
    desc[D_FRAME_LSB +: 4] = 4'(frame);

    bits.delete();
    block_end_bit.delete();
    pred = 16'd0;
    for (int b = 0; b < total; b++) begin
      int mb = b / 12;
      blk.index = 4'(b % 12);
      blk.mb_x = 8'(mb_x + mb);
      blk.mb_y = 8'(mb_y);
      blk.frame = 4'(frame);
      blk.qscale = 6'(qscale);
      blk.msel = msel;
      blk.last_mb = (mb == mbs - 1);
      blk.coef = '0;
      blk.dpcm = 1'b0;
      if (error_kind != 0 && error_kind != 5 && b >= error_block) begin
        if (b == error_block)
          put_error(error_kind);
      end else if ($urandom_range(0, 99) < dpcm_share) begin
        put_dpcm(blk, style);
      end else begin
        int n = (coded > 0) ? coded : $urandom_range(1, 64);
        put_transform(blk, n, style);
      end
      block_end_bit.push_back(bits.size());
      if (slice_error && b >= error_block) begin
        blk.coef = '0;
        blk.dpcm = 1'b0;
      end
      expected.push_back(blk);
    end

    // cut the slice inside the error block, at a beat boundary
    nbeats = (bits.size() + 127) / 128;
    if (error_kind == 5) begin
      int start_bit = (error_block == 0) ? 0 : block_end_bit[error_block - 1];
      nbeats = (start_bit + 127) / 128;
      if (nbeats == 0)
        nbeats = 1;
      if (nbeats * 128 >= block_end_bit[error_block])
        $fatal(1, "error block too short to cut");
    end else begin
      nbeats = nbeats + pad_beats;
    end
    if (slice_error)
      code_errors_expected++;

    for (int j = 0; j < nbeats; j++) begin
      beat_t beat;
      beat.data = '0;
      for (int i = 0; i < 128; i++)
        if (128 * j + i < bits.size())
          beat.data[127 - i] = bits[128 * j + i];
      beat.first = (j == 0);
      beat.last = (j == nbeats - 1);
      beat.desc = desc;
      beats.push_back(beat);
    end
  endfunction

  // drive beats on the falling edge, where every lane output has settled
  int land_gap = 0;

  initial begin
    bit taken = 1'b0;
    land_valid = 1'b0;
    land_data = '0;
    land_first = 1'b0;
    land_last = 1'b0;
    land_desc = '0;
    forever begin
      @(negedge clk);
      if (taken) begin
        void'(beats.pop_front());
        land_valid = 1'b0;
      end
      if (!land_valid && !rst && beats.size() != 0 && $urandom_range(0, 99) >= land_gap) begin
        land_valid = 1'b1;
        land_data = beats[0].data;
        land_first = beats[0].first;
        land_last = beats[0].last;
        land_desc = beats[0].desc;
      end
      taken = land_valid && land_ready;
    end
  end

  // take blocks after a random delay, words in random order
  int take_delay = 0;

  // mark a DPCM block at the front, which the lane then keeps in its lookahead
  task automatic mark_head_block(block_t want);
    if (!want.dpcm) begin
      $display("ERROR: block %0d (index %0d mb_x %0d) offered as DPCM, want a transform block",
               blocks_checked, want.index, want.mb_x);
      errors++;
    end
    marked.push_back(want);
    blk_done = 1'b1;
    @(negedge clk);
    blk_done = 1'b0;
    @(negedge clk);
  endtask

  // take marked DPCM blocks in order and read their residuals as the pool does
  task automatic take_marked_block();
    block_t want = marked.pop_front();
    logic [63:0] word;
    reading = 1'b1;
    if (!dh_valid) begin
      $display("ERROR: block %0d marked but not shown", blocks_checked);
      errors++;
    end
    if (want.index == 4'd0 && dh_tag !== {want.last_mb, want.msel, want.qscale, want.frame, want.mb_y, want.mb_x}) begin
      $display("ERROR: DPCM block 0 of mb_x %0d: tags %h, want %h", want.mb_x, dh_tag,
               {want.last_mb, want.msel, want.qscale, want.frame, want.mb_y, want.mb_x});
      errors++;
    end
    dh_take = 1'b1;
    @(negedge clk);
    dh_take = 1'b0;
    repeat ((take_delay == 0) ? 0 : $urandom_range(0, 40))
      @(negedge clk);
    for (int n = 0; n < 19; n++) begin
      if (n >= 3) begin
        for (int i = 0; i < 4; i++)
          word[16 * i +: 16] = want.coef[4 * (n - 3) + i];
        if (res_rd_data !== word) begin
          $display("ERROR: DPCM block (index %0d mb_x %0d) residual word %0d: %h, want %h",
                   want.index, want.mb_x, n - 3, res_rd_data, word);
          errors++;
        end
      end
      res_rd_en = (n < 16);
      res_rd_addr = 4'(n);
      @(negedge clk);
    end
    res_rd_en = 1'b0;
    blocks_checked++;
    reading = 1'b0;
  endtask

  initial begin
    dh_take = 1'b0;
    res_rd_en = 1'b0;
    res_rd_addr = '0;
    forever begin
      @(negedge clk);
      if (!rst && marked.size() != 0 && dh_valid) begin
        int delay = (take_delay == 0) ? 0 : $urandom_range(0, take_delay);
        repeat (delay)
          @(negedge clk);
        take_marked_block();
      end
    end
  end

  task automatic check_head_block();
    block_t want;
    int order [18];
    if (expected.size() == 0) begin
      $display("ERROR: unexpected block index %0d mb_x %0d", blk_index, blk_mb_x);
      errors++;
      want = '0;
    end else begin
      want = expected.pop_front();
    end
    if (blk_dpcm) begin
      mark_head_block(want);
      return;
    end
    if ({blk_index, blk_mb_x, blk_mb_y, blk_frame, blk_qscale, blk_msel, blk_last_mb, blk_dpcm} !==
        {want.index, want.mb_x, want.mb_y, want.frame, want.qscale, want.msel, want.last_mb, want.dpcm}) begin
      $display("ERROR: block %0d tags: index %0d mb %0d,%0d dpcm %0d, want index %0d mb %0d,%0d dpcm %0d",
               blocks_checked, blk_index, blk_mb_x, blk_mb_y, blk_dpcm, want.index, want.mb_x, want.mb_y, want.dpcm);
      errors++;
    end
    for (int w = 0; w < 16; w++)
      order[w] = w;
    if (take_delay != 0) begin
      for (int w = 15; w > 0; w--) begin
        int j = $urandom_range(0, w);
        int t = order[w];
        order[w] = order[j];
        order[j] = t;
      end
    end
    order[16] = order[3];
    order[17] = order[0];
    for (int n = 0; n < 19; n++) begin
      if (n >= 1) begin
        logic [63:0] word;
        for (int i = 0; i < 4; i++)
          word[16 * i +: 16] = want.coef[4 * order[n - 1] + i];
        if (blk_rd_data !== word) begin
          $display("ERROR: block %0d (index %0d mb_x %0d) word %0d: %h, want %h",
                   blocks_checked, want.index, want.mb_x, order[n - 1], blk_rd_data, word);
          errors++;
        end
      end
      blk_rd_en = (n < 18);
      blk_rd_addr = 4'(order[(n < 18) ? n : 0]);
      blk_done = (n == 18);
      @(negedge clk);
    end
    blk_done = 1'b0;
    blocks_checked++;
  endtask

  initial begin
    blk_rd_en = 1'b0;
    blk_rd_addr = '0;
    blk_done = 1'b0;
    forever begin
      @(negedge clk);
      if (!rst && blk_valid) begin
        int delay = (take_delay == 0) ? 0 : $urandom_range(0, take_delay);
        repeat (delay)
          @(negedge clk);
        check_head_block();
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && evt_code_error)
      code_errors_seen++;
  end

  // check that a lane holding a block reports itself active
  always @(negedge clk) begin
    if (!rst && blk_valid && !lane_active) begin
      $display("ERROR: block offered while lane_active is 0");
      errors++;
    end
  end

  // count codes and idle cycles
  int codes = 0;
  int first_code_cycle = -1;
  int last_code_cycle = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (dut.cmd_valid && !dut.cmd_zero) begin
      codes++;
      if (first_code_cycle < 0)
        first_code_cycle = cycle;
      last_code_cycle = cycle;
    end
  end

  task automatic run_until_empty(string name, int limit);
    int waited = 0;
    while ((beats.size() != 0 || expected.size() != 0 || marked.size() != 0 || reading || lane_active)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR: %s: timed out with %0d beats and %0d blocks left", name, beats.size(), expected.size());
      errors++;
    end
    repeat (4)
      @(posedge clk);
    $display("%s: done, %0d blocks checked, %0d errors so far", name, blocks_checked, errors);
  endtask

  initial begin
    repeat (5)
      @(posedge clk);
    rst <= 1'b0;

    // check one code a cycle across two slice boundaries
    $display("rate: three slices of 64-code blocks");
    build_slice(2, 10, 3, 1, 20, 0, 64, 0, 0, 0, 0, 0);
    build_slice(3, 0, 4, 1, 21, 1, 64, 1, 0, 0, 0, 0);
    build_slice(1, 7, 9, 2, 22, 0, 64, 0, 0, 0, 0, 0);
    codes = 0;
    first_code_cycle = -1;
    run_until_empty("rate", 200000);
    if (codes != 6 * 12 * 64) begin
      $display("ERROR: rate: %0d codes, want %0d", codes, 6 * 12 * 64);
      errors++;
    end
    $display("rate: %0d codes in %0d cycles, %0d idle cycles", codes,
             last_code_cycle - first_code_cycle + 1, last_code_cycle - first_code_cycle + 1 - codes);
    if (last_code_cycle - first_code_cycle + 1 != codes) begin
      $display("ERROR: rate: the lane lost cycles");
      errors++;
    end

    // check a full-size slice of dense blocks
    $display("rate: one 8-macroblock slice of 64-code blocks");
    build_slice(8, 100, 60, 3, 63, 1, 64, 0, 0, 0, 0, 0);
    build_slice(1, 0, 61, 3, 63, 1, 64, 0, 0, 0, 0, 0);
    codes = 0;
    first_code_cycle = -1;
    run_until_empty("rate8", 200000);
    $display("rate8: %0d codes in %0d cycles, %0d idle cycles", codes,
             last_code_cycle - first_code_cycle + 1, last_code_cycle - first_code_cycle + 1 - codes);
    if (last_code_cycle - first_code_cycle + 1 != codes) begin
      $display("ERROR: rate8: the lane lost cycles");
      errors++;
    end

    // check one code a cycle on DPCM blocks, which wait in the slice buffer
    $display("dpcm: two slices of DPCM blocks");
    build_slice(2, 30, 62, 4, 20, 0, 64, 0, 100, 0, 0, 0);
    build_slice(2, 40, 62, 4, 20, 0, 64, 1, 100, 0, 0, 0);
    codes = 0;
    first_code_cycle = -1;
    run_until_empty("dpcm", 200000);
    $display("dpcm: %0d codes in %0d cycles, %0d idle cycles", codes,
             last_code_cycle - first_code_cycle + 1, last_code_cycle - first_code_cycle + 1 - codes);
    if (last_code_cycle - first_code_cycle + 1 != codes) begin
      $display("ERROR: dpcm: the lane lost cycles");
      errors++;
    end

    // mix escapes and DPCM under a slow consumer and landing gaps
    $display("random: mixed slices");
    take_delay = 40;
    land_gap = 30;
    for (int s = 0; s < 12; s++)
      build_slice($urandom_range(1, 8), $urandom_range(0, 200), $urandom_range(0, 255), s % 16,
                  $urandom_range(1, 63), s % 2, 0, s % 4, 20, 0, 0, $urandom_range(0, 3));
    run_until_empty("random", 400000);

    // decode the largest codes (31-bit DC, 32-bit escapes, 25-bit residuals)
    $display("long: largest codes");
    build_slice(1, 1, 1, 5, 9, 0, 64, 3, 0, 0, 0, 0);
    build_slice(1, 2, 1, 5, 9, 0, 0, 3, 50, 0, 0, 1);
    run_until_empty("long", 100000);

    // raise every code error, each followed by a good slice
    $display("errors: every kind of code error");
    for (int kind = 1; kind <= 5; kind++) begin
      build_slice(2, 4, 4, kind, 10, 0, 40, 1, 10, kind, 5 + kind, 0);
      build_slice(1, 6, 4, kind, 10, 0, 0, 2, 20, 0, 0, 0);
    end
    // raise errors in the last block with the next slice ready behind
    build_slice(1, 8, 4, 9, 10, 0, 64, 1, 0, 3, 11, 0);
    build_slice(1, 9, 4, 9, 10, 0, 64, 1, 0, 5, 11, 0);
    build_slice(1, 10, 4, 9, 10, 0, 0, 1, 30, 0, 0, 0);
    // cut slices inside a block so that a code runs past the last beat
    for (int s = 0; s < 12; s++)
      build_slice(2, 13, 4, 9, 10, 0, 64, 1, 25, 5, $urandom_range(0, 23), 0);
    // cut one-beat slices, so that the second window word lies past the end
    for (int s = 0; s < 4; s++)
      build_slice(1, 20 + s, 4, 9, 10, 0, 64, 1 + s % 2, 0, 5, 0, 0);
    // raise an error in the first block of a slice
    build_slice(1, 11, 4, 9, 10, 0, 0, 1, 0, 1, 0, 0);
    build_slice(1, 12, 4, 9, 10, 0, 0, 1, 30, 0, 0, 2);
    run_until_empty("errors", 200000);
    if (code_errors_seen != code_errors_expected) begin
      $display("ERROR: errors: %0d code error events, want %0d", code_errors_seen, code_errors_expected);
      errors++;
    end

    // run short slices back to back under a fast consumer
    $display("short: one-macroblock slices back to back");
    take_delay = 0;
    land_gap = 0;
    for (int s = 0; s < 16; s++)
      build_slice(1, s, 2, 0, 5, 1, 0, s % 3, 25, 0, 0, s % 2);
    run_until_empty("short", 200000);

    // starve the lane of beats, so that the code loop waits for window words
    $display("starved: slow landing");
    land_gap = 96;
    for (int s = 0; s < 3; s++)
      build_slice(1, 30 + s, 8, 2, 7, 1, 0, 2, 20, 0, 0, 0);
    run_until_empty("starved", 400000);
    land_gap = 0;

    // change slices every few codes, with one- and two-beat slices
    $display("tiny: slices of DC-only blocks");
    for (int s = 0; s < 24; s++)
      build_slice(1 + s % 2, s, 7, 1, 5, 0, 1, 4, 0, 0, 0, 0);
    run_until_empty("tiny", 100000);

    $display("checked %0d blocks, %0d code errors", blocks_checked, code_errors_seen);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
