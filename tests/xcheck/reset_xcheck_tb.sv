// Reset unknown-state testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  logic clk = 0;
  logic ahb_clk = 0;
  logic rst_n = 0;
  logic ahb_rst_n = 0;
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

  // Every input is known and idle; pix_ready stays low, so that no flop is
  // cleared by a handshake instead of its reset.
  vdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .ahb_clk(ahb_clk),
    .ahb_rst_n(ahb_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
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

  real clk_period_ns = 1.176;
  real ahb_period_ns = 2.5;
  real reset_ns = 40.0;
  int check_cycles = 200;
  bit in_reset = 0;
  bit after_reset = 0;
  int samples = 0;
  int faults = 0;

  // run both clocks from the start, out of phase
  initial begin
    #0.1;
    forever #(clk_period_ns / 2) clk = !clk;
  end

  initial begin
    #0.4;
    forever #(ahb_period_ns / 2) ahb_clk = !ahb_clk;
  end

  int faults_by_output [string];

  function automatic void fault(string name, string value, string phase, string edge_name);
    faults++;
    if (!faults_by_output.exists(name)) begin
      faults_by_output[name] = 0;
      $error("XCHECK %s is %s %s at %0.3f ns (%s edge)", name, value, phase, $realtime, edge_name);
    end
    faults_by_output[name]++;
  endfunction

  // check the control outputs on the falling edge of either clock
  task automatic sample(string edge_name);
    string phase = in_reset ? "in reset" : "after reset";
    samples++;
    if (pix_valid !== 1'b0) begin
      fault("pix_valid", $sformatf("%b", pix_valid), phase, edge_name);
    end
    if (hreadyout !== 1'b1) begin
      fault("hreadyout", $sformatf("%b", hreadyout), phase, edge_name);
    end
    if (in_reset && s_axis_tready !== 1'b0) begin
      fault("s_axis_tready", $sformatf("%b", s_axis_tready), phase, edge_name);
    end
    if (in_reset) begin
      return;
    end
    if ($isunknown(s_axis_tready)) begin
      fault("s_axis_tready", $sformatf("%b", s_axis_tready), phase, edge_name);
    end
    if ($isunknown(pix_first)) begin
      fault("pix_first", $sformatf("%b", pix_first), phase, edge_name);
    end
    if ($isunknown(pix_last)) begin
      fault("pix_last", $sformatf("%b", pix_last), phase, edge_name);
    end
    if ($isunknown(hresp)) begin
      fault("hresp", $sformatf("%b", hresp), phase, edge_name);
    end
    if ($isunknown(scan_out)) begin
      fault("scan_out", $sformatf("%b", scan_out), phase, edge_name);
    end
  endtask

  always @(negedge clk) begin
    if (in_reset || after_reset) sample("clk");
  end

  always @(negedge ahb_clk) begin
    if (in_reset || after_reset) sample("ahb_clk");
  end

  // Hold both resets for the minimum length from an unknown state and release
  // them away from either clock edge. Checks in reset start once the
  // synchronizers and one clearing cycle have passed. The design's own
  // assertions are held off until then, because an unknown reset does not
  // disable them.
  initial begin
    void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
    void'($value$plusargs("ahb_period_ns=%f", ahb_period_ns));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    $assertoff(0, dut);
    #(reset_ns / 2);
    $asserton(0, dut);
    $display("XCHECK resets asserted, checking the handshake outputs from %0.3f ns", $realtime);
    in_reset = 1;
    #(reset_ns - reset_ns / 2 + 0.05);
    rst_n = 1;
    ahb_rst_n = 1;
    in_reset = 0;
    $display("XCHECK resets released at %0.3f ns, %0d samples in reset", $realtime, samples);
    @(posedge clk);
    after_reset = 1;
    repeat (check_cycles) @(posedge clk);
    after_reset = 0;
    foreach (faults_by_output[name]) begin
      $display("XCHECK %s wrong in %0d samples", name, faults_by_output[name]);
    end
    $display("XCHECK %0d samples, %0d faults", samples, faults);
    if (faults == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
