// Arithmetic of the context loop. In Select we form the probability, look up
// the cost and shift both estimates' steps. In Update we add the steps and the
// cost goes to the accumulators. The Write stage registers drive the private
// RAMs' write ports, with a mask flop per slot and half.
module senna_update #(
  parameter int SLOTS = 4
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             select_valid,
  input  logic [SLOTS-1:0] select_slots,
  input  logic [7:0]       select_context,
  input  logic             select_value,
  input  logic [29:0]      select_state,

  output logic             update_valid,
  output logic [SLOTS-1:0] update_slots,
  output logic [17:0]      update_cost,

  output logic             write_valid,
  output logic [SLOTS-1:0] write_low,
  output logic [SLOTS-1:0] write_high,
  output logic [7:0]       write_context,
  output logic [29:0]      write_state
);

  logic [14:0] select_p0;
  logic [14:0] select_p1;
  logic        low_carry;
  logic [6:0]  sum_high;
  logic [6:0]  sum_high_carry;
  logic [6:0]  probability_high;
  logic [6:0]  cost_index;
  logic [3:0]  rate;
  logic [15:0] room0;
  logic [15:0] room1;
  logic [13:0] step0;
  logic [10:0] step1;

  // Cost from the state before the update. The cost needs bits 14:8 of
  // (p0 + p1) >> 1. We split the sum with a carry select, since the flow maps
  // adders as ripple chains and this one sits in front of the table.
  assign select_p0 = select_state[14:0];
  assign select_p1 = select_state[29:15];
  assign low_carry = 1'(({1'b0, select_p0[7:0]} + {1'b0, select_p1[7:0]}) >> 8);
  assign sum_high = 7'(({1'b0, select_p0[14:8]} + {1'b0, select_p1[14:8]}) >> 1);
  assign sum_high_carry = 7'(({1'b0, select_p0[14:8]} + {1'b0, select_p1[14:8]} + 8'd1) >> 1);
  assign probability_high = low_carry ? sum_high_carry : sum_high;
  assign cost_index = select_value ? probability_high : ~probability_high;

  // steps toward the bin, shifts 2 to 5 and 5 to 11
  assign rate = senna_tables_pkg::context_rate_index(select_context);
  assign room0 = select_value ? 16'd32768 - {1'b0, select_p0} : {1'b0, select_p0};
  assign room1 = select_value ? 16'd32768 - {1'b0, select_p1} : {1'b0, select_p1};
  assign step0 = 14'(room0 >> (3'd2 + 3'(rate[3:2])));
  assign step1 = 11'(room1 >> (4'd5 + 4'(rate[3:2]) + 4'(rate[1:0])));

  // Update stage
  logic        update_value;
  logic [7:0]  update_context;
  logic [14:0] update_p0;
  logic [14:0] update_p1;
  logic [13:0] update_step0;
  logic [10:0] update_step1;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= select_valid;
    end
    update_slots <= select_slots;
    update_context <= select_context;
    update_value <= select_value;
    update_cost <= senna_tables_pkg::entropy_cost(cost_index);
    update_p0 <= select_p0;
    update_p1 <= select_p1;
    update_step0 <= step0;
    update_step1 <= step1;
  end

  // Write stage
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_low <= '0;
      write_high <= '0;
    end else begin
      write_valid <= update_valid;
      write_low <= update_slots & {SLOTS{update_valid && !update_context[0]}};
      write_high <= update_slots & {SLOTS{update_valid && update_context[0]}};
    end
    write_context <= update_context;
    if (update_value) begin
      write_state <= {update_p1 + 15'(update_step1), update_p0 + 15'(update_step0)};
    end else begin
      write_state <= {update_p1 - 15'(update_step1), update_p0 - 15'(update_step0)};
    end
  end

endmodule
