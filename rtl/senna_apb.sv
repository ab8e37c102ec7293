// APB registers in the apb_pclk domain.
// Each access is checked in its setup cycle and ends in the next cycle from flops,
// unless a crossing is busy, in which case we hold apb_pready low and check again.
// Writes take effect on the edge that raises apb_pready.
module senna_apb (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cfg_toggle,
  output logic [4:0]  cfg_value,
  output logic        apb_active,
  output logic        snapshot_request,
  input  logic        cfg_ack,
  input  logic        cfg_request,
  input  logic        snapshot_ack,
  input  logic        counters_stale,
  input  logic [31:0] held_candidates,
  input  logic [31:0] held_context_bins,
  input  logic [31:0] held_bypass_bits,
  input  logic [31:0] held_stall_cycles,
  input  logic [31:0] held_refused,
  input  logic [7:0]  core_status,
  input  logic        core_error
);

  localparam logic [31:0] BlockId = 32'h5352_4501;

  logic reset;
  assign reset = !apb_presetn;

  // Synchronizers from the core domain, without reset so that they keep tracking the core
  logic       ack_sync;
  logic       request_sync;
  logic       snapshot_ack_sync;
  logic [7:0] status_sync;
  logic       error_sync;
  logic       stale_sync;

  senna_sync #(.WIDTH(13)) u_sync (
    .clk      (apb_pclk),
    .reset    (1'b0),
    .data_in  ({cfg_ack, cfg_request, snapshot_ack, core_status, core_error, counters_stale}),
    .data_out ({ack_sync, request_sync, snapshot_ack_sync, status_sync, error_sync, stale_sync})
  );

  logic cfg_busy;
  logic snapshot_busy;
  logic cleared_busy;
  logic counters_cleared;
  assign cfg_busy = cfg_toggle != ack_sync;
  assign snapshot_busy = snapshot_request != snapshot_ack_sync;
  assign cleared_busy = counters_cleared != stale_sync;

  // Address decode
  logic hit_id;
  logic hit_enable;
  logic hit_status;
  logic hit_error;
  logic hit_snapshot;
  logic hit_counter;
  logic mapped;

  assign hit_id = apb_paddr == 12'h000;
  assign hit_enable = apb_paddr == 12'h004;
  assign hit_status = apb_paddr == 12'h008;
  assign hit_error = apb_paddr == 12'h00C;
  assign hit_snapshot = apb_paddr == 12'h010;
  assign hit_counter = apb_paddr[11:5] == 7'd1 && apb_paddr[4:0] <= 5'h10 && apb_paddr[1:0] == 2'd0;
  assign mapped = hit_id || hit_enable || hit_status || hit_error || hit_snapshot || hit_counter;

  // Access checks
  logic refuse;
  logic read_only;
  logic wait_crossing;
  logic finish;

  assign read_only = hit_id || hit_status || hit_counter;
  assign refuse = !apb_pprot[0] || apb_pprot[2] || !mapped
               || (apb_pwrite && (apb_pstrb != 4'hF || apb_pprot[1] || read_only));
  assign wait_crossing = !refuse && ((hit_counter && (snapshot_busy || cleared_busy))
                                     || (apb_pwrite && hit_snapshot && snapshot_busy)
                                     || (apb_pwrite && (hit_enable || hit_error) && cfg_busy));
  assign finish = apb_psel && !apb_pready && !wait_crossing;

  // Read data
  logic [3:0]  lane_enable;
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = BlockId;
    end
    if (hit_enable) begin
      read_value = {28'd0, lane_enable};
    end
    if (hit_status) begin
      read_value = {23'd0, snapshot_busy, status_sync};
    end
    if (hit_error) begin
      read_value = {31'd0, error_sync};
    end
    if (hit_counter) begin
      case (apb_paddr[4:2])
        3'd0: read_value = held_candidates;
        3'd1: read_value = held_context_bins;
        3'd2: read_value = held_bypass_bits;
        3'd3: read_value = held_stall_cycles;
        default: read_value = held_refused;
      endcase
      if (counters_cleared) begin
        read_value = '0;
      end
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (apb_pready && apb_penable) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (finish) begin
      apb_pready <= 1'b1;
      apb_pslverr <= refuse;
      apb_prdata <= (refuse || apb_pwrite) ? 32'd0 : read_value;
    end
  end

  // Register writes
  logic write_enable;
  logic write_clear;
  logic write_snapshot;

  assign write_enable = finish && !refuse && apb_pwrite && hit_enable;
  assign write_clear = finish && !refuse && apb_pwrite && hit_error && apb_pwdata[0];
  assign write_snapshot = finish && !refuse && apb_pwrite && hit_snapshot && apb_pwdata[0];

  always_ff @(posedge apb_pclk) begin
    if (reset) begin
      lane_enable <= 4'hF;
    end else if (write_enable) begin
      lane_enable <= apb_pwdata[3:0];
    end
  end

  // Snapshot request
  // The reset clears the toggle only once apb_active is already low, so the core sees the
  // APB side leave before the toggle changes and follows it without a copy.
  always_ff @(posedge apb_pclk) begin
    if (reset) begin
      if (!apb_active) begin
        snapshot_request <= 1'b0;
      end
    end else if (write_snapshot) begin
      snapshot_request <= !snapshot_request;
    end
  end

  // Configuration sends
  // A write sends the new value, and otherwise the core's request sends the current one again.
  always_ff @(posedge apb_pclk) begin
    if (reset) begin
      cfg_toggle <= 1'b0;
      cfg_value <= 5'h0F;
    end else if (write_enable) begin
      cfg_toggle <= !cfg_toggle;
      cfg_value <= {1'b0, apb_pwdata[3:0]};
    end else if (write_clear) begin
      cfg_toggle <= !cfg_toggle;
      cfg_value <= {1'b1, lane_enable};
    end else if (request_sync && !cfg_busy) begin
      cfg_toggle <= !cfg_toggle;
      cfg_value <= {1'b0, lane_enable};
    end
  end

  // Counters cleared by a core reset
  // The flag follows the core's stale flag a cycle late, and a counter read waits while
  // the two differ, so the flag is steady on the edge that takes the read's data and
  // through its access phase. It has no APB reset, because an APB reset alone keeps the
  // snapshot.
  always_ff @(posedge apb_pclk) begin
    counters_cleared <= stale_sync;
  end

  always_ff @(posedge apb_pclk) begin
    if (reset) begin
      apb_active <= 1'b0;
    end else begin
      apb_active <= 1'b1;
    end
  end

endmodule
