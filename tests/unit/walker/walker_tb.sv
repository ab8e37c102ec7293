// Unit bench of senna_walker against bin lists from the reference model
module walker_tb;

  localparam int CANDIDATES = 1 << 13;
  localparam int BEATS = 1 << 18;
  localparam int BINS = 1 << 22;
  localparam int TIMEOUT = 200000;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic [3:0]   start = '0;
  logic [14:0]  start_info = '0;
  logic         beat_valid = 1'b0;
  logic [5:0]   beat_address = '0;
  logic         beat_last = 1'b0;
  logic [255:0] beat_data = '0;
  logic         ram_request;
  logic [5:0]   ram_address;
  logic         ram_grant;
  logic [255:0] ram_read_data;
  logic         bin_valid;
  logic [7:0]   bin_context;
  logic         bin_value;
  logic         bin_taken;
  logic         walk_done;
  logic [15:0]  bypass_bits;

  always #1 clk = ~clk;

  senna_walker walker (.*);

  // vectors
  logic [79:0]  candidates [CANDIDATES];
  logic [262:0] beats [BEATS];
  logic [8:0]   expected_bins [BINS];

  // pacing of the current candidate
  logic [3:0] beat_gap = '0;
  logic [1:0] grant_mode = '0;
  logic [1:0] take_mode = '0;

  // level RAM: read data is valid only in the cycle after the read
  logic [255:0] memory [64];
  logic [255:0] read_word;
  logic         read_valid = 1'b0;
  logic [255:0] garbage;
  logic         grant_allowed = 1'b1;

  assign ram_grant = ram_request && !beat_valid && grant_allowed;
  assign ram_read_data = read_valid ? read_word : garbage;

  always @(posedge clk) begin
    if (beat_valid) begin
      memory[beat_address] <= beat_data;
    end
    read_valid <= ram_request && ram_grant;
    if (ram_request && ram_grant) begin
      read_word <= memory[ram_address];
    end
    for (int index = 0; index < 8; index++) begin
      garbage[32 * index +: 32] <= $urandom;
    end
    case (grant_mode)
      2'd1: grant_allowed <= $urandom_range(0, 3) != 0;
      2'd2: grant_allowed <= $urandom_range(0, 9) < 4;
      default: grant_allowed <= 1'b1;
    endcase
  end

  // issue: at most one bin every four cycles
  int  cooldown = 0;
  logic take_allowed = 1'b0;

  assign bin_taken = bin_valid && take_allowed;

  always @(posedge clk) begin
    if (bin_valid && bin_taken) begin
      case (take_mode)
        2'd1: cooldown <= 3 + $urandom_range(0, 2);
        2'd2: cooldown <= 3 + $urandom_range(0, 20);
        default: cooldown <= 3;
      endcase
      take_allowed <= 1'b0;
    end else if (cooldown > 1) begin
      cooldown <= cooldown - 1;
    end else begin
      cooldown <= 0;
      take_allowed <= 1'b1;
    end
  end

  // bin check
  int  bin_base = 0;
  int  bin_count = 0;
  int  bins_taken = 0;
  int  bin_errors = 0;
  int  candidate = 0;
  logic running = 1'b0;

  always @(posedge clk) begin
    if (bin_valid && bin_taken) begin
      if (!running || bins_taken >= bin_count) begin
        bin_errors <= bin_errors + 1;
        if (bin_errors < 10) begin
          $display("candidate %0d: extra bin %0d value %0d", candidate, bin_context, bin_value);
        end
      end else if ({bin_value, bin_context} != expected_bins[bin_base + bins_taken]) begin
        bin_errors <= bin_errors + 1;
        if (bin_errors < 10) begin
          $display("candidate %0d: bin %0d is %0d/%0d, expected %0d/%0d", candidate, bins_taken,
                   bin_context, bin_value, expected_bins[bin_base + bins_taken][7:0], expected_bins[bin_base + bins_taken][8]);
        end
      end
      bins_taken <= bins_taken + 1;
    end
  end

  // missed issue chances: the slot could issue but had no bin ready
  int  missed = 0;
  int  paced_cycles = 0;
  int  paced_bins = 0;

  always @(posedge clk) begin
    if (running && !walk_done && take_allowed && !bin_valid && take_mode == 2'd0) begin
      missed <= missed + 1;
    end
  end

  int beat_base = 0;
  string vector_files [3] = '{"candidates.mem", "beats.mem", "bins.mem"};
  int passed = 0;
  int failed = 0;

  initial begin
    string directory;
    logic [79:0] header;
    int beat_count;
    int expected_bypass;
    int cycles;
    int errors_before;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/walker";
    end
    foreach (vector_files[index]) begin
      int handle;
      handle = $fopen({directory, "/", vector_files[index]}, "r");
      if (handle == 0) begin
        $display("walker: cannot read %s/%s", directory, vector_files[index]);
        $display("walker: 0 passed, 1 failed");
        $fatal(1, "walker bench has no vectors");
      end
      $fclose(handle);
    end
    $readmemh({directory, "/candidates.mem"}, candidates);
    $readmemh({directory, "/beats.mem"}, beats);
    $readmemh({directory, "/bins.mem"}, expected_bins);

    repeat (4) @(negedge clk);
    reset = 1'b0;

    // idle after reset
    repeat (8) begin
      @(negedge clk);
      if (walk_done || bin_valid || ram_request) begin
        $display("walker not idle after reset");
        failed++;
      end
    end

    candidate = 0;
    while (candidates[candidate][79] !== 1'b1 && candidates[candidate][79] !== 1'bx) begin
      header = candidates[candidate];
      beat_count = int'(header[22:16]);
      expected_bypass = int'(header[55:40]);
      beat_gap = header[59:56];
      grant_mode = header[61:60];
      take_mode = header[63:62];
      repeat (int'(header[67:64])) @(negedge clk);

      errors_before = bin_errors;
      bin_count = int'(header[39:24]);
      bins_taken = 0;
      running = 1'b1;
      cycles = 0;

      for (int beat = 0; beat < beat_count; beat++) begin
        if (beat > 0) begin
          repeat ($urandom_range(0, int'(header[59:56]))) begin
            @(negedge clk);
            cycles++;
          end
        end
        start = {4{beat == 0}};
        start_info = header[14:0];
        beat_valid = 1'b1;
        beat_address = beats[beat_base + beat][261:256];
        beat_last = beats[beat_base + beat][262];
        beat_data = beats[beat_base + beat][255:0];
        @(negedge clk);
        cycles++;
        start = '0;
        beat_valid = 1'b0;
        beat_last = 1'b0;
        if (beat == 0 && walk_done) begin
          $display("candidate %0d: walk_done high in the start cycle", candidate);
          bin_errors++;
        end
      end

      while (!walk_done && cycles < TIMEOUT) begin
        @(negedge clk);
        cycles++;
      end

      if (cycles >= TIMEOUT) begin
        $display("candidate %0d: no walk_done after %0d cycles (%0d of %0d bins)", candidate, cycles,
                 bins_taken, bin_count);
        bin_errors++;
      end else if (bins_taken != bin_count || bypass_bits != 16'(expected_bypass)) begin
        $display("candidate %0d: %0d bins and %0d bypass bits, expected %0d and %0d", candidate, bins_taken,
                 bypass_bits, bin_count, expected_bypass);
        bin_errors++;
      end
      if (header[59:56] == 4'd0 && header[61:60] == 2'd0 && header[63:62] == 2'd0) begin
        paced_cycles += cycles;
        paced_bins += bin_count;
      end
      running = 1'b0;

      if (bin_errors == errors_before) begin
        passed++;
      end else begin
        failed++;
        $display("candidate %0d failed", candidate);
      end
      bin_base += bin_count;
      beat_base += beat_count;
      candidate++;
      @(negedge clk);
    end

    if (candidate == 0) begin
      $display("no candidates read from %s", directory);
      failed++;
    end
    $display("walker: %0d bins, %0d cycles in unpaced candidates, %0d missed issue chances", paced_bins,
             paced_cycles, missed);
    $display("walker: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "walker bench failed");
    end
    $finish;
  end

endmodule
