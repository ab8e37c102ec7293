// Rate accumulators of a lane. Each slot sums the costs of its bins and counts
// them from its first beat on. A slot whose walk is over and whose last bin has
// been written back is finished. We take one finished slot per cycle, the
// lowest first, into a closing register and add its bypass bits there.
module senna_accum #(
  parameter int SLOTS = 4
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [SLOTS-1:0]       start,

  input  logic                   update_valid,
  input  logic [SLOTS-1:0]       update_slots,
  input  logic [17:0]            update_cost,

  input  logic [SLOTS-1:0]       running,
  input  logic [SLOTS-1:0]       walk_done,
  input  logic [SLOTS-1:0][15:0] bypass_bits,
  input  logic [SLOTS-1:0]       in_flight,

  output logic                   push_valid,
  output logic [2:0]             push_slot,
  output logic [11:0]            push_bins,
  output logic [31:0]            push_rate,
  output logic [15:0]            push_bypass
);

  logic [SLOTS-1:0][15:0] rate_low;
  logic [SLOTS-1:0][15:0] rate_high;
  logic [SLOTS-1:0][11:0] bin_count;
  logic [15:0]            current_low;
  logic [11:0]            current_count;
  logic [16:0]            low_sum;
  logic [SLOTS-1:0]       carry_slots;
  logic [2:0]             carry_value;
  logic [15:0]            current_high;

  // The sum is kept in two halves. Update adds the cost to the low half, and
  // the next cycle adds the carry and cost bits 17:16 to the high half, since
  // the flow maps a 32-bit adder as one ripple chain. A slot's next bin comes
  // four cycles later, and it finishes only after its last bin's Write stage.
  always_comb begin
    current_low = '0;
    current_count = '0;
    current_high = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      current_low = current_low | (rate_low[slot] & {16{update_slots[slot]}});
      current_count = current_count | (bin_count[slot] & {12{update_slots[slot]}});
      current_high = current_high | (rate_high[slot] & {16{carry_slots[slot]}});
    end
  end

  assign low_sum = {1'b0, current_low} + {1'b0, update_cost[15:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      carry_slots <= '0;
    end else begin
      carry_slots <= update_slots & {SLOTS{update_valid}};
    end
    carry_value <= 3'(update_cost[17:16]) + 3'(low_sum[16]);
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
    always_ff @(posedge clk) begin
      if (start[slot]) begin
        rate_low[slot] <= '0;
        rate_high[slot] <= '0;
        bin_count[slot] <= '0;
      end else begin
        if (update_valid && update_slots[slot]) begin
          rate_low[slot] <= low_sum[15:0];
          bin_count[slot] <= current_count + 1'b1;
        end
        if (carry_slots[slot]) begin
          rate_high[slot] <= current_high + 16'(carry_value);
        end
      end
    end
  end

  // finished slots
  logic [SLOTS-1:0] closing;
  logic [SLOTS-1:0] finished;
  logic [SLOTS-1:0] chosen;
  logic [31:0]      closing_sum;
  logic [11:0]      closing_bins;
  logic [15:0]      closing_bypass;

  // The slot in the closing register still runs until its push, so it is kept out.
  assign finished = running & walk_done & ~in_flight & ~closing;
  assign chosen = finished & (~finished + 1'b1);

  always_ff @(posedge clk) begin
    if (reset) begin
      closing <= '0;
    end else begin
      closing <= chosen;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (chosen[slot]) begin
        closing_sum <= {rate_high[slot], rate_low[slot]};
        closing_bins <= bin_count[slot];
        closing_bypass <= bypass_bits[slot];
      end
    end
  end

  // result of the closing slot
  always_comb begin
    push_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (closing[slot]) begin
        push_slot = 3'(slot);
      end
    end
  end

  assign push_valid = |closing;
  assign push_bins = closing_bins;
  assign push_bypass = push_valid ? closing_bypass : '0;
  assign push_rate = closing_sum + {1'b0, closing_bypass, 15'b0};

endmodule
