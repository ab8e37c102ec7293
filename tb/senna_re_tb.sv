// Self-checking top-level bench of Senna-RE
module senna_re_tb;
  // Times in this bench are in ps, whatever the compiler's default unit
  timeunit 1ps;
  timeprecision 1ps;

  import senna_bench_pkg::*;

  logic clk;
  logic rst_n;
  logic coef_valid;
  logic coef_ready;
  logic [255:0] coef_data;
  logic [31:0] coef_desc;
  logic cmd_valid;
  logic cmd_ready;
  logic [31:0] cmd_data;
  logic rate_valid;
  logic rate_ready;
  logic [63:0] rate_data;
  logic recon_in_valid;
  logic [511:0] recon_in_data;
  logic recon_out_valid;
  logic [511:0] recon_out_data;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  senna_re dut (.*);

  // Cycles the core needs at most to act on a configuration that APB has
  // finished writing: two synchronizer flops, the capture and some slack.
  localparam int ENABLE_MARGIN = 12;

  // A slot freed by a result may take a first beat this many cycles later
  // at the latest (port_to_free budget in the specification).
  localparam int PORT_TO_FREE = 2;

  // core cycles between a command at the port and its effect on STATUS
  localparam int STATUS_LAG = 40;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BLOCKED} ready_mode_t;

  // settings and clocks

  string test_name;
  int seed;
  int trace_tag = -1;

  // Faults that bench-faults injects into what the bench sees, to show that
  // each group of checks can fail.
  int fault;
  int clk_high_ps;
  int clk_low_ps;
  int clk_drive_ps;
  int apb_phase_ps;
  int cycle_limit;
  Rng rng;
  Rng edge_rng;

  initial begin
    real period_ns;
    int period_ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("trace_tag=%d", trace_tag));
    void'($value$plusargs("fault=%d", fault));
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    clk_drive_ps = period_ps / 4;
    rng = new(64'(seed));
    edge_rng = new(64'(seed) + 64'd7919);
    apb_phase_ps = 300 + rng.range(0, 4000);

    clk = 1'b0;
    apb_pclk = 1'b0;
    rst_n_next = 1'b0;
    apb_presetn_next = 1'b0;
    rst_n_drive = 1'b0;
    coef_valid_drive = 1'b0;
    coef_desc_drive = '0;
    coef_data_drive = '0;
    cmd_valid_drive = 1'b0;
    cmd_data_drive = '0;
    rate_ready_drive = 1'b0;
    recon_in_valid_drive = 1'b0;
    recon_in_data_drive = '0;
    apb_presetn_drive = 1'b0;
    apb_psel_drive = 1'b0;
    apb_penable_drive = 1'b0;
    apb_pwrite_drive = 1'b0;
    apb_paddr_drive = '0;
    apb_pwdata_drive = '0;
    apb_pstrb_drive = '0;
    apb_pprot_drive = 3'b001;
    drive_core_inputs();
    drive_apb_inputs();
    scan_en = 1'b0;
    scan_in = '0;

    // the delays come from plusargs and are never zero
    /* verilator lint_off ZERODLY */
    fork
      forever begin
        #(clk_low_ps * 1ps) clk = 1'b1;
        #(clk_high_ps * 1ps) clk = 1'b0;
      end
      begin
        #(apb_phase_ps * 1ps);
        forever begin
          #2500ps apb_pclk = 1'b1;
          #2500ps apb_pclk = 1'b0;
        end
      end
      run_test();
    join_none
    /* verilator lint_on ZERODLY */
  end

  // Input drive. The clocked blocks below decide the next value of each
  // input at a rising edge, and the inputs take it a quarter period later,
  // inside every input budget of the constraints and clear of both edges, so
  // that a netlist with delays sees no race at the edge.

  logic rst_n_drive;
  logic coef_valid_drive;
  logic [31:0] coef_desc_drive;
  logic [255:0] coef_data_drive;
  logic cmd_valid_drive;
  logic [31:0] cmd_data_drive;
  logic rate_ready_drive;
  logic recon_in_valid_drive;
  logic [511:0] recon_in_data_drive;
  logic apb_presetn_drive;
  logic apb_psel_drive;
  logic apb_penable_drive;
  logic apb_pwrite_drive;
  logic [11:0] apb_paddr_drive;
  logic [31:0] apb_pwdata_drive;
  logic [3:0] apb_pstrb_drive;
  logic [2:0] apb_pprot_drive;

  // APB inputs change a quarter of the 5 ns period after the edge
  localparam int APB_DRIVE_PS = 1250;

  function void drive_core_inputs();
    rst_n = rst_n_drive;
    coef_valid = coef_valid_drive;
    coef_desc = coef_desc_drive;
    coef_data = coef_data_drive;
    cmd_valid = cmd_valid_drive;
    cmd_data = cmd_data_drive;
    rate_ready = rate_ready_drive;
    recon_in_valid = recon_in_valid_drive;
    recon_in_data = recon_in_data_drive;
  endfunction

  function void drive_apb_inputs();
    apb_presetn = apb_presetn_drive;
    apb_psel = apb_psel_drive;
    apb_penable = apb_penable_drive;
    apb_pwrite = apb_pwrite_drive;
    apb_paddr = apb_paddr_drive;
    apb_pwdata = apb_pwdata_drive;
    apb_pstrb = apb_pstrb_drive;
    apb_pprot = apb_pprot_drive;
  endfunction

  // the drive delay follows the period plusarg and is never zero
  /* verilator lint_off ZERODLY */
  always @(posedge clk) begin
    #(clk_drive_ps * 1ps);
    drive_core_inputs();
  end
  /* verilator lint_on ZERODLY */

  always @(posedge apb_pclk) begin
    #(APB_DRIVE_PS * 1ps);
    drive_apb_inputs();
  end

  // errors and the end of a run

  int errors;
  int cycle;
  int apb_cycle;

  function void fail(string message);
    errors++;
    $display("BENCH ERROR %0d at cycle %0d, %0t ps: %s", errors, cycle, $time, message);
    if (errors >= 30) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
    end
  endfunction

  // where a core edge stands relative to the last core reset
  int last_reset_edge = -100;

  // APB cycles in which a configuration or a counter snapshot was last sent
  int config_sent_cycle;
  int snapshot_sent_cycle;

  function string reset_note();
    if (cycle - last_reset_edge > 4)
      return "";
    if (cycle == last_reset_edge)
      return " (rst_n low at this edge)";
    return $sformatf(" (rst_n was last low %0d edges before)", cycle - last_reset_edge);
  endfunction

  function void note(string message);
    $display("bench %0d: %s", cycle, message);
  endfunction

  // model state

  ContextSet stack [DEPTHS];
  bit stack_known;
  int loaded_depth;
  bit loaded_changed;
  bit epoch_starts_stale [int];
  int stale_starts;
  int loaded_writes;
  int commits_taken;
  int commits_refused;
  int epoch_serial;
  bit epoch_bit;
  ContextSet snapshot_of [int];
  int select_depth [int];
  bit select_trivial [int];
  int select_accept [int];

  Candidate live [$];
  Candidate by_tag [int];
  Candidate held [$];
  int next_tag = 1;

  // counters since the last core reset, as the core should count them
  int unsigned count_results;
  int unsigned count_bins;
  int unsigned count_bypass;
  int unsigned count_stall;
  int unsigned count_refused;
  bit error_expected;

  // What a counter read returns: the last snapshot, or 0 from a core reset
  // until the next snapshot is requested.
  logic [31:0] snapshot_counts [5];
  bit snapshot_valid;

  function logic [31:0] expected_counter(int index);
    return snapshot_valid ? snapshot_counts[index] : 32'd0;
  endfunction

  // dispatcher events and configuration history
  Event events [$];
  EnableChange enable_changes [$];
  int running_count;
  int closed_from [$];
  int closed_until [$];
  bit beats_may_wait;

  function void log_event(event_kind_t kind, Candidate candidate);
    Event entry;
    entry = new();
    entry.kind = kind;
    entry.cycle = cycle;
    entry.candidate = candidate;
    events.push_back(entry);
  endfunction

  function int allocate_tag();
    for (int i = 0; i < 8192; i++) begin
      int tag;
      tag = next_tag;
      next_tag = next_tag == 8191 ? 1 : next_tag + 1;
      if (!by_tag.exists(tag))
        return tag;
    end
    fail("no free tag");
    return 0;
  endfunction

  function void forget(Candidate candidate);
    foreach (live[i])
      if (live[i] == candidate) begin
        live.delete(i);
        break;
      end
    foreach (held[i])
      if (held[i] == candidate) begin
        held.delete(i);
        break;
      end
    if (by_tag.exists(candidate.tag) && by_tag[candidate.tag] == candidate)
      by_tag.delete(candidate.tag);
  endfunction

  // A write to depth d makes running and held slots of that start depth
  // stale. A write into the loaded depth also makes every later slot of the
  // epoch start stale, so a queued candidate of the epoch ends up stale
  // whether its first beat comes before or after the write's pass begins.
  function void mark_written(int depth, Candidate except);
    foreach (live[i]) begin
      Candidate candidate;
      candidate = live[i];
      if (candidate == except || candidate.start_depth != depth)
        continue;
      if (candidate.life == RUNNING || candidate.life == HELD)
        candidate.stale = 1'b1;
    end
    if (depth == loaded_depth) begin
      loaded_writes++;
      loaded_changed = 1'b1;
      epoch_starts_stale[epoch_serial] = 1'b1;
    end
  endfunction

  function void model_core_reset();
    foreach (live[i])
      live[i].life = DROPPED;
    live.delete();
    held.delete();
    by_tag.delete();
    stack_known = 1'b0;
    loaded_depth = -1;
    loaded_changed = 1'b0;
    epoch_bit = 1'b0;
    epoch_serial++;
    count_results = 0;
    count_bins = 0;
    count_bypass = 0;
    count_stall = 0;
    count_refused = 0;
    error_expected = 1'b0;
    snapshot_valid = 1'b0;
    running_count = 0;
    log_event(EV_RESET, null);
  endfunction

  // drivers of the core ports

  Beat coef_queue [$];
  Beat coef_urgent [$];
  Beat coef_current;
  int last_first_epoch = -1;
  int coef_held;
  bit coef_valid_before;
  bit coef_in_urgent;
  int coef_wait;
  Command cmd_queue [$];
  Command cmd_current;
  int cmd_wait;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 70;
  int recon_percent;
  logic rst_n_next;
  bit core_reset_seen;
  bit rst_n_previous = 1'b1;
  bit rate_waiting;
  logic [63:0] rate_waiting_data;

  // pass-through
  logic [511:0] recon_fifo_data [$];
  int recon_fifo_cycle [$];
  logic [511:0] recon_last_out;
  bit recon_last_known;
  int pass_min = 1 << 30;
  int pass_max = -1;
  int pass_count;

  function void queue_candidate(Candidate candidate, bit urgent, int ahead);
    Beat beat;
    logic [23:0] filler;
    if (candidate.tag == 0)
      candidate.tag = allocate_tag();
    candidate.epoch_index = epoch_serial + ahead;
    candidate.epoch = epoch_bit ^ ahead[0];
    candidate.start_depth = ahead == 0 ? loaded_depth : -1;
    candidate.life = QUEUED;
    live.push_back(candidate);
    by_tag[candidate.tag] = candidate;

    beat = new();
    beat.desc = candidate.first_desc();
    beat.data = candidate.block[candidate.last_address()];
    beat.first = 1'b1;
    beat.gap = candidate.beat_gap.size() > 0 ? candidate.beat_gap[0] : 0;
    beat.final_beat = candidate.beat_address.size() == 0;
    beat.candidate = candidate;
    if (urgent)
      coef_urgent.push_back(beat);
    else
      coef_queue.push_back(beat);
    foreach (candidate.beat_address[k]) begin
      beat = new();
      filler = 24'(rng.next32());
      beat.desc = candidate.later_desc(k, filler);
      beat.data = candidate.block[candidate.beat_address[k]];
      beat.first = 1'b0;
      beat.gap = candidate.beat_gap.size() > k + 1 ? candidate.beat_gap[k + 1] : 0;
      beat.final_beat = k == candidate.beat_address.size() - 1;
      beat.candidate = candidate;
      if (urgent)
        coef_urgent.push_back(beat);
      else
        coef_queue.push_back(beat);
    end
  endfunction

  // a beat with bit 31 clear while no candidate is open
  function void queue_orphan(int gap);
    Beat beat;
    logic [511:0] noise;
    beat = new();
    noise = rng.wide();
    beat.desc = {1'b0, rng.chance(50) ? 1'b1 : 1'b0, 24'(rng.next32()), 6'(rng.range(0, 63))};
    beat.data = noise[255:0];
    beat.first = 1'b0;
    beat.final_beat = 1'b1;
    beat.gap = gap;
    coef_queue.push_back(beat);
  endfunction

  function Beat next_beat();
    if (coef_in_urgent || (coef_urgent.size() > 0 && (coef_queue.size() == 0 || coef_queue[0].first))) begin
      if (coef_urgent.size() == 0) begin
        coef_in_urgent = 1'b0;
        return coef_queue.size() > 0 ? coef_queue.pop_front() : null;
      end
      coef_in_urgent = !coef_urgent[0].final_beat;
      if (coef_urgent[0].first && coef_urgent[0].candidate.epoch_index != epoch_serial) begin
        coef_urgent[0].candidate.epoch_index = epoch_serial;
        coef_urgent[0].candidate.epoch = epoch_bit;
        coef_urgent[0].desc[16] = epoch_bit;
      end
      return coef_urgent.pop_front();
    end
    return coef_queue.size() > 0 ? coef_queue.pop_front() : null;
  endfunction

  function bit coef_busy();
    return coef_current != null || coef_queue.size() > 0 || coef_urgent.size() > 0;
  endfunction

  function bit cmd_busy();
    return cmd_current != null || cmd_queue.size() > 0;
  endfunction

  // first beat accepted: evaluate and check the dispatcher's epoch rules
  function void first_beat_accepted(Candidate candidate);
    int serial;
    candidate.life = RUNNING;
    candidate.start_cycle = cycle;
    running_count++;
    serial = candidate.epoch_index;
    if (!snapshot_of.exists(serial)) begin
      fail($sformatf("first beat of tag %0d accepted with no depth loaded since reset", candidate.tag));
      return;
    end
    candidate.start_depth = select_depth[serial];
    if (epoch_starts_stale.exists(serial) && fault != 12)
      candidate.stale = epoch_starts_stale[serial];
    if (candidate.stale)
      stale_starts++;
    candidate.trace = candidate.tag == trace_tag;
    if (!candidate.evaluated)
      candidate.evaluate(snapshot_of[serial]);
    if (select_accept.exists(serial) && select_accept[serial] >= cycle)
      fail($sformatf("first beat of tag %0d accepted before its SELECT", candidate.tag));

    // A first beat of the current epoch may still go in while the next SELECT
    // is pending, but not once that SELECT has finished. We know it has when
    // the next epoch has started, or when it had nothing to load and the beat
    // reached the port only after the SELECT was taken.
    if (select_accept.exists(serial + 1) && select_accept[serial + 1] >= 0 && select_accept[serial + 1] <= cycle - 2
        && (last_epoch_started > serial || (select_trivial[serial + 1] && candidate.offer_cycle > select_accept[serial + 1])))
      fail($sformatf("first beat of tag %0d accepted after the next SELECT had finished", candidate.tag));
    if (!select_trivial[serial])
      foreach (live[i])
        if (live[i].life == RUNNING && live[i] != candidate && live[i].epoch_index < serial)
          fail($sformatf("first beat of tag %0d accepted while tag %0d of an earlier epoch still runs", candidate.tag, live[i].tag));
    if (serial != last_epoch_started) begin
      last_epoch_started = serial;
      if (select_accept.exists(serial))
        note($sformatf("tag %0d opens epoch %0d, %0d cycles after its SELECT", candidate.tag, serial, cycle - select_accept[serial]));
    end
    log_event(EV_FIRST, candidate);
  endfunction

  int last_epoch_started = -1;

  // The ready flops take the raw rst_n, so a transfer on the first edge that
  // sees rst_n low is lost to the reset; on any later low edge it is an error.
  function void coef_edge();
    // after a cycle without coef_valid the port looks at the new beat for a cycle
    if (coef_valid && !coef_valid_before && coef_ready === 1'b1)
      fail("beat taken in its first cycle after a cycle without coef_valid");
    coef_valid_before = coef_valid && fault != 11;

    if (coef_valid && (coef_ready || fault == 6 && !rst_n)) begin
      if (!rst_n) begin
        if (!rst_n_previous || fault == 6)
          fail({"coefficient beat accepted while rst_n is low", reset_note()});
      end else if (coef_current != null) begin
        if (coef_current.first) begin
          first_beat_accepted(coef_current.candidate);
          last_first_epoch = coef_current.candidate.epoch_index;
        end
        if (coef_current.then_select)
          send_select(0);
        coef_current = null;
      end
    end
    if (rst_n && coef_valid && !coef_ready) begin
      count_stall += fault == 5 && count_stall == 0 ? 2 : 1;
      if (coef_current != null && !coef_current.first) begin
        coef_held++;
        if (coef_held == 2 && cycle > last_reset_edge + 200 && !beats_may_wait)
          fail("a beat after the first waits more than one cycle");
      end
    end else begin
      coef_held = 0;
    end
    if (coef_current == null) begin
      coef_current = next_beat();
      coef_wait = coef_current != null ? coef_current.gap : 0;

      // a first beat of a new epoch never follows a transfer directly
      if (coef_current != null && coef_current.first && coef_current.candidate.epoch_index != last_first_epoch)
        coef_wait = max_int(coef_wait, 1);
    end
    if (coef_current != null && coef_wait == 0) begin
      if (coef_current.first && coef_current.candidate.offer_cycle < 0)
        coef_current.candidate.offer_cycle = cycle;
      coef_valid_drive = 1'b1;
      coef_desc_drive = coef_current.desc;
      coef_data_drive = coef_current.data;
    end else begin
      coef_valid_drive = 1'b0;
      coef_desc_drive = 32'(edge_rng.next32());
      if (coef_current != null)
        coef_wait--;
    end
  endfunction

  function void cmd_edge();
    if (cmd_valid && cmd_ready) begin
      if (!rst_n) begin
        if (!rst_n_previous)
          fail({"command accepted while rst_n is low", reset_note()});
      end else if (cmd_current != null) begin
        cmd_current.accept_cycle = cycle;
        if (cmd_current.serial >= 0)
          select_accept[cmd_current.serial] = cycle;
        if (cmd_current.target != null && !cmd_current.refused)
          log_event(EV_FREE, cmd_current.target);
        cmd_current = null;
      end
    end
    if (cmd_current == null && cmd_queue.size() > 0) begin
      cmd_current = cmd_queue.pop_front();
      cmd_wait = cmd_current.gap;
    end
    if (cmd_current != null && cmd_wait == 0) begin
      cmd_valid_drive = 1'b1;
      cmd_data_drive = cmd_current.word;
    end else begin
      cmd_valid_drive = 1'b0;
      cmd_data_drive = edge_rng.next32();
      if (cmd_current != null)
        cmd_wait--;
    end
  endfunction

  function void result_accepted(logic [63:0] word);
    int tag;
    Candidate candidate;
    logic [63:0] expected;
    tag = int'(word[44:32]);
    if (!by_tag.exists(tag) || by_tag[tag].life != RUNNING) begin
      fail($sformatf("result %h for tag %0d that is not running", word, tag));
      return;
    end
    candidate = by_tag[tag];
    candidate.result_cycle = cycle;
    candidate.got_rate = word[31:0];
    candidate.lane = int'(word[46:45]);
    candidate.slot = int'(word[49:47]);
    if (candidate.slot >= SLOTS)
      fail($sformatf("tag %0d: slot %0d out of range", tag, candidate.slot));
    if (candidate.broken) begin
      if (word[63:62] != {candidate.epoch, candidate.hold})
        fail($sformatf("tag %0d: result %h, epoch and hold should be %b%b", tag, word, candidate.epoch, candidate.hold));
    end else begin
      expected = candidate.expected_word();
      if (word != expected)
        fail($sformatf("tag %0d: result %h, expected %h (rate %0d bins %0d, got rate %0d bins %0d)",
                       tag, word, expected, expected[31:0], expected[61:50], word[31:0], word[61:50]));
    end
    count_results++;
    count_bins += candidate.broken ? 32'(word[61:50]) : 32'(candidate.bin_count);
    count_bypass += 32'(candidate.bypass);
    running_count--;
    log_event(EV_RESULT, candidate);
    if (candidate.hold) begin
      candidate.life = HELD;
      held.push_back(candidate);
    end else begin
      candidate.life = FREED;
      forget(candidate);
    end
    if (candidate.workload_set >= 0)
      workload_result(candidate, word[31:0]);
    if (candidate.winner_of >= 0) begin
      void'(send_commit(candidate, 1 + candidate.winner_of % 3));
      workload_commits++;
    end
  endfunction

  // the winner of a set is sent again with the hold flag as soon as the set is in
  int workload_count [int];
  Candidate workload_winner [int];
  int unsigned workload_rate [int];
  int workload_commits;

  function void workload_result(Candidate candidate, int unsigned rate);
    int set;
    Candidate again;
    set = candidate.workload_set;
    if (!workload_count.exists(set)) begin
      workload_count[set] = 0;
      workload_winner[set] = candidate;
      workload_rate[set] = rate;
    end
    workload_count[set]++;
    if (rate < workload_rate[set] || (rate == workload_rate[set] && candidate.tag < workload_winner[set].tag)) begin
      workload_winner[set] = candidate;
      workload_rate[set] = rate;
    end
    if (workload_count[set] == 64) begin
      again = clone(workload_winner[set]);
      again.tag = 4096 + set;
      again.hold = 1'b1;
      again.winner_of = set;
      queue_candidate(again, 1'b1, 0);
    end
  endfunction

  function void rate_edge();
    logic [63:0] word;
    word = rate_data;
    if (fault == 1 && count_results == 2)
      word[0] = !word[0];
    if (fault == 2 && count_results == 2)
      word[45] = !word[45];
    if (core_reset_seen && !rst_n_previous && rate_valid !== 1'b0)
      fail({"rate_valid is not low after a reset edge", reset_note()});
    if (rate_valid === 1'b1 && rate_ready) begin
      if (!rst_n && !rst_n_previous)
        fail({"result accepted while rst_n is low", reset_note()});
      else if (rst_n && core_reset_seen)
        result_accepted(word);
    end
    if (core_reset_seen && rate_waiting && rst_n && rst_n_previous) begin
      if (rate_valid !== 1'b1)
        fail("rate_valid dropped before the result was taken");
      else if (rate_data !== rate_waiting_data)
        fail($sformatf("rate_data changed from %h to %h while waiting", rate_waiting_data, rate_data));
    end
    rate_waiting = core_reset_seen && rst_n && rate_valid === 1'b1 && !rate_ready;
    rate_waiting_data = rate_data;
    case (fault == 9 ? READY_BLOCKED : ready_mode)
      READY_ALWAYS: rate_ready_drive = 1'b1;
      READY_RANDOM: rate_ready_drive = edge_rng.chance(ready_percent);
      default: rate_ready_drive = 1'b0;
    endcase
  endfunction

  // Outputs are matched by data against the recent inputs, so a dropped or
  // late word shows its own latency instead of shifting every later match.
  function void recon_edge();
    int expected;
    int matched;
    expected = -1;
    matched = -1;
    foreach (recon_fifo_cycle[i])
      if (recon_fifo_cycle[i] == cycle - 2 && rst_n_previous)
        expected = i;
    if (core_reset_seen) begin
      if (recon_out_valid === 1'b1) begin
        foreach (recon_fifo_cycle[i])
          if (matched < 0 && recon_fifo_data[i] === (fault == 3 && pass_count == 5 ? ~recon_out_data : recon_out_data))
            matched = i;
        if (matched < 0) begin
          fail({"recon_out_valid with data of no recent input", reset_note()});
        end else begin
          int latency;
          latency = cycle - recon_fifo_cycle[matched];
          pass_min = min_int(pass_min, latency);
          pass_max = max_int(pass_max, latency);
          pass_count++;
          if (latency != 2)
            fail($sformatf("pass-through took %0d cycles%s", latency, reset_note()));
          recon_fifo_cycle.delete(matched);
          recon_fifo_data.delete(matched);
          if (matched != expected)
            expected = -1;
        end
        recon_last_out = recon_out_data;
        recon_last_known = 1'b1;
      end else begin
        if (recon_out_valid !== 1'b0)
          fail("recon_out_valid is unknown");
        if (recon_last_known && recon_out_data !== recon_last_out)
          fail({"recon_out_data changed while recon_out_valid is low", reset_note()});
      end
      if (expected >= 0 && matched != expected)
        fail({"no pass-through output two cycles after its input", reset_note()});
    end
    while (recon_fifo_cycle.size() > 0 && recon_fifo_cycle[0] < cycle - 8) begin
      void'(recon_fifo_cycle.pop_front());
      void'(recon_fifo_data.pop_front());
    end
    if (rst_n && recon_in_valid) begin
      recon_fifo_cycle.push_back(fault == 7 ? cycle - 1 : cycle);
      recon_fifo_data.push_back(recon_in_data);
    end
    if (recon_percent > 0 && edge_rng.chance(recon_percent)) begin
      recon_in_valid_drive = 1'b1;
      recon_in_data_drive = edge_rng.wide();
    end else begin
      recon_in_valid_drive = 1'b0;
      if (edge_rng.chance(50))
        recon_in_data_drive = edge_rng.wide();
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      last_reset_edge = cycle;
      config_sent_cycle = apb_cycle;
    end
    if (rst_n && !rst_n_previous)
      note("rst_n high at this edge");
    if (!rst_n && rst_n_previous) begin
      note("rst_n low at this edge");
      model_core_reset();
      coef_queue.delete();
      coef_urgent.delete();
      coef_current = null;
      coef_in_urgent = 1'b0;
      cmd_queue.delete();
      cmd_current = null;
      rate_waiting = 1'b0;
    end
    rate_edge();
    coef_edge();
    cmd_edge();
    recon_edge();
    rst_n_drive = rst_n_next;
    if (!rst_n)
      core_reset_seen = 1'b1;
    rst_n_previous = rst_n;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  // APB master and checks

  // Requests reach the inputs only through the clocked blocks and the drive
  // above, never from a test process directly.
  bit apb_busy;
  bit apb_reset_seen;
  bit apb_presetn_previous = 1'b1;
  int apb_low_cycle;
  int apb_high_cycle;
  logic apb_presetn_next;
  bit apb_pending;
  int apb_request_id;
  int apb_inflight_id;
  int apb_done_id;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  logic [3:0] apb_request_strobe;
  logic [2:0] apb_request_prot;
  logic [31:0] apb_response_data;
  bit apb_response_error;
  int apb_phase;
  int apb_waits;

  // Only an access that meets a crossing in flight may wait, and a refused one
  // never does. A crossing ends a few APB cycles after its send or a reset, so
  // we allow waits for APB_QUIET cycles after those.
  localparam int APB_QUIET = 24;

  function void check_access_length(int waits, bit write, logic [11:0] address, bit refused);
    bit config_write;
    bit counter_access;
    config_write = write && (address == REG_LANE_ENABLE || address == REG_ERROR);
    counter_access = write ? address == REG_COUNTER_SNAPSHOT : address >= REG_CANDIDATES && address <= REG_REFUSED;
    if (waits == 0)
      return;
    if (refused)
      fail($sformatf("refused APB access to %h waited %0d cycles", address, waits));
    else if (config_write && apb_cycle - config_sent_cycle <= APB_QUIET)
      return;
    else if (counter_access && apb_cycle - snapshot_sent_cycle <= APB_QUIET)
      return;
    else if (write)
      fail($sformatf("APB write of %h waited %0d cycles with no crossing in flight", address, waits));
    else
      fail($sformatf("APB read of %h waited %0d cycles with no crossing in flight", address, waits));
  endfunction

  always @(posedge apb_pclk) begin
    apb_cycle++;
    if (!apb_presetn) begin
      config_sent_cycle = apb_cycle;
      snapshot_sent_cycle = apb_cycle;
      if (apb_reset_seen && apb_psel && apb_penable && apb_pready === 1'b1)
        fail("APB transfer completed while apb_presetn is low");
      apb_reset_seen = 1'b1;
    end

    // counter reads may also wait while a core reset crosses
    if (!rst_n)
      snapshot_sent_cycle = apb_cycle;

    if (!apb_presetn && apb_presetn_previous)
      apb_low_cycle = cycle;
    if (apb_presetn && !apb_presetn_previous)
      apb_high_cycle = cycle;
    apb_presetn_previous = apb_presetn;

    // access phase ends with pready; a reset release abandons it
    if (apb_phase == 2) begin
      if (apb_presetn && apb_pready === 1'b1) begin
        apb_response_data = apb_prdata;
        apb_response_error = apb_pslverr === 1'b1 && fault != 4;
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
          fail($sformatf("apb_pslverr unknown at %h", apb_paddr));
        check_access_length(apb_waits + int'(fault == 10 && apb_paddr == REG_ID), apb_pwrite, apb_paddr, apb_pslverr === 1'b1);
        if (apb_pwrite && apb_pslverr === 1'b0 && (apb_paddr == REG_LANE_ENABLE || apb_paddr == REG_ERROR))
          config_sent_cycle = apb_cycle;
        if (apb_pwrite && apb_pslverr === 1'b0 && apb_paddr == REG_COUNTER_SNAPSHOT)
          snapshot_sent_cycle = apb_cycle;
        apb_done_id = apb_inflight_id;
        apb_phase = 0;
      end else if (!apb_presetn && apb_presetn_next) begin
        apb_response_data = 'x;
        apb_response_error = 1'b1;
        apb_done_id = apb_inflight_id;
        apb_phase = 0;
      end else begin
        apb_waits++;
        if (apb_waits > 4000) begin
          fail($sformatf("APB access to %h never ends", apb_paddr));
          apb_response_error = 1'b1;
          apb_done_id = apb_inflight_id;
          apb_phase = 0;
        end
      end
    end else if (apb_phase == 1) begin
      apb_phase = 2;
      apb_penable_drive = 1'b1;
    end
    apb_presetn_drive = apb_presetn_next;

    if (apb_phase == 0) begin
      if (apb_pending) begin
        apb_pending = 1'b0;
        apb_inflight_id = apb_request_id;
        apb_phase = 1;
        apb_waits = 0;
        apb_psel_drive = 1'b1;
        apb_penable_drive = 1'b0;
        apb_pwrite_drive = apb_request_write;
        apb_paddr_drive = apb_request_address;
        apb_pwdata_drive = apb_request_wdata;
        apb_pstrb_drive = apb_request_write ? apb_request_strobe : 4'b0000;
        apb_pprot_drive = apb_request_prot;
      end else begin
        apb_psel_drive = 1'b0;
        apb_penable_drive = 1'b0;
      end
    end
  end

  function int apb_issue(bit write, logic [11:0] address, logic [31:0] wdata, logic [3:0] strobe, logic [2:0] prot);
    apb_request_id++;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_strobe = strobe;
    apb_request_prot = prot;
    apb_pending = 1'b1;
    return apb_request_id;
  endfunction

  task automatic apb_collect(int id, output logic [31:0] rdata, output bit slverr);
    while (apb_done_id < id)
      @(posedge apb_pclk);
    rdata = apb_response_data;
    slverr = apb_response_error;
  endtask

  task automatic apb_lock();
    while (apb_busy)
      @(posedge apb_pclk);
    apb_busy = 1'b1;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, input logic [2:0] prot,
                            output logic [31:0] rdata, output bit slverr);
    int id;
    apb_lock();
    id = apb_issue(write, address, wdata, strobe, prot);
    apb_collect(id, rdata, slverr);
    apb_busy = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    apb_access(1'b0, address, '0, 4'hF, 3'b001, data, slverr);
    if (slverr)
      fail($sformatf("APB read of %h refused", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit slverr;
    EnableChange change;
    change = new();
    change.start = cycle;
    apb_access(1'b1, address, data, 4'hF, 3'b001, unused, slverr);
    if (slverr)
      fail($sformatf("APB write of %h to %h refused", data, address));
    if (address == REG_LANE_ENABLE && !slverr) begin
      change.stop = cycle;
      change.value = data[3:0];
      enable_changes.push_back(change);
    end
  endtask

  // an access that must be refused and leave no trace
  task automatic apb_refused(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input logic [2:0] prot, input string why);
    logic [31:0] rdata;
    bit slverr;
    apb_access(write, address, data, strobe, prot, rdata, slverr);
    if (!slverr && write)
      fail($sformatf("APB write of %h not refused (%s)", address, why));
    else if (!slverr)
      fail($sformatf("APB read of %h not refused (%s)", address, why));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // the core's view of the lane enables at a cycle: one or two masks
  function void possible_enables(int at, ref logic [3:0] masks [$]);
    logic [3:0] settled;
    settled = 4'hF;
    masks.delete();
    foreach (enable_changes[i])
      if (enable_changes[i].stop + ENABLE_MARGIN < at)
        settled = enable_changes[i].value;
    masks.push_back(settled);
    foreach (enable_changes[i])
      if (enable_changes[i].start <= at && at <= enable_changes[i].stop + ENABLE_MARGIN)
        masks.push_back(enable_changes[i].value);
  endfunction

  // dispatcher replay: every first beat against the lane and slot rule

  function automatic int choose_slot(bit free_map [LANES][SLOTS], logic [3:0] enables);
    int best_lane;
    int best_count;
    best_lane = -1;
    best_count = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (enables[lane]) begin
        int count;
        count = 0;
        for (int slot = 0; slot < SLOTS; slot++)
          count += free_map[lane][slot];
        if (count > best_count) begin
          best_count = count;
          best_lane = lane;
        end
      end
    if (best_lane < 0)
      return -1;
    for (int slot = 0; slot < SLOTS; slot++)
      if (free_map[best_lane][slot])
        return best_lane * SLOTS + slot;
    return -1;
  endfunction

  int replay_checked;
  int replay_ambiguous;
  int replay_loose;

  function void replay_dispatch();
    // 0 free, 1 busy, 2 being freed by a command
    int state [LANES][SLOTS];
    int freed_at [LANES][SLOTS];
    bit lost;
    logic [3:0] masks [$];
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        state[lane][slot] = 0;
        freed_at[lane][slot] = -1000;
      end
    lost = 1'b0;
    foreach (events[i]) begin
      Event entry;
      Candidate candidate;
      entry = events[i];
      candidate = entry.candidate;
      case (entry.kind)
        EV_RESET: begin
          for (int lane = 0; lane < LANES; lane++)
            for (int slot = 0; slot < SLOTS; slot++) begin
              state[lane][slot] = 0;
              freed_at[lane][slot] = -1000;
            end
          lost = 1'b0;
        end
        EV_RESULT: begin
          if (!lost && state[candidate.lane][candidate.slot] != 1)
            fail($sformatf("replay: result of tag %0d from lane %0d slot %0d, which was not running", candidate.tag, candidate.lane, candidate.slot));
          if (!candidate.hold) begin
            state[candidate.lane][candidate.slot] = 0;
            freed_at[candidate.lane][candidate.slot] = entry.cycle;
          end
        end
        EV_FREE: begin
          if (candidate.lane >= 0) begin
            if (!lost && state[candidate.lane][candidate.slot] != 1)
              fail($sformatf("replay: command frees lane %0d slot %0d, which was not held", candidate.lane, candidate.slot));
            state[candidate.lane][candidate.slot] = 2;
          end
        end
        EV_FIRST: begin
          int ambiguous [$];
          int actual;
          int consistent;
          bit always_free [16];
          foreach (closed_from[w])
            if (entry.cycle >= closed_from[w] && entry.cycle <= closed_until[w])
              fail($sformatf("first beat of tag %0d taken at cycle %0d, before the configuration arrived after the APB reset",
                             candidate.tag, entry.cycle));
          if (candidate.lane < 0) begin
            lost = 1'b1;
            continue;
          end
          ambiguous.delete();
          actual = candidate.lane * SLOTS + candidate.slot;
          if (lost) begin
            state[candidate.lane][candidate.slot] = 1;
            continue;
          end
          for (int lane = 0; lane < LANES; lane++)
            for (int slot = 0; slot < SLOTS; slot++)
              if (state[lane][slot] == 2 || (state[lane][slot] == 0 && freed_at[lane][slot] > entry.cycle - PORT_TO_FREE))
                ambiguous.push_back(lane * SLOTS + slot);
          possible_enables(entry.cycle, masks);
          consistent = 0;
          foreach (ambiguous[k])
            always_free[k] = 1'b1;
          if (ambiguous.size() > 10) begin
            replay_loose++;
            consistent = state[candidate.lane][candidate.slot] != 1 ? 1 : 0;
            foreach (ambiguous[k])
              always_free[k] = 1'b0;
          end else begin
            foreach (masks[m])
              for (int subset = 0; subset < (1 << ambiguous.size()); subset++) begin
                bit free_map [LANES][SLOTS];
                for (int lane = 0; lane < LANES; lane++)
                  for (int slot = 0; slot < SLOTS; slot++)
                    free_map[lane][slot] = state[lane][slot] == 0 && freed_at[lane][slot] <= entry.cycle - PORT_TO_FREE;
                foreach (ambiguous[k])
                  if (subset[k])
                    free_map[ambiguous[k] / SLOTS][ambiguous[k] % SLOTS] = 1'b1;
                if (choose_slot(free_map, masks[m]) == actual) begin
                  consistent++;
                  foreach (ambiguous[k])
                    if (!subset[k])
                      always_free[k] = 1'b0;
                end
              end
          end
          if (ambiguous.size() > 0)
            replay_ambiguous++;
          replay_checked++;
          if (consistent == 0) begin
            string text;
            text = "";
            for (int lane = 0; lane < LANES; lane++) begin
              text = {text, " |"};
              for (int slot = 0; slot < SLOTS; slot++)
                text = {text, $sformatf(" %0d", state[lane][slot])};
            end
            fail($sformatf("replay: tag %0d went to lane %0d slot %0d at cycle %0d; slots (0 free, 1 busy, 2 freeing)%s, enables %p, %0d unsure",
                           candidate.tag, candidate.lane, candidate.slot, entry.cycle, text, masks, ambiguous.size()));
          end else begin
            foreach (ambiguous[k])
              if (always_free[k] && state[ambiguous[k] / SLOTS][ambiguous[k] % SLOTS] == 2) begin
                state[ambiguous[k] / SLOTS][ambiguous[k] % SLOTS] = 0;
                freed_at[ambiguous[k] / SLOTS][ambiguous[k] % SLOTS] = entry.cycle - 1;
              end
          end
          state[candidate.lane][candidate.slot] = 1;
        end
        default: ;
      endcase
    end
  endfunction

  // commands, with their effect on the model applied in port order

  function Command push_command(logic [31:0] word, bit refused, Candidate target);
    Command command;
    command = new();
    command.word = word;
    command.refused = refused;
    command.target = target;
    cmd_queue.push_back(command);
    last_command = command;
    if (refused) begin
      count_refused++;
      error_expected = 1'b1;
    end
    return command;
  endfunction

  function void send_init(int qp);
    for (int d = 0; d < DEPTHS; d++) begin
      stack[d] = new();
      stack[d].fill_init(qp);
      mark_written(d, null);
    end
    stack_known = 1'b1;
    void'(push_command({OP_INIT, 23'd0, 6'(qp)}, 1'b0, null));
  endfunction

  function void send_copy(int source, int target);
    stack[target] = stack[source].copy();
    mark_written(target, null);
    void'(push_command({OP_COPY, 25'd0, 2'(target), 2'(source)}, 1'b0, null));
  endfunction

  Command last_select;
  Command last_command;

  function void send_select(int depth);
    Command command;
    if (!stack_known)
      fail("SELECT of a depth that no INIT has written since reset");
    epoch_serial++;
    epoch_bit = !epoch_bit;
    select_trivial[epoch_serial] = loaded_depth == depth && !loaded_changed;
    select_depth[epoch_serial] = depth;
    snapshot_of[epoch_serial] = stack[depth].copy();
    loaded_depth = depth;
    loaded_changed = 1'b0;
    command = push_command({OP_SELECT, 27'd0, 2'(depth)}, 1'b0, null);
    command.serial = epoch_serial;
    last_select = command;
    select_accept[epoch_serial] = -1;
  endfunction

  function logic [31:0] slot_word(logic [2:0] op, int lane, int slot, int tag, int depth);
    return {op, 9'd0, 2'(depth), 13'(tag), 3'(slot), 2'(lane)};
  endfunction

  function void apply_commit(Candidate candidate, int depth);
    ContextSet written;
    written = stack[depth].copy();
    for (int c = 0; c < CONTEXTS; c++)
      if (candidate.dirty[c])
        written.state[c] = candidate.final_state[c];
      else if (depth != candidate.start_depth)
        written.state[c] = stack[candidate.start_depth].state[c];
    stack[depth] = written;
  endfunction

  // COMMIT of a held candidate; the model decides whether it is refused
  function bit send_commit(Candidate candidate, int depth);
    bit refused;
    refused = candidate.life != HELD || candidate.stale;
    if (refused) begin
      commits_refused++;
    end else begin
      commits_taken++;
      apply_commit(candidate, depth);
      mark_written(depth, candidate);
      candidate.life = FREED;
      forget(candidate);
    end
    void'(push_command(slot_word(OP_COMMIT, candidate.lane, candidate.slot, candidate.tag, depth), refused, candidate));
    return refused;
  endfunction

  function bit send_release(Candidate candidate);
    bit refused;
    refused = candidate.life != HELD;
    if (!refused) begin
      candidate.life = FREED;
      forget(candidate);
    end
    void'(push_command(slot_word(OP_RELEASE, candidate.lane, candidate.slot, candidate.tag, 0), refused, candidate));
    return refused;
  endfunction

  function void send_refused(logic [31:0] word);
    void'(push_command(word, 1'b1, null));
  endfunction

  // test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_sent(int limit);
    int start;
    start = cycle;
    while (coef_busy() || cmd_busy()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic not accepted in %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while (coef_busy() || cmd_busy() || running_count > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles (%0d running, queues %0d %0d)", limit, running_count, coef_queue.size(), cmd_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_result(Candidate candidate, int limit);
    int start;
    start = cycle;
    while (candidate.life == QUEUED || candidate.life == RUNNING) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no result for tag %0d in %0d cycles", candidate.tag, limit));
        return;
      end
    end
  endtask

  // the stack has finished a command: taken, then STATUS shows no stack work
  task automatic wait_command_done(Command command);
    logic [31:0] status;
    int polls;
    while (command.accept_cycle < 0 || cycle < command.accept_cycle + STATUS_LAG)
      @(posedge clk);
    polls = 0;
    forever begin
      apb_read(REG_STATUS, status);
      if (status[1:0] == 2'b00)
        break;
      polls++;
      if (polls > 2000) begin
        fail($sformatf("stack still busy, STATUS %h", status));
        break;
      end
    end
  endtask

  // the stack has finished every command sent so far
  task automatic wait_stack_idle();
    wait_until_sent(20000);
    if (last_command != null)
      wait_command_done(last_command);
  endtask

  task automatic start_core(int qp);
    rst_n_next = 1'b0;
    apb_presetn_next = 1'b0;
    wait_cycles(12);
    repeat (4) @(posedge apb_pclk);
    apb_presetn_next = 1'b1;
    rst_n_next = 1'b1;
    wait_cycles(2);
    if (qp >= 0)
      send_init(qp);
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    apb_write(REG_COUNTER_SNAPSHOT, 32'h1);
    snapshot_counts = '{count_results, count_bins, count_bypass, count_stall, count_refused};
    snapshot_valid = 1'b1;
    apb_read(REG_CANDIDATES, value);
    if (value != count_results)
      fail($sformatf("%s: CANDIDATES %0d, expected %0d", where, value, count_results));
    apb_read(REG_CONTEXT_BINS, value);
    if (value != count_bins)
      fail($sformatf("%s: CONTEXT_BINS %0d, expected %0d", where, value, count_bins));
    apb_read(REG_BYPASS_BITS, value);
    if (value != count_bypass)
      fail($sformatf("%s: BYPASS_BITS %0d, expected %0d", where, value, count_bypass));
    apb_read(REG_STALL_CYCLES, value);
    if (value != count_stall)
      fail($sformatf("%s: STALL_CYCLES %0d, expected %0d", where, value, count_stall));
    apb_read(REG_REFUSED, value);
    if (value != count_refused)
      fail($sformatf("%s: REFUSED %0d, expected %0d", where, value, count_refused));
    expect_register(REG_ERROR, 32'h1, {31'd0, error_expected}, where);
  endtask

  task automatic clear_error();
    logic [31:0] value;
    int polls;
    apb_write(REG_ERROR, 32'h1);
    error_expected = 1'b0;
    polls = 0;
    do begin
      apb_read(REG_ERROR, value);
      polls++;
    end while (value[0] && polls < 20);
    if (value[0])
      fail("ERROR not cleared by writing 1");
  endtask

  task automatic wait_started(Candidate candidate, int limit);
    int start;
    start = cycle;
    while (candidate.life == QUEUED) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("first beat of tag %0d not taken in %0d cycles", candidate.tag, limit));
        return;
      end
    end
  endtask

  function Candidate clone(Candidate source);
    Candidate candidate;
    candidate = new();
    candidate.log2_width = source.log2_width;
    candidate.log2_height = source.log2_height;
    candidate.chroma = source.chroma;
    candidate.last_x = source.last_x;
    candidate.last_y = source.last_y;
    candidate.block = source.block;
    candidate.beat_address = source.beat_address;
    return candidate;
  endfunction

  // 4x4 block with level 1 at (0, 0) and nothing else
  function Candidate unit_block(bit chroma, bit hold);
    Candidate candidate;
    candidate = new();
    candidate.chroma = chroma;
    candidate.hold = hold;
    candidate.set_level(0, 0, 1);
    return candidate;
  endfunction

  // every level of a W x H block set, all subblocks sent
  function Candidate full_block(int log2_size, int level, bit hold);
    Candidate candidate;
    candidate = new();
    candidate.log2_width = log2_size;
    candidate.log2_height = log2_size;
    candidate.hold = hold;
    for (int x = 0; x < candidate.width(); x++)
      for (int y = 0; y < candidate.height(); y++)
        candidate.set_level(x, y, level);
    candidate.last_x = candidate.width() - 1;
    candidate.last_y = candidate.height() - 1;
    candidate.choose_beats(rng, 100);
    return candidate;
  endfunction

  // every subblock sent, with levels from -6 to 6 in a pattern of the seed,
  // so that its bins reach most significance and level contexts
  function Candidate patterned_block(int log2_size, int seed, bit hold);
    Candidate candidate;
    candidate = full_block(log2_size, 1, hold);
    for (int x = 0; x < candidate.width(); x++)
      for (int y = 0; y < candidate.height(); y++)
        candidate.set_level(x, y, (x * 7 + y * 3 + x * y * seed + seed * 5) % 13 - 6);
    candidate.set_level(candidate.last_x, candidate.last_y, 1 + seed % 4);
    return candidate;
  endfunction

  function Candidate one_beat(int variant);
    Candidate candidate;
    candidate = new();
    candidate.log2_width = variant % 4;
    candidate.log2_height = (variant / 4) % 4;
    candidate.chroma = variant % 3 == 0;
    candidate.last_x = variant % 4;
    candidate.last_y = (variant * 3) % 4;
    for (int k = 0; k < 16; k++)
      candidate.block[candidate.last_address()][16 * k +: 16] = 16'((k * 5 + variant) % 7 - 3);
    return candidate;
  endfunction

  // probes of the current epoch's contexts
  int probe_variant;

  task automatic probe(int count, string what);
    Candidate candidates [$];
    for (int i = 0; i < count; i++) begin
      Candidate candidate;
      candidate = probe_candidate(probe_variant % 16);
      probe_variant++;
      candidates.push_back(candidate);
      queue_candidate(candidate, 1'b0, 0);
    end
    note($sformatf("probe of %s from tag %0d, epoch %0d, depth %0d", what, candidates[0].tag, epoch_serial, loaded_depth));
    foreach (candidates[i])
      wait_result(candidates[i], 20000);
  endtask

  // random stream of candidates with holds, commits and releases
  bit traffic_stop;

  int gap_percent = 20;

  task automatic random_traffic(int total, int hold_percent, int select_percent, bit enable_changes_on);
    int sent;
    sent = 0;
    while (sent < total && !traffic_stop) begin
      int batch;
      batch = rng.range(3, 24);
      for (int i = 0; i < batch && sent < total; i++) begin
        Candidate candidate;
        candidate = random_candidate(rng, rng.range(3, 90), rng.chance(20) ? 8 : 0, rng.range(10, 100));
        candidate.hold = rng.chance(hold_percent);
        for (int k = 0; k < candidate.beat_count(); k++)
          candidate.beat_gap.push_back(rng.chance(gap_percent) ? rng.range(1, 6) : 0);
        candidate.open_end = i < batch - 1 && rng.chance(5);
        queue_candidate(candidate, 1'b0, 0);
        sent++;
        if (!candidate.open_end && rng.chance(3))
          queue_orphan(rng.range(0, 2));
        while (coef_queue.size() > 40 && !traffic_stop)
          @(posedge clk);
      end
      if (traffic_stop)
        break;
      if (rng.chance(select_percent)) begin
        wait_until_coef_sent();
        if (traffic_stop)
          break;
        send_select(rng.range(0, DEPTHS - 1));
      end else if (rng.chance(8) && !copy_in_flight) begin
        int target;
        target = rng.range(0, DEPTHS - 1);
        if (target != loaded_depth) begin
          copy_in_flight = 1'b1;
          send_copy(rng.range(0, DEPTHS - 1), target);
          wait_copy(last_command);
        end
      end
      if (enable_changes_on && rng.chance(10))
        fork
          begin
            logic [3:0] value;
            value = 4'(rng.range(1, 15));
            apb_write(REG_LANE_ENABLE, {28'd0, value});
          end
        join_none
    end
  endtask

  task automatic wait_copy(Command command);
    fork
      begin
        wait_command_done(command);
        copy_in_flight = 1'b0;
      end
    join_none
  endtask

  task automatic wait_until_coef_sent();
    while (coef_busy() && !traffic_stop)
      @(posedge clk);
  endtask

  // Frees held candidates with COMMIT or RELEASE after a while
  bit freeing_stop;
  bit copy_in_flight;

  task automatic free_held_loop();
    while (!freeing_stop) begin
      @(posedge clk);
      if (held.size() > 0 && rng.chance(4)) begin
        Candidate candidate;
        int pick;
        pick = rng.range(0, held.size() - 1);
        candidate = held[pick];
        if (candidate.life != HELD)
          continue;
        if (candidate.stale && rng.chance(50)) begin
          void'(send_commit(candidate, rng.range(0, DEPTHS - 1)));
        end else if (!candidate.stale && rng.chance(50)) begin
          int depth;
          depth = rng.range(0, DEPTHS - 1);

          // Into the loaded depth only once a first beat shows that its
          // SELECT has loaded it, since the COMMIT could pass a waiting SELECT.
          if (depth == loaded_depth && !(last_epoch_started == epoch_serial && rng.chance(15)))
            depth = (depth + 1) % DEPTHS;
          if (rng.chance(10))
            send_refused(slot_word(OP_COMMIT, candidate.lane, candidate.slot, candidate.tag ^ 1, depth));
          void'(send_commit(candidate, depth));
        end else begin
          void'(send_release(candidate));
        end
      end
    end
  endtask

  task automatic release_all_held();
    while (held.size() > 0) begin
      Candidate candidate;
      candidate = held[0];
      void'(send_release(candidate));
    end
  endtask

  // tests

  // workload

  int workload_sets = 24;

  task automatic test_workload();
    WorkloadSource source;
    Candidate first;
    int start_cycle;
    int stop_cycle;
    int unsigned bin_total;
    real per_cycle;
    void'($value$plusargs("sets=%d", workload_sets));
    start_core(32);
    ready_mode = READY_ALWAYS;
    recon_percent = 25;
    wait_stack_idle();
    send_select(0);
    source = new();
    for (int k = 0; k < workload_sets; k++)
      for (int j = 0; j < 64; j++) begin
        Candidate candidate;
        candidate = source.next(k % 12);
        candidate.tag = 64 * k + j + 1;
        candidate.workload_set = k;
        queue_candidate(candidate, 1'b0, k);
        if (j == 63 && k < workload_sets - 1)
          coef_queue[coef_queue.size() - 1].then_select = 1'b1;
        if (k == 0 && j == 0)
          first = candidate;
      end
    while (workload_commits < workload_sets)
      @(posedge clk);
    wait_stack_idle();
    stop_cycle = cycle;
    start_cycle = select_accept[epoch_serial - workload_sets + 1];
    bin_total = count_bins;
    per_cycle = real'(bin_total) / real'(stop_cycle - start_cycle);
    $display("FIGURE ctx_bins_per_cycle %0.3f", per_cycle);
    $display("FIGURE cycles %0d", stop_cycle - start_cycle);
    note($sformatf("%0d candidates, %0d context-coded bins, %0d stall cycles", count_results, bin_total, count_stall));

    // the generator against the figures of the specification
    if (first.last_x != 12 || first.last_y != 1 || first.bin_count != 84 || first.rate != 3827220)
      fail($sformatf("workload: first candidate has last (%0d, %0d), %0d bins, rate %0d; the specification gives (12, 1), 84, 3827220",
                     first.last_x, first.last_y, first.bin_count, first.rate));
    if (workload_winner[0].tag != 55 || workload_rate[0] != 1920635)
      fail($sformatf("workload: winner of set 0 is tag %0d with rate %0d; the specification gives 55 and 1920635",
                     workload_winner[0].tag, workload_rate[0]));
    if (workload_sets == 24 && bin_total != 85938)
      fail($sformatf("workload: %0d context-coded bins; the specification gives 85938", bin_total));

    // the committed depths
    for (int d = 1; d < DEPTHS; d++) begin
      send_select(d);
      probe(4, "committed depth");
    end
    wait_idle(20000);
    wait_stack_idle();
    check_counters("workload");
  endtask

  // directed cases

  localparam int CASE_LINES = 4096;

  task automatic run_case(string name);
    logic [287:0] beats [CASE_LINES];
    logic [63:0] expect_words [CASE_LINES];
    Candidate candidates [$];
    Candidate open;
    int count;
    int mismatches;
    for (int i = 0; i < CASE_LINES; i++) begin
      beats[i] = 'x;
      expect_words[i] = 'x;
    end
    $readmemh({"tests/cases/", name, ".beats.mem"}, beats);
    $readmemh({"tests/cases/", name, ".expect.mem"}, expect_words);
    if ($isunknown(beats[0]) || $isunknown(expect_words[0])) begin
      fail($sformatf("case %s: files missing or empty", name));
      return;
    end
    open = null;
    for (int i = 0; i < CASE_LINES; i++) begin
      logic [31:0] desc;
      if ($isunknown(beats[i])) begin
        fail($sformatf("case %s: no end mark in the beats", name));
        return;
      end
      if (&beats[i])
        break;
      desc = beats[i][287:256];
      if (desc[31]) begin
        if (open != null)
          open.open_end = 1'b1;
        open = new();
        open.tag = int'(desc[29:17]);
        open.hold = desc[15];
        open.last_y = int'(desc[14:10]);
        open.last_x = int'(desc[9:5]);
        open.chroma = desc[4];
        open.log2_height = int'(desc[3:2]);
        open.log2_width = int'(desc[1:0]);
        open.block[open.last_address()] = beats[i][255:0];
        open.given_desc.push_back(desc);
        if (desc[16] != 1'b1 || desc[15] != 1'b0)
          fail($sformatf("case %s: line %0d has epoch %b hold %b", name, i, desc[16], desc[15]));
        candidates.push_back(open);
      end else if (open == null) begin
        fail($sformatf("case %s: beat before any first beat", name));
        return;
      end else begin
        int address;
        address = int'(desc[5:0]);
        open.block[address] = beats[i][255:0];
        open.beat_address.push_back(address);
        open.given_desc.push_back(desc);
      end
      if (desc[30])
        open = null;
    end
    count = 0;
    for (int i = 0; i < CASE_LINES && !$isunknown(expect_words[i]) && !(&expect_words[i]); i++)
      count++;
    if (count != candidates.size())
      fail($sformatf("case %s: %0d expected results for %0d candidates", name, count, candidates.size()));
    foreach (candidates[i]) begin
      if (candidates[i].tag >= 1 && candidates[i].tag <= count) begin
        candidates[i].from_case = 1'b1;
        candidates[i].case_rate = expect_words[candidates[i].tag - 1][31:0] ^ 32'(fault == 8 && i == 3);
        candidates[i].case_bins = int'(expect_words[candidates[i].tag - 1][61:50]);
      end else begin
        fail($sformatf("case %s: tag %0d has no expected result", name, candidates[i].tag));
      end
    end
    foreach (candidates[i]) begin
      if (by_tag.exists(candidates[i].tag)) begin
        fail($sformatf("case %s: tag %0d still in use", name, candidates[i].tag));
        return;
      end
      queue_candidate(candidates[i], 1'b0, 0);
    end
    foreach (candidates[i])
      wait_result(candidates[i], 100000);

    // the bench model against the case
    mismatches = 0;
    foreach (candidates[i]) begin
      logic [63:0] got;
      logic [63:0] expected;
      if (candidates[i].tag < 1 || candidates[i].tag > count)
        continue;
      expected = expect_words[candidates[i].tag - 1];
      got = {2'b00, 12'(candidates[i].bin_count), 5'd0, 13'(candidates[i].tag), candidates[i].rate};
      if (got != expected) begin
        mismatches++;
        fail($sformatf("case %s: bench model gives %h for tag %0d, the case expects %h", name, got, candidates[i].tag, expected));
      end
    end
    note($sformatf("case %s: %0d candidates, %0d differ from the case file", name, candidates.size(), mismatches));
  endtask

  task automatic test_directed();
    string names [$];
    string list;
    list = "budget,dr5_lower_right,dr5_unsent,every_walker,last_edge,sizes,zero_subblock";
    void'($value$plusargs("cases=%s", list));
    begin
      string current;
      current = "";
      for (int i = 0; i < list.len(); i++)
        if (list[i] == ",") begin
          names.push_back(current);
          current = "";
        end else begin
          current = {current, string'(list[i])};
        end
      if (current.len() > 0)
        names.push_back(current);
    end
    if (names.size() == 0)
      fail("no directed case named");
    start_core(32);
    send_select(0);
    ready_mode = READY_ALWAYS;
    recon_percent = 20;
    foreach (names[i])
      run_case(names[i]);
    wait_idle(20000);
    wait_stack_idle();
    check_counters("directed");
  endtask

  // random traffic

  task automatic test_random();
    int total;
    int hold_percent;
    int select_percent;
    total = 900;
    void'($value$plusargs("candidates=%d", total));
    hold_percent = rng.range(10, 50);
    select_percent = rng.range(5, 30);
    gap_percent = rng.range(0, 40);
    ready_percent = rng.range(30, 95);
    note($sformatf("hold %0d%%, SELECT %0d%%, gaps %0d%%, rate_ready %0d%%", hold_percent, select_percent, gap_percent, ready_percent));
    start_core(rng.range(0, 63));
    send_select(rng.range(0, DEPTHS - 1));
    ready_mode = READY_RANDOM;
    recon_percent = 40;
    freeing_stop = 1'b0;
    fork
      free_held_loop();
    join_none
    random_traffic(total, hold_percent, select_percent, 1'b1);
    wait_idle(100000);
    freeing_stop = 1'b1;
    wait_cycles(2);
    release_all_held();
    wait_idle(20000);
    wait_stack_idle();
    check_counters("random");
  endtask

  // commands

  function Candidate dense(bit hold);
    Candidate candidate;
    candidate = random_candidate(rng, 70, 5, 100);
    candidate.hold = hold;
    return candidate;
  endfunction

  task automatic expect_waiting(Candidate candidate, int count, string what);
    wait_cycles(count);
    if (candidate.life != QUEUED)
      fail($sformatf("%s: tag %0d was accepted", what, candidate.tag));
  endtask

  task automatic hold_and_wait(ref Candidate candidate);
    candidate = dense(1'b1);
    queue_candidate(candidate, 1'b0, 0);
    wait_result(candidate, 50000);
  endtask

  // Protocol cases of tests/cases, each from INIT 32 and a fresh SELECT 0
  // with every slot free.

  task automatic case_release_during_commit();
    Candidate a;
    Candidate b;
    Candidate c;
    Candidate twice;
    ContextSet after_a;
    logic [31:0] status;
    Candidate seven;
    Candidate fillers [$];
    Candidate n;
    Candidate m;
    Candidate p;
    Command commit;
    int busy_read;
    note("case protocol_release_during_commit");
    send_init(32);
    send_select(0);
    wait_stack_idle();
    clear_error();

    // A, held, takes lane 0 slot 0
    a = unit_block(1'b0, 1'b1);
    queue_candidate(a, 1'b0, 0);
    wait_result(a, 5000);
    if (a.lane != 0 || a.slot != 0)
      fail($sformatf("release during commit: A went to lane %0d slot %0d, not lane 0 slot 0", a.lane, a.slot));

    // COMMIT and RELEASE of A back to back, then B while the COMMIT runs
    if (send_commit(a, 1))
      fail("bench: COMMIT of A would be refused");
    if (fault == 13)
      void'(push_command(slot_word(OP_RELEASE, a.lane, a.slot, a.tag, 0), 1'b0, null));
    else if (!send_release(a))
      fail("bench: RELEASE of a committing slot would be taken");
    wait_until_sent(100);
    wait_cycles(8);
    b = unit_block(1'b0, 1'b0);
    queue_candidate(b, 1'b0, 0);
    wait_started(b, 100);
    apb_read(REG_STATUS, status);
    if (!status[0])
      fail("release during commit: the COMMIT had ended before B started");

    // the RELEASE is refused, so B goes to another slot
    wait_result(b, 5000);
    if (b.lane != 1 || b.slot != 0)
      fail($sformatf("release during commit: B went to lane %0d slot %0d, not lane 1 slot 0", b.lane, b.slot));
    if (b.rate != a.rate)
      fail("bench: B and A differ from the same start");
    wait_stack_idle();
    check_counters("release during commit");

    // depth 1 holds A's final state, so C codes A a second time
    send_select(1);
    c = unit_block(1'b0, 1'b0);
    queue_candidate(c, 1'b0, 0);
    wait_result(c, 5000);
    after_a = new();
    after_a.state = a.final_state;
    twice = unit_block(1'b0, 1'b0);
    twice.evaluate(after_a);
    if (c.rate != twice.rate)
      fail("bench: depth 1 after the COMMIT is not A's final state");

    // Tag 7 in lane 0 slot 2 from depth 0, every other slot held. Tag 7 is
    // reserved before the fillers take their tags.
    send_select(0);
    wait_stack_idle();
    clear_error();
    seven = unit_block(1'b0, 1'b1);
    seven.tag = 7;
    if (by_tag.exists(7))
      fail("bench: tag 7 is in use");
    by_tag[7] = seven;
    for (int i = 0; i < 2 * LANES; i++) begin
      fillers.push_back(unit_block(1'b1, 1'b1));
      queue_candidate(fillers[i], 1'b0, 0);
    end
    queue_candidate(seven, 1'b0, 0);
    for (int i = 0; i < LANES * SLOTS - 2 * LANES - 1 - int'(fault == 20); i++) begin
      fillers.push_back(unit_block(1'b1, 1'b1));
      queue_candidate(fillers[fillers.size() - 1], 1'b0, 0);
    end
    wait_result(seven, 5000);
    foreach (fillers[i])
      wait_result(fillers[i], 5000);
    if (seven.lane != 0 || seven.slot != 2)
      fail($sformatf("release during commit: tag 7 went to lane %0d slot %0d, not lane 0 slot 2", seven.lane, seven.slot));

    // COMMIT into depth 0 and RELEASE of tag 7, then N, which only lane 0 slot 2 can take
    if (send_commit(seven, 0))
      fail("bench: COMMIT of tag 7 would be refused");
    commit = last_command;
    if (!send_release(seven))
      fail("bench: RELEASE of a committing slot would be taken");
    n = unit_block(1'b0, 1'b1);
    queue_candidate(n, 1'b0, 0);

    // N waits as long as STATUS shows the COMMIT. A read reflects the stack
    // a few cycles after it is issued, so 24 cycles of margin are ample.
    while (commit.accept_cycle < 0)
      @(posedge clk);
    wait_cycles(20);
    busy_read = -1;
    do begin
      int issued;
      issued = cycle;
      apb_read(REG_STATUS, status);
      if (status[0])
        busy_read = issued;
    end while (status[0] && cycle < commit.accept_cycle + 2000);
    wait_started(n, 1000);
    if (busy_read < 0)
      fail("release during commit: STATUS never showed the COMMIT of tag 7");
    else if (n.start_cycle >= 0 && n.start_cycle < busy_read - 24)
      fail($sformatf("release during commit: N taken at cycle %0d, while the COMMIT of tag 7 still ran (STATUS busy in a read at cycle %0d)",
                     n.start_cycle, busy_read));
    wait_result(n, 5000);
    if (n.lane != 0 || n.slot != 2)
      fail($sformatf("release during commit: N went to lane %0d slot %0d, not lane 0 slot 2", n.lane, n.slot));

    // the slot was freed once, so M waits until a RELEASE
    m = unit_block(1'b0, 1'b0);
    queue_candidate(m, 1'b0, 0);
    expect_waiting(m, 200, "release during commit: a first beat with every slot held after the COMMIT");
    void'(send_release(n));
    foreach (fillers[i])
      void'(send_release(fillers[i]));
    wait_result(m, 5000);
    wait_stack_idle();
    check_counters("release during commit, lane 0 slot 2");

    // depth 0 holds tag 7's final state, so P codes the block a second time
    send_select(0);
    p = unit_block(1'b0, 1'b0);
    queue_candidate(p, 1'b0, 0);
    wait_result(p, 5000);
    if (p.got_rate != twice.rate)
      fail($sformatf("release during commit: P has rate %0d from depth 0, tag 7 coded twice gives %0d", p.got_rate, twice.rate));
  endtask

  task automatic case_start_after_write();
    Candidate a;
    Candidate b;
    Candidate c;
    note("case protocol_start_after_write");
    send_init(32);
    send_select(0);
    wait_stack_idle();
    clear_error();

    // A is luma and writes contexts 0, 24 and 87 of the loaded depth
    a = unit_block(1'b0, 1'b1);
    queue_candidate(a, 1'b0, 0);
    wait_result(a, 5000);
    void'(send_commit(a, 0));
    wait_stack_idle();

    // B is chroma and starts stale in the same epoch, so its COMMIT is refused
    b = unit_block(1'b1, 1'b1);
    queue_candidate(b, 1'b0, 0);
    wait_result(b, 5000);
    void'(send_commit(b, 1));
    wait_stack_idle();
    check_counters("start after write");
    void'(send_release(b));

    // depth 1 keeps the INIT state
    send_select(1);
    c = unit_block(1'b0, 1'b0);
    queue_candidate(c, 1'b0, 0);
    wait_result(c, 5000);
    if (c.rate != a.rate)
      fail("bench: depth 1 is not the INIT state after the refused COMMIT");
  endtask

  task automatic case_open_candidate_select();
    Candidate a;
    Candidate b;
    int polls;
    note("case protocol_open_candidate_select");
    send_init(32);
    send_select(0);
    wait_stack_idle();

    // A sends only its first beat
    a = new();
    a.log2_width = 1;
    a.log2_height = 1;
    a.last_x = 5;
    a.last_y = 5;
    a.set_level(5, 5, 1);
    a.open_end = 1'b1;
    queue_candidate(a, 1'b0, 0);
    wait_started(a, 100);

    // B of the next epoch waits on the port, then a SELECT that has words to load
    b = unit_block(1'b0, 1'b0);
    if (fault != 15) begin
      queue_candidate(b, 1'b0, 1);
      polls = 0;
      while (!(coef_valid && coef_current != null && coef_current.candidate == b) && polls < 100) begin
        @(posedge clk);
        polls++;
      end
      if (polls >= 100)
        fail("open candidate: B's first beat never reached the port");
    end
    send_select(1);

    // A is closed as if its last beat had come, then the SELECT loads and B runs
    wait_result(a, 2000);
    wait_stack_idle();
    if (fault != 15)
      wait_result(b, 2000);
  endtask

  // rate of a block coded from the given contexts
  function int unsigned rate_from(Candidate shape, ContextSet start);
    Candidate copy;
    copy = clone(shape);
    copy.evaluate(start);
    return copy.rate;
  endfunction

  function ContextSet init_contexts(int qp);
    ContextSet contexts;
    contexts = new();
    contexts.fill_init(qp);
    return contexts;
  endfunction

  function ContextSet final_contexts(Candidate candidate);
    ContextSet contexts;
    contexts = new();
    contexts.state = candidate.final_state;
    return contexts;
  endfunction

  task automatic case_winner_overlap();
    Candidate set [$];
    Candidate winner;
    Candidate next [$];
    Candidate probe_block;
    int best;
    note("case protocol_winner_overlap");
    start_core(32);
    send_select(0);
    wait_stack_idle();

    // a set of four 16x16 candidates, one per lane
    for (int i = 0; i < LANES; i++) begin
      set.push_back(full_block(2, i + 1, 1'b0));
      queue_candidate(set[i], 1'b0, 0);
    end
    foreach (set[i])
      wait_result(set[i], 10000);

    // the winner alone again with the hold flag, then SELECT 0 and the next set
    best = 0;
    foreach (set[i])
      if (set[i].got_rate < set[best].got_rate)
        best = i;
    winner = clone(set[best]);
    winner.hold = 1'b1;
    queue_candidate(winner, 1'b0, 0);
    wait_started(winner, 100);
    send_select(fault == 16 ? 1 : 0);
    for (int i = 0; i < LANES; i++) begin
      next.push_back(one_beat(i));
      queue_candidate(next[i], 1'b0, 0);
    end
    wait_started(next[0], 5000);
    if (next[0].start_cycle < 0 || (winner.result_cycle >= 0 && winner.result_cycle <= next[0].start_cycle))
      fail($sformatf("winner overlap: the next set started at cycle %0d, not before the winner's result at cycle %0d",
                     next[0].start_cycle, winner.result_cycle));
    foreach (next[i])
      wait_result(next[i], 5000);
    wait_result(winner, 10000);
    note($sformatf("winner overlap: winner is candidate %0d of the set; SELECT 0 taken at cycle %0d, next set from cycle %0d, winner's result at cycle %0d",
                   best, last_select.accept_cycle, next[0].start_cycle, winner.result_cycle));

    // the winner's COMMIT is taken, and depth 1 holds its final state
    void'(send_commit(winner, 1));
    wait_stack_idle();
    check_counters("winner overlap");
    send_select(1);
    probe_block = unit_block(1'b0, 1'b0);
    queue_candidate(probe_block, 1'b0, 0);
    wait_result(probe_block, 5000);
    if (probe_block.got_rate != rate_from(probe_block, final_contexts(winner)))
      fail("winner overlap: depth 1 does not hold the winner's final state");
  endtask

  task automatic case_running_during_write();
    Candidate a;
    Candidate b;
    Candidate c;
    Candidate d;
    Command commit;
    note("case protocol_running_during_write");
    start_core(32);
    send_select(0);
    wait_stack_idle();

    // A is luma, held, and writes contexts 0, 24 and 87
    a = unit_block(1'b0, 1'b1);
    queue_candidate(a, 1'b0, 0);
    wait_result(a, 5000);

    // B is a held 8x8 chroma candidate, which never codes those contexts
    b = full_block(1, 2, 1'b1);
    b.chroma = 1'b1;
    queue_candidate(b, 1'b0, 0);
    wait_started(b, 100);

    // COMMIT A into depth 0 while B runs
    void'(send_commit(a, 0));
    commit = last_command;
    wait_stack_idle();
    if (b.result_cycle >= 0 && b.result_cycle <= commit.accept_cycle + 4)
      fail("bench: B had finished before the COMMIT of A began");

    // B ends held and stale, so its COMMIT into depth 1 is refused
    wait_result(b, 10000);
    if (fault == 17)
      b.stale = 1'b0;
    void'(send_commit(b, 1));
    wait_stack_idle();
    check_counters("running during write");
    if (b.life == HELD)
      void'(send_release(b));

    // depth 1 keeps the INIT state for the contexts of both
    send_select(1);
    c = unit_block(1'b0, 1'b0);
    d = unit_block(1'b1, 1'b0);
    queue_candidate(c, 1'b0, 0);
    queue_candidate(d, 1'b0, 0);
    wait_result(c, 5000);
    wait_result(d, 5000);
    if (c.got_rate != a.got_rate)
      fail($sformatf("running during write: luma probe of depth 1 has rate %0d, the INIT state gives %0d", c.got_rate, a.got_rate));
    if (d.got_rate != rate_from(d, init_contexts(32)))
      fail($sformatf("running during write: chroma probe of depth 1 has rate %0d, the INIT state gives %0d",
                     d.got_rate, rate_from(d, init_contexts(32))));
  endtask

  // An RTL without the rule of this case makes X wait for good. A cycle limit
  // ends the wait, and the core reset of the next case clears the port.
  task automatic case_current_epoch_select();
    Candidate h;
    Candidate r;
    Candidate x;
    Candidate y;
    Command select_command;
    int polls;
    note("case protocol_current_epoch_select");
    start_core(32);
    send_select(0);
    wait_stack_idle();

    // depth 1 differs from depth 0 by the COMMIT of H
    h = unit_block(1'b0, 1'b1);
    queue_candidate(h, 1'b0, 0);
    wait_result(h, 5000);
    void'(send_commit(h, 1));
    wait_stack_idle();

    // R keeps a slot running, so SELECT 1 stays pending
    r = full_block(1, 2, 1'b0);
    queue_candidate(r, 1'b0, 0);
    wait_until_sent(100);

    // X of the current epoch reaches the port once the SELECT is pending, Y of
    // the next epoch follows
    send_select(fault == 19 ? 0 : 1);
    select_command = last_select;
    while (select_command.accept_cycle < 0)
      @(posedge clk);
    wait_cycles(4);
    x = unit_block(1'b0, 1'b0);
    queue_candidate(x, 1'b0, -1);
    if (fault == 18 || fault == 19)
      coef_queue[coef_queue.size() - 1].desc[16] = epoch_bit;
    y = unit_block(1'b0, 1'b0);
    queue_candidate(y, 1'b0, 0);

    // X goes into a free slot while the SELECT waits for R
    polls = 0;
    while (x.life == QUEUED && polls < 2000) begin
      @(posedge clk);
      polls++;
    end
    if (x.life == QUEUED) begin
      fail($sformatf("current epoch during SELECT: first beat of tag %0d not taken in %0d cycles, R's result at cycle %0d",
                     x.tag, polls, r.result_cycle));
      return;
    end
    if (x.start_cycle <= select_command.accept_cycle + 4)
      fail("bench: X was taken before the SELECT was pending");
    if (r.result_cycle >= 0 && r.result_cycle < x.start_cycle)
      fail($sformatf("current epoch during SELECT: tag %0d taken at cycle %0d, after R's result at cycle %0d ended the wait of the SELECT",
                     x.tag, x.start_cycle, r.result_cycle));

    // X from the old snapshot, then the SELECT, then Y from depth 1
    wait_result(x, 2000);
    wait_result(y, 5000);
    if (x.got_rate != rate_from(x, init_contexts(32)))
      fail($sformatf("current epoch during SELECT: X has rate %0d, the snapshot of depth 0 gives %0d", x.got_rate, rate_from(x, init_contexts(32))));
    if (y.start_cycle <= x.result_cycle)
      fail($sformatf("current epoch during SELECT: Y of the next epoch taken at cycle %0d, before X's result at cycle %0d",
                     y.start_cycle, x.result_cycle));
    if (y.got_rate != rate_from(y, final_contexts(h)))
      fail($sformatf("current epoch during SELECT: Y has rate %0d, depth 1 gives %0d", y.got_rate, rate_from(y, final_contexts(h))));
    wait_stack_idle();
    check_counters("current epoch during SELECT");
  endtask

  task automatic case_commit_behind_select();
    Candidate w;
    Candidate b;
    Candidate p [2];
    Candidate e;
    Command commit;
    note("case protocol_commit_behind_select");
    for (int variant = 0; variant < 2; variant++) begin
      start_core(32);
      send_select(1);
      wait_stack_idle();

      // W is held from depth 1, and B is short or still running
      w = unit_block(1'b0, 1'b1);
      queue_candidate(w, 1'b0, 0);
      wait_result(w, 5000);
      b = variant == 0 ? unit_block(1'b1, 1'b0) : full_block(1, 2, 1'b0);
      queue_candidate(b, 1'b0, 0);
      if (variant == 0)
        wait_result(b, 5000);
      else
        wait_started(b, 100);

      // SELECT 0, then COMMIT W into depth 0, then P of the next epoch
      send_select(0);
      void'(send_commit(w, 0));
      commit = last_command;
      if (fault == 21) begin
        Command later;
        later = cmd_queue.pop_back();
        cmd_queue.insert(cmd_queue.size() - 1, later);
      end
      p[variant] = unit_block(1'b0, 1'b0);
      queue_candidate(p[variant], 1'b0, 0);
      wait_result(p[variant], 10000);
      if (variant == 1 && b.result_cycle >= 0 && b.result_cycle <= commit.accept_cycle)
        fail("bench: B had finished before the COMMIT was taken");
      wait_idle(10000);
      wait_stack_idle();
      check_counters($sformatf("commit behind select, variant %0d", variant));

      // the COMMIT was not lost: depth 0 now holds W
      send_select(0);
      e = unit_block(1'b0, 1'b0);
      queue_candidate(e, 1'b0, 0);
      wait_result(e, 5000);
    end
    note($sformatf("commit behind select: P has rate %0d with B short and %0d with B long, %0d from depth 0",
                   p[0].got_rate, p[1].got_rate, rate_from(p[0], init_contexts(32))));
    if (p[0].got_rate != p[1].got_rate)
      fail($sformatf("commit behind select: P has rate %0d with B short and %0d with B long", p[0].got_rate, p[1].got_rate));
    for (int variant = 0; variant < 2; variant++) begin
      string length;
      length = "short";
      if (variant == 1)
        length = "long";
      if (p[variant].got_rate != rate_from(p[variant], init_contexts(32)))
        fail($sformatf("commit behind select: P has rate %0d with B %s, depth 0 before the COMMIT gives %0d",
                       p[variant].got_rate, length, rate_from(p[variant], init_contexts(32))));
    end
  endtask

  task automatic test_commands();
    Candidate group [$];
    Candidate extra;
    Candidate a;
    Candidate b;
    Candidate c;
    Candidate d;
    Candidate e;
    Candidate f;
    Candidate g;
    Candidate h;
    Candidate next [$];
    logic [31:0] value;
    int polls;
    int swapped;
    start_core(32);
    send_select(0);
    ready_mode = READY_ALWAYS;
    recon_percent = 10;
    wait_stack_idle();

    // sixteen one-beat candidates back to back, then one too many
    ready_mode = READY_BLOCKED;
    for (int i = 0; i < 16; i++) begin
      Candidate candidate;
      candidate = one_beat(i);
      group.push_back(candidate);
      queue_candidate(candidate, 1'b0, 0);
    end
    extra = one_beat(16);
    queue_candidate(extra, 1'b0, 0);
    wait_cycles(150);
    foreach (group[i])
      if (group[i].life != RUNNING)
        fail($sformatf("back-to-back candidate %0d not running", i));
    if (extra.life != QUEUED)
      fail("a seventeenth candidate was accepted with every slot running");
    ready_mode = READY_ALWAYS;
    wait_idle(20000);
    foreach (group[i])
      for (int j = 0; j < i; j++)
        if (group[i].lane == group[j].lane && group[i].slot == group[j].slot)
          fail($sformatf("back-to-back candidates %0d and %0d share lane %0d slot %0d", j, i, group[i].lane, group[i].slot));

    // hold, COMMIT into another depth and into the start depth, RELEASE
    hold_and_wait(a);
    hold_and_wait(b);
    if (send_commit(a, 1))
      fail("bench: COMMIT into another depth would be refused");
    if (send_commit(b, 0))
      fail("bench: COMMIT into the start depth would be refused");
    hold_and_wait(c);
    if (send_release(c))
      fail("bench: RELEASE would be refused");
    wait_stack_idle();

    // refused: duplicate RELEASE, COMMIT of a free slot
    void'(send_release(c));
    send_refused(slot_word(OP_COMMIT, c.lane, c.slot, c.tag, 2));
    wait_stack_idle();

    // Depth 0 is loaded again, since every slot that starts after the COMMIT
    // into it would start stale.
    send_select(0);

    // refused: COMMIT of a running slot, whose result waits at the port
    ready_mode = READY_BLOCKED;
    d = dense(1'b1);
    queue_candidate(d, 1'b0, 0);
    polls = 0;
    while (!(rate_valid === 1'b1 && int'(rate_data[44:32]) == d.tag) && polls < 50000) begin
      @(posedge clk);
      polls++;
    end
    if (polls >= 50000)
      fail($sformatf("result of tag %0d never reached the port", d.tag));
    send_refused(slot_word(OP_COMMIT, int'(rate_data[46:45]), int'(rate_data[49:47]), d.tag, 2));
    wait_until_sent(1000);
    wait_cycles(STATUS_LAG);
    ready_mode = READY_ALWAYS;
    wait_result(d, 1000);

    // refused: wrong tags, then the good COMMIT
    send_refused(slot_word(OP_COMMIT, d.lane, d.slot, d.tag ^ 5, 2));
    send_refused(slot_word(OP_RELEASE, d.lane, d.slot, d.tag ^ 3, 0));
    if (send_commit(d, 3))
      fail("bench: COMMIT after wrong tags would be refused");

    // stale: a COMMIT into the start depth makes the other held slot stale
    hold_and_wait(e);
    hold_and_wait(f);
    void'(send_commit(e, 0));
    if (!send_commit(f, 2))
      fail("bench: COMMIT of a stale slot would be taken");
    void'(send_release(f));

    // refused: unknown opcodes and reserved bits
    send_refused({3'd5, 29'd0});
    send_refused({3'd6, 29'd1});
    send_refused({3'd7, 29'h1FFFFFFF});
    send_refused({OP_INIT, 22'd0, 1'b1, 6'd20});
    send_refused({OP_COPY, 24'd0, 1'b1, 4'b0100});
    send_refused({OP_SELECT, 26'd0, 1'b1, 2'd1});
    send_refused({OP_SELECT, 1'b1, 28'd0});
    hold_and_wait(g);
    send_refused(slot_word(OP_COMMIT, g.lane, g.slot, g.tag, 1) | 32'h0010_0000);
    send_refused(slot_word(OP_COMMIT, g.lane, g.slot, g.tag, 1) | 32'h1000_0000);
    send_refused(slot_word(OP_RELEASE, g.lane, g.slot, g.tag, 0) | 32'h0004_0000);
    send_refused(slot_word(OP_RELEASE, g.lane, g.slot, g.tag, 0) | 32'h0008_0000);
    void'(send_release(g));
    wait_stack_idle();
    check_counters("refused commands");

    // the sticky error bit: write 0 keeps it, write 1 clears it
    apb_write(REG_ERROR, 32'h0);
    wait_cycles(STATUS_LAG);
    expect_register(REG_ERROR, 32'h1, 32'h1, "ERROR after writing 0");
    clear_error();

    // the depths after the commits
    send_select(1);
    probe(3, "depth 1 after COMMIT into another depth");
    send_select(0);
    probe(3, "depth 0 after COMMIT into the start depth");
    send_select(3);
    probe(2, "depth 3 after COMMIT");
    send_select(2);
    probe(2, "depth 2 after refused COMMITs");

    // after SELECT 0, COMMIT A 0 then COMMIT B 1, and the other order
    for (int order = 0; order < 2; order++) begin
      send_init(40 + 7 * order);
      send_select(0);
      hold_and_wait(a);
      hold_and_wait(b);
      if (order == 0) begin
        if (send_commit(a, 0))
          fail("bench: COMMIT A 0 would be refused");
        if (!send_commit(b, 1))
          fail("bench: COMMIT B 1 after COMMIT A 0 would be taken");
        void'(send_release(b));
      end else begin
        if (send_commit(b, 1))
          fail("bench: COMMIT B 1 would be refused");
        if (send_commit(a, 0))
          fail("bench: COMMIT A 0 after COMMIT B 1 would be refused");
      end
      send_select(0);
      probe(2, "depth 0 after the two COMMITs");
      send_select(1);
      probe(2, "depth 1 after the two COMMITs");
    end

    // COPY and INIT, and INIT making a held slot stale
    send_copy(1, 3);
    send_select(3);
    probe(2, "depth 3 after COPY");
    hold_and_wait(h);
    send_init(0);
    if (!send_commit(h, 2))
      fail("bench: COMMIT after INIT would be taken");
    void'(send_release(h));
    send_select(3);
    probe(2, "depth 3 after INIT 0");
    send_init(63);
    send_select(2);
    probe(2, "depth 2 after INIT 63");
    send_init(32);
    send_select(0);
    probe(1, "depth 0 after INIT 32");

    // the protocol cases
    case_release_during_commit();
    case_start_after_write();
    case_open_candidate_select();

    // back to the state before the cases
    send_init(32);
    send_select(0);

    // SELECT with all sixteen slots running, next-epoch beats ahead of the RELEASEs
    ready_mode = READY_BLOCKED;
    group.delete();
    for (int i = 0; i < 16; i++) begin
      Candidate candidate;
      candidate = one_beat(i + 3);
      candidate.hold = 1'b1;
      group.push_back(candidate);
      queue_candidate(candidate, 1'b0, 0);
    end
    wait_until_sent(2000);
    send_select(1);
    next.delete();
    for (int i = 0; i < 3; i++) begin
      Candidate candidate;
      candidate = dense(1'b0);
      next.push_back(candidate);
      queue_candidate(candidate, 1'b0, 0);
    end
    expect_waiting(next[0], 150, "next epoch while the SELECT waits for running slots");
    ready_mode = READY_ALWAYS;
    foreach (group[i])
      wait_result(group[i], 5000);
    expect_waiting(next[0], 150, "next epoch with every slot held");
    void'(send_commit(group[0], 2));
    void'(send_commit(group[1], 0));
    foreach (group[i])
      if (i >= 2)
        void'(send_release(group[i]));
    foreach (next[i])
      wait_result(next[i], 20000);

    // COMMIT into the depth of a SELECT that waits: the SELECT loads the depth
    // as it was, and the COMMIT follows the load
    hold_and_wait(h);
    ready_mode = READY_BLOCKED;
    group.delete();
    for (int i = 0; i < 6; i++) begin
      Candidate candidate;
      candidate = one_beat(i + 7);
      group.push_back(candidate);
      queue_candidate(candidate, 1'b0, 0);
    end
    wait_until_sent(2000);
    send_select(2);
    next.delete();
    for (int i = 0; i < 2; i++) begin
      Candidate candidate;
      candidate = dense(1'b0);
      next.push_back(candidate);
      queue_candidate(candidate, 1'b0, 0);
    end
    wait_cycles(40);
    void'(send_commit(h, 2));
    expect_waiting(next[0], 200, "next epoch behind a SELECT that waits");
    ready_mode = READY_ALWAYS;
    foreach (next[i])
      wait_result(next[i], 20000);
    probe(1, "depth 2 as loaded ahead of the COMMIT behind the SELECT");
    send_select(2);
    probe(1, "depth 2 after the COMMIT behind the SELECT");

    // a SELECT of the loaded depth finishes at once after writes to other depths
    send_copy(0, 3);
    wait_stack_idle();
    ready_mode = READY_BLOCKED;
    group.delete();
    for (int i = 0; i < 3; i++) begin
      Candidate candidate;
      candidate = one_beat(i + 1);
      group.push_back(candidate);
      queue_candidate(candidate, 1'b0, 0);
    end
    wait_until_sent(2000);
    send_select(2);
    extra = one_beat(9);
    queue_candidate(extra, 1'b0, 0);
    polls = 0;
    while (extra.life == QUEUED && polls < 200) begin
      @(posedge clk);
      polls++;
    end
    if (extra.life == QUEUED)
      fail("a SELECT of the loaded, unchanged depth waited for running slots");
    ready_mode = READY_ALWAYS;
    wait_idle(20000);

    // A COPY that a pending SELECT holds back in the queue keeps a later
    // COMMIT into its source behind it, so the COPY reads the depth as it was.
    hold_and_wait(h);
    ready_mode = READY_BLOCKED;
    group.delete();
    for (int i = 0; i < 4; i++) begin
      Candidate candidate;
      candidate = one_beat(i + 11);
      group.push_back(candidate);
      queue_candidate(candidate, 1'b0, 0);
    end
    wait_until_sent(2000);
    send_select(1);
    send_copy(2, 3);
    void'(send_commit(h, 2));
    wait_until_sent(200);
    wait_cycles(STATUS_LAG);
    ready_mode = READY_ALWAYS;
    probe(3, "depth 1 ahead of a held-back COPY and COMMIT");
    send_select(3);
    probe(2, "depth 3 from a COPY ahead of a COMMIT into its source");
    send_select(2);
    probe(2, "depth 2 from a COMMIT behind a COPY of it");
    wait_stack_idle();

    // a first beat closes an open candidate; a lone later beat is dropped
    a = random_candidate(rng, 60, 0, 100);
    while (a.beat_address.size() < 2)
      a = random_candidate(rng, 60, 0, 100);
    a.open_end = 1'b1;
    queue_candidate(a, 1'b0, 0);
    b = dense(1'b0);
    queue_candidate(b, 1'b0, 0);
    queue_orphan(0);
    queue_orphan(3);
    c = dense(1'b0);
    queue_candidate(c, 1'b0, 0);
    wait_idle(20000);
    wait_stack_idle();
    check_counters("commands");

    // beats out of order: the slot still finishes
    d = random_candidate(rng, 60, 0, 100);
    while (d.beat_address.size() < 2)
      d = random_candidate(rng, 60, 0, 100);
    d.beat_address.reverse();
    d.broken = 1'b1;
    queue_candidate(d, 1'b0, 0);
    wait_idle(20000);

    // Two beats swapped ahead of subblock 0, so that the walker sees a beat
    // after one for a subblock earlier in the scan.
    e = random_candidate(rng, 60, 0, 100);
    while (e.beat_address.size() < 3)
      e = random_candidate(rng, 60, 0, 100);
    swapped = e.beat_address[0];
    e.beat_address[0] = e.beat_address[1];
    e.beat_address[1] = swapped;
    e.broken = 1'b1;
    queue_candidate(e, 1'b0, 0);
    wait_idle(20000);

    // protocol cases from the review of the plan, each from a core reset
    case_winner_overlap();
    case_running_during_write();
    case_current_epoch_select();
    case_commit_behind_select();

    // two SELECTs in a row and the order of queued stack commands, each from a core reset
    test_two_selects();
    test_command_order();
  endtask

  // resets

  // random traffic with holds, stopped with work still in flight
  task automatic traffic_for(int count);
    traffic_stop = 1'b0;
    freeing_stop = 1'b0;
    fork
      free_held_loop();
      random_traffic(100000, 30, 10, 1'b0);
    join_none
    wait_cycles(count);
    stop_traffic();
  endtask

  // Held slots are freed until the queued beats are in, since a first beat
  // could otherwise wait for good with every slot held.
  task automatic stop_traffic();
    int start;
    traffic_stop = 1'b1;
    start = cycle;
    while (coef_busy() && cycle - start < 50000)
      @(posedge clk);
    freeing_stop = 1'b1;
  endtask

  task automatic finish_traffic();
    wait_idle(100000);
    release_all_held();
    wait_idle(20000);
    wait_stack_idle();
  endtask

  // ports stay closed in the first cycles after the core reset
  task automatic check_closed_after_reset(int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      if (coef_ready !== 1'b0 || cmd_ready !== 1'b0)
        fail($sformatf("ready high %0d cycles after the core reset, before the configuration can have crossed", i));
    end
  endtask

  task automatic test_core_reset();
    Candidate post;
    Candidate current;
    Candidate later;
    logic [31:0] status;
    start_core(32);
    send_select(0);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    recon_percent = 40;
    traffic_for(1500);

    // a SELECT waits for running slots; a first beat of the epoch it ends still
    // goes in, and one of the next epoch waits
    wait_until_sent(50000);
    ready_mode = READY_BLOCKED;
    send_select(1);
    wait_until_sent(1000);
    current = one_beat(5);
    queue_candidate(current, 1'b0, -1);
    later = dense(1'b0);
    queue_candidate(later, 1'b0, 0);
    wait_started(current, 300);
    expect_waiting(later, 300, "first beat of the next epoch while its SELECT waits");

    // the reset with slots running, a SELECT pending and beats waiting
    rst_n_next = 1'b0;
    wait_cycles(4);
    ready_mode = READY_RANDOM;
    post = dense(1'b0);
    queue_candidate(post, 1'b0, 1);
    send_init(32);
    send_select(0);
    apb_write(REG_COUNTER_SNAPSHOT, 32'h1);
    wait_cycles(25);
    apb_lock();
    rst_n_next = 1'b1;
    fork
      begin
        bit slverr;
        logic [31:0] value;
        int id;
        id = apb_issue(1'b0, REG_STATUS, '0, 4'hF, 3'b001);
        apb_collect(id, status, slverr);
        apb_busy = 1'b0;
        if (slverr || status[7:0] != 8'h00)
          fail($sformatf("STATUS %h in the first cycle after the core reset", status));
        apb_read(REG_CANDIDATES, value);
      end
    join_none
    check_closed_after_reset(5);
    wait_result(post, 20000);
    traffic_for(800);
    finish_traffic();
    check_counters("after the core reset");
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    bit slverr;
    EnableChange change;
    start_core(32);
    send_select(0);
    apb_write(REG_LANE_ENABLE, 32'h7);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    recon_percent = 40;
    traffic_stop = 1'b0;
    freeing_stop = 1'b0;
    fork
      free_held_loop();
      random_traffic(100000, 20, 10, 1'b0);
    join_none
    wait_cycles(1200);

    // The APB reset in mid-traffic, with an access left open across it. No
    // first beat may pass from a few cycles after the reset reaches the APB
    // flops until the configuration can have crossed after it ends.
    apb_lock();
    beats_may_wait = 1'b1;
    change = new();
    change.start = cycle;
    apb_presetn_next = 1'b0;
    void'(apb_issue(1'b0, REG_ID, '0, 4'hF, 3'b001));
    repeat (6) @(posedge apb_pclk);
    begin
      int id;
      apb_presetn_next = 1'b1;
      id = apb_issue(1'b0, REG_LANE_ENABLE, '0, 4'hF, 3'b001);
      apb_collect(id, value, slverr);
      apb_busy = 1'b0;
    end
    closed_from.push_back(apb_low_cycle + 4);
    closed_until.push_back(apb_high_cycle + 2);
    note($sformatf("APB reset from cycle %0d to %0d, first beats closed from %0d to %0d",
                   apb_low_cycle, apb_high_cycle, apb_low_cycle + 4, apb_high_cycle + 2));
    change.stop = apb_high_cycle + 2;
    change.value = 4'hF;
    enable_changes.push_back(change);
    if (slverr || value[3:0] != 4'hF)
      fail($sformatf("LANE_ENABLE reads %h (error %b) in the first cycle after the APB reset", value, slverr));
    expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after the APB reset");

    wait_cycles(200);
    beats_may_wait = 1'b0;
    wait_cycles(1000);
    stop_traffic();
    finish_traffic();
    check_counters("after the APB reset");

    // an APB reset while a first beat holds a SELECT back, from a core reset
    test_apb_reset_hold();

    // snapshots kept across APB resets, from both resets
    test_snapshot_reset();
  endtask

  task automatic test_config_in_reset();
    Candidate post;
    Candidate after [$];
    logic [31:0] value;
    bit slverr;
    start_core(32);
    send_select(0);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    recon_percent = 40;
    traffic_for(1200);

    // the core reset in mid-traffic, with LANE_ENABLE written while rst_n is low
    rst_n_next = 1'b0;
    wait_cycles(4);
    post = dense(1'b0);
    queue_candidate(post, 1'b0, 1);
    send_init(32);
    send_select(0);
    fork
      apb_write(REG_LANE_ENABLE, 32'h7);
    join_none
    wait_cycles(30);
    rst_n_next = 1'b1;
    fork
      begin
        apb_access(1'b0, REG_LANE_ENABLE, '0, 4'hF, 3'b001, value, slverr);
        if (slverr || value[3:0] != 4'h7)
          fail($sformatf("LANE_ENABLE reads %h after a write during the core reset", value));
      end
    join_none

    // The LANE_ENABLE write may still be crossing when rst_n rises, and the
    // core may then capture it with no request of its own, two edges after
    // its logic leaves reset. So only the first three cycles are closed.
    check_closed_after_reset(3);
    wait_result(post, 20000);
    if (post.lane == 3)
      fail("candidate went to lane 3, disabled during the core reset");
    for (int i = 0; i < 40; i++) begin
      Candidate candidate;
      candidate = random_candidate(rng, 50, 0, 80);
      after.push_back(candidate);
      queue_candidate(candidate, 1'b0, 0);
    end
    foreach (after[i]) begin
      wait_result(after[i], 50000);
      if (after[i].lane == 3)
        fail($sformatf("tag %0d went to lane 3, disabled during the core reset", after[i].tag));
    end
    finish_traffic();
    check_counters("after LANE_ENABLE written in the core reset");
  endtask

  // APB registers

  task automatic wait_captured();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
    end while (!value[3] && polls < 50);
    if (!value[3])
      fail("configuration never captured");
  endtask

  task automatic steer(logic [3:0] enables, int count);
    Candidate candidates [$];
    apb_write(REG_LANE_ENABLE, {28'd0, enables});
    wait_cycles(ENABLE_MARGIN + 2);
    for (int i = 0; i < count; i++) begin
      Candidate candidate;
      candidate = random_candidate(rng, 40, 0, 70);
      candidates.push_back(candidate);
      queue_candidate(candidate, 1'b0, 0);
    end
    foreach (candidates[i]) begin
      wait_result(candidates[i], 50000);
      if (!enables[candidates[i].lane])
        fail($sformatf("tag %0d went to lane %0d with enables %b", candidates[i].tag, candidates[i].lane, enables));
    end
  endtask

  // Protocol case of tests/cases: requests to a disabled lane whose clock
  // has stopped. Lane 0 is disabled for a SELECT that changes every word, and
  // lane 3 for the collector's take of its result and a COMMIT's readout.
  // Lane 3 gets a 16x16 candidate of several hundred bins, so that it still
  // runs when the enable reaches the core.
  task automatic case_lane_clock_stopped();
    Candidate first;
    Candidate group [$];
    Candidate again;
    logic [31:0] status;
    int unsigned results_before;
    int polls;
    note("case protocol_lane_clock_stopped");

    // snapshot writes reach a disabled lane
    send_init(20);
    send_select(0);
    wait_stack_idle();
    apb_write(REG_LANE_ENABLE, 32'hE);
    wait_cycles(100);
    send_init(32);
    send_select(0);
    wait_stack_idle();
    if (fault == 14) begin
      snapshot_of[epoch_serial] = new();
      snapshot_of[epoch_serial].fill_init(20);
    end
    apb_write(REG_LANE_ENABLE, 32'hF);
    wait_cycles(100);
    first = unit_block(1'b0, 1'b0);
    queue_candidate(first, 1'b0, 0);
    wait_result(first, 5000);
    if (first.lane != 0 || first.slot != 0)
      fail($sformatf("lane clock stopped: tag %0d went to lane %0d slot %0d, not lane 0 slot 0", first.tag, first.lane, first.slot));

    // a result of a lane disabled while its candidate runs leaves once
    ready_mode = READY_BLOCKED;
    results_before = count_results;
    for (int i = 0; i < LANES - 1; i++) begin
      Candidate candidate;
      candidate = unit_block(1'b0, 1'b0);
      group.push_back(candidate);
      queue_candidate(candidate, 1'b0, 0);
    end
    group.push_back(full_block(2, 1, 1'b1));
    queue_candidate(group[LANES - 1], 1'b0, 0);
    wait_until_sent(1000);
    apb_write(REG_LANE_ENABLE, 32'h7);
    wait_cycles(ENABLE_MARGIN + 2);
    apb_read(REG_STATUS, status);
    if (status[7:4] != 4'h8)
      fail($sformatf("lane clock stopped: STATUS %h, lane 3 alone should still run", status));
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[7:4] != 4'h0 && polls < 500);
    if (status[7:4] != 4'h0)
      fail($sformatf("lane clock stopped: STATUS %h still shows running slots", status));
    wait_cycles(ENABLE_MARGIN + 2);
    if (rate_valid !== 1'b1 || rate_data[46:45] == 2'd3)
      fail("lane clock stopped: lane 3's result is not waiting in its queue");
    ready_mode = READY_ALWAYS;
    foreach (group[i]) begin
      wait_result(group[i], 2000);
      if (group[i].lane != i || group[i].slot != 0)
        fail($sformatf("lane clock stopped: tag %0d went to lane %0d slot %0d, not lane %0d slot 0", group[i].tag, group[i].lane, group[i].slot, i));
    end
    wait_cycles(200);
    if (count_results != results_before + LANES)
      fail($sformatf("lane clock stopped: %0d results for %0d candidates", count_results - results_before, LANES));

    // a COMMIT reads out the held slot of the disabled lane, and a SELECT
    // writes its snapshot copy
    if (send_commit(group[LANES - 1], 1))
      fail("bench: COMMIT from the disabled lane would be refused");
    wait_stack_idle();
    send_select(1);
    wait_stack_idle();
    apb_write(REG_LANE_ENABLE, 32'h8);
    wait_cycles(ENABLE_MARGIN + 2);
    again = clone(group[LANES - 1]);
    queue_candidate(again, 1'b0, 0);
    wait_result(again, 5000);
    if (again.lane != LANES - 1)
      fail($sformatf("lane clock stopped: tag %0d went to lane %0d with only lane 3 enabled", again.tag, again.lane));
    if (again.rate == group[LANES - 1].rate)
      fail("bench: the second run of the block does not see the COMMIT");
    apb_write(REG_LANE_ENABLE, 32'hF);
    wait_cycles(ENABLE_MARGIN + 2);

    // back to depth 0
    send_select(0);
    wait_stack_idle();
  endtask

  task automatic test_apb();
    logic [31:0] value;
    Candidate candidate;
    Candidate open;
    Candidate group [$];
    bit seen_busy;
    start_core(-1);
    ready_mode = READY_ALWAYS;
    recon_percent = 20;

    // reset values
    wait_captured();
    expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    expect_register(REG_LANE_ENABLE, 32'hFFFFFFFF, 32'hF, "LANE_ENABLE reset value");
    expect_register(REG_ERROR, 32'hFFFFFFFF, 32'h0, "ERROR reset value");
    expect_register(REG_STATUS, 32'hFFFFFFFF, 32'h008, "STATUS after reset");

    // refused accesses leave no trace
    apb_refused(1'b0, REG_ID, '0, 4'hF, 3'b000, "unprivileged read");
    apb_refused(1'b1, REG_LANE_ENABLE, 32'h3, 4'hF, 3'b000, "unprivileged write");
    apb_refused(1'b0, REG_ID, '0, 4'hF, 3'b101, "instruction read");
    apb_refused(1'b1, REG_LANE_ENABLE, 32'h3, 4'hF, 3'b101, "instruction write");
    apb_refused(1'b1, REG_LANE_ENABLE, 32'h3, 4'hF, 3'b011, "non-secure write");
    apb_refused(1'b0, 12'h005, '0, 4'hF, 3'b001, "misaligned read");
    apb_refused(1'b1, 12'h006, 32'h3, 4'hF, 3'b001, "misaligned write");
    apb_refused(1'b0, 12'h014, '0, 4'hF, 3'b001, "unmapped read");
    apb_refused(1'b0, 12'h01C, '0, 4'hF, 3'b001, "unmapped read");
    apb_refused(1'b0, 12'h034, '0, 4'hF, 3'b001, "unmapped read");
    apb_refused(1'b1, 12'h018, 32'h1, 4'hF, 3'b001, "unmapped write");
    apb_refused(1'b0, 12'hFFC, '0, 4'hF, 3'b001, "unmapped read");
    apb_refused(1'b1, REG_LANE_ENABLE, 32'h3, 4'b0111, 3'b001, "partial strobes");
    apb_refused(1'b1, REG_LANE_ENABLE, 32'h3, 4'b0001, 3'b001, "partial strobes");
    apb_refused(1'b1, REG_LANE_ENABLE, 32'h3, 4'b0000, 3'b001, "no strobes");
    apb_refused(1'b1, REG_ERROR, 32'h1, 4'b1110, 3'b001, "partial strobes");
    apb_refused(1'b1, REG_ID, 32'h0, 4'hF, 3'b001, "read-only ID");
    apb_refused(1'b1, REG_STATUS, 32'h0, 4'hF, 3'b001, "read-only STATUS");
    apb_refused(1'b1, REG_CANDIDATES, 32'h5, 4'hF, 3'b001, "read-only CANDIDATES");
    apb_refused(1'b1, REG_CONTEXT_BINS, 32'h5, 4'hF, 3'b001, "read-only CONTEXT_BINS");
    apb_refused(1'b1, REG_BYPASS_BITS, 32'h5, 4'hF, 3'b001, "read-only BYPASS_BITS");
    apb_refused(1'b1, REG_STALL_CYCLES, 32'h5, 4'hF, 3'b001, "read-only STALL_CYCLES");
    apb_refused(1'b1, REG_REFUSED, 32'h5, 4'hF, 3'b001, "read-only REFUSED");
    apb_refused(1'b1, REG_COUNTER_SNAPSHOT, 32'h1, 4'b0011, 3'b001, "partial strobes");
    begin
      logic [31:0] rdata;
      bit slverr;
      apb_access(1'b0, REG_ID, '0, 4'hF, 3'b011, rdata, slverr);
      if (slverr || rdata != ID_VALUE)
        fail("non-secure read refused");
      apb_access(1'b0, REG_COUNTER_SNAPSHOT, '0, 4'hF, 3'b001, rdata, slverr);
      if (slverr || rdata != 0)
        fail($sformatf("read of COUNTER_SNAPSHOT gives %h, error %b", rdata, slverr));
    end

    // bits outside the fields
    apb_write(REG_LANE_ENABLE, 32'hFFFFFFF5);
    expect_register(REG_LANE_ENABLE, 32'hFFFFFFFF, 32'h5, "LANE_ENABLE after writing reserved bits");
    apb_write(REG_ERROR, 32'hFFFFFFF0);
    expect_register(REG_ERROR, 32'hFFFFFFFF, 32'h0, "ERROR after writing reserved bits");
    apb_write(REG_LANE_ENABLE, 32'hF);
    wait_cycles(ENABLE_MARGIN + 2);
    expect_register(REG_LANE_ENABLE, 32'hF, 32'hF, "LANE_ENABLE after refused writes");
    check_counters("reset values");

    // the stack busy bit during an INIT, then the epoch after a SELECT
    send_init(32);
    wait_until_sent(1000);
    seen_busy = 1'b0;
    for (int i = 0; i < 6; i++) begin
      apb_read(REG_STATUS, value);
      seen_busy |= value[0];
    end
    if (!seen_busy)
      fail("STATUS never showed the stack busy during an INIT");
    send_select(0);
    wait_stack_idle();
    expect_register(REG_STATUS, 32'h1FF, {28'd0, 1'b1, epoch_bit, 2'b00}, "STATUS after SELECT");

    // lane enables steer candidates
    for (int lane = 0; lane < LANES; lane++)
      steer(4'(1 << lane), 6);
    steer(4'b1010, 8);
    steer(4'b0110, 8);

    // no lane enabled: first beats wait
    apb_write(REG_LANE_ENABLE, 32'h0);
    wait_cycles(ENABLE_MARGIN + 2);
    candidate = dense(1'b0);
    queue_candidate(candidate, 1'b0, 0);
    expect_waiting(candidate, 300, "first beat with no lane enabled");
    apb_write(REG_LANE_ENABLE, 32'hF);
    wait_result(candidate, 20000);

    // LANE_ENABLE written while a candidate is open
    steer(4'b0001, 1);
    open = random_candidate(rng, 60, 0, 100);
    while (open.beat_address.size() < 3)
      open = random_candidate(rng, 60, 0, 100);
    open.beat_gap.push_back(0);
    for (int k = 0; k < open.beat_address.size(); k++)
      open.beat_gap.push_back(40);
    queue_candidate(open, 1'b0, 0);
    while (open.life == QUEUED)
      @(posedge clk);
    apb_write(REG_LANE_ENABLE, 32'h4);
    wait_result(open, 20000);
    if (open.lane != 0)
      fail("open candidate left lane 0");
    steer(4'b0100, 4);

    // a disabled lane still gives up its held slot and takes snapshot writes
    apb_write(REG_LANE_ENABLE, 32'h2);
    wait_cycles(ENABLE_MARGIN + 2);
    candidate = dense(1'b1);
    queue_candidate(candidate, 1'b0, 0);
    wait_result(candidate, 20000);
    apb_write(REG_LANE_ENABLE, 32'h1);
    wait_cycles(ENABLE_MARGIN + 2);
    if (send_commit(candidate, 2))
      fail("bench: COMMIT from a disabled lane would be refused");
    send_select(2);
    wait_stack_idle();
    apb_write(REG_LANE_ENABLE, 32'h2);
    wait_cycles(ENABLE_MARGIN + 2);
    probe(3, "depth 2 in a lane that was disabled during the COMMIT and the SELECT");
    apb_write(REG_LANE_ENABLE, 32'hF);
    wait_cycles(ENABLE_MARGIN + 2);
    case_lane_clock_stopped();

    // lanes with a running slot
    apb_write(REG_LANE_ENABLE, 32'hA);
    wait_cycles(ENABLE_MARGIN + 2);
    ready_mode = READY_BLOCKED;
    group.delete();
    for (int i = 0; i < 3; i++) begin
      candidate = one_beat(i);
      group.push_back(candidate);
      queue_candidate(candidate, 1'b0, 0);
    end
    wait_until_sent(1000);
    wait_cycles(STATUS_LAG);
    expect_register(REG_STATUS, 32'hF0, 32'hA0, "STATUS lanes with a running slot");

    // a SELECT waiting for them shows as pending
    send_select(1);
    wait_until_sent(1000);
    wait_cycles(STATUS_LAG);
    expect_register(REG_STATUS, 32'h2, 32'h2, "STATUS select pending");
    ready_mode = READY_ALWAYS;
    wait_idle(20000);
    apb_write(REG_LANE_ENABLE, 32'hF);
    wait_stack_idle();
    expect_register(REG_STATUS, 32'h1FF, {28'd0, 1'b1, epoch_bit, 2'b00}, "STATUS idle");

    // the sticky error bit and the counters
    send_refused({3'd6, 29'd0});
    wait_stack_idle();
    wait_cycles(STATUS_LAG);
    expect_register(REG_ERROR, 32'h1, 32'h1, "ERROR after a refused command");
    apb_write(REG_ERROR, 32'h1);
    error_expected = 1'b0;
    wait_cycles(STATUS_LAG);
    expect_register(REG_ERROR, 32'h1, 32'h0, "ERROR after clearing");
    steer(4'hF, 10);
    wait_stack_idle();
    check_counters("apb");
  endtask

  // two SELECTs in a row, COMMIT order, APB reset under a waiting beat

  task automatic wait_on_port(Candidate candidate, int limit);
    int start;
    start = cycle;
    while (candidate.offer_cycle < 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("first beat of tag %0d never reached the port", candidate.tag));
        return;
      end
    end
  endtask

  task automatic wait_accepted(Command command, int limit);
    int start;
    start = cycle;
    while (command.accept_cycle < 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("command %h not taken in %0d cycles", command.word, limit));
        return;
      end
    end
  endtask

  function int last_result_cycle(Candidate group [$]);
    int last;
    last = -1;
    foreach (group[i])
      last = max_int(last, group[i].result_cycle);
    return last;
  endfunction

  // rate of a candidate against the depth it should have started from
  function void check_start(Candidate candidate, ContextSet expected, int depth, ContextSet other, string other_name, string what);
    if (candidate.got_rate != rate_from(candidate, expected))
      fail($sformatf("%s: tag %0d has rate %0d, depth %0d gives %0d, %s gives %0d", what, candidate.tag,
                     candidate.got_rate, depth, rate_from(candidate, expected), other_name, rate_from(candidate, other)));
  endfunction

  // Six or sixteen slots run with rate_ready low, so SELECT 1 waits, and the
  // command port takes SELECT 2 behind it. X carries the epoch bit of SELECT 2,
  // which is also the bit of the epoch before SELECT 1. Variant 0 sends X
  // alone, variant 1 sends Z of SELECT 1's epoch first, and in variant 2 a
  // late beat W of the current epoch is already on the port when SELECT 2 is
  // taken.
  task automatic test_two_selects();
    Candidate g;
    Candidate h;
    Candidate group [$];
    Candidate x;
    Candidate z;
    Candidate w;
    Command first_select;
    Command second_select;
    ContextSet depth_contexts [3];
    string what;
    start_core(32);
    send_select(0);
    ready_mode = READY_ALWAYS;
    recon_percent = 10;
    wait_stack_idle();

    // depths 1 and 2 hold the final states of G and H
    g = patterned_block(2, 1, 1'b1);
    h = patterned_block(2, 2, 1'b1);
    queue_candidate(g, 1'b0, 0);
    queue_candidate(h, 1'b0, 0);
    wait_result(g, 20000);
    wait_result(h, 20000);
    void'(send_commit(g, 1));
    void'(send_commit(h, 2));
    wait_stack_idle();
    depth_contexts[0] = init_contexts(32);
    depth_contexts[1] = final_contexts(g);
    depth_contexts[2] = final_contexts(h);

    for (int variant = 0; variant < 3; variant++) begin
      what = $sformatf("two SELECTs, variant %0d", variant);
      if (variant > 0) begin
        send_select(0);
        wait_stack_idle();
      end

      // running slots that hold SELECT 1 back
      ready_mode = READY_BLOCKED;
      group.delete();
      for (int i = 0; i < (variant == 2 ? LANES * SLOTS : 6); i++) begin
        group.push_back(variant == 2 ? one_beat(i) : full_block(1, 1 + i % 3, 1'b0));
        queue_candidate(group[i], 1'b0, 0);
      end
      wait_until_sent(2000);

      send_select(1);
      first_select = last_select;
      if (variant == 2) begin
        wait_accepted(first_select, 200);
        wait_cycles(4);
        w = one_beat(7);
        queue_candidate(w, 1'b0, -1);
        wait_on_port(w, 200);
        wait_cycles(2);
      end
      send_select(2);
      second_select = last_select;
      wait_accepted(second_select, 200);
      note($sformatf("%s: SELECT 1 taken at cycle %0d, SELECT 2 at cycle %0d", what, first_select.accept_cycle, second_select.accept_cycle));
      if (variant == 2 && w.offer_cycle >= second_select.accept_cycle)
        fail("bench: W reached the port only after SELECT 2 was taken");

      if (variant == 1) begin
        z = patterned_block(2, 4, 1'b0);
        queue_candidate(z, 1'b0, -1);
        if (rate_from(z, depth_contexts[1]) == rate_from(z, depth_contexts[0]) || rate_from(z, depth_contexts[1]) == rate_from(z, depth_contexts[2]))
          fail("bench: Z has the same rate from two depths");
      end
      x = patterned_block(3, 3, 1'b0);
      queue_candidate(x, 1'b0, 0);
      if (rate_from(x, depth_contexts[2]) == rate_from(x, depth_contexts[0]) || rate_from(x, depth_contexts[2]) == rate_from(x, depth_contexts[1]))
        fail("bench: X has the same rate from two depths");

      // nothing behind the two SELECTs goes in while the slots run
      case (variant)
        0: expect_waiting(x, 200, {what, ": first beat of SELECT 2's epoch while SELECT 1 waits"});
        1: expect_waiting(z, 200, {what, ": first beat of SELECT 1's epoch while SELECT 1 waits"});
        default: expect_waiting(w, 200, {what, ": late first beat with every slot running"});
      endcase
      if (x.offer_cycle >= 0 && x.offer_cycle <= second_select.accept_cycle)
        fail("bench: X reached the port before SELECT 2 was taken");
      ready_mode = READY_ALWAYS;
      foreach (group[i])
        wait_result(group[i], 5000);

      // W from depth 0, Z from depth 1, and X from depth 2 after both SELECTs
      if (variant == 1) begin
        wait_result(z, 5000);
        check_start(z, depth_contexts[1], 1, depth_contexts[0], "depth 0", what);
        if (z.start_cycle >= 0 && z.start_cycle <= last_result_cycle(group))
          fail($sformatf("%s: Z taken at cycle %0d, before SELECT 1 could load (last running slot's result at cycle %0d)",
                         what, z.start_cycle, last_result_cycle(group)));
      end
      if (variant == 2) begin
        wait_result(w, 5000);
        check_start(w, depth_contexts[0], 0, depth_contexts[2], "depth 2", what);
      end
      wait_result(x, 30000);
      check_start(x, depth_contexts[2], 2, depth_contexts[0], "depth 0", what);
      if (x.start_cycle >= 0 && x.start_cycle <= last_result_cycle(group))
        fail($sformatf("%s: X taken at cycle %0d, while slots of the epoch before SELECT 1 still ran (last result at cycle %0d)",
                       what, x.start_cycle, last_result_cycle(group)));
      if (variant == 1 && x.start_cycle >= 0 && x.start_cycle <= z.result_cycle)
        fail($sformatf("%s: X taken at cycle %0d, before Z's result at cycle %0d", what, x.start_cycle, z.result_cycle));
      if (variant == 2 && x.start_cycle >= 0 && x.start_cycle <= w.result_cycle)
        fail($sformatf("%s: X taken at cycle %0d, before W's result at cycle %0d", what, x.start_cycle, w.result_cycle));
      wait_idle(20000);
      wait_stack_idle();
      check_counters(what);
    end
  endtask

  // probe of a depth, with the rate it would have if the COMMIT had gone first
  task automatic probe_order(int depth, ContextSet expected, ContextSet passed, string what);
    Candidate block;
    send_select(depth);
    block = patterned_block(2, 5, 1'b0);
    queue_candidate(block, 1'b0, 0);
    wait_result(block, 20000);
    if (rate_from(block, expected) == rate_from(block, passed))
      fail($sformatf("bench: %s: the probe of depth %0d cannot tell the orders apart", what, depth));
    if (block.got_rate != rate_from(block, expected))
      fail($sformatf("%s: probe of depth %0d has rate %0d, %0d in the order received, %0d with the COMMIT first",
                     what, depth, block.got_rate, rate_from(block, expected), rate_from(block, passed)));
  endtask

  // SELECT 1 waits for eight running slots, and a COPY or INIT waits behind
  // it in the queue. A COMMIT of H sent next must stay behind that command.
  // In the last order a COPY from an odd depth waits in the queue's second
  // entry, behind an INIT, and must neither pass it nor be refused.
  task automatic test_command_order();
    Candidate g;
    Candidate h;
    Candidate group [$];
    ContextSet before_two;
    string what;
    for (int order = 0; order < 4; order++) begin
      case (order)
        0: what = "command order, COPY 3 to 2 ahead of COMMIT into 2";
        1: what = "command order, COPY 2 to 3 ahead of COMMIT into 2";
        2: what = "command order, INIT ahead of COMMIT into 3";
        default: what = "command order, COPY 1 to 3 behind INIT";
      endcase
      start_core(32);
      send_select(0);
      ready_mode = READY_ALWAYS;
      recon_percent = 10;
      wait_stack_idle();

      // depth 3 holds G's final state, and H is held from depth 0
      g = patterned_block(2, 1, 1'b1);
      queue_candidate(g, 1'b0, 0);
      wait_result(g, 20000);
      void'(send_commit(g, 3));
      wait_stack_idle();
      h = patterned_block(2, 2, 1'b1);
      queue_candidate(h, 1'b0, 0);
      wait_result(h, 20000);
      before_two = stack[2].copy();

      ready_mode = READY_BLOCKED;
      group.delete();
      for (int i = 0; i < 8; i++) begin
        group.push_back(one_beat(i + 2));
        queue_candidate(group[i], 1'b0, 0);
      end
      wait_until_sent(2000);

      // SELECT 1, the COPY or INIT, then the COMMIT, back to back
      send_select(1);
      case (order)
        0: send_copy(3, 2);
        1: send_copy(2, 3);
        2: send_init(40);
        default: begin
          send_init(40);
          send_copy(1, 3);
        end
      endcase
      if (order < 3 && send_commit(h, order == 2 ? 3 : 2) != (order == 2))
        fail("bench: the COMMIT of H is not judged as this order expects");
      wait_until_sent(200);
      wait_cycles(4 * STATUS_LAG);
      ready_mode = READY_ALWAYS;
      wait_idle(20000);
      wait_stack_idle();
      check_counters(what);
      if (order >= 2)
        void'(send_release(h));

      // the depth that the order decides, or the INIT state and the counters
      case (order)
        0: probe_order(2, final_contexts(h), final_contexts(g), what);
        1: probe_order(3, before_two, final_contexts(h), what);
        default: begin
          send_select(3);
          probe(2, order == 2 ? "depth 3 after the INIT" : "depth 3 after the INIT and the COPY");
          wait_stack_idle();
          check_counters(what);
        end
      endcase
    end
  endtask

  // Every slot is busy, so a first beat X of the current epoch waits, and a
  // SELECT sent then must not end the epoch under it. An APB reset comes
  // while X waits. In variant 0 the SELECT has nothing to load and stays in
  // the queue. In variant 1 it loads, has left the queue before X came, and
  // the last running slot frees while the ports are closed.
  task automatic test_apb_reset_hold();
    Candidate group [$];
    Candidate x;
    Candidate y;
    Command select_command;
    logic [31:0] status;
    string what;
    for (int variant = 0; variant < 2; variant++) begin
      what = $sformatf("APB reset under a waiting first beat, variant %0d", variant);
      start_core(32);
      send_select(0);
      ready_mode = READY_ALWAYS;
      recon_percent = 10;
      wait_stack_idle();

      // sixteen running, or fifteen held and one running
      group.delete();
      if (variant == 1) begin
        for (int i = 0; i < LANES * SLOTS - 1; i++) begin
          group.push_back(one_beat(i));
          group[i].hold = 1'b1;
          queue_candidate(group[i], 1'b0, 0);
        end
        foreach (group[i])
          wait_result(group[i], 5000);
      end
      ready_mode = READY_BLOCKED;
      for (int i = group.size(); i < LANES * SLOTS; i++) begin
        group.push_back(variant == 1 ? unit_block(1'b0, 1'b0) : one_beat(i));
        queue_candidate(group[i], 1'b0, 0);
      end
      wait_until_sent(2000);

      // X on the port and the SELECT, in the order of the variant
      x = one_beat(3);
      if (variant == 0) begin
        queue_candidate(x, 1'b0, 0);
        wait_on_port(x, 200);
        wait_cycles(2);
        send_select(0);
        select_command = last_select;
        wait_accepted(select_command, 200);
        if (x.offer_cycle >= select_command.accept_cycle)
          fail("bench: X reached the port only after the SELECT was taken");
        wait_cycles(10);
      end else begin
        send_select(1);
        select_command = last_select;
        wait_accepted(select_command, 200);
        wait_cycles(4);
        queue_candidate(x, 1'b0, -1);
        wait_on_port(x, 200);
        wait_cycles(4);
      end
      if (x.life != QUEUED)
        fail("bench: X was taken with every slot busy");
      if (variant == 1)
        while (!(rate_valid === 1'b1 && int'(rate_data[44:32]) == group[LANES * SLOTS - 1].tag))
          @(posedge clk);

      // The APB reset. In variant 1 the running slot's result leaves once
      // the core has closed its ports, and before they open again.
      apb_lock();
      apb_presetn_next = 1'b0;
      repeat (2) @(posedge apb_pclk);
      if (variant == 1) begin
        wait_cycles(6);
        ready_mode = READY_ALWAYS;
        repeat (2) @(posedge apb_pclk);
      end
      apb_presetn_next = 1'b1;
      repeat (3) @(posedge apb_pclk);
      apb_busy = 1'b0;
      closed_from.push_back(apb_low_cycle + 4);
      closed_until.push_back(apb_high_cycle + 2);
      note($sformatf("%s: APB reset from cycle %0d to %0d", what, apb_low_cycle, apb_high_cycle));

      // Variant 0: X still waits, and STATUS shows the SELECT in the queue
      // with the epoch unchanged.
      if (variant == 0) begin
        wait_cycles(60);
        if (x.life != QUEUED)
          fail("bench: X was taken with every slot running");
        apb_read(REG_STATUS, status);
        if (status[2] != x.epoch || !status[0])
          fail($sformatf("%s: STATUS %h while X of epoch bit %0d waits, the SELECT has left the queue", what, status, x.epoch));
        ready_mode = READY_ALWAYS;
      end

      // X goes in its own epoch, then the SELECT finishes and Y follows
      wait_started(x, 1000);
      if (x.life == QUEUED) begin
        note($sformatf("%s: X left on the port, the next case resets the core", what));
        continue;
      end
      if (variant == 1)
        note($sformatf("%s: the last running slot's result at cycle %0d, X taken at cycle %0d",
                       what, group[LANES * SLOTS - 1].result_cycle, x.start_cycle));
      y = one_beat(5);
      queue_candidate(y, 1'b0, 0);
      wait_result(x, 5000);
      wait_result(y, 5000);
      if (y.start_cycle >= 0 && y.start_cycle <= x.start_cycle)
        fail($sformatf("%s: Y of the next epoch taken at cycle %0d, before X at cycle %0d", what, y.start_cycle, x.start_cycle));
      if (variant == 1 && y.start_cycle >= 0 && y.start_cycle <= x.result_cycle)
        fail($sformatf("%s: Y taken at cycle %0d, so the SELECT loaded before X's result at cycle %0d", what, y.start_cycle, x.result_cycle));
      wait_idle(20000);
      release_all_held();
      wait_idle(20000);
      wait_stack_idle();
      check_counters(what);
    end
  endtask

  // counter reads across core resets

  localparam logic [11:0] COUNTER_REGISTERS [5] = '{REG_CANDIDATES, REG_CONTEXT_BINS, REG_BYPASS_BITS, REG_STALL_CYCLES, REG_REFUSED};

  // the rst_n fall of a sweep step, against the edge that ends the read's setup
  longint reset_edge_ps;
  int sweep_kept;
  int sweep_cleared;
  longint sweep_earliest = 1 << 30;
  longint sweep_latest = -(1 << 30);

  always @(posedge clk)
    if (!rst_n && rst_n_previous)
      reset_edge_ps = $time;

  task automatic read_counter(int index, logic [31:0] expected, string what);
    logic [31:0] value;
    apb_read(COUNTER_REGISTERS[index], value);
    if (value !== expected)
      fail($sformatf("%s: counter %h reads %h, expected %h", what, COUNTER_REGISTERS[index], value, expected));
  endtask

  // counts since the core reset, first read as 0, then a snapshot of them
  task automatic counts_and_snapshot(int step);
    Candidate candidate;
    send_init(32);
    send_select(0);
    candidate = full_block(step % 2, 1 + step % 5, 1'b0);
    queue_candidate(candidate, 1'b0, 0);
    send_refused({3'd5, 29'(step)});
    wait_idle(5000);
    wait_stack_idle();
    read_counter(step % 5, 32'd0, $sformatf("counter sweep step %0d, before the snapshot", step));
    check_counters($sformatf("counter sweep step %0d", step));
  endtask

  // A read of one counter whose setup starts at the fourth APB edge after an
  // anchor edge, with rst_n falling offset_ps after the anchor. The bench
  // moves rst_n at once here instead of on its quarter-period drive, so that
  // the step can be finer than a clk cycle. A fall on a clk edge is moved by
  // 1 ps to keep the edge free of a race.
  task automatic read_across_core_reset(int offset_ps, int index, string what);
    logic [31:0] value;
    logic [31:0] last_snapshot;
    bit slverr;
    int delay_ps;
    longint anchor_ps;
    longint setup_end_ps;
    longint period_ps;
    last_snapshot = expected_counter(index);
    apb_lock();
    @(posedge apb_pclk);
    anchor_ps = $time;
    setup_end_ps = anchor_ps + 25000;
    delay_ps = offset_ps;
    period_ps = longint'(clk_low_ps) + longint'(clk_high_ps);
    if ((anchor_ps + longint'(delay_ps) - longint'(clk_low_ps)) % period_ps == 0)
      delay_ps++;

    // the sweep starts at a nonzero offset
    /* verilator lint_off ZERODLY */
    fork
      begin
        #(delay_ps * 1ps);
        rst_n_next = 1'b0;
        rst_n_drive = 1'b0;
        rst_n = 1'b0;
        repeat (6) @(posedge clk);
        rst_n_next = 1'b1;
      end
      begin
        int id;
        #15001ps;
        id = apb_issue(1'b0, COUNTER_REGISTERS[index], '0, 4'hF, 3'b001);
        apb_collect(id, value, slverr);
        apb_busy = 1'b0;
      end
    join
    /* verilator lint_on ZERODLY */
    sweep_earliest = reset_edge_ps - setup_end_ps < sweep_earliest ? reset_edge_ps - setup_end_ps : sweep_earliest;
    sweep_latest = reset_edge_ps - setup_end_ps > sweep_latest ? reset_edge_ps - setup_end_ps : sweep_latest;
    if (slverr)
      fail($sformatf("%s: read of %h refused", what, COUNTER_REGISTERS[index]));
    else if (value === last_snapshot)
      sweep_kept++;
    else if (value === 32'd0)
      sweep_cleared++;
    else
      fail($sformatf("%s: read of %h across rst_n returned %h, neither the snapshot %h nor 0",
                     what, COUNTER_REGISTERS[index], value, last_snapshot));

    // once the APB side has seen the reset every counter reads 0
    repeat (12) @(posedge apb_pclk);
    for (int i = 0; i < 5; i++)
      read_counter(i, 32'd0, {what, ", after rst_n"});
  endtask

  // snapshot writes against core resets

  typedef enum int {READ_ZERO, READ_COPY, READ_EITHER} read_rule_t;
  typedef logic [6:0][63:0] count_set_t;

  localparam string COUNTER_NAMES [5] = '{"CANDIDATES", "CONTEXT_BINS", "BYPASS_BITS", "STALL_CYCLES", "REFUSED"};

  // The model's counts after each clk edge of a placement. The last two
  // entries are the bins and bypass bits of candidates still running, which
  // the lanes may have retired before the result is taken.
  bit history_on;
  count_set_t count_history [int];
  longint edge_history_ps [int];

  always @(negedge clk)
    if (history_on) begin
      count_set_t counts;
      int at;
      at = cycle;
      counts = '0;
      counts[0] = 64'(count_results);
      counts[1] = 64'(count_bins);
      counts[2] = 64'(count_bypass);
      counts[3] = 64'(count_stall);
      counts[4] = 64'(count_refused);
      foreach (live[i])
        if (live[i].life == RUNNING) begin
          counts[5] += 64'(live[i].bin_count);
          counts[6] += 64'(live[i].bypass);
        end
      count_history[at] = counts;
      edge_history_ps[at] = $time - longint'(clk_high_ps);
    end

  // The request toggles on the edge that raises apb_pready, one apb_pclk
  // period before the bench sees the access end.
  longint snapshot_toggle_ps;

  always @(posedge apb_pclk)
    if (apb_presetn && apb_psel && apb_penable && apb_pwrite && apb_paddr == REG_COUNTER_SNAPSHOT && apb_pready === 1'b1)
      snapshot_toggle_ps = $time - 5000;

  function int edge_at_or_before(longint time_ps);
    int found;
    found = -1;
    foreach (edge_history_ps[c])
      if (edge_history_ps[c] <= time_ps)
        found = c;
    return found;
  endfunction

  // Range of a counter that a copy on the given edge may hold. The copy takes
  // the counters before the edge, and they follow the model by one or two
  // edges since the events are registered.
  function void copy_range(int copy_edge, int index, output longint unsigned low, output longint unsigned high);
    low = 64'hFFFF_FFFF_FFFF_FFFF;
    high = 0;
    for (int c = copy_edge - 3; c < copy_edge; c++)
      if (count_history.exists(c)) begin
        longint unsigned ahead;
        ahead = index == 1 ? count_history[c][5] : index == 2 ? count_history[c][6] : 0;
        low = count_history[c][index] < low ? count_history[c][index] : low;
        high = count_history[c][index] + ahead > high ? count_history[c][index] + ahead : high;
      end
  endfunction

  // a value of every counter read, all from one copy within the edges given
  function bit copy_fits(logic [31:0] values [5], bit read [5], int first_edge, int last_edge);
    for (int c = first_edge; c <= last_edge; c++) begin
      bit fits;
      fits = 1'b1;
      for (int i = 0; i < 5; i++) begin
        longint unsigned low;
        longint unsigned high;
        copy_range(c, i, low, high);
        if (read[i] && (longint'(values[i]) < low || longint'(values[i]) > high))
          fits = 1'b0;
      end
      if (fits)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function string copy_bounds(int first_edge, int last_edge, int index);
    longint unsigned low;
    longint unsigned high;
    longint unsigned low_all;
    longint unsigned high_all;
    low_all = 64'hFFFF_FFFF_FFFF_FFFF;
    high_all = 0;
    for (int c = first_edge; c <= last_edge; c++) begin
      copy_range(c, index, low, high);
      low_all = low < low_all ? low : low_all;
      high_all = high > high_all ? high : high_all;
    end
    return $sformatf("%0d to %0d", low_all, high_all);
  endfunction

  // A write whose request toggles four or more edges before the reset is
  // copied before it, and one that toggles once rst_n is high again is
  // copied after it. The copy follows the toggle by two synchronizer flops,
  // so a write in between may read either way.
  function read_rule_t read_rule(int toggle_edge, int reset_edge, int low_cycles);
    if (toggle_edge + 4 <= reset_edge)
      return READ_ZERO;
    if (toggle_edge >= reset_edge + low_cycles)
      return READ_COPY;
    return READ_EITHER;
  endfunction

  function string counter_values(logic [31:0] values [5], bit read [5]);
    string text;
    text = "";
    for (int i = 0; i < 5; i++)
      if (read[i])
        text = {text, text == "" ? "" : ", ", $sformatf("%s %0d", COUNTER_NAMES[i], values[i])};
    return text;
  endfunction

  int placement_count [read_rule_t];
  int placement_copies;
  int placement_zeros;
  int placement_failures;
  int placement_failed_rule [read_rule_t];
  int placement_soon;
  int placement_first_cycle;
  int placement_first_failed;
  bit placement_phase [10];
  bit placement_failed;

  // The first failures of a sweep are listed and the rest only counted, so
  // that the sweep still ends with its counts.
  localparam int PLACEMENT_ERRORS = 8;

  function void placement_fail(string message);
    if (!placement_failed)
      placement_failures++;
    placement_failed = 1'b1;
    if (placement_failures <= PLACEMENT_ERRORS)
      fail(message);
  endfunction

  // Checks the counters read against the rule and returns 1 for the copy,
  // 0 for reads of 0.
  function bit judge_reads(string what, read_rule_t rule, logic [31:0] values [5], bit read [5], int toggle_edge);
    bit zero;
    bit fits;
    zero = 1'b1;
    for (int i = 0; i < 5; i++)
      if (read[i] && values[i] != 32'd0)
        zero = 1'b0;
    fits = copy_fits(values, read, toggle_edge + 2, toggle_edge + 4);
    if (rule == READ_ZERO && !zero)
      placement_fail($sformatf("%s: %s, expected 0 since the copy was made before the reset", what, counter_values(values, read)));
    else if (rule == READ_COPY && !fits)
      placement_fail($sformatf("%s: %s, expected the copy made after the reset (STALL_CYCLES %s)",
                     what, counter_values(values, read), copy_bounds(toggle_edge + 2, toggle_edge + 4, 3)));
    else if (rule == READ_EITHER && !zero && !fits)
      placement_fail($sformatf("%s: %s, neither 0 nor a whole copy (STALL_CYCLES %s)",
                     what, counter_values(values, read), copy_bounds(toggle_edge + 2, toggle_edge + 4, 3)));
    return !zero;
  endfunction

  // One placement. rst_n is low on edges 0 to low_cycles - 1 after the anchor
  // and, if second_start is positive, again on four edges from second_start.
  // The ports get an INIT, a SELECT and a first beat on the first edge after
  // each reset, and a snapshot write is issued after edge write_start. With
  // read_at_once, STALL_CYCLES and CANDIDATES are read right after the write.
  task automatic snapshot_placement(int write_start, int low_cycles, int second_start, bit read_at_once, int variant);
    int first;
    int last;
    int toggle_edge;
    int reset_edge;
    int reset_cycles;
    longint setup_ps;
    longint rise_ps;
    int phase;
    read_rule_t rule;
    logic [31:0] early [5];
    logic [31:0] values [5];
    bit early_read [5];
    bit all_read [5];
    string what;

    wait_cycles(rng.range(0, 15));
    history_on = 1'b1;
    count_history.delete();
    edge_history_ps.delete();
    snapshot_toggle_ps = -1;
    placement_failed = 1'b0;
    @(negedge clk);
    first = cycle + 2;
    last = second_start > 0 ? second_start + 4 : low_cycles;
    what = second_start > 0
         ? $sformatf("write at cycle %0d, rst_n low from cycles 0 and %0d", write_start, second_start)
         : $sformatf("write at cycle %0d, rst_n low for %0d cycles", write_start, low_cycles);

    // a value set at a negedge is first seen two clk edges later
    fork
      begin
        int id;
        logic [31:0] unused;
        bit slverr;
        while (cycle < first + write_start)
          @(negedge clk);
        apb_lock();
        id = apb_issue(1'b1, REG_COUNTER_SNAPSHOT, 32'h1, 4'hF, 3'b001);
        apb_collect(id, unused, slverr);
        apb_busy = 1'b0;
        if (slverr)
          fail($sformatf("%s: snapshot write refused", what));
        if (read_at_once) begin
          apb_read(REG_STALL_CYCLES, early[3]);
          apb_read(REG_CANDIDATES, early[0]);
        end
      end
      for (int rel = 0; rel <= last; rel++) begin
        rst_n_next = !(rel < low_cycles || (second_start > 0 && rel >= second_start && rel < second_start + 4));
        if (rel == low_cycles || (second_start > 0 && rel == second_start + 4)) begin
          send_init(32);
          send_select(0);
          queue_candidate(one_beat(variant), 1'b0, 0);
        end
        @(negedge clk);
      end
    join

    wait_captured();
    for (int i = 0; i < 5; i++) begin
      apb_read(COUNTER_REGISTERS[i], values[i]);
      all_read[i] = 1'b1;
      early_read[i] = read_at_once && (i == 0 || i == 3);
    end
    history_on = 1'b0;

    // judge against the last reset before the write's copy
    toggle_edge = edge_at_or_before(snapshot_toggle_ps);
    reset_edge = second_start > 0 ? first + second_start : first;
    reset_cycles = second_start > 0 ? 4 : low_cycles;
    rule = read_rule(toggle_edge, reset_edge, reset_cycles);
    placement_count[rule]++;
    phase = int'((edge_history_ps[first] - longint'(apb_phase_ps) - 2500) % 5000);
    placement_phase[(phase + 5000) % 5000 / 500] = 1'b1;
    what = $sformatf("%s, request toggled %0d edges after the first fall", what, toggle_edge - first);
    if (judge_reads(what, rule, values, all_read, toggle_edge))
      placement_copies++;
    else
      placement_zeros++;
    if (read_at_once) begin
      void'(judge_reads({what, ", read at once"}, rule, early, early_read, toggle_edge));
      if (rule == READ_COPY && (early[0] != values[0] || early[3] != values[3]))
        placement_fail($sformatf("%s: the copy read at once (%s) differs from the later reads (%s)",
                       what, counter_values(early, early_read), counter_values(values, early_read)));
    end

    // coverage
    if (placement_failed)
      placement_failed_rule[rule]++;
    if (second_start > 0 && second_start <= 25 && rule == READ_ZERO && toggle_edge + 2 >= first + low_cycles
        && count_history[toggle_edge][3] > 0)
      placement_soon++;
    setup_ps = snapshot_toggle_ps - 5000;
    rise_ps = edge_history_ps[first + low_cycles - 1] + longint'(clk_drive_ps);
    if (second_start <= 0 && setup_ps >= rise_ps && setup_ps < rise_ps + 5000) begin
      placement_first_cycle++;
      placement_first_failed += int'(placement_failed);
    end

    wait_idle(5000);
    check_counters({what, ", next snapshot"});
  endtask

  function void clear_placement_counts();
    placement_count.delete();
    placement_failed_rule.delete();
    for (int rule = READ_ZERO; rule <= READ_EITHER; rule++) begin
      placement_count[read_rule_t'(rule)] = 0;
      placement_failed_rule[read_rule_t'(rule)] = 0;
    end
    placement_copies = 0;
    placement_zeros = 0;
    placement_failures = 0;
    placement_soon = 0;
    placement_first_cycle = 0;
    placement_first_failed = 0;
    foreach (placement_phase[i])
      placement_phase[i] = 1'b0;
  endfunction

  function int phases_covered();
    int count;
    count = 0;
    foreach (placement_phase[i])
      count += int'(placement_phase[i]);
    return count;
  endfunction

  function string placement_summary(int total);
    return {$sformatf("%0d placements, %0d expected 0, %0d the copy, %0d either; %0d returned the copy, %0d read 0; ",
                      total, placement_count[READ_ZERO], placement_count[READ_COPY], placement_count[READ_EITHER],
                      placement_copies, placement_zeros),
            $sformatf("%0d failed, %0d of them expecting 0, %0d the copy, %0d either; phases in %0d of 10 tenths of apb_pclk",
                      placement_failures, placement_failed_rule[READ_ZERO], placement_failed_rule[READ_COPY],
                      placement_failed_rule[READ_EITHER], phases_covered())};
  endfunction

  function void placement_verdict(string sweep);
    if (placement_failures > PLACEMENT_ERRORS)
      fail($sformatf("%s: %0d more placements failed", sweep, placement_failures - PLACEMENT_ERRORS));
  endfunction

  // a second core reset soon after a first, across a snapshot write
  task automatic sweep_second_reset(int total);
    clear_placement_counts();
    for (int step = 0; step < total; step++)
      snapshot_placement(step % 28, 4, 6 + (17 * step) % 36, 1'b0, step % 16);
    note($sformatf("second reset sweep: %s; %0d copies made between resets at most 25 cycles apart",
                   placement_summary(total), placement_soon));
    placement_verdict("second reset sweep");
    if (total > 0 && (placement_soon == 0 || placement_count[READ_COPY] == 0 || phases_covered() < 10))
      fail("bench: the second reset sweep missed copies between close resets, copies after them or a phase");
  endtask

  // a snapshot write right after a core reset
  task automatic sweep_write_after_reset(int total);
    clear_placement_counts();
    for (int step = 0; step < total; step++)
      snapshot_placement(step % 28, 4 + step % 5, -1, 1'b1, step % 16);
    note($sformatf("write after reset sweep: %s; %0d writes set up in the first apb_pclk cycle after rst_n rose, %0d of them failed",
                   placement_summary(total), placement_first_cycle, placement_first_failed));
    placement_verdict("write after reset sweep");
    if (total > 0 && (placement_first_cycle == 0 || phases_covered() < 10))
      fail("bench: the write after reset sweep missed the first apb_pclk cycle after rst_n or a phase");
  endtask

  task automatic test_counter_reset();
    int step;
    int first_ps;
    int last_ps;
    int step_ps;
    int second_reset_placements;
    int write_placements;
    first_ps = 50;
    last_ps = 30000;
    step_ps = 200;
    void'($value$plusargs("sweep_step_ps=%d", step_ps));
    second_reset_placements = 252;
    write_placements = 140;
    void'($value$plusargs("second_reset_placements=%d", second_reset_placements));
    void'($value$plusargs("write_placements=%d", write_placements));
    start_core(-1);
    ready_mode = READY_ALWAYS;
    recon_percent = 10;

    // rst_n swept across a counter read, from four periods before its setup
    // to past its end
    step = 0;
    for (int offset = first_ps; offset <= last_ps; offset += step_ps) begin
      counts_and_snapshot(step);
      read_across_core_reset(offset, step % 5, $sformatf("counter sweep step %0d, rst_n %0d ps after the anchor", step, offset));
      step++;
    end
    note($sformatf("counter sweep: %0d reads kept the snapshot, %0d read 0; rst_n first seen from %0d ps to %0d ps around the edge that ends the setup",
                   sweep_kept, sweep_cleared, sweep_earliest, sweep_latest));
    if (sweep_kept == 0 || sweep_cleared == 0)
      fail("bench: the sweep never saw both outcomes of a read across rst_n");

    // apb_presetn alone keeps the last snapshot
    counts_and_snapshot(step);
    apb_lock();
    apb_presetn_next = 1'b0;
    repeat (4) @(posedge apb_pclk);
    apb_presetn_next = 1'b1;
    repeat (20) @(posedge apb_pclk);
    apb_busy = 1'b0;
    for (int i = 0; i < 5; i++)
      read_counter(i, expected_counter(i), "after apb_presetn alone");
    check_counters("after apb_presetn alone");

    // counts after a snapshot reach the registers only with the next one
    queue_candidate(full_block(1, 2, 1'b0), 1'b0, 0);
    wait_idle(5000);
    for (int i = 0; i < 5; i++)
      read_counter(i, expected_counter(i), "after new counts, before the next snapshot");
    check_counters("after new counts");

    // snapshot writes against a second reset and right after a reset
    sweep_second_reset(second_reset_placements);
    sweep_write_after_reset(write_placements);
  endtask

  // snapshots kept across an APB reset

  function logic [31:0] counted(int index);
    logic [31:0] counts [5];
    counts = '{count_results, count_bins, count_bypass, count_stall, count_refused};
    return counts[index];
  endfunction

  // a burst past the sixteen slots and a refused command
  task automatic change_counts(int step);
    Candidate burst [$];
    for (int i = 0; i < 20; i++) begin
      burst.push_back(patterned_block((step + i) % 2, 20 * step + i, 1'b0));
      queue_candidate(burst[i], 1'b0, 0);
    end
    send_refused({3'd5, 29'(step)});
    foreach (burst[i])
      wait_result(burst[i], 20000);
    wait_idle(5000);
    wait_stack_idle();
  endtask

  // The caller holds the APB lock and calls this at a falling edge of
  // apb_pclk, so that apb_presetn is low on exactly low_cycles rising edges.
  task automatic hold_apb_reset(int low_cycles);
    apb_presetn_next = 1'b0;
    repeat (low_cycles) @(negedge apb_pclk);
    apb_presetn_next = 1'b1;
  endtask

  // STATUS lags the core by up to three apb_pclk cycles, so a poll right after
  // the release could still see the capture from before the reset.
  task automatic wait_apb_reset_over();
    repeat (4) @(posedge apb_pclk);
    apb_busy = 1'b0;
    wait_captured();
    repeat (10) @(posedge apb_pclk);
  endtask

  task automatic expect_kept_counters(string what);
    logic [31:0] value;
    for (int i = 0; i < 5; i++) begin
      apb_read(COUNTER_REGISTERS[i], value);
      if (value !== expected_counter(i))
        fail($sformatf("%s: %s reads %0d, expected %0d (%0d counted since rst_n)",
                       what, COUNTER_NAMES[i], value, expected_counter(i), counted(i)));
    end
  endtask

  // N snapshots, then apb_presetn alone (case 1) or after rst_n (case 2)
  task automatic snapshots_then_apb_reset(bit core_reset, int writes, int core_low_cycles, int apb_low_cycles, ref int step);
    string what;
    what = $sformatf("case %0d, N = %0d", core_reset ? 2 : 1, writes);

    // snapshots since apb_presetn rose
    for (int k = 0; k < writes; k++) begin
      change_counts(step++);
      check_counters($sformatf("%s, snapshot %0d", what, k + 1));
    end

    // core reset, then counts from a fresh stack
    if (core_reset) begin
      @(negedge clk);
      rst_n_next = 1'b0;
      repeat (core_low_cycles) @(negedge clk);
      rst_n_next = 1'b1;
      repeat (4) @(posedge apb_pclk);
      wait_captured();
      send_init(32);
      send_select(0);
    end
    change_counts(step++);

    // APB reset with no snapshot since the last one
    apb_lock();
    @(negedge apb_pclk);
    hold_apb_reset(apb_low_cycles);
    wait_apb_reset_over();
    note($sformatf("%s: %sapb_presetn low for %0d apb_pclk cycles, %0d candidates and %0d stall cycles counted",
                   what, core_reset ? $sformatf("rst_n low for %0d clk cycles, ", core_low_cycles) : "",
                   apb_low_cycles, count_results, count_stall));
    expect_kept_counters(what);
  endtask

  // A snapshot write that ends delay cycles before apb_presetn falls. The
  // block is idle, so the copy holds the model's counts exactly.
  task automatic snapshot_before_apb_reset(int writes, int delay, int apb_low_cycles, ref int step);
    string what;
    int id;
    logic [31:0] unused;
    bit slverr;
    what = $sformatf("snapshot write ending %0d cycles before apb_presetn falls, N = %0d", delay, writes);
    for (int k = 0; k < writes - 1; k++) begin
      change_counts(step++);
      check_counters($sformatf("%s, snapshot %0d", what, k + 1));
    end
    change_counts(step++);

    // The fall is set while pready is high, so with no delay apb_presetn
    // falls a quarter period after the edge that ends the write.
    apb_lock();
    id = apb_issue(1'b1, REG_COUNTER_SNAPSHOT, 32'h1, 4'hF, 3'b001);
    do
      @(negedge apb_pclk);
    while (apb_pready !== 1'b1);
    snapshot_counts = '{count_results, count_bins, count_bypass, count_stall, count_refused};
    snapshot_valid = 1'b1;
    repeat (delay) @(negedge apb_pclk);
    hold_apb_reset(apb_low_cycles);
    apb_collect(id, unused, slverr);
    if (slverr)
      fail($sformatf("%s: snapshot write refused", what));
    wait_apb_reset_over();
    note($sformatf("%s: apb_presetn low for %0d apb_pclk cycles, %0d candidates and %0d stall cycles counted",
                   what, apb_low_cycles, count_results, count_stall));
    expect_kept_counters(what);
  endtask

  task automatic test_snapshot_reset();
    int step;
    step = 0;
    start_core(32);
    send_select(0);
    ready_mode = READY_ALWAYS;
    recon_percent = 10;

    // one to three snapshots, then apb_presetn alone or after rst_n
    for (int writes = 1; writes <= 3; writes++)
      snapshots_then_apb_reset(1'b0, writes, 0, 1 + writes, step);
    for (int writes = 1; writes <= 3; writes++)
      snapshots_then_apb_reset(1'b1, writes, 4 + 7 * (writes - 1) / 2, 6 - writes, step);

    // a write just before apb_presetn
    for (int delay = 0; delay <= 3; delay++)
      snapshot_before_apb_reset(1 + delay % 2, delay, 5 - delay, step);
    check_counters("after the APB resets");
  endtask

  // run

  task automatic run_test();
    note($sformatf("test %s seed %0d clock %0d ps", test_name, seed, clk_high_ps + clk_low_ps));
    cycle_limit = test_name == "commands" ? 250000 : test_name == "counter_reset" ? 800000 : 150000;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    case (test_name)
      "workload": test_workload();
      "directed": test_directed();
      "random": test_random();
      "commands": test_commands();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "config_in_reset": test_config_in_reset();
      "apb": test_apb();
      "two_selects": test_two_selects();
      "command_order": test_command_order();
      "apb_reset_hold": test_apb_reset_hold();
      "counter_reset": test_counter_reset();
      "snapshot_reset": test_snapshot_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  function void finish_run();
    foreach (live[i])
      if (live[i].life == RUNNING)
        fail($sformatf("tag %0d never returned a result", live[i].tag));
    replay_dispatch();
    note($sformatf("%0d first beats checked against the dispatch rule, %0d with an unsure slot, %0d only for a free slot",
                   replay_checked, replay_ambiguous, replay_loose));
    note($sformatf("%0d writes into the loaded depth, %0d slots started stale, %0d COMMITs taken, %0d refused",
                   loaded_writes, stale_starts, commits_taken, commits_refused));
    if (recon_percent > 0 && pass_count == 0)
      fail("pass-through traffic never came out");
    if (pass_count > 0) begin
      $display("FIGURE passthrough_cycles %0d", pass_min);
      if (pass_max != pass_min)
        $display("FIGURE passthrough_cycles %0d", pass_max);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

endmodule
