// Scan flush testbench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 16384;

  logic clk = 0;
  logic ahb_clk = 0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;
  wire  s_axis_tready;
  wire  hreadyout;
  wire  [31:0] hrdata;
  wire  hresp;
  wire  [47:0] pix_data;
  wire  pix_valid;
  wire  pix_first;
  wire  pix_last;
  wire  [7:0] pix_mb_x;
  wire  [7:0] pix_mb_y;
  wire  [3:0] pix_frame;

  vdec dut (
    .clk(clk),
    .rst_n(1'b1),
    .ahb_clk(ahb_clk),
    .ahb_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(128'd0),
    .s_axis_tuser(32'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(1'b0),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .pix_mb_x(pix_mb_x),
    .pix_mb_y(pix_mb_y),
    .pix_frame(pix_frame)
  );

  int cycles;
  int random_cycles;
  real period_ns;
  int seed;
  int length [CHAINS];
  bit invert [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  // read the run's settings
  initial begin
    int value;
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN no valid +cycles");
    end
    if (!$value$plusargs("random_cycles=%d", random_cycles)) begin
      random_cycles = cycles;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN no +length%0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "SCAN no +invert%0d", chain);
      end
      invert[chain] = value[0];
    end
  end

  // Drive both clocks in phase at the shift period. Inputs change and outputs
  // are sampled a quarter period away from the rising edge. Only the first
  // bits are random and the rest are 0, because a full random fill makes
  // every flop and the logic behind it toggle and slows the run many times.
  initial begin
    #1;
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sent[cycle] = cycle < random_cycles ? CHAINS'($urandom) : '0;
      scan_in = sent[cycle];
      #(period_ns / 4);
      clk = 1;
      ahb_clk = 1;
      #(period_ns / 4);
      seen[cycle] = scan_out;
      #(period_ns / 4);
      clk = 0;
      ahb_clk = 0;
      #(period_ns / 4);
      if (cycle % 500 == 0) begin
        $display("SCAN cycle %0d of %0d", cycle, cycles);
      end
    end
    check();
    $finish;
  end

  // compare each chain's output with its input delayed by the chain length
  task automatic check();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known = -1;
      int true_mismatches = 0;
      int inverted_mismatches = 0;
      int compared = 0;
      int measured;
      bit inverted;
      int mismatches;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (first_known < 0 && !$isunknown(seen[cycle][chain])) begin
          first_known = cycle;
        end
      end
      measured = first_known + 1;
      if (first_known >= 0) begin
        for (int cycle = first_known; cycle < cycles; cycle++) begin
          logic expected = sent[cycle - first_known][chain];
          compared++;
          true_mismatches += (seen[cycle][chain] !== expected);
          inverted_mismatches += (seen[cycle][chain] !== !expected);
        end
      end
      inverted = inverted_mismatches < true_mismatches;
      mismatches = inverted ? inverted_mismatches : true_mismatches;
      if (first_known < 0 || mismatches != 0 || measured != length[chain] || inverted != invert[chain]
          || compared < 32) begin
        failed++;
        $error("SCAN chain %0d length %0d %s bits %0d mismatches %0d FAIL (expected %0d flops, %s)",
               chain, measured, inverted ? "inverted" : "true", compared, mismatches, length[chain],
               invert[chain] ? "inverted" : "true");
      end else begin
        $display("SCAN chain %0d length %0d %s bits %0d mismatches %0d PASS", chain, measured,
                 inverted ? "inverted" : "true", compared, mismatches);
      end
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL: %0d chains", failed);
    end
  endtask

endmodule
