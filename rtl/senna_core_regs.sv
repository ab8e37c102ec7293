// Core side of the APB crossings, the counters and the status bits.
// The configuration arrives as a held value with a toggle, and we capture it when the
// synchronized toggle differs from our acknowledge, which always follows the toggle.
// Counter snapshots work the same way in the other direction, where a request toggle
// copies the counters into held registers that the APB side reads directly. Only that
// copy changes them. A stale flag, set by our reset and cleared by a copy made out of
// reset, tells the APB side to read 0 instead.
module senna_core_regs (
  input  logic            clk,
  input  logic            reset,

  input  logic            cfg_toggle,
  input  logic [4:0]      cfg_value,
  input  logic            apb_active,
  input  logic            snapshot_request,
  output logic            cfg_ack,
  output logic            cfg_request,
  output logic            snapshot_ack,
  output logic            counters_stale,
  output logic [31:0]     held_candidates,
  output logic [31:0]     held_context_bins,
  output logic [31:0]     held_bypass_bits,
  output logic [31:0]     held_stall_cycles,
  output logic [31:0]     held_refused,
  output logic [7:0]      status,
  output logic            error,

  output logic            ports_open,
  output logic [3:0]      lane_enable,

  input  logic            candidate_event,
  input  logic            stall_event,
  input  logic            refused_event,
  input  logic [3:0]      lane_evt_bin,
  input  logic [3:0]      lane_evt_done,
  input  logic [3:0][15:0] lane_evt_bypass,
  input  logic [3:0][3:0] lane_slot_running,
  input  logic            stack_busy,
  input  logic            select_pending,
  input  logic            epoch
);

  // Synchronizers from the APB domain
  // They have no reset, so a reset of either side leaves them tracking the other side.
  logic toggle_sync;
  logic active_sync;
  logic request_sync;

  senna_sync #(.WIDTH(3)) u_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  ({cfg_toggle, apb_active, snapshot_request}),
    .data_out ({toggle_sync, active_sync, request_sync})
  );

  // Configuration capture
  // While either side is in reset the acknowledge follows the toggle without a capture,
  // so the APB side is never left waiting and only toggles sent afterwards are taken.
  logic configured;
  logic capture;
  assign capture = !reset && active_sync && (toggle_sync != cfg_ack);

  always_ff @(posedge clk) begin
    cfg_ack <= toggle_sync;
  end

  // The ports close as soon as an APB reset shows, a cycle before configured falls.
  assign ports_open = configured && active_sync;

  always_ff @(posedge clk) begin
    if (reset || !active_sync) begin
      configured <= 1'b0;
    end else if (capture) begin
      configured <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_request <= 1'b0;
    end else begin
      cfg_request <= !configured && !capture;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_enable <= 4'hF;
    end else if (capture) begin
      lane_enable <= cfg_value[3:0];
    end
  end

  // Sticky error
  always_ff @(posedge clk) begin
    if (reset) begin
      error <= 1'b0;
    end else if (refused_event) begin
      error <= 1'b1;
    end else if (capture && cfg_value[4]) begin
      error <= 1'b0;
    end
  end

  // Lane events
  logic [3:0]       bin_sample;
  logic [3:0]       done_sample;
  logic [3:0][15:0] bypass_sample;
  logic [3:0][3:0]  running_sample;

  always_ff @(posedge clk) begin
    bin_sample <= lane_evt_bin;
    done_sample <= lane_evt_done;
    bypass_sample <= lane_evt_bypass;
    running_sample <= lane_slot_running;
  end

  logic [2:0]  bin_sum;
  logic [17:0] bypass_sum;

  always_ff @(posedge clk) begin
    bin_sum <= 3'(bin_sample[0]) + 3'(bin_sample[1]) + 3'(bin_sample[2]) + 3'(bin_sample[3]);
    bypass_sum <= (done_sample[0] ? 18'(bypass_sample[0]) : 18'd0)
                + (done_sample[1] ? 18'(bypass_sample[1]) : 18'd0)
                + (done_sample[2] ? 18'(bypass_sample[2]) : 18'd0)
                + (done_sample[3] ? 18'(bypass_sample[3]) : 18'd0);
  end

  // Counters
  logic [31:0] candidates;
  logic [31:0] context_bins;
  logic [31:0] bypass_bits;
  logic [31:0] stall_cycles;
  logic [31:0] refused;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidates <= '0;
      context_bins <= '0;
      bypass_bits <= '0;
      stall_cycles <= '0;
      refused <= '0;
    end else begin
      candidates <= candidates + 32'(candidate_event);
      context_bins <= context_bins + 32'(bin_sum);
      bypass_bits <= bypass_bits + 32'(bypass_sum);
      stall_cycles <= stall_cycles + 32'(stall_event);
      refused <= refused + 32'(refused_event);
    end
  end

  // Counter snapshot
  logic copy;
  logic copied;
  logic copy_settled;

  // While the APB side is in reset the acknowledge follows the request without a copy,
  // so its reset changes neither the held registers nor the stale flag.
  assign copy = active_sync && (request_sync != copied);

  // The acknowledge follows the copy by two cycles, so the APB side sees the new stale
  // flag no later than the acknowledge, although each crosses through its own synchronizer.
  always_ff @(posedge clk) begin
    copied <= request_sync;
    copy_settled <= copied;
    snapshot_ack <= copy_settled;
  end

  // The held registers keep their values through our reset, since the APB side may be
  // reading them. They are unknown until the first snapshot, while the stale flag is set.
  always_ff @(posedge clk) begin
    if (copy) begin
      held_candidates <= candidates;
      held_context_bins <= context_bins;
      held_bypass_bits <= bypass_bits;
      held_stall_cycles <= stall_cycles;
      held_refused <= refused;
    end
  end

  // Stale flag
  // It stays set from our reset to the next copy, so even a short reset reaches the
  // slower side, and a copy made after the reset clears it whenever it was requested.
  always_ff @(posedge clk) begin
    if (reset) begin
      counters_stale <= 1'b1;
    end else if (copy) begin
      counters_stale <= 1'b0;
    end
  end

  // Status, registered before it crosses
  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
    end else begin
      status <= {|running_sample[3], |running_sample[2], |running_sample[1], |running_sample[0],
                 configured, epoch, select_pending, stack_busy};
    end
  end

endmodule
