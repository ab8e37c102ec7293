// A lane holds SLOTS candidate slots, each with a level RAM, a private context
// RAM and a walker, which share one context loop and one snapshot RAM.
// Beats are written into the slots' level RAMs, the walkers turn them into
// context-coded bins, and the issue stage sends those bins in rotation through
// Read, Select, Update and Write. A slot whose walk is over and whose last bin
// is written back queues its rate and stops running.
module senna_lane #(
  parameter int SLOTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             load_valid,
  input  logic [2:0]       load_slot,
  input  logic             load_first,
  input  logic             load_last,
  input  logic [5:0]       load_addr,
  input  logic [14:0]      load_info,
  input  logic [255:0]     load_data,

  output logic             res_valid,
  output logic [46:0]      res_data,
  input  logic             res_take,

  input  logic             rdo_valid,
  input  logic [2:0]       rdo_slot,
  input  logic [6:0]       rdo_addr,
  output logic             rdo_rvalid,
  output logic [63:0]      rdo_data,
  output logic [1:0]       rdo_dirty,

  input  logic             snap_valid,
  input  logic [6:0]       snap_addr,
  input  logic [63:0]      snap_data,

  output logic [SLOTS-1:0] slot_running,
  input  logic             cfg_enable,
  output logic             evt_bin,
  output logic             evt_done,
  output logic [15:0]      evt_bypass,

  input  logic             scan_en,
  input  logic [3:0]       scan_in,
  output logic [3:0]       scan_out
);

  // reset and lane clock
  logic gate_reset_n_q;
  logic reset;
  logic cfg_enable_q;
  logic load_active;
  logic core_clk;

  (* keep *) always_ff @(posedge clk) begin
    gate_reset_n_q <= rst_n;
    cfg_enable_q <= cfg_enable;
  end

  assign reset = !gate_reset_n_q;

  // The clock gate, every unit and every walker take their reset from a flop of
  // their own, placed next to them, because one reset flop for the whole lane
  // spent 400 ps of the period in its buffer tree. keep stops synthesis from
  // merging the copies.
  logic load_reset_n_q;
  logic issue_reset_n_q;
  logic store_reset_n_q;
  logic update_reset_n_q;
  logic accum_reset_n_q;
  logic results_reset_n_q;

  (* keep *) always_ff @(posedge clk) load_reset_n_q <= rst_n;
  (* keep *) always_ff @(posedge clk) issue_reset_n_q <= rst_n;
  (* keep *) always_ff @(posedge clk) store_reset_n_q <= rst_n;
  (* keep *) always_ff @(posedge clk) update_reset_n_q <= rst_n;
  (* keep *) always_ff @(posedge clk) accum_reset_n_q <= rst_n;
  (* keep *) always_ff @(posedge clk) results_reset_n_q <= rst_n;

  // The walkers and the context loop stop when the lane is disabled and idle.
  // The gate stays open through reset so that their flops are reset.
  senna_clock_gate core_gate (
    .clk       (clk),
    .enable    (reset || cfg_enable_q || load_active || (|slot_running)),
    .scan_en   (scan_en),
    .gated_clk (core_clk)
  );

  // Scan chains are stitched in the flow.
  assign scan_out = '0;

  // load port and level RAMs
  logic [SLOTS-1:0]        start;
  logic [SLOTS-1:0][3:0]   walker_start;
  logic [14:0]             start_info;
  logic [SLOTS-1:0]        beat_valid;
  logic [5:0]              beat_address;
  logic                    beat_last;
  logic [SLOTS-1:0]        ram_request;
  logic [SLOTS-1:0][5:0]   ram_address;
  logic [SLOTS-1:0]        ram_grant;
  logic [SLOTS-1:0][255:0] ram_read_data;

  senna_lane_load #(.SLOTS(SLOTS)) load (
    .clk           (clk),
    .reset         (!load_reset_n_q),
    .load_valid    (load_valid),
    .load_slot     (load_slot),
    .load_first    (load_first),
    .load_last     (load_last),
    .load_addr     (load_addr),
    .load_info     (load_info),
    .load_data     (load_data),
    .load_active   (load_active),
    .start         (start),
    .walker_start  (walker_start),
    .start_info    (start_info),
    .beat_valid    (beat_valid),
    .beat_address  (beat_address),
    .beat_last     (beat_last),
    .ram_request   (ram_request),
    .ram_address   (ram_address),
    .ram_grant     (ram_grant),
    .ram_read_data (ram_read_data)
  );

  // walkers
  logic [SLOTS-1:0]        bin_valid;
  logic [SLOTS-1:0][7:0]   bin_context;
  logic [SLOTS-1:0][6:0]   bin_word;
  logic [SLOTS-1:0]        bin_value;
  logic [SLOTS-1:0]        bin_taken;
  logic [SLOTS-1:0]        walk_done;
  logic [SLOTS-1:0][15:0]  bypass_bits;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : walkers
    logic reset_n_q;

    (* keep *) always_ff @(posedge clk) reset_n_q <= rst_n;

    senna_walker walker (
      .clk           (core_clk),
      .reset         (!reset_n_q),
      .start         (walker_start[slot]),
      .start_info    (start_info),
      .beat_valid    (beat_valid[slot]),
      .beat_address  (beat_address),
      .beat_last     (beat_last),
      .ram_request   (ram_request[slot]),
      .ram_address   (ram_address[slot]),
      .ram_grant     (ram_grant[slot]),
      .ram_read_data (ram_read_data[slot]),
      .bin_valid     (bin_valid[slot]),
      .bin_context   (bin_context[slot]),
      .bin_value     (bin_value[slot]),
      .bin_taken     (bin_taken[slot]),
      .walk_done     (walk_done[slot]),
      .bypass_bits   (bypass_bits[slot])
    );

    assign bin_word[slot] = bin_context[slot][7:1];
  end

  // context loop
  logic                    issue_valid;
  logic [7:0]              issue_context;
  logic                    issue_value;
  logic [SLOTS-1:0]        in_flight;
  logic                    select_valid;
  logic [SLOTS-1:0]        select_slots;
  logic [7:0]              select_context;
  logic                    select_value;
  logic [29:0]             select_state;
  logic                    update_valid;
  logic [SLOTS-1:0]        update_slots;
  logic [17:0]             update_cost;
  logic                    write_valid;
  logic [SLOTS-1:0]        write_low;
  logic [SLOTS-1:0]        write_high;
  logic [7:0]              write_context;
  logic [29:0]             write_state;

  senna_issue #(.SLOTS(SLOTS)) issue (
    .clk           (core_clk),
    .reset         (!issue_reset_n_q),
    .bin_valid     (bin_valid),
    .bin_context   (bin_context),
    .bin_value     (bin_value),
    .grant         (bin_taken),
    .issue_valid   (issue_valid),
    .issue_context (issue_context),
    .issue_value   (issue_value),
    .in_flight     (in_flight)
  );

  senna_ctx_store #(.SLOTS(SLOTS)) store (
    .clk            (clk),
    .core_clk       (core_clk),
    .reset          (!store_reset_n_q),
    .start          (start),
    .issue_valid    (issue_valid),
    .issue_slots    (bin_taken),
    .issue_words    (bin_word),
    .issue_context  (issue_context),
    .issue_value    (issue_value),
    .select_valid   (select_valid),
    .select_slots   (select_slots),
    .select_context (select_context),
    .select_value   (select_value),
    .select_state   (select_state),
    .write_low      (write_low),
    .write_high     (write_high),
    .write_context  (write_context),
    .write_state    (write_state),
    .rdo_valid      (rdo_valid),
    .rdo_slot       (rdo_slot),
    .rdo_addr       (rdo_addr),
    .rdo_rvalid     (rdo_rvalid),
    .rdo_data       (rdo_data),
    .rdo_dirty      (rdo_dirty),
    .snap_valid     (snap_valid),
    .snap_addr      (snap_addr),
    .snap_data      (snap_data)
  );

  senna_update #(.SLOTS(SLOTS)) update (
    .clk            (core_clk),
    .reset          (!update_reset_n_q),
    .select_valid   (select_valid),
    .select_slots   (select_slots),
    .select_context (select_context),
    .select_value   (select_value),
    .select_state   (select_state),
    .update_valid   (update_valid),
    .update_slots   (update_slots),
    .update_cost    (update_cost),
    .write_valid    (write_valid),
    .write_low      (write_low),
    .write_high     (write_high),
    .write_context  (write_context),
    .write_state    (write_state)
  );

  // accumulators and results
  logic        push_valid;
  logic [2:0]  push_slot;
  logic [11:0] push_bins;
  logic [31:0] push_rate;
  logic [15:0] push_bypass;

  senna_accum #(.SLOTS(SLOTS)) accum (
    .clk          (core_clk),
    .reset        (!accum_reset_n_q),
    .start        (start),
    .update_valid (update_valid),
    .update_slots (update_slots),
    .update_cost  (update_cost),
    .running      (slot_running),
    .walk_done    (walk_done),
    .bypass_bits  (bypass_bits),
    .in_flight    (in_flight),
    .push_valid   (push_valid),
    .push_slot    (push_slot),
    .push_bins    (push_bins),
    .push_rate    (push_rate),
    .push_bypass  (push_bypass)
  );

  senna_lane_results #(.SLOTS(SLOTS)) results (
    .clk          (clk),
    .reset        (!results_reset_n_q),
    .start        (start),
    .push_valid   (push_valid),
    .push_slot    (push_slot),
    .push_bins    (push_bins),
    .push_rate    (push_rate),
    .push_bypass  (push_bypass),
    .retired      (write_valid),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_take     (res_take),
    .slot_running (slot_running),
    .evt_bin      (evt_bin),
    .evt_done     (evt_done),
    .evt_bypass   (evt_bypass)
  );

endmodule
