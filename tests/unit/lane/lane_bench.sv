// Lane unit bench, which drives the lane ports like the top and checks results, events and readouts
`timescale 1ns / 1ps

module lane_bench #(
  parameter int SLOTS = 4
);
  import lane_bench_pkg::*;

  localparam int WORDS = 128;
  localparam int TAKE_SPACING = 4;
  localparam int WATCHDOG = 20000;

  class Candidate;
    int           slot;
    logic [14:0]  info;
    int           bin_count;
    int           bypass;
    logic [31:0]  rate;
    int           gap;
    bit           readout;
    bit           beat_first[$];
    bit           beat_last[$];
    logic [5:0]   beat_address[$];
    logic [255:0] beat_data[$];
    int unsigned  contexts[$];
    bit           values[$];
    logic [1:0]   word_dirty[WORDS];
    logic [63:0]  word_data[WORDS];
  endclass

  class Phase;
    int          flags;
    logic [63:0] snapshot[WORDS];
    Candidate    candidates[8][$];
    int          bin_count;
  endclass

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic               rst_n;
  logic               load_valid;
  logic [2:0]         load_slot;
  logic               load_first;
  logic               load_last;
  logic [5:0]         load_addr;
  logic [14:0]        load_info;
  logic [255:0]       load_data;
  logic               res_valid;
  logic [46:0]        res_data;
  logic               res_take;
  logic               rdo_valid;
  logic [2:0]         rdo_slot;
  logic [6:0]         rdo_addr;
  logic               rdo_rvalid;
  logic [63:0]        rdo_data;
  logic [1:0]         rdo_dirty;
  logic               snap_valid;
  logic [6:0]         snap_addr;
  logic [63:0]        snap_data;
  logic [SLOTS-1:0]   slot_running;
  logic               cfg_enable;
  logic               evt_bin;
  logic               evt_done;
  logic [15:0]        evt_bypass;
  logic [3:0]         scan_out;

  senna_lane #(.SLOTS(SLOTS)) lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_valid   (load_valid),
    .load_slot    (load_slot),
    .load_first   (load_first),
    .load_last    (load_last),
    .load_addr    (load_addr),
    .load_info    (load_info),
    .load_data    (load_data),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_take     (res_take),
    .rdo_valid    (rdo_valid),
    .rdo_slot     (rdo_slot),
    .rdo_addr     (rdo_addr),
    .rdo_rvalid   (rdo_rvalid),
    .rdo_data     (rdo_data),
    .rdo_dirty    (rdo_dirty),
    .snap_valid   (snap_valid),
    .snap_addr    (snap_addr),
    .snap_data    (snap_data),
    .slot_running (slot_running),
    .cfg_enable   (cfg_enable),
    .evt_bin      (evt_bin),
    .evt_done     (evt_done),
    .evt_bypass   (evt_bypass),
    .scan_en      (1'b0),
    .scan_in      (4'b0),
    .scan_out     (scan_out)
  );

  // cycle count and lane clock activity
  int cycle = 0;
  int core_edges = 0;
  int bypass_hits = 0;

  always @(posedge clk) begin
    cycle++;
  end

  always @(posedge lane.core_clk) begin
    core_edges++;
  end

  always @(posedge lane.core_clk) begin
    if (lane.store.read_valid && lane.store.read_bypass) begin
      bypass_hits++;
    end
  end

  // issue order, the first eligible slot after the last issuer whenever one is eligible
  int last_issuer = SLOTS - 1;

  always @(posedge lane.core_clk) begin
    if (lane.reset) begin
      last_issuer = SLOTS - 1;
    end else begin
      int expected;
      expected = -1;
      for (int offset = 1; offset <= SLOTS; offset++) begin
        if (expected < 0 && lane.issue.eligible[(last_issuer + offset) % SLOTS]) begin
          expected = (last_issuer + offset) % SLOTS;
        end
      end
      if (expected >= 0) begin
        check(lane.bin_taken == SLOTS'(1) << expected,
              $sformatf("issue took %b, expected slot %0d after slot %0d", lane.bin_taken, expected, last_issuer));
        last_issuer = expected;
      end else begin
        check(lane.bin_taken == '0, "issue without an eligible slot");
      end
    end
  end

  // vectors
  Phase phases[$];

  task automatic read_vectors(input string path);
    int file;
    string keyword;
    Phase phase;
    Candidate candidate;
    int count;
    int beats;
    int readout;
    int first;
    int last;
    int value;
    logic [63:0] word;
    int address;
    int dirty;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open vectors %s", path);
    end
    forever begin
      count = $fscanf(file, "%s", keyword);
      if (count != 1 || keyword == "end") begin
        break;
      end
      if (keyword == "phase") begin
        phase = new();
        count = $fscanf(file, "%d", phase.flags);
        phases.push_back(phase);
        for (int index = 0; index < WORDS; index++) begin
          count = $fscanf(file, " snap %h %h", address, word);
          phase.snapshot[address] = word;
        end
      end else if (keyword == "cand") begin
        candidate = new();
        count = $fscanf(file, "%d %h %d %d %h %d %d %d", candidate.slot, candidate.info, candidate.bin_count,
                        candidate.bypass, candidate.rate, candidate.gap, readout, beats);
        candidate.readout = readout != 0;
        for (int index = 0; index < beats; index++) begin
          logic [255:0] data;
          count = $fscanf(file, " beat %d %d %h %h", first, last, address, data);
          candidate.beat_first.push_back(first != 0);
          candidate.beat_last.push_back(last != 0);
          candidate.beat_address.push_back(6'(address));
          candidate.beat_data.push_back(data);
        end
        for (int index = 0; index < candidate.bin_count; index++) begin
          count = $fscanf(file, " bin %h %d", address, value);
          candidate.contexts.push_back(address);
          candidate.values.push_back(value != 0);
        end
        if (candidate.readout) begin
          for (int index = 0; index < WORDS; index++) begin
            count = $fscanf(file, " word %d %h", dirty, word);
            candidate.word_dirty[index] = 2'(dirty);
            candidate.word_data[index] = word;
          end
        end
        phase.candidates[candidate.slot].push_back(candidate);
        phase.bin_count += candidate.bin_count;
      end else begin
        $fatal(1, "unknown vector record %s", keyword);
      end
    end
    $fclose(file);
  endtask

  // per-slot progress through a phase
  typedef enum int {WAIT_FREE, SENDING, WAIT_RESULT, READOUT, IDLE} slot_state_t;

  slot_state_t state[SLOTS];
  int          beat_index[SLOTS];
  int          last_take;
  int          rdo_owner;
  int          rdo_sent;
  int          rdo_received;
  int          rdo_cycles[$];
  int          rdo_words[$];
  int          next_load_slot;
  int          phase_first_bin;
  int          phase_last_bin;
  int          phase_bins;
  int          results;
  int          bypass_total;
  logic [SLOTS-1:0] running_before;

  function automatic Candidate current(Phase phase, int slot);
    return phase.candidates[slot][0];
  endfunction

  task automatic drive_idle();
    load_valid = 1'b0;
    res_take = 1'b0;
    rdo_valid = 1'b0;
    snap_valid = 1'b0;
  endtask

  task automatic write_snapshot(Phase phase);
    for (int word = 0; word < WORDS; word++) begin
      @(negedge clk);
      snap_valid = 1'b1;
      snap_addr = 7'(word);
      snap_data = phase.snapshot[word];
    end
    @(negedge clk);
    snap_valid = 1'b0;
  endtask

  task automatic run_phase(Phase phase, int number);
    int progress;
    bit busy;
    bit all_sent;

    progress = cycle;
    phase_first_bin = -1;
    phase_last_bin = -1;
    phase_bins = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      state[slot] = phase.candidates[slot].size() > 0 ? WAIT_FREE : IDLE;
      beat_index[slot] = 0;
    end

    forever begin
      @(negedge clk);
      drive_idle();

      // lane outputs of this cycle
      if (evt_bin) begin
        phase_bins++;
        if (phase_first_bin < 0) begin
          phase_first_bin = cycle;
        end
        phase_last_bin = cycle;
      end
      if (evt_done) begin
        logic [SLOTS-1:0] fallen;
        fallen = running_before & ~slot_running;
        check($countones(fallen) == 1, $sformatf("evt_done without exactly one slot stopping (%b)", fallen));
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (fallen[slot]) begin
            check(evt_bypass == 16'(current(phase, slot).bypass),
                  $sformatf("slot %0d evt_bypass %0d, expected %0d", slot, evt_bypass, current(phase, slot).bypass));
            bypass_total += int'(evt_bypass);
          end
        end
      end else begin
        check((running_before & ~slot_running) == '0, "slot stopped running without evt_done");
      end
      running_before = slot_running;

      if (rdo_rvalid) begin
        Candidate candidate;
        int word;
        candidate = current(phase, rdo_owner);
        word = rdo_words.pop_front();
        check(cycle == rdo_cycles.pop_front() + 3, "readout data not three cycles after the request");
        check(rdo_dirty == candidate.word_dirty[word],
              $sformatf("slot %0d word %0d dirty %b, expected %b", rdo_owner, word, rdo_dirty, candidate.word_dirty[word]));
        if (candidate.word_dirty[word][0]) begin
          check(rdo_data[31:0] == candidate.word_data[word][31:0],
                $sformatf("slot %0d context %0d reads %h, expected %h", rdo_owner, 2 * word, rdo_data[31:0],
                          candidate.word_data[word][31:0]));
        end
        if (candidate.word_dirty[word][1]) begin
          check(rdo_data[63:32] == candidate.word_data[word][63:32],
                $sformatf("slot %0d context %0d reads %h, expected %h", rdo_owner, 2 * word + 1, rdo_data[63:32],
                          candidate.word_data[word][63:32]));
        end
        rdo_received++;
        progress = cycle;
      end

      if (res_valid && cycle - last_take >= TAKE_SPACING && $urandom_range(3, 0) != 0) begin
        int slot;
        slot = int'(res_data[46:44]);
        check(slot < SLOTS && state[slot] == WAIT_RESULT, $sformatf("result for slot %0d, which has none due", slot));
        if (slot < SLOTS && state[slot] == WAIT_RESULT) begin
          Candidate candidate;
          candidate = current(phase, slot);
          check(!slot_running[slot], $sformatf("slot %0d result queued while it still runs", slot));
          check(res_data[43:32] == 12'(candidate.bin_count),
                $sformatf("slot %0d bins %0d, expected %0d", slot, res_data[43:32], candidate.bin_count));
          check(res_data[31:0] == candidate.rate,
                $sformatf("slot %0d rate %h, expected %h", slot, res_data[31:0], candidate.rate));
          state[slot] = candidate.readout ? READOUT : WAIT_FREE;
          if (!candidate.readout) begin
            void'(phase.candidates[slot].pop_front());
          end
        end
        res_take = 1'b1;
        last_take = cycle;
        results++;
        progress = cycle;
      end

      // readout of one finished slot at a time
      if (rdo_owner >= 0 && rdo_received == WORDS) begin
        void'(phase.candidates[rdo_owner].pop_front());
        state[rdo_owner] = WAIT_FREE;
        rdo_owner = -1;
      end
      if (rdo_owner < 0) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (rdo_owner < 0 && state[slot] == READOUT) begin
            rdo_owner = slot;
            rdo_sent = 0;
            rdo_received = 0;
          end
        end
      end
      if (rdo_owner >= 0 && rdo_sent < WORDS && $urandom_range(4, 0) != 0) begin
        rdo_valid = 1'b1;
        rdo_slot = 3'(rdo_owner);
        rdo_addr = 7'(rdo_sent);
        rdo_cycles.push_back(cycle);
        rdo_words.push_back(rdo_sent);
        rdo_sent++;
      end

      // next candidates and their beats
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (state[slot] == WAIT_FREE) begin
          if (phase.candidates[slot].size() == 0) begin
            state[slot] = IDLE;
          end else if (!((phase.flags & 4) != 0 && beat_index[slot] < 0)) begin
            state[slot] = SENDING;
            beat_index[slot] = 0;
          end
        end
      end
      if ($urandom_range(9, 0) != 0) begin
        for (int offset = 0; offset < SLOTS; offset++) begin
          int slot;
          slot = (next_load_slot + offset) % SLOTS;
          if (!load_valid && state[slot] == SENDING) begin
            Candidate candidate;
            int beat;
            candidate = current(phase, slot);
            beat = beat_index[slot];
            if (beat == 0) begin
              Script script;
              script = new();
              script.contexts = candidate.contexts;
              script.values = candidate.values;
              script.bypass = candidate.bypass;
              script.gap = candidate.gap;
              scripts[slot].push_back(script);
            end
            level_data[slot][candidate.beat_address[beat]] = candidate.beat_data[beat];
            load_valid = 1'b1;
            load_slot = 3'(slot);
            load_first = candidate.beat_first[beat];
            load_last = candidate.beat_last[beat];
            load_addr = candidate.beat_address[beat];
            load_info = candidate.info;
            load_data = candidate.beat_data[beat];
            beat_index[slot]++;
            if (beat_index[slot] == candidate.beat_first.size()) begin
              state[slot] = WAIT_RESULT;
              beat_index[slot] = -1;
            end
            next_load_slot = slot + 1;
            progress = cycle;
          end
        end
      end

      // the lane is disabled once every slot of a DISABLE phase has started
      if ((phase.flags & 4) != 0) begin
        all_sent = 1;
        for (int slot = 0; slot < SLOTS; slot++) begin
          all_sent = all_sent && state[slot] != SENDING && state[slot] != WAIT_FREE;
        end
        if (all_sent) begin
          cfg_enable = 1'b0;
        end
      end

      busy = slot_running != '0 || res_valid;
      for (int slot = 0; slot < SLOTS; slot++) begin
        busy = busy || state[slot] != IDLE;
      end
      if (!busy) begin
        break;
      end
      if (cycle - progress > WATCHDOG) begin
        $fatal(1, "phase %0d made no progress for %0d cycles", number, WATCHDOG);
      end
    end

    check(phase_bins == phase.bin_count, $sformatf("phase %0d retired %0d bins, expected %0d", number, phase_bins, phase.bin_count));
    if ((phase.flags & 1) != 0) begin
      check(phase_last_bin - phase_first_bin + 1 <= phase.bin_count + 8,
            $sformatf("phase %0d took %0d cycles for %0d bins", number, phase_last_bin - phase_first_bin + 1,
                      phase.bin_count));
      $display("phase %0d: %0d bins in %0d cycles", number, phase.bin_count, phase_last_bin - phase_first_bin + 1);
    end
  endtask

  initial begin
    string path;
    int hits_before;
    int edges_before;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    read_vectors(path);
    check(phases.size() > 0, "no phases in the vectors");

    drive_idle();
    cfg_enable = 1'b1;
    rst_n = 1'b0;
    last_take = -100;
    rdo_owner = -1;
    next_load_slot = 0;
    running_before = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    foreach (phases[number]) begin
      write_snapshot(phases[number]);
      cfg_enable = 1'b1;
      hits_before = bypass_hits;
      run_phase(phases[number], number);
      if ((phases[number].flags & 2) != 0) begin
        check(bypass_hits > hits_before, $sformatf("phase %0d used no same-word bypass", number));
        $display("phase %0d: %0d reads took the bypass", number, bypass_hits - hits_before);
      end
      if ((phases[number].flags & 4) != 0) begin
        repeat (4) @(negedge clk);
        edges_before = core_edges;
        repeat (20) @(negedge clk);
        check(core_edges == edges_before, $sformatf("phase %0d: lane clock runs while disabled", number));
      end
    end
    check(results > 0, "no results");
    $display("lane bench: %0d phases, %0d results, %0d bypass bits, %0d same-word bypasses",
             phases.size(), results, bypass_total, bypass_hits);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "lane bench failed");
    end
    $finish;
  end

endmodule
