// Register access unit testbench

`timescale 1ps/1ps

module vdec_ctrl_tb;

  import vdec_pkg::*;

  localparam int N_LANES = 4;
  localparam int CLK_HALF_PS = 588;
  localparam int AHB_HALF_PS = 1250;
  localparam int RESET_PS = 40000;
  localparam int TRANSFER_LIMIT = 64;

  localparam int EVENT_RESYNC = 0;
  localparam int EVENT_HEADER = 1;
  localparam int EVENT_GEOMETRY = 2;
  localparam int EVENT_LENGTH = 3;
  localparam int EVENT_CODE = 4;
  localparam int EVENT_DROP = 5;
  localparam int EVENT_MB_DONE = 6;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR = 12'h00C;
  localparam logic [11:0] ADDR_GEOMETRY = 12'h010;
  localparam logic [11:0] ADDR_SLICE_COUNT = 12'h014;
  localparam logic [11:0] ADDR_MB_COUNT = 12'h018;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_CODE_ERRORS = 12'h020;
  localparam logic [11:0] ADDR_MATRIX = 12'h400;

  logic clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_rst_n = 1'b0;
  logic test_mode = 1'b0;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'd0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

  logic evt_resync = 1'b0;
  logic evt_header = 1'b0;
  logic evt_geometry = 1'b0;
  logic evt_length = 1'b0;
  logic evt_accept = 1'b0;
  logic [3:0] evt_accept_mbs = 4'd0;
  logic evt_drop = 1'b0;
  logic [N_LANES-1:0] evt_code_error = '0;
  logic evt_mb_done = 1'b0;

  logic enable;
  logic [8:0] width_mb;
  logic [8:0] height_mb;
  logic [1:0][63:0][7:0] matrix;

  logic core_reset_q;
  logic ahb_reset_q;
  logic core_reset_in_ahb_q;
  logic ahb_reset_in_core_q;
  logic rst;
  logic ahb_rst;
  logic core_rst_ahb;
  logic ahb_rst_core;

  logic req;
  logic [11:2] addr;
  logic [31:0] wdata;
  logic write;
  logic ack;
  logic [31:0] rdata;
  logic resp_err;

  int errors = 0;
  int checks = 0;
  logic [31:0] expect_matrix [32];
  logic [31:0] expect_geometry;
  logic expect_enable;

  // clocks, the AHB clock starts at an odd phase
  always #(CLK_HALF_PS) clk = ~clk;

  initial begin
    #(317);
    forever #(AHB_HALF_PS) ahb_clk = ~ahb_clk;
  end

  // reset synchronizers, wired as in the top level
  vdec_sync u_core_reset_sync (.clk(clk), .d(rst_n), .q(core_reset_q));
  vdec_sync u_ahb_reset_sync (.clk(ahb_clk), .d(ahb_rst_n), .q(ahb_reset_q));
  vdec_sync u_core_reset_to_ahb (.clk(ahb_clk), .d(rst_n), .q(core_reset_in_ahb_q));
  vdec_sync u_ahb_reset_to_core (.clk(clk), .d(ahb_rst_n), .q(ahb_reset_in_core_q));

  assign rst = !(core_reset_q || test_mode);
  assign ahb_rst = !(ahb_reset_q || test_mode);
  assign core_rst_ahb = !(core_reset_in_ahb_q || test_mode);
  assign ahb_rst_core = !(ahb_reset_in_core_q || test_mode);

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
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .req(req),
    .addr(addr),
    .wdata(wdata),
    .write(write),
    .ack(ack),
    .rdata(rdata),
    .resp_err(resp_err)
  );

  vdec_regs #(.N_LANES(N_LANES)) u_regs (
    .clk(clk),
    .rst(rst),
    .ahb_rst(ahb_rst_core),
    .req(req),
    .addr(addr),
    .wdata(wdata),
    .write(write),
    .ack(ack),
    .rdata(rdata),
    .resp_err(resp_err),
    .evt_resync(evt_resync),
    .evt_header(evt_header),
    .evt_geometry(evt_geometry),
    .evt_length(evt_length),
    .evt_accept(evt_accept),
    .evt_accept_mbs(evt_accept_mbs),
    .evt_drop(evt_drop),
    .evt_code_error(evt_code_error),
    .evt_mb_done(evt_mb_done),
    .enable(enable),
    .width_mb(width_mb),
    .height_mb(height_mb),
    .matrix(matrix)
  );

  // handshake rules
  property data_held_under_request;
    @(posedge clk) req && $past(req) |-> $stable(addr) && $stable(wdata) && $stable(write);
  endproperty

  property answer_held_under_ack;
    @(posedge ahb_clk) ack && $past(ack) |-> $stable(rdata) && $stable(resp_err);
  endproperty

  property error_two_cycles;
    @(posedge ahb_clk) disable iff (ahb_rst) hresp && !hreadyout |=> hresp && hreadyout;
  endproperty

  assert property (data_held_under_request);
  assert property (answer_held_under_ack);
  assert property (error_two_cycles);

  task automatic fail(input string text);
    errors++;
    $display("FAIL at %0t ps: %s", $time, text);
  endtask

  task automatic check_value(input string name, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s read 0x%08x, expected 0x%08x", name, seen, expected));
    end
  endtask

  // One AHB transfer from the cycle after the next falling edge. The master
  // drops the transfer when ahb_rst_n falls, as a master on that reset does.
  task automatic transfer(
    input logic [11:0] address,
    input logic is_write,
    input logic [31:0] data,
    input logic [2:0] size,
    output logic [31:0] read_data,
    output logic error,
    output logic aborted,
    output int cycles
  );
    aborted = 1'b0;
    error = 1'b0;
    read_data = 'x;
    cycles = 1;

    @(negedge ahb_clk);
    while (!hreadyout) begin
      @(negedge ahb_clk);
    end
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'd2;
    hwrite <= is_write;
    hsize <= size;

    @(negedge ahb_clk);
    hsel <= 1'b0;
    htrans <= 2'd0;
    hwdata <= is_write ? data : 32'hDEAD_BEEF;

    // count the data phase cycles, the first one included
    forever begin
      @(negedge ahb_clk);
      cycles++;
      if (!ahb_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (hreadyout) begin
        error = hresp;
        read_data = hrdata;
        break;
      end
      if (cycles > TRANSFER_LIMIT) begin
        fail($sformatf("transfer to 0x%03x hangs", address));
        break;
      end
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] unused;
    logic error;
    logic aborted;
    int cycles;
    transfer(address, 1'b1, data, 3'd2, unused, error, aborted, cycles);
    checks++;
    if (error !== expect_error) begin
      fail($sformatf("write 0x%03x gave %s", address, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data, input logic expect_error);
    logic error;
    logic aborted;
    int cycles;
    transfer(address, 1'b0, 32'd0, 3'd2, data, error, aborted, cycles);
    checks++;
    if (error !== expect_error) begin
      fail($sformatf("read 0x%03x gave %s", address, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_word(address, data, 1'b0);
    check_value($sformatf("0x%03x", address), data, expected);
  endtask


  task automatic accept(input logic [3:0] count, input logic with_done);
    @(negedge clk);
    evt_accept = 1'b1;
    evt_accept_mbs = count;
    evt_mb_done = with_done;
    @(negedge clk);
    evt_accept = 1'b0;
    evt_mb_done = 1'b0;
  endtask

  task automatic reset_expectations();
    for (int word = 0; word < 32; word++) begin
      expect_matrix[word] = 32'h1010_1010;
    end
    expect_geometry = 32'd0;
    expect_enable = 1'b0;
  endtask

  task automatic check_all_registers(input logic [31:0] err_value, input logic [31:0] status_value);
    expect_read(ADDR_ID, 32'h5644_4543);
    expect_read(ADDR_CTRL, {31'd0, expect_enable});
    expect_read(ADDR_STATUS, status_value);
    expect_read(ADDR_ERR, err_value);
    expect_read(ADDR_GEOMETRY, expect_geometry);
    for (int word = 0; word < 32; word++) begin
      expect_read(ADDR_MATRIX + 12'(4 * word), expect_matrix[word]);
    end
  endtask

  task automatic check_matrix_port();
    checks++;
    for (int word = 0; word < 32; word++) begin
      for (int index = 0; index < 4; index++) begin
        if (matrix[word / 16][4 * (word % 16) + index] !== expect_matrix[word][8 * index +: 8]) begin
          fail($sformatf("matrix output word %0d byte %0d", word, index));
        end
      end
    end
  endtask

  task automatic apply_resets(input logic core, input logic bus);
    if (core) rst_n = 1'b0;
    if (bus) ahb_rst_n = 1'b0;
    #(RESET_PS);
    rst_n = 1'b1;
    ahb_rst_n = 1'b1;
    if (core) reset_expectations();
  endtask

  // wait until both synchronized resets are released
  task automatic settle();
    repeat (4) @(negedge ahb_clk);
  endtask

  // every register after reset, then its read and write behaviour
  task automatic test_registers();
    logic [31:0] data;
    $display("test registers: reset values");
    check_all_registers(32'd0, 32'd0);
    expect_read(ADDR_SLICE_COUNT, 32'd0);
    expect_read(ADDR_MB_COUNT, 32'd0);
    expect_read(ADDR_DROP_COUNT, 32'd0);
    expect_read(ADDR_CODE_ERRORS, 32'd0);
    check_matrix_port();

    $display("test registers: writes");
    write_word(ADDR_GEOMETRY, 32'hFFFF_FFFF, 1'b0);
    expect_geometry = 32'h01FF_01FF;
    expect_read(ADDR_GEOMETRY, expect_geometry);
    write_word(ADDR_GEOMETRY, 32'h0087_00F0, 1'b0);
    expect_geometry = 32'h0087_00F0;
    checks++;
    if (width_mb !== 9'h0F0 || height_mb !== 9'h087) begin
      fail("geometry outputs");
    end
    for (int word = 0; word < 32; word++) begin
      expect_matrix[word] = {8'(4 * word + 3), 8'(4 * word + 2), 8'(4 * word + 1), 8'(4 * word)} ^ {32{word[0]}};
      write_word(ADDR_MATRIX + 12'(4 * word), expect_matrix[word], 1'b0);
    end
    check_all_registers(32'd0, 32'd0);
    check_matrix_port();

    $display("test registers: read-only writes are ignored");
    write_word(ADDR_ID, 32'hFFFF_FFFF, 1'b0);
    write_word(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0);
    write_word(ADDR_SLICE_COUNT, 32'hFFFF_FFFF, 1'b0);
    write_word(ADDR_MB_COUNT, 32'hFFFF_FFFF, 1'b0);
    write_word(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 1'b0);
    write_word(ADDR_CODE_ERRORS, 32'hFFFF_FFFF, 1'b0);
    expect_read(ADDR_ID, 32'h5644_4543);
    expect_read(ADDR_STATUS, 32'd0);
    expect_read(ADDR_SLICE_COUNT, 32'd0);
    expect_read(ADDR_CODE_ERRORS, 32'd0);

    $display("test registers: enable");
    write_word(ADDR_CTRL, 32'hFFFF_FFFF, 1'b0);
    expect_enable = 1'b1;
    expect_read(ADDR_CTRL, 32'd1);
    checks++;
    if (enable !== 1'b1) begin
      fail("enable output");
    end

    $display("test registers: refused writes while enabled");
    write_word(ADDR_GEOMETRY, 32'h0001_0001, 1'b1);
    write_word(ADDR_MATRIX, 32'h0, 1'b1);
    write_word(ADDR_MATRIX + 12'h07C, 32'h0, 1'b1);
    check_all_registers(32'd0, 32'd0);
    write_word(ADDR_CTRL, 32'd0, 1'b0);
    expect_enable = 1'b0;
    check_all_registers(32'd0, 32'd0);
  endtask

  // decode errors and transfers that are never taken
  task automatic test_decode();
    logic [31:0] data;
    logic error;
    logic aborted;
    int cycles;
    logic [11:0] outside [7] = '{12'h024, 12'h03C, 12'h040, 12'h3FC, 12'h480, 12'h800, 12'hFFC};
    $display("test decode: addresses outside the map");
    foreach (outside[i]) begin
      read_word(outside[i], data, 1'b1);
      write_word(outside[i], 32'h1234_5678, 1'b1);
    end

    $display("test decode: sizes and alignment");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        transfer(ADDR_GEOMETRY, 1'b1, 32'h0003_0003, 3'(size), data, error, aborted, cycles);
        checks++;
        if (!error) fail($sformatf("size %0d accepted", size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      transfer(ADDR_GEOMETRY + 12'(offset), 1'b1, 32'h0003_0003, 3'd2, data, error, aborted, cycles);
      checks++;
      if (!error) fail($sformatf("offset %0d accepted", offset));
    end
    expect_read(ADDR_GEOMETRY, expect_geometry);

    $display("test decode: IDLE and BUSY get a zero-wait OKAY");
    for (int kind = 0; kind < 2; kind++) begin
      @(negedge ahb_clk);
      hsel <= 1'b1;
      haddr <= ADDR_GEOMETRY;
      htrans <= 2'(kind);
      hwrite <= 1'b1;
      @(negedge ahb_clk);
      hsel <= 1'b0;
      htrans <= 2'd0;
      hwdata <= 32'h0005_0005;
      checks++;
      if (!hreadyout || hresp) fail("IDLE or BUSY transfer not a zero-wait OKAY");
      repeat (8) @(negedge ahb_clk);
      checks++;
      if (!hreadyout || hresp || u_regs.req_sync) fail("IDLE or BUSY transfer started a request");
    end
    expect_read(ADDR_GEOMETRY, expect_geometry);
  endtask

  // error flags, counters and busy
  task automatic test_status();
    logic [31:0] data;
    $display("test status: error flags");
    pulse(EVENT_RESYNC);
    expect_read(ADDR_ERR, 32'h01);
    pulse(EVENT_HEADER);
    pulse(EVENT_GEOMETRY);
    pulse(EVENT_LENGTH);
    expect_read(ADDR_ERR, 32'h0F);
    for (int lane = 0; lane < N_LANES; lane++) begin
      write_word(ADDR_ERR, 32'h10, 1'b0);
      @(negedge clk);
      evt_code_error[lane] = 1'b1;
      @(negedge clk);
      evt_code_error = '0;
      expect_read(ADDR_ERR, 32'h1F);
    end
    write_word(ADDR_ERR, 32'h05, 1'b0);
    expect_read(ADDR_ERR, 32'h1A);
    write_word(ADDR_ERR, 32'hFFFF_FFFF, 1'b0);
    expect_read(ADDR_ERR, 32'h00);

    $display("test status: a set wins over a clear in the same cycle");
    for (int flag = 0; flag < 5; flag++) begin
      pulse(flag);
      fork
        write_word(ADDR_ERR, 32'h1F, 1'b0);
        begin
          @(negedge clk);
          while (!u_regs.access) @(negedge clk);
          set_event(flag, 1'b1);
          @(negedge clk);
          set_event(flag, 1'b0);
        end
      join
      expect_read(ADDR_ERR, 32'(1 << flag));
      write_word(ADDR_ERR, 32'h1F, 1'b0);
      expect_read(ADDR_ERR, 32'h00);
    end

    $display("test status: counters");
    repeat (5) pulse(EVENT_DROP);
    @(negedge clk);
    evt_code_error = '1;
    @(negedge clk);
    evt_code_error = 4'b0101;
    @(negedge clk);
    evt_code_error = '0;
    expect_read(ADDR_DROP_COUNT, 32'd5);
    expect_read(ADDR_CODE_ERRORS, 32'(2 * N_LANES + 4));
    write_word(ADDR_ERR, 32'h1F, 1'b0);

    $display("test status: busy and refused writes");
    accept(4'd3, 1'b0);
    expect_read(ADDR_STATUS, 32'd1);
    expect_read(ADDR_SLICE_COUNT, 32'd1);
    write_word(ADDR_GEOMETRY, 32'h0002_0002, 1'b1);
    write_word(ADDR_MATRIX + 12'h040, 32'h0, 1'b1);
    write_word(ADDR_CTRL, 32'd1, 1'b0);
    write_word(ADDR_CTRL, 32'd0, 1'b0);
    for (int left = 3; left > 0; left--) begin
      expect_read(ADDR_STATUS, 32'd1);
      pulse(EVENT_MB_DONE);
    end
    expect_read(ADDR_STATUS, 32'd0);
    accept(4'd2, 1'b0);
    accept(4'd8, 1'b1);
    for (int left = 9; left > 0; left--) begin
      expect_read(ADDR_STATUS, 32'd1);
      write_word(ADDR_MATRIX + 12'h07C, 32'h0, 1'b1);
      pulse(EVENT_MB_DONE);
    end
    expect_read(ADDR_STATUS, 32'd0);
    expect_read(ADDR_MB_COUNT, 32'd13);
    expect_read(ADDR_SLICE_COUNT, 32'd3);
    write_word(ADDR_MATRIX + 12'h07C, 32'hA5A5_5A5A, 1'b0);
    expect_matrix[31] = 32'hA5A5_5A5A;
    check_all_registers(32'd0, 32'd0);
    check_matrix_port();
  endtask

  task automatic set_event(input int which, input logic value);
    case (which)
      EVENT_RESYNC: evt_resync = value;
      EVENT_HEADER: evt_header = value;
      EVENT_GEOMETRY: evt_geometry = value;
      EVENT_LENGTH: evt_length = value;
      EVENT_CODE: evt_code_error[0] = value;
      EVENT_DROP: evt_drop = value;
      default: evt_mb_done = value;
    endcase
  endtask

  task automatic pulse(input int which);
    @(negedge clk);
    set_event(which, 1'b1);
    @(negedge clk);
    set_event(which, 1'b0);
  endtask

  // access during a long core reset ends with ERROR within 4 cycles
  task automatic test_core_in_reset();
    logic [31:0] data;
    logic error;
    logic aborted;
    int cycles;
    $display("test core reset: access while the core is in reset");
    rst_n = 1'b0;
    repeat (4) @(negedge ahb_clk);
    for (int kind = 0; kind < 2; kind++) begin
      transfer(ADDR_CTRL, 1'(kind), 32'd1, 3'd2, data, error, aborted, cycles);
      checks++;
      if (!error || cycles > 4) fail($sformatf("access in core reset: error %0b after %0d cycles", error, cycles));
    end
    #(RESET_PS);
    rst_n = 1'b1;
    reset_expectations();
    settle();
    check_all_registers(32'd0, 32'd0);
  endtask

  // rst_n alone at every point of a transfer
  task automatic test_core_reset_sweep();
    logic [31:0] data;
    logic error;
    logic aborted;
    int cycles;
    int errors_seen = 0;
    $display("test core reset: rst_n asserted at each point of a transfer");
    for (int step = 0; step < 60; step++) begin
      write_word(ADDR_GEOMETRY, 32'h0011_0022, 1'b0);
      expect_geometry = 32'h0011_0022;
      fork
        transfer(step % 2 ? ADDR_GEOMETRY : ADDR_MATRIX + 12'h020, step % 2 == 0, 32'h0123_4567, 3'd2, data, error, aborted, cycles);
        begin
          #(1000 + step * 500);
          rst_n = 1'b0;
        end
      join
      checks++;
      if (error) errors_seen++;
      if (!error && step % 2 && data !== 32'h0011_0022 && data !== 32'h0) begin
        fail($sformatf("step %0d read 0x%08x after a core reset", step, data));
      end
      #(RESET_PS);
      rst_n = 1'b1;
      reset_expectations();
      settle();
      check_all_registers(32'd0, 32'd0);
    end
    $display("  %0d of 60 transfers ended with ERROR", errors_seen);
    checks++;
    if (errors_seen == 0 || errors_seen == 60) fail("the sweep did not cover both outcomes");
  endtask

  // ahb_rst_n alone at every point of a transfer
  task automatic test_bus_reset_sweep();
    logic [31:0] data;
    logic error;
    logic aborted;
    int cycles;
    int taken = 0;
    logic [31:0] old_value;
    logic [31:0] new_value;
    $display("test bus reset: ahb_rst_n asserted at each point of a transfer");
    for (int step = 0; step < 80; step++) begin
      old_value = 32'h5A5A_5A5A ^ {32{step[0]}};
      new_value = ~old_value;
      write_word(ADDR_MATRIX + 12'h044, old_value, 1'b0);
      expect_matrix[17] = old_value;
      fork
        transfer(ADDR_MATRIX + 12'h044, 1'b1, new_value, 3'd2, data, error, aborted, cycles);
        begin
          #(1000 + step * 350);
          ahb_rst_n = 1'b0;
        end
      join
      repeat (4) @(negedge ahb_clk);
      checks++;
      if (!hreadyout || hresp) fail("slave not idle in bus reset");
      pulse(EVENT_DROP);
      #(RESET_PS);
      ahb_rst_n = 1'b1;
      settle();
      read_word(ADDR_MATRIX + 12'h044, data, 1'b0);
      checks++;
      if (data === new_value) begin
        taken++;
        expect_matrix[17] = new_value;
      end else if (data !== old_value) begin
        fail($sformatf("step %0d: cut-off write left 0x%08x", step, data));
      end
      check_all_registers(32'd0, 32'd0);
      expect_read(ADDR_DROP_COUNT, 32'(step + 1));
    end
    $display("  %0d of 80 cut-off writes took effect", taken);
    checks++;
    if (taken == 0 || taken == 80) fail("the sweep did not cover both outcomes");
  endtask

  // an access that starts in the first cycle after a reset ends
  task automatic test_first_cycle(input logic core, input logic bus);
    logic [31:0] data;
    logic error;
    logic aborted;
    int cycles;
    $display("test first cycle after reset: rst_n %0b, ahb_rst_n %0b", core, bus);
    for (int step = 0; step < 24; step++) begin
      write_word(ADDR_CTRL, 32'd1, 1'b0);
      write_word(ADDR_CTRL, 32'd0, 1'b0);
      @(negedge ahb_clk);
      if (core) rst_n = 1'b0;
      if (bus) ahb_rst_n = 1'b0;
      #(RESET_PS);
      @(posedge ahb_clk);
      #(10 + (step % 12) * 205);
      rst_n = 1'b1;
      ahb_rst_n = 1'b1;
      if (core) reset_expectations();
      hsel = 1'b1;
      haddr = ADDR_GEOMETRY;
      htrans = 2'd2;
      hwrite = 1'b1;
      hsize = 3'd2;
      checks++;
      if (!hreadyout) fail($sformatf("step %0d: hreadyout low at release", step));

      // drive the data phase just after the edge that takes the address
      @(posedge ahb_clk);
      #1;
      hsel = 1'b0;
      htrans = 2'd0;
      hwdata = 32'(step + 1);
      cycles = 0;
      do begin
        @(negedge ahb_clk);
        cycles++;
      end while (!hreadyout && cycles < TRANSFER_LIMIT);
      checks++;
      if (!hreadyout || hresp) fail($sformatf("step %0d: first access after reset not served", step));
      expect_geometry = 32'(step + 1);
      expect_read(ADDR_GEOMETRY, expect_geometry);
    end
  endtask

  // both resets together
  task automatic test_both_resets();
    $display("test both resets together");
    write_word(ADDR_MATRIX, 32'hFFFF_0000, 1'b0);
    write_word(ADDR_CTRL, 32'd1, 1'b0);
    pulse(EVENT_HEADER);
    apply_resets(1'b1, 1'b1);
    settle();
    check_all_registers(32'd0, 32'd0);
    check_matrix_port();
    expect_read(ADDR_DROP_COUNT, 32'd0);
  endtask

  // shift mode holds both resets released
  task automatic test_mode_hold();
    $display("test test_mode holds the resets released");
    test_mode = 1'b1;
    rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    repeat (8) @(negedge ahb_clk);
    checks++;
    if (rst || ahb_rst || core_rst_ahb || ahb_rst_core) fail("reset asserted in test mode");
    test_mode = 1'b0;
    rst_n = 1'b1;
    ahb_rst_n = 1'b1;
  endtask

  initial begin
    $display("vdec_ctrl_tb: start");
    reset_expectations();
    #(RESET_PS);
    rst_n = 1'b1;
    ahb_rst_n = 1'b1;
    settle();

    test_registers();
    test_decode();
    test_status();
    test_core_in_reset();
    test_core_reset_sweep();
    test_bus_reset_sweep();
    test_first_cycle(1'b1, 1'b0);
    test_first_cycle(1'b0, 1'b1);
    test_first_cycle(1'b1, 1'b1);
    test_both_resets();
    test_mode_hold();

    $display("vdec_ctrl_tb: %0d checks, %0d failures", checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
      $error("unit test failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200_000_000);
    $display("UNIT FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
