// Shift of a random pattern through every scan chain at once
`timescale 1ns / 1ps
module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int FIRST = 0;
  parameter int CHECKED = 256;
  parameter int DEPTH = 8192;

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (.*);

  // Chain table
  // Each line holds a chain's length in flops and the parity of its inversions, as traced
  // from the netlist.
  logic [31:0] table_words [2 * CHAINS];
  int length [CHAINS];
  bit parity [CHAINS];
  int longest;

  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN SHIFT FAIL no chain table given");
    end
    for (int index = 0; index < 2 * CHAINS; index++) begin
      table_words[index] = 'x;
    end
    $readmemh(path, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[2 * chain]) || $isunknown(table_words[2 * chain + 1])) begin
        $fatal(1, "SCAN SHIFT FAIL the chain table has no entry for chain %0d", FIRST + chain);
      end
      length[chain] = table_words[2 * chain];
      parity[chain] = table_words[2 * chain + 1][0];
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (longest + CHECKED > DEPTH) begin
      $fatal(1, "SCAN SHIFT FAIL chains of %0d flops need DEPTH of at least %0d", longest, longest + CHECKED);
    end
  end

  // Clock
  // Shift runs at 10 ns. The bench drives scan_in on the falling edge and samples
  // scan_out just before it.
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
  end

  // Pattern
  // A 32-bit xorshift generator per chain, so that no two chains carry the same bits.
  bit history [CHAINS][DEPTH];
  logic [31:0] state [CHAINS];
  int shifts = 0;
  int errors [CHAINS];
  int early [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545F491 + 32'(chain) * 32'h9E3779B9;
      errors[chain] = 0;
      early[chain] = 0;
    end
    forever begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][31];
        history[chain][shifts] = state[chain][31];
      end
      @(posedge clk);
      shifts++;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        compare(chain);
      end
      @(negedge clk);
    end
  end

  // After shift k the output holds the bit driven before shift k - length, inverted once per
  // flop and inverter. One shift before that it must still be unknown, or the chain is shorter
  // than the netlist says.
  task automatic compare(input int chain);
    int position;
    bit expected;
    position = shifts - length[chain];
    if (position == -1 && !$isunknown(scan_out[chain])) begin
      early[chain]++;
      if (early[chain] == 1) begin
        $display("scan shift: chain %0d has a known output after %0d shifts, before its %0d flops are filled",
                 FIRST + chain, shifts, length[chain]);
      end
    end
    if (position >= 0 && position < CHECKED) begin
      expected = history[chain][position] ^ parity[chain];
      if (scan_out[chain] !== expected) begin
        errors[chain]++;
        if (errors[chain] <= 3) begin
          $display("scan shift: chain %0d after %0d shifts gives %b, expected %b", FIRST + chain, shifts,
                   scan_out[chain], expected);
        end
      end
    end
  endtask

  // Verdict
  initial begin
    int failed;
    wait (longest > 0);
    wait (shifts == longest + CHECKED);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d of %0d flops, parity %0d, %0d of %0d bits wrong", FIRST + chain,
               length[chain], parity[chain], errors[chain], CHECKED);
      failed += errors[chain] != 0 || early[chain] != 0;
    end
    if (failed != 0) begin
      $fatal(1, "SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN SHIFT PASS %0d chains, %0d shifts", CHAINS, shifts);
    $finish;
  end

endmodule
