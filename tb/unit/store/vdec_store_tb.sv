// DPCM store unit testbench

`timescale 1ps/1ps

module vdec_store_tb;

  parameter int ENTRIES = 32;
  parameter int ENTRY_W = 5;

  localparam int CLK_HALF_PS = 588;
  localparam int WORDS = 16;
  localparam int RESIDUAL_BITS = 13;
  localparam int GATES_PER_ENTRY = 4 * RESIDUAL_BITS;
  localparam int MAX_GATES = 2 * ENTRIES * GATES_PER_ENTRY;
  localparam int LONG_IDLE = 256;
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

  // decode the entries that the ports write and shift
  logic [ENTRIES-1:0] port_write;
  logic [ENTRIES-1:0] port_shift;
  logic crossed_enable;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      port_write[entry] = (wr_en && wr_entry == ENTRY_W'(entry)) || (pass_en && pass_entry == ENTRY_W'(entry));
      port_shift[entry] = port_write[entry] || (rd_en && rd_entry == ENTRY_W'(entry));
    end
  end

  assign crossed_enable = port_shift[0] || port_shift[ENTRIES-1];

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
  int gate_hits [MAX_GATES];
  int gate_entry [MAX_GATES];
  bit gates_mapped = 1'b0;

  // ask the probes to close or open one gate for a cycle
  int fault_request = 0;
  int fault_close_gate = -1;
  int fault_open_gate = -1;

  // schedule entries as the copy sequencer and the residual reads do
  int written [ENTRIES];
  int read_count [ENTRIES];

  function automatic bit can_write(input int entry);
    return written[entry] < WORDS && read_count[entry] == 0;
  endfunction

  function automatic bit can_read(input int entry);
    return written[entry] == WORDS && read_count[entry] < WORDS;
  endfunction

  // Model each entry as its 16-word shift register, newest word at index 0.
  // A word is unknown when it was shifted in by a read or a scan cycle, or
  // never written.
  logic [63:0] model_word [ENTRIES][WORDS];
  bit model_known [ENTRIES][WORDS];
  bit model_scanned [ENTRIES][WORDS];
  bit model_after_scan [ENTRIES][WORDS];
  int model_waited [ENTRIES][WORDS];
  int last_shift [ENTRIES];
  bit unknown_reads = 1'b0;

  function automatic logic [63:0] extend(input logic [63:0] word);
    logic [63:0] result;
    for (int i = 0; i < 4; i++) begin
      result[16*i +: 16] = {{3{word[16*i+12]}}, word[16*i +: 13]};
    end
    return result;
  endfunction

  // note the longest wait without a shift that each word has sat through
  function automatic void model_wait(input int entry);
    int gap = cycle - last_shift[entry];
    if (gap >= LONG_IDLE) begin
      for (int i = 0; i < WORDS; i++) begin
        if (model_waited[entry][i] < gap) begin
          model_waited[entry][i] = gap;
        end
      end
    end
    last_shift[entry] = cycle;
  endfunction

  function automatic void model_shift(input int entry, input bit known, input logic [63:0] data);
    bit after_scan = 1'b0;
    model_wait(entry);
    for (int i = WORDS - 1; i > 0; i--) begin
      model_word[entry][i] = model_word[entry][i-1];
      model_known[entry][i] = model_known[entry][i-1];
      model_scanned[entry][i] = model_scanned[entry][i-1];
      model_after_scan[entry][i] = model_after_scan[entry][i-1];
      model_waited[entry][i] = model_waited[entry][i-1];
      after_scan |= model_scanned[entry][i];
    end
    model_word[entry][0] = data;
    model_known[entry][0] = known;
    model_scanned[entry][0] = 1'b0;
    model_after_scan[entry][0] = known && after_scan;
    model_waited[entry][0] = 0;
  endfunction

  // Every gate passes the clock while scan_en is high, so every entry then
  // holds scan data and nothing written before the pulse can be expected.
  function automatic void model_scan();
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int i = 0; i < WORDS; i++) begin
        model_known[entry][i] = 1'b0;
        model_scanned[entry][i] = 1'b1;
        model_after_scan[entry][i] = 1'b0;
        model_waited[entry][i] = 0;
      end
      last_shift[entry] = cycle;
    end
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
  int waited_reads = 0;
  int after_scan_reads = 0;
  int unknown_words = 0;
  int pulses = 0;
  int single_pulses = 0;
  int stale_entries = 0;

  // drive one cycle of operations from the falling edge
  logic [63:0] next_expected;
  bit next_known;
  int next_waited;
  int next_read_entry;
  int next_accesses;
  logic [ENTRIES-1:0] next_shift = '0;
  int next_discover = -1;
  int discovering = -1;

  task automatic book_write(input int entry, input logic [63:0] data);
    if (!can_write(entry)) begin
      $fatal(1, "bench writes entry %0d outside the store's rules", entry);
    end
    model_shift(entry, 1'b1, data);
    written[entry]++;
  endtask

  task automatic step_ports(input bit write, input int write_entry, input logic [63:0] data,
                            input bit pass, input int pass_to, input logic [63:0] pass_word,
                            input bit read, input int read_entry);
    @(negedge clk);
    scan_en <= 1'b0;
    wr_en <= write;
    wr_entry <= ENTRY_W'(write_entry);
    wr_data <= write ? data : {$urandom(), $urandom()};
    pass_en <= pass;
    pass_entry <= pass ? ENTRY_W'(pass_to) : ENTRY_W'($urandom_range(ENTRIES - 1, 0));
    pass_data <= pass ? pass_word : {$urandom(), $urandom()};
    rd_en <= read;
    rd_entry <= read ? ENTRY_W'(read_entry) : ENTRY_W'($urandom_range(ENTRIES - 1, 0));
    next_accesses = int'(write) + int'(pass) + int'(read);
    next_shift = '0;
    next_discover = discovering;
    if ((write && pass && write_entry == pass_to) || (read && ((write && read_entry == write_entry)
                                                              || (pass && read_entry == pass_to)))) begin
      $fatal(1, "bench drives two ports of one entry in a cycle");
    end
    if (write) begin
      book_write(write_entry, data);
      next_shift[write_entry] = 1'b1;
      words_written++;
    end
    if (pass) begin
      book_write(pass_to, pass_word);
      next_shift[pass_to] = 1'b1;
      words_written++;
      pass_words++;
    end
    if (read) begin
      if (!can_read(read_entry)) begin
        $fatal(1, "bench reads entry %0d outside the store's rules", read_entry);
      end
      model_wait(read_entry);
      next_expected = extend(model_word[read_entry][WORDS-1]);
      next_known = model_known[read_entry][WORDS-1];
      next_waited = model_waited[read_entry][WORDS-1];
      next_read_entry = read_entry;
      if (!next_known && !unknown_reads) begin
        $fatal(1, "bench reads an unknown word from entry %0d", read_entry);
      end
      waited_reads += int'(next_known && next_waited > 0);
      after_scan_reads += int'(next_known && model_after_scan[read_entry][WORDS-1]);
      unknown_words += int'(!next_known);
      model_shift(read_entry, 1'b0, '0);
      next_shift[read_entry] = 1'b1;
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

  // make random words
  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // drive anything for one cycle with scan_en high
  task automatic scan_step();
    @(negedge clk);
    scan_en <= 1'b1;
    wr_en <= 1'($urandom_range(1, 0));
    wr_entry <= ENTRY_W'($urandom_range(ENTRIES - 1, 0));
    wr_data <= random_word();
    pass_en <= 1'($urandom_range(1, 0));
    pass_entry <= ENTRY_W'($urandom_range(ENTRIES - 1, 0));
    pass_data <= random_word();
    rd_en <= 1'($urandom_range(1, 0));
    rd_entry <= ENTRY_W'($urandom_range(ENTRIES - 1, 0));
    next_accesses = 0;
    next_shift = '0;
    next_discover = -1;
    model_scan();
  endtask

  // capture what the rising edge applied
  bit applied_read = 1'b0;
  bit applied_scan = 1'b0;
  int applied_accesses = 0;
  logic [ENTRIES-1:0] applied_shift = '0;
  int applied_discover = -1;
  logic [63:0] applied_expected;
  bit applied_known = 1'b0;
  int applied_waited = 0;
  int applied_read_entry = 0;

  always @(posedge clk) begin
    applied_read <= rd_en;
    applied_scan <= scan_en;
    applied_accesses <= next_accesses;
    applied_shift <= next_shift;
    applied_discover <= next_discover;
    applied_expected <= next_expected;
    applied_known <= next_known;
    applied_waited <= next_waited;
    applied_read_entry <= next_read_entry;
  end

  // tie each gate to the entry whose lone write opened it
  task automatic map_gates(input int entry);
    int opened = 0;
    for (int gate = 0; gate < gate_count && gate < MAX_GATES; gate++) begin
      if (gate_hits[gate] > 0) begin
        opened++;
        if (gate_entry[gate] >= 0 && gate_entry[gate] != entry) begin
          report("map", $sformatf("clock gate %0d opened for entry %0d and for entry %0d", gate,
                                  gate_entry[gate], entry));
        end else begin
          gate_entry[gate] = entry;
        end
      end
    end
    if (opened != GATES_PER_ENTRY) begin
      report("map", $sformatf("a write to entry %0d alone opened %0d clock gates", entry, opened));
    end
  endtask

  // each gate must pass exactly the edges of its own entry's shifts
  task automatic check_gates();
    int entry;
    bit shifted;
    for (int gate = 0; gate < gate_count && gate < MAX_GATES; gate++) begin
      entry = gate_entry[gate];
      shifted = entry >= 0 && applied_shift[entry];
      if (shifted && gate_hits[gate] == 0) begin
        report("gate", $sformatf("clock gate %0d of entry %0d stayed closed while its entry shifted", gate,
                                 entry));
      end else if (!shifted && gate_hits[gate] > 0) begin
        report("stray", $sformatf("clock gate %0d of entry %0d opened while its entry was neither written, passed nor read",
                                  gate, entry));
      end else if (gate_hits[gate] > 1) begin
        report("stray", $sformatf("clock gate %0d of entry %0d passed %0d edges for one shift of its entry",
                                  gate, entry, gate_hits[gate]));
      end
    end
  endtask

  task automatic check_scan_gates();
    int passed = 0;
    int first = -1;
    for (int gate = 0; gate < gate_count && gate < MAX_GATES; gate++) begin
      if (gate_hits[gate] == 1) begin
        passed++;
      end else if (first < 0) begin
        first = gate;
      end
    end
    if (passed != gate_count) begin
      report("scan", $sformatf("%0d of %0d clock gates passed the clock with scan_en high, gate %0d of entry %0d passed %0d edges",
                               passed, gate_count, first, first < 0 ? -1 : gate_entry[first],
                               first < 0 ? 0 : gate_hits[first]));
    end
  endtask

  // check the read word, its hold and the gate activity after each edge
  bit holding = 1'b0;
  logic [63:0] held;
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      if (applied_scan) begin
        scan_cycles++;
        check_scan_gates();
        holding = 1'b0;
      end else begin
        if (gate_edges != applied_accesses * GATES_PER_ENTRY) begin
          report("activity", $sformatf("%0d clock gates opened for %0d entries written or read",
                                       gate_edges, applied_accesses));
        end
        if (applied_discover >= 0) begin
          map_gates(applied_discover);
        end else begin
          check_gates();
        end
        if (applied_read) begin
          if (applied_known && rd_data !== applied_expected) begin
            report("word", $sformatf("read %h, expected %h", rd_data, applied_expected));
            if (applied_waited > 0) begin
              report("retain", $sformatf("entry %0d returned %h for %h after %0d cycles without a shift",
                                         applied_read_entry, rd_data, applied_expected, applied_waited));
            end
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
    for (int gate = 0; gate < MAX_GATES; gate++) begin
      gate_hits[gate] = 0;
    end
  end

  // make words of the extreme residuals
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

  // write one word through either write port
  task automatic write_any(input int entry, input logic [63:0] data);
    if ($urandom_range(1, 0) == 1) begin
      step_ports(1'b0, 0, '0, 1'b1, entry, data, 1'b0, 0);
    end else begin
      step(1'b1, entry, data, 1'b0, 0);
    end
  endtask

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
      write_any(entry, extremes ? extreme_word(pick) : random_word());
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

  // write every entry, leaving about a quarter of them part full
  task automatic fill_part();
    int target [ENTRIES];
    int choices [$];
    int entry;
    for (entry = 0; entry < ENTRIES; entry++) begin
      target[entry] = $urandom_range(3, 0) == 0 ? $urandom_range(WORDS - 1, 1) : WORDS;
    end
    forever begin
      choices.delete();
      for (entry = 0; entry < ENTRIES; entry++) begin
        if (can_write(entry) && written[entry] < target[entry]) begin
          choices.push_back(entry);
        end
      end
      if (choices.size() == 0) begin
        break;
      end
      write_any(choices[$urandom_range(choices.size() - 1, 0)], random_word());
    end
  endtask

  // read part of every full entry
  task automatic empty_part();
    int target [ENTRIES];
    int choices [$];
    int entry;
    for (entry = 0; entry < ENTRIES; entry++) begin
      target[entry] = $urandom_range(WORDS - 1, 1);
    end
    forever begin
      choices.delete();
      for (entry = 0; entry < ENTRIES; entry++) begin
        if (can_read(entry) && read_count[entry] < target[entry]) begin
          choices.push_back(entry);
        end
      end
      if (choices.size() == 0) begin
        break;
      end
      step(1'b0, 0, '0, 1'b1, choices[$urandom_range(choices.size() - 1, 0)]);
    end
  endtask

  // keep the clock running with every entry idle
  bit in_long_idle = 1'b0;

  task automatic long_idle();
    int length = $urandom_range(4 * LONG_IDLE, LONG_IDLE + 16);
    $display("unit store: idle for %0d cycles from cycle %0d", length, cycle);
    in_long_idle = 1'b1;
    repeat (length) idle();
    in_long_idle = 1'b0;
  endtask

  // Leave each entry with the words of a block that was stopped: a refused
  // pass-through's words still in flight, a copy cut short by a reset, or
  // residual reads cut short. The next block must shift them all out.
  task automatic leave_stale();
    int order [$];
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (can_write(entry) && written[entry] == 0) begin
        order.push_back(entry);
      end
    end
    order.shuffle();
    foreach (order[i]) begin
      case ($urandom_range(2, 0))
        0: begin
          repeat ($urandom_range(3, 1)) step_ports(1'b0, 0, '0, 1'b1, order[i], random_word(), 1'b0, 0);
        end
        1: begin
          repeat ($urandom_range(WORDS - 1, 1)) step(1'b1, order[i], random_word(), 1'b0, 0);
        end
        default: begin
          repeat (WORDS) write_any(order[i], random_word());
          repeat ($urandom_range(WORDS - 1, 1)) step(1'b0, 0, '0, 1'b1, order[i]);
        end
      endcase
      if ($urandom_range(3, 0) == 0) begin
        idle();
      end
      written[order[i]] = 0;
      read_count[order[i]] = 0;
      stale_entries++;
    end
  endtask

  // Fill one entry word by word from each write port, as the copy sequencer
  // and a pass-through do, while other entries are read out in the order
  // they were filled. Scan cycles come in pulses of one to three.
  int fill_order [$];

  task automatic traffic(input int cycles, input int scan_percent = 0);
    int fill_entry = -1;
    int pass_to = -1;
    int drain_entry = -1;
    int length;
    bit write;
    bit pass;
    bit read;
    for (int n = 0; n < cycles; n++) begin
      if ($urandom_range(99, 0) < scan_percent) begin
        length = $urandom_range(3, 1);
        pulses++;
        single_pulses += int'(length == 1);
        repeat (length) scan_step();
        continue;
      end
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

  // raise scan_en in short pulses between cycles that write, pass and read
  task automatic pulse_mix();
    int length;
    fill_order.delete();
    repeat ($urandom_range(4, 2)) begin
      length = $urandom_range(3, 1);
      pulses++;
      single_pulses += int'(length == 1);
      repeat (length) scan_step();
      traffic($urandom_range(3, 0));
    end
  endtask

  // Drive anything while scan_en is high, then take every entry as empty.
  task automatic scan_burst(input int cycles);
    repeat (cycles + 1) scan_step();
    for (int entry = 0; entry < ENTRIES; entry++) begin
      written[entry] = 0;
      read_count[entry] = 0;
    end
    fill_order.delete();
  endtask

  // pick a gate of an entry
  function automatic int gate_of(input int entry);
    for (int gate = 0; gate < gate_count && gate < MAX_GATES; gate++) begin
      if (gate_entry[gate] == entry) begin
        return gate;
      end
    end
    return -1;
  endfunction

  // force faults into the store to see each check fail
  logic [63:0] broken;

  initial begin
    int shifting;
    int resting;
    if ($value$plusargs("fault=%s", fault)) begin
      repeat (200) @(negedge clk);
      wait (gates_mapped);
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

        // Close a gate of an entry that shifts and open one of an entry
        // that does not, so the number of open gates stays right.
        "swap": begin
          do begin
            @(negedge clk);
            #(CLK_HALF_PS / 2);
          end while (scan_en || next_shift == '0 || &next_shift);
          shifting = -1;
          resting = -1;
          for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
            if (next_shift[entry]) begin
              shifting = entry;
            end else begin
              resting = entry;
            end
          end
          fault_close_gate = gate_of(shifting);
          fault_open_gate = gate_of(resting);
          fault_request++;
        end

        // open one gate of a full entry in the middle of a long idle
        "leak": begin
          wait (in_long_idle);
          repeat (LONG_IDLE / 2) @(negedge clk);
          #(CLK_HALF_PS / 2);
          resting = 0;
          for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
            if (written[entry] == WORDS && read_count[entry] == 0) begin
              resting = entry;
            end
          end
          fault_close_gate = -1;
          fault_open_gate = gate_of(resting);
          fault_request++;
        end

        // spoil the first word read after a long wait
        "forget": begin
          do begin
            @(posedge clk);
            #(CLK_HALF_PS / 4);
          end while (!(applied_read && applied_known && applied_waited > 0));
          broken = rd_data ^ 64'h1;
          force dut.rd_data = broken;
          @(negedge clk);
          #(CLK_HALF_PS / 2);
          release dut.rd_data;
        end
        "count", "lost", "extra", "scan", "crossed": begin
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
    for (int gate = 0; gate < MAX_GATES; gate++) begin
      gate_hits[gate] = 0;
      gate_entry[gate] = -1;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      written[entry] = 0;
      read_count[entry] = 0;
      last_shift[entry] = 0;
      for (int i = 0; i < WORDS; i++) begin
        model_known[entry][i] = 1'b0;
        model_scanned[entry][i] = 1'b0;
        model_after_scan[entry][i] = 1'b0;
        model_waited[entry][i] = 0;
      end
    end
    unknown_reads = test_name == "pulse";
    $display("unit store: test %s, seed %0d, %0d entries", test_name, seed, ENTRIES);

    // start with every gate closed, the contents are unknown
    repeat (3) idle();
    checking = 1'b1;
    repeat (2) idle();
    if (gate_count != ENTRIES * GATES_PER_ENTRY + int'(fault == "count")) begin
      report("gates", $sformatf("%0d clock gates for %0d entries", gate_count, ENTRIES));
    end

    // Write each entry alone once to find its own gates. Its word is left
    // in the entry for the first block to shift out.
    for (int entry = 0; entry < ENTRIES; entry++) begin
      discovering = entry;
      step(1'b1, entry, random_word(), 1'b0, 0);
      written[entry] = 0;
    end
    discovering = -1;
    repeat (2) idle();
    for (int gate = 0; gate < gate_count && gate < MAX_GATES; gate++) begin
      if (gate_entry[gate] < 0) begin
        report("map", $sformatf("clock gate %0d opened for no entry", gate));
      end
    end
    gates_mapped = 1'b1;
    $display("unit store: clock gates tied to their entries by cycle %0d", cycle);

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
      "idle": begin
        for (int round = 0; round < 2; round++) begin
          $display("unit store: idle round %0d at cycle %0d", round, cycle);
          fill_part();
          long_idle();
          fill_all(1'b0, 0);
          long_idle();
          empty_part();
          long_idle();
          empty_all(10);
        end
      end
      "overwrite": begin
        for (int round = 0; round < 3; round++) begin
          $display("unit store: stale words round %0d at cycle %0d", round, cycle);
          leave_stale();
          fill_all(1'b0, 10);
          empty_all(10);
        end
      end
      "pulse": begin
        traffic(1000, 1);
        $display("unit store: traffic with scan_en pulses done at cycle %0d, draining", cycle);
        empty_all(0);
        for (int round = 0; round < 6; round++) begin
          $display("unit store: pulse round %0d at cycle %0d", round, cycle);
          fill_part();
          empty_part();
          pulse_mix();
          fill_all(1'b0, 10);
          empty_all(10);
        end
      end
      default: begin
        $display("unknown test %s", test_name);
        $display("UNIT FAIL");
        $finish;
      end
    endcase
    repeat (4) idle();

    $display("unit store: %0d words written, %0d through the pass port, %0d read, %0d cycles writing and reading, %0d writing both ports, %0d passing and reading, %0d in scan, %0d read after %0d idle cycles or more, %0d after a scan pulse, %0d unknown, %0d entries left stale",
             words_written, pass_words, words_read, shared_cycles, both_port_cycles, pass_read_cycles,
             scan_cycles, waited_reads, LONG_IDLE, after_scan_reads, unknown_words, stale_entries);
    // a store of a few entries has fewer entries to share between the ports
    if (test_name == "traffic" && (shared_cycles < 1000 || both_port_cycles < (ENTRIES < 8 ? 50 : 300)
                                   || pass_read_cycles < (ENTRIES < 8 ? 50 : 300))) begin
      report("coverage", $sformatf("%0d cycles wrote one entry and read another, %0d wrote two entries, %0d passed into one and read another",
                                   shared_cycles, both_port_cycles, pass_read_cycles));
    end
    if (test_name == "idle" && waited_reads < ENTRIES * WORDS) begin
      report("coverage", $sformatf("%0d words read after a long idle", waited_reads));
    end
    if (test_name == "pulse" && (single_pulses == 0 || after_scan_reads < WORDS * ENTRIES)) begin
      report("coverage", $sformatf("%0d single-cycle pulses, %0d words written after a pulse into an entry that held scan data",
                                   single_pulses, after_scan_reads));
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
    if (index < vdec_store_tb.MAX_GATES) begin
      vdec_store_tb.gate_hits[index]++;
    end
  end

  // Close the gate on the last word of a block, open it in an idle cycle,
  // or close it with scan_en high, once on the chosen gate. A shift missed
  // on the first word of a block shows in one read at most.
  initial begin
    int entry;
    if ($value$plusargs("fault=%s", fault)) begin
      repeat (200) @(negedge clk);
      if (index == vdec_store_tb.gate_fault_index) begin
        case (fault)
          "lost": begin
            entry = vdec_store_tb.gate_entry[index];
            do begin
              @(negedge clk);
              #1;
            end while (!(en && !test_en && vdec_store_tb.port_write[entry]
                         && vdec_store_tb.written[entry] == vdec_store_tb.WORDS));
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

  // Let the chosen gate follow the first and last entries' shifts in place
  // of its own from the start, so that the gate map sees it.
  initial begin
    if ($value$plusargs("fault=%s", fault) && fault == "crossed") begin
      #1;
      if (index == vdec_store_tb.gate_fault_index) begin
        force vdec_clock_gate.en = vdec_store_tb.crossed_enable;
      end
    end
  end

  // close or open this gate for one cycle when the bench asks
  always @(vdec_store_tb.fault_request) begin
    if (index == vdec_store_tb.fault_close_gate) begin
      force vdec_clock_gate.en = 1'b0;
      @(negedge clk);
      release vdec_clock_gate.en;
    end else if (index == vdec_store_tb.fault_open_gate) begin
      force vdec_clock_gate.en = 1'b1;
      @(negedge clk);
      release vdec_clock_gate.en;
    end
  end

endmodule

bind vdec_clock_gate vdec_store_gate_probe u_probe (.*);
