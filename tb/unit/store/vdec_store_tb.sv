// DPCM store unit testbench

`timescale 1ps/1ps

module vdec_store_tb;

  parameter int ENTRIES = 32;
  parameter int ENTRY_W = 5;

  localparam int CLK_HALF_PS = 588;
  localparam int WORDS = 16;
  localparam int RESIDUAL_BITS = 13;
  localparam int GATES_PER_ENTRY = 4 * RESIDUAL_BITS;
  localparam int EXTREMES = 5;
  localparam int EXTREME [EXTREMES] = '{-4095, -1, 0, 4095, -4096};

  // generate the clock
  logic clk = 1'b0;
  int cycle = 0;

  always #(CLK_HALF_PS) clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // connect the store
  logic scan_en = 1'b0;
  logic wr_en = 1'b0;
  logic [ENTRY_W-1:0] wr_entry = '0;
  logic [63:0] wr_data = '0;
  logic pass_en = 1'b0;
  logic [ENTRY_W-1:0] pass_entry = '0;
  logic [63:0] pass_data = '0;
  logic rd_en = 1'b0;
  logic [ENTRY_W-1:0] rd_entry = '0;
  logic [63:0] rd_data;

  vdec_dpcm_store #(
    .ENTRIES(ENTRIES),
    .ENTRY_W(ENTRY_W)
  ) dut (
    .clk(clk),
    .scan_en(scan_en),
    .wr_en(wr_en),
    .wr_entry(wr_entry),
    .wr_data(wr_data),
    .pass_en(pass_en),
    .pass_entry(pass_entry),
    .pass_data(pass_data),
    .rd_en(rd_en),
    .rd_entry(rd_entry),
    .rd_data(rd_data)
  );

  // hold the settings and the error count of each check
  string test_name;
  string fault = "";
  int seed;
  int errors = 0;
  int check_errors [string];

  task automatic report(input string check, input string message);
    errors++;
    if (!check_errors.exists(check)) begin
      check_errors[check] = 0;
    end
    check_errors[check]++;
    if (check_errors[check] <= 5) begin
      $display("ERROR cycle %0d %s: %s", cycle, check, message);
    end
  endtask

  // count the clock gates and their edges, from a probe bound into each gate
  int gate_count = 0;
  int gate_edges = 0;
  int gate_fault_index = 1;

  // keep the contents that the store must return
  int written [ENTRIES];
  int read_count [ENTRIES];
  logic [63:0] stored [ENTRIES][WORDS];

  function automatic logic [63:0] extend(input logic [63:0] word);
    logic [63:0] result;
    for (int i = 0; i < 4; i++) begin
      result[16*i +: 16] = {{3{word[16*i+12]}}, word[16*i +: 13]};
    end
    return result;
  endfunction

  function automatic bit can_write(input int entry);
    return written[entry] < WORDS && read_count[entry] == 0;
  endfunction

  function automatic bit can_read(input int entry);
    return written[entry] == WORDS && read_count[entry] < WORDS;
  endfunction

  // count what the run reached
  int words_written = 0;
  int words_read = 0;
  int shared_cycles = 0;
  int pass_words = 0;
  int both_port_cycles = 0;
  int pass_read_cycles = 0;
  int scan_cycles = 0;
  int extreme_seen [EXTREMES][4];

  // drive one cycle of operations from the falling edge
  logic [63:0] next_expected;
  int next_accesses;

  task automatic book_write(input int entry, input logic [63:0] data);
    if (!can_write(entry)) begin
      $fatal(1, "bench writes entry %0d outside the store's rules", entry);
    end
    stored[entry][written[entry]] = data;
    written[entry]++;
  endtask

  task automatic step_ports(input bit write, input int write_entry, input logic [63:0] data,
                            input bit pass, input int pass_to, input logic [63:0] pass_word,
                            input bit read, input int read_entry);
    @(negedge clk);
    wr_en <= write;
    wr_entry <= ENTRY_W'(write_entry);
    wr_data <= write ? data : {$urandom(), $urandom()};
    pass_en <= pass;
    pass_entry <= pass ? ENTRY_W'(pass_to) : ENTRY_W'($urandom_range(ENTRIES - 1, 0));
    pass_data <= pass ? pass_word : {$urandom(), $urandom()};
    rd_en <= read;
    rd_entry <= read ? ENTRY_W'(read_entry) : ENTRY_W'($urandom_range(ENTRIES - 1, 0));
    next_accesses = int'(write) + int'(pass) + int'(read);
    if ((write && pass && write_entry == pass_to) || (read && ((write && read_entry == write_entry)
                                                              || (pass && read_entry == pass_to)))) begin
      $fatal(1, "bench drives two ports of one entry in a cycle");
    end
    if (write) begin
      book_write(write_entry, data);
      words_written++;
    end
    if (pass) begin
      book_write(pass_to, pass_word);
      words_written++;
      pass_words++;
    end
    if (read) begin
      if (!can_read(read_entry)) begin
        $fatal(1, "bench reads entry %0d outside the store's rules", read_entry);
      end
      next_expected = extend(stored[read_entry][read_count[read_entry]]);
      read_count[read_entry]++;
      words_read++;
      if (read_count[read_entry] == WORDS) begin
        written[read_entry] = 0;
        read_count[read_entry] = 0;
      end
    end
    if (write && read) begin
      shared_cycles++;
    end
    if (write && pass) begin
      both_port_cycles++;
    end
    if (pass && read) begin
      pass_read_cycles++;
    end
  endtask

  task automatic step(input bit write, input int write_entry, input logic [63:0] data,
                      input bit read, input int read_entry);
    step_ports(write, write_entry, data, 1'b0, 0, '0, read, read_entry);
  endtask

  task automatic idle();
    step(1'b0, 0, '0, 1'b0, 0);
  endtask

  // capture what the rising edge applied
  bit applied_read = 1'b0;
  bit applied_scan = 1'b0;
  int applied_accesses = 0;
  logic [63:0] applied_expected;

  always @(posedge clk) begin
    applied_read <= rd_en;
    applied_scan <= scan_en;
    applied_accesses <= next_accesses;
    applied_expected <= next_expected;
  end

  // check the read word, its hold and the gate activity after each edge
  bit holding = 1'b0;
  logic [63:0] held;
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      if (applied_scan) begin
        scan_cycles++;
        if (gate_edges != gate_count) begin
          report("scan", $sformatf("%0d of %0d clock gates passed the clock with scan_en high",
                                   gate_edges, gate_count));
        end
        holding = 1'b0;
      end else begin
        if (gate_edges != applied_accesses * GATES_PER_ENTRY) begin
          report("activity", $sformatf("%0d clock gates opened for %0d entries written or read",
                                       gate_edges, applied_accesses));
        end
        if (applied_read) begin
          if (rd_data !== applied_expected) begin
            report("word", $sformatf("read %h, expected %h", rd_data, applied_expected));
          end
          held = rd_data;
          holding = 1'b1;
        end else if (holding && rd_data !== held) begin
          report("hold", $sformatf("read data changed from %h to %h with no read", held, rd_data));
          held = rd_data;
        end
        for (int i = 0; i < 4; i++) begin
          if (holding && rd_data[16*i+15 -: 4] != {4{rd_data[16*i+12]}}) begin
            report("extension", $sformatf("residual %0d of %h is not a sign-extended 13-bit value",
                                          i, rd_data));
          end
        end
      end
    end
    gate_edges = 0;
  end

  // make words, random or with the extreme residuals
  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] extreme_word(input int pick);
    logic [63:0] word;
    int choice;
    for (int i = 0; i < 4; i++) begin
      choice = (pick + i * 3) % EXTREMES;
      word[16*i +: 16] = 16'(EXTREME[choice]);
      word[16*i+15 -: 3] = 3'($urandom_range(7, 0));
      extreme_seen[choice][i]++;
    end
    return word;
  endfunction

  // choose entries
  function automatic int pick_writable(input int avoid, input int avoid_too = -1);
    int choices [$];
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (can_write(entry) && entry != avoid && entry != avoid_too) begin
        choices.push_back(entry);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[$urandom_range(choices.size() - 1, 0)];
  endfunction

  function automatic int pick_readable(input int avoid);
    int choices [$];
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (can_read(entry) && entry != avoid) begin
        choices.push_back(entry);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[$urandom_range(choices.size() - 1, 0)];
  endfunction

  function automatic int readable_count();
    int count = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      count += int'(can_read(entry));
    end
    return count;
  endfunction

  // fill every entry with its words spread over the entries, then empty them
  task automatic fill_all(input bit extremes, input int idle_percent);
    int entry;
    int pick = 0;
    forever begin
      entry = pick_writable(-1);
      if (entry < 0) begin
        break;
      end
      if ($urandom_range(99, 0) < idle_percent) begin
        idle();
      end
      if ($urandom_range(1, 0) == 1) begin
        step_ports(1'b0, 0, '0, 1'b1, entry, extremes ? extreme_word(pick) : random_word(), 1'b0, 0);
      end else begin
        step(1'b1, entry, extremes ? extreme_word(pick) : random_word(), 1'b0, 0);
      end
      pick++;
    end
  endtask

  task automatic empty_all(input int idle_percent);
    int entry = -1;
    forever begin
      if (entry < 0 || !can_read(entry) || $urandom_range(99, 0) < 30) begin
        entry = pick_readable(-1);
      end
      if (entry < 0) begin
        break;
      end
      if ($urandom_range(99, 0) < idle_percent) begin
        repeat ($urandom_range(3, 1)) idle();
      end
      step(1'b0, 0, '0, 1'b1, entry);
    end
  endtask

  // Fill one entry word by word from each write port, as the copy sequencer
  // and a pass-through do, while other entries are read out in the order
  // they were filled.
  int fill_order [$];

  task automatic traffic(input int cycles);
    int fill_entry = -1;
    int pass_to = -1;
    int drain_entry = -1;
    bit write;
    bit pass;
    bit read;
    for (int n = 0; n < cycles; n++) begin
      if (fill_entry < 0 || !can_write(fill_entry)) begin
        if (fill_entry >= 0) begin
          fill_order.push_back(fill_entry);
        end
        fill_entry = pick_writable(drain_entry, pass_to);
      end
      if (pass_to < 0 || !can_write(pass_to)) begin
        if (pass_to >= 0) begin
          fill_order.push_back(pass_to);
        end
        pass_to = pick_writable(drain_entry, fill_entry);
      end
      if ((drain_entry < 0 || !can_read(drain_entry)) && fill_order.size() > 0) begin
        drain_entry = fill_order.pop_front();
      end else if (drain_entry >= 0 && !can_read(drain_entry)) begin
        drain_entry = -1;
      end
      write = fill_entry >= 0 && $urandom_range(99, 0) < 85;
      pass = pass_to >= 0 && pass_to != fill_entry && $urandom_range(99, 0) < 70;
      read = drain_entry >= 0 && drain_entry != fill_entry && drain_entry != pass_to
             && $urandom_range(99, 0) < 80;
      step_ports(write, fill_entry, random_word(), pass, pass_to, random_word(), read, drain_entry);
    end
  endtask

  // Drive anything while scan_en is high. The entries then hold scan data,
  // so every entry is taken as empty once scan_en falls.
  task automatic scan_burst(input int cycles);
    @(negedge clk);
    scan_en <= 1'b1;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      wr_en <= 1'($urandom_range(1, 0));
      wr_entry <= ENTRY_W'($urandom_range(ENTRIES - 1, 0));
      wr_data <= random_word();
      pass_en <= 1'($urandom_range(1, 0));
      pass_entry <= ENTRY_W'($urandom_range(ENTRIES - 1, 0));
      pass_data <= random_word();
      rd_en <= 1'($urandom_range(1, 0));
      rd_entry <= ENTRY_W'($urandom_range(ENTRIES - 1, 0));
    end
    @(negedge clk);
    scan_en <= 1'b0;
    wr_en <= 1'b0;
    pass_en <= 1'b0;
    rd_en <= 1'b0;
    next_accesses = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      written[entry] = 0;
      read_count[entry] = 0;
    end
    fill_order.delete();
  endtask

  // force faults into the store to see each check fail
  logic [63:0] broken;

  initial begin
    if ($value$plusargs("fault=%s", fault)) begin
      repeat (200) @(negedge clk);
      case (fault)
        "data": begin
          @(negedge clk);
          #(CLK_HALF_PS / 2);
          wait (wr_en);
          broken = wr_data ^ 64'h8;
          force wr_data = broken;
          @(posedge clk);
          #(CLK_HALF_PS / 2);
          release wr_data;
        end
        "pass": begin
          @(negedge clk);
          #(CLK_HALF_PS / 2);
          wait (pass_en);
          broken = pass_data ^ 64'h10;
          force pass_data = broken;
          @(posedge clk);
          #(CLK_HALF_PS / 2);
          release pass_data;
        end
        "cross": begin
          @(negedge clk);
          #(CLK_HALF_PS / 2);
          wait (pass_en && wr_en);
          broken = wr_data;
          force dut.pass_data = broken;
          @(posedge clk);
          #(CLK_HALF_PS / 2);
          release dut.pass_data;
        end
        "extend": begin
          wait (applied_read && rd_data[12]);
          broken = rd_data & ~64'h4000;
          force dut.rd_data = broken;
          @(negedge clk);
          #(CLK_HALF_PS / 2);
          release dut.rd_data;
        end
        "hold": begin
          do begin
            @(negedge clk);
            #(CLK_HALF_PS / 2);
          end while (!(holding && !rd_en));
          @(posedge clk);
          #(CLK_HALF_PS / 4);
          broken = ~rd_data;
          force dut.rd_data = broken;
          @(negedge clk);
          #(CLK_HALF_PS / 2);
          release dut.rd_data;
        end
        "count", "lost", "extra", "scan": begin
        end
        default: begin
          $fatal(1, "unknown fault %s", fault);
        end
      endcase
    end
  end

  // plan and run the test
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "fill";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("fault=%s", fault));
    for (int entry = 0; entry < ENTRIES; entry++) begin
      written[entry] = 0;
      read_count[entry] = 0;
    end
    $display("unit store: test %s, seed %0d, %0d entries", test_name, seed, ENTRIES);

    // start with every gate closed, the contents are unknown
    repeat (3) idle();
    checking = 1'b1;
    repeat (2) idle();
    if (gate_count != ENTRIES * GATES_PER_ENTRY + int'(fault == "count")) begin
      report("gates", $sformatf("%0d clock gates for %0d entries", gate_count, ENTRIES));
    end

    case (test_name)
      "fill": begin
        for (int round = 0; round < 3; round++) begin
          $display("unit store: fill round %0d at cycle %0d", round, cycle);
          fill_all(1'b0, round * 20);
          empty_all(round * 20);
        end
      end
      "traffic": begin
        traffic(3000);
        $display("unit store: traffic done at cycle %0d, draining", cycle);
        empty_all(0);
      end
      "extremes": begin
        for (int round = 0; round < 2; round++) begin
          fill_all(1'b1, 10);
          empty_all(10);
        end
        for (int value = 0; value < EXTREMES; value++) begin
          for (int i = 0; i < 4; i++) begin
            if (extreme_seen[value][i] == 0) begin
              report("coverage", $sformatf("residual %0d never in position %0d", EXTREME[value], i));
            end
          end
        end
      end
      "scan": begin
        for (int round = 0; round < 4; round++) begin
          traffic(300);
          $display("unit store: scan_en high at cycle %0d", cycle);
          scan_burst($urandom_range(40, 5));
        end
        fill_all(1'b0, 0);
        empty_all(0);
      end
      default: begin
        $display("unknown test %s", test_name);
        $display("UNIT FAIL");
        $finish;
      end
    endcase
    repeat (4) idle();

    $display("unit store: %0d words written, %0d through the pass port, %0d read, %0d cycles writing and reading, %0d writing both ports, %0d passing and reading, %0d in scan",
             words_written, pass_words, words_read, shared_cycles, both_port_cycles, pass_read_cycles,
             scan_cycles);
    // a store of a few entries has fewer entries to share between the ports
    if (test_name == "traffic" && (shared_cycles < 1000 || both_port_cycles < (ENTRIES < 8 ? 50 : 300)
                                   || pass_read_cycles < (ENTRIES < 8 ? 50 : 300))) begin
      report("coverage", $sformatf("%0d cycles wrote one entry and read another, %0d wrote two entries, %0d passed into one and read another",
                                   shared_cycles, both_port_cycles, pass_read_cycles));
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("unit store: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule

// Count the edges of one clock gate, and break it on request
module vdec_store_gate_probe (
  input logic clk,
  input logic en,
  input logic test_en,
  input logic gclk
);

  int index;
  string fault;

  initial begin
    index = vdec_store_tb.gate_count;
    vdec_store_tb.gate_count++;
  end

  always @(posedge gclk) begin
    vdec_store_tb.gate_edges++;
  end

  // Close the gate of a write, open it in an idle cycle, or close it with
  // scan_en high, once on the chosen gate.
  initial begin
    if ($value$plusargs("fault=%s", fault)) begin
      repeat (200) @(negedge clk);
      if (index == vdec_store_tb.gate_fault_index) begin
        case (fault)
          "lost": begin
            wait (en && !test_en);
            force vdec_clock_gate.en = 1'b0;
            @(negedge clk);
            release vdec_clock_gate.en;
          end
          "extra": begin
            wait (!en && !test_en);
            force vdec_clock_gate.en = 1'b1;
            @(negedge clk);
            release vdec_clock_gate.en;
          end
          "scan": begin
            wait (test_en);
            force vdec_clock_gate.test_en = 1'b0;
            @(negedge clk);
            release vdec_clock_gate.test_en;
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule

bind vdec_clock_gate vdec_store_gate_probe u_probe (.*);
