// Unit bench of senna_re, run from a program that carries the expected values
`timescale 1ps / 1ps

module top_unit_bench;

  // Clocks
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  always #472 clk = !clk;
  always #2500 apb_pclk = !apb_pclk;

  // Ports
  logic         rst_n = 1'b0;
  logic         coef_valid = 1'b0;
  logic         coef_ready;
  logic [255:0] coef_data = '0;
  logic [31:0]  coef_desc = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [31:0]  cmd_data = '0;
  logic         rate_valid;
  logic         rate_ready = 1'b0;
  logic [63:0]  rate_data;
  logic         recon_in_valid = 1'b0;
  logic [511:0] recon_in_data = '0;
  logic         recon_out_valid;
  logic [511:0] recon_out_data;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  senna_re dut (.*);

  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %0t: %s", $time, text);
  endtask

  task automatic check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      fail(text);
    end
  endtask

  // Beat driver, with beats from a queue driven on the falling edge
  logic [31:0]  beat_desc [$];
  logic [255:0] beat_data [$];
  bit           beat_taken = 1'b0;
  int           first_transfers = 0;
  int           transfers = 0;

  always @(negedge clk) begin
    if (beat_taken) begin
      void'(beat_desc.pop_front());
      void'(beat_data.pop_front());
      beat_taken = 1'b0;
    end
    if (beat_desc.size() > 0 && rst_n) begin
      coef_valid <= 1'b1;
      coef_desc <= beat_desc[0];
      coef_data <= beat_data[0];
      #1;
      if (coef_ready) begin
        beat_taken = 1'b1;
        transfers++;
        if (beat_desc[0][31]) begin
          first_transfers++;
        end
      end
    end else begin
      coef_valid <= 1'b0;
      coef_desc <= $urandom();
    end
  end

  // Command driver
  logic [31:0] command_queue [$];
  bit          command_taken = 1'b0;

  always @(negedge clk) begin
    if (command_taken) begin
      void'(command_queue.pop_front());
      command_taken = 1'b0;
    end
    if (command_queue.size() > 0 && rst_n) begin
      cmd_valid <= 1'b1;
      cmd_data <= command_queue[0];
      #1;
      command_taken = cmd_ready;
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= $urandom();
    end
  end

  // Results, matched by tag
  logic [63:0] expected_word [int];
  logic [63:0] expected_mask [int];
  int          ready_percent = 100;
  bit          trace = $test$plusargs("trace");
  int          results = 0;

  always @(negedge clk) begin
    rate_ready <= $urandom_range(99) < ready_percent;
    #1;
    if (rate_valid && rate_ready && rst_n) begin
      int tag;
      tag = int'(rate_data[44:32]);
      results++;
      if (trace) begin
        $display("- %0t result %h", $time, rate_data);
      end
      if (!expected_word.exists(tag)) begin
        fail($sformatf("unexpected result %h", rate_data));
      end else begin
        check((rate_data & expected_mask[tag]) == (expected_word[tag] & expected_mask[tag]),
              $sformatf("result of tag %0d is %h, expected %h under mask %h", tag, rate_data,
                        expected_word[tag], expected_mask[tag]));
        expected_word.delete(tag);
        expected_mask.delete(tag);
      end
    end
  end

  // Pass-through, random traffic checked against the inputs two cycles before
  logic         previous_valid = 1'b0;
  logic [511:0] previous_data = '0;
  bit           data_known = 1'b0;
  int           reset_quiet = 8;
  int           pass_checks = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      reset_quiet = 4;
      data_known = 1'b0;
    end else if (reset_quiet > 0) begin
      reset_quiet--;
    end else begin
      pass_checks++;
      check(recon_out_valid == previous_valid, "pass-through valid is not the input of two cycles before");
      if (data_known) begin
        check(recon_out_data == previous_data, "pass-through data is not the last valid input of two cycles before");
      end
    end

    // The input applied now reaches the output in two cycles.
    previous_valid = recon_in_valid;
    if (recon_in_valid) begin
      previous_data = recon_in_data;
      data_known = reset_quiet == 0;
    end
    recon_in_valid <= $urandom_range(3) != 0;
    recon_in_data <= {16{$urandom()}};
  end

  // Stall cycles as the port sees them, counted from the first edge with rst_n high
  int stalls = 0;

  always @(negedge clk) begin
    #2;
    if (!rst_n) begin
      stalls = 0;
    end else if (coef_valid && !coef_ready) begin
      stalls++;
    end
  end

  // First beats must not be taken while an APB reset is being seen by the core
  int apb_reset_age = -1;

  always @(negedge clk) begin
    if (!apb_presetn) begin
      apb_reset_age++;
    end else begin
      apb_reset_age = -1;
    end
    if (apb_reset_age > 12 && coef_valid && coef_ready && coef_desc[31]) begin
      fail("first beat taken during an APB reset");
    end
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input logic [2:0] prot,
                            output logic [31:0] read_data, output bit error, output int cycles);
    @(negedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= strobe;
    apb_pprot <= prot;
    cycles = 1;
    @(negedge apb_pclk);
    apb_penable <= 1'b1;
    cycles++;
    while (!apb_pready) begin
      @(negedge apb_pclk);
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("APB access to %h never ends", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_check(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input logic [31:0] mask, input logic [3:0] strobe, input logic [2:0] prot,
                           input bit error, input bit exact);
    logic [31:0] value;
    bit          refused;
    int          cycles;
    apb_access(write, address, data, strobe, prot, value, refused, cycles);
    check(refused == error, $sformatf("APB %s of %h: pslverr %b, expected %b", write ? "write" : "read",
                                      address, refused, error));
    if (!write) begin
      check((value & mask) == (data & mask), $sformatf("APB read of %h gives %h, expected %h under %h", address,
                                                       value, data, mask));
    end
    if (exact) begin
      check(cycles == 2, $sformatf("APB access to %h took %0d cycles", address, cycles));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit refused;
    int cycles;
    apb_access(1'b0, address, '0, 4'h0, 3'b001, value, refused, cycles);
  endtask

  // Program steps
  task automatic wait_quiet();
    logic [31:0] status;
    while (command_queue.size() > 0 || cmd_valid) begin
      @(negedge clk);
    end
    repeat (6) @(negedge apb_pclk);
    for (int poll = 0; poll < 4000; poll++) begin
      apb_read(12'h008, status);
      if (status[1:0] == 2'b00) begin
        return;
      end
    end
    fail("stack never went idle");
  endtask

  task automatic drain(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (expected_word.size() == 0 && beat_desc.size() == 0) begin
        repeat (20) @(negedge clk);
        return;
      end
    end
    foreach (expected_word[tag]) begin
      fail($sformatf("result of tag %0d never came", tag));
    end
    expected_word.delete();
    expected_mask.delete();
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    beat_desc.delete();
    beat_data.delete();
    beat_taken = 1'b0;
    command_queue.delete();
    command_taken = 1'b0;
    expected_word.delete();
    expected_mask.delete();
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic compare_stack(input int depth, input logic [31:0] words [256]);
    for (int position = 0; position < 256; position++) begin
      logic [31:0] actual;
      case (position % 4)
        0: actual = dut.u_stack.g_ram[0].u_ram.ram.words[64 * depth + position / 4];
        1: actual = dut.u_stack.g_ram[1].u_ram.ram.words[64 * depth + position / 4];
        2: actual = dut.u_stack.g_ram[2].u_ram.ram.words[64 * depth + position / 4];
        default: actual = dut.u_stack.g_ram[3].u_ram.ram.words[64 * depth + position / 4];
      endcase
      check(actual == words[position], $sformatf("stack depth %0d context %0d is %h, expected %h", depth, position,
                                                actual, words[position]));
    end
  endtask

  // Snapshot copies in the four lanes, two contexts a word
  task automatic compare_snapshot(input logic [31:0] words [256]);
    for (int word = 0; word < 128; word++) begin
      logic [3:0][63:0] actual;
      logic [63:0]      expected;
      actual[0] = dut.u_lane0.store.snap_ram.ram.words[word];
      actual[1] = dut.u_lane1.store.snap_ram.ram.words[word];
      actual[2] = dut.u_lane2.store.snap_ram.ram.words[word];
      actual[3] = dut.u_lane3.store.snap_ram.ram.words[word];
      expected = {words[2 * word + 1], words[2 * word]};
      for (int lane = 0; lane < 4; lane++) begin
        check(actual[lane] == expected, $sformatf("snapshot word %0d of lane %0d is %h, expected %h", word, lane,
                                                  actual[lane], expected));
      end
    end
  endtask

  logic [31:0] snapshot_stalls = '0;

  task automatic check_counters(input logic [31:0] candidates, input logic [31:0] bin_count, input logic [31:0] bypass,
                                input logic [31:0] refused);
    logic [31:0] value;
    logic [31:0] unused;
    bit          error;
    int          cycles;
    int          stalls_before;
    stalls_before = stalls;
    apb_access(1'b1, 12'h010, 32'd1, 4'hF, 3'b001, unused, error, cycles);
    apb_read(12'h02C, value);
    check(value >= stalls_before && value <= stalls, $sformatf("STALL_CYCLES %0d, expected %0d to %0d", value,
                                                                 stalls_before, stalls));
    snapshot_stalls = value;
    apb_read(12'h020, value);
    check(value == candidates, $sformatf("CANDIDATES %0d, expected %0d", value, candidates));
    apb_read(12'h024, value);
    check(value == bin_count, $sformatf("CONTEXT_BINS %0d, expected %0d", value, bin_count));
    apb_read(12'h028, value);
    check(value == bypass, $sformatf("BYPASS_BITS %0d, expected %0d", value, bypass));
    apb_read(12'h030, value);
    check(value == refused, $sformatf("REFUSED %0d, expected %0d", value, refused));
  endtask

  // Counter reads without a new snapshot: the last one, or 0 after a core reset
  task automatic check_held(input bit cleared, input logic [31:0] candidates, input logic [31:0] bin_count,
                            input logic [31:0] bypass, input logic [31:0] refused);
    logic [31:0] value;
    apb_read(12'h02C, value);
    check(value == (cleared ? 32'd0 : snapshot_stalls), $sformatf("held STALL_CYCLES %0d, expected %0d", value,
                                                                   cleared ? 32'd0 : snapshot_stalls));
    apb_read(12'h020, value);
    check(value == candidates, $sformatf("held CANDIDATES %0d, expected %0d", value, candidates));
    apb_read(12'h024, value);
    check(value == bin_count, $sformatf("held CONTEXT_BINS %0d, expected %0d", value, bin_count));
    apb_read(12'h028, value);
    check(value == bypass, $sformatf("held BYPASS_BITS %0d, expected %0d", value, bypass));
    apb_read(12'h030, value);
    check(value == refused, $sformatf("held REFUSED %0d, expected %0d", value, refused));
  endtask

  // Program interpreter
  initial begin
    string       path;
    int          handle;
    string       op;
    logic [255:0] value [6];
    logic [31:0] words [256];
    bit          finished;

    if (!$value$plusargs("program=%s", path)) begin
      $display("FAIL: no +program given");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    apb_presetn <= 1'b0;
    repeat (3) @(negedge apb_pclk);
    apb_presetn <= 1'b1;
    finished = 1'b0;

    while (!finished && $fscanf(handle, "%s", op) == 1) begin
      case (op)
        "note": begin
          void'($fscanf(handle, "%s", op));
          $display("- %0t %s", $time, op);
        end
        "rate_ready": begin
          void'($fscanf(handle, "%h", value[0]));
          ready_percent = int'(value[0]);
        end
        "reset": begin
          void'($fscanf(handle, "%h", value[0]));
          core_reset(int'(value[0]));
        end
        "apb_reset": begin
          void'($fscanf(handle, "%h", value[0]));
          @(negedge apb_pclk);
          apb_presetn <= 1'b0;
          repeat (int'(value[0])) @(negedge apb_pclk);
          apb_presetn <= 1'b1;
        end
        "open": begin
          void'($fscanf(handle, "%h", value[0]));
          for (int cycle = 0; cycle <= int'(value[0]); cycle++) begin
            @(negedge clk);
            if (cmd_ready) begin
              break;
            end
            if (cycle == int'(value[0])) begin
              fail("cmd_ready never rose after the reset");
            end
          end
        end
        "idle": begin
          void'($fscanf(handle, "%h", value[0]));
          repeat (int'(value[0])) @(negedge clk);
        end
        "sync": begin
          while (beat_desc.size() > 0) begin
            @(negedge clk);
          end
        end
        "cmd": begin
          void'($fscanf(handle, "%h", value[0]));
          command_queue.push_back(value[0][31:0]);
        end
        "taken": begin
          while (command_queue.size() > 0 || cmd_valid) begin
            @(negedge clk);
          end
          repeat (2) @(negedge clk);
        end
        "beat": begin
          void'($fscanf(handle, "%h %h", value[0], value[1]));
          beat_desc.push_back(value[0][31:0]);
          beat_data.push_back(value[1]);
        end
        "result": begin
          void'($fscanf(handle, "%h %h %h", value[0], value[1], value[2]));
          expected_word[int'(value[0])] = value[1][63:0];
          expected_mask[int'(value[0])] = value[2][63:0];
        end
        "drain": begin
          void'($fscanf(handle, "%h", value[0]));
          drain(int'(value[0]));
        end
        "quiet": begin
          wait_quiet();
        end
        "stuck": begin
          int taken_before;
          void'($fscanf(handle, "%h", value[0]));
          taken_before = transfers;
          repeat (int'(value[0])) @(negedge clk);
          check(transfers == taken_before, "a beat that must wait was taken");
        end
        "cancel": begin
          @(negedge clk);
          beat_desc.delete();
          beat_data.delete();
          beat_taken = 1'b0;
        end
        "stack": begin
          void'($fscanf(handle, "%h", value[0]));
          for (int position = 0; position < 256; position++) begin
            void'($fscanf(handle, "%h", value[1]));
            words[position] = value[1][31:0];
          end
          compare_stack(int'(value[0]), words);
        end
        "snapshot": begin
          for (int position = 0; position < 256; position++) begin
            void'($fscanf(handle, "%h", value[1]));
            words[position] = value[1][31:0];
          end
          compare_snapshot(words);
        end
        "apbr": begin
          void'($fscanf(handle, "%h %h %h %h %h %h", value[0], value[1], value[2], value[3], value[4], value[5]));
          apb_check(1'b0, value[0][11:0], value[1][31:0], value[2][31:0], 4'h0, value[3][2:0], value[4][0],
                    value[5][0]);
        end
        "apbw": begin
          void'($fscanf(handle, "%h %h %h %h %h %h", value[0], value[1], value[2], value[3], value[4], value[5]));
          apb_check(1'b1, value[0][11:0], value[1][31:0], '0, value[2][3:0], value[3][2:0], value[4][0],
                    value[5][0]);
        end
        "counters": begin
          void'($fscanf(handle, "%h %h %h %h", value[0], value[1], value[2], value[3]));
          check_counters(value[0][31:0], value[1][31:0], value[2][31:0], value[3][31:0]);
        end
        "held": begin
          void'($fscanf(handle, "%h %h %h %h %h", value[0], value[1], value[2], value[3], value[4]));
          check_held(value[0][0], value[1][31:0], value[2][31:0], value[3][31:0], value[4][31:0]);
        end
        "done": begin
          finished = 1'b1;
        end
        default: begin
          fail($sformatf("unknown step %s", op));
          finished = 1'b1;
        end
      endcase
    end
    $fclose(handle);

    check(finished, "the program ended without its last step");
    check(pass_checks > 1000, "too few pass-through checks");
    check(first_transfers > 0, "no first beat was taken");
    $display("%0d checks, %0d results, %0d first beats, %0d pass-through cycles", checks, results, first_transfers,
             pass_checks);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(400_000_000);
    fail("watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
