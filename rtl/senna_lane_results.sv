// Result queue of a lane, one entry per slot, oldest entry in the head
// register so that res_valid and res_data come straight from flops. It also
// keeps the running bit of each slot and the event outputs.
module senna_lane_results #(
  parameter int SLOTS = 4
) (
  input  logic             clk,
  input  logic             reset,

  input  logic [SLOTS-1:0] start,
  input  logic             push_valid,
  input  logic [2:0]       push_slot,
  input  logic [11:0]      push_bins,
  input  logic [31:0]      push_rate,
  input  logic [15:0]      push_bypass,
  input  logic             retired,

  output logic             res_valid,
  output logic [46:0]      res_data,
  input  logic             res_take,

  output logic [SLOTS-1:0] slot_running,
  output logic             evt_bin,
  output logic             evt_done,
  output logic [15:0]      evt_bypass
);

  logic                   take_q;
  logic [SLOTS-1:0]       entry_valid;
  logic [SLOTS-1:0][46:0] entry;
  logic [SLOTS-1:0]       kept_valid;
  logic [SLOTS-1:0][46:0] kept;
  logic                   pop;
  logic [SLOTS-1:0]       fill;

  always_ff @(posedge clk) begin
    if (reset) begin
      take_q <= 1'b0;
    end else begin
      take_q <= res_take;
    end
  end

  // shift down on a take, then fill the first free entry
  assign pop = take_q && entry_valid[0];
  assign kept_valid = pop ? entry_valid >> 1 : entry_valid;
  assign kept = pop ? entry >> 47 : entry;
  assign fill = {SLOTS{push_valid}} & ~kept_valid & {kept_valid[SLOTS-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept_valid | fill;
    end
    for (int index = 0; index < SLOTS; index++) begin
      entry[index] <= fill[index] ? {push_slot, push_bins, push_rate} : kept[index];
    end
  end

  assign res_valid = entry_valid[0];
  assign res_data = entry[0];

  // running slots and events
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_running <= '0;
      evt_bin <= 1'b0;
      evt_done <= 1'b0;
      evt_bypass <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (start[slot]) begin
          slot_running[slot] <= 1'b1;
        end else if (push_valid && push_slot == 3'(slot)) begin
          slot_running[slot] <= 1'b0;
        end
      end
      evt_bin <= retired;
      evt_done <= push_valid;
      evt_bypass <= push_bypass;
    end
  end

endmodule
