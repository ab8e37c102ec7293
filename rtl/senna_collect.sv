// Result collector.
// We look at one lane per cycle in strict rotation and move its oldest result to the
// rate port when the port register is free or being emptied. A lane is thus looked at
// every fourth cycle, which is exactly when a take has come back in its sampled outputs.
module senna_collect (
  input  logic              clk,
  input  logic              reset,
  input  logic              port_reset,

  input  logic [3:0]        res_valid,
  input  logic [3:0][46:0]  res_data,
  output logic [3:0]        res_take,

  output logic              rate_valid,
  input  logic              rate_ready,
  output logic [63:0]       rate_data,

  input  logic [15:0][12:0] slot_tag,
  input  logic [15:0]       slot_hold,
  input  logic [15:0]       slot_epoch,
  output logic              accept,
  output logic [3:0]        accept_index,
  output logic              candidate_event
);

  // The slot table holds four slots per lane, so the third bit of a lane's slot number,
  // which a lane built with more slots would use, is not sampled and reads as 0.
  logic [3:0]       valid_sample;
  logic [3:0][45:0] data_sample;

  always_ff @(posedge clk) begin
    valid_sample <= res_valid;
    for (int lane = 0; lane < 4; lane++) begin
      data_sample[lane] <= 46'(res_data[lane]);
    end
  end

  // Rotation
  logic [1:0] turn;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 2'd0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  // Take
  logic        take;
  logic [45:0] result;
  logic [3:0]  index;

  assign result = data_sample[turn];
  assign index = {turn, result[45:44]};
  assign take = valid_sample[turn] && (!rate_valid || rate_ready);

  for (genvar lane = 0; lane < 4; lane++) begin : g_take
    always_ff @(posedge clk) begin
      if (reset) begin
        res_take[lane] <= 1'b0;
      end else begin
        res_take[lane] <= take && turn == lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      rate_valid <= 1'b0;
    end else if (take) begin
      rate_valid <= 1'b1;
    end else if (rate_ready) begin
      rate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      rate_data <= {slot_epoch[index], slot_hold[index], result[43:32], 1'b0, result[45:44], turn,
                    slot_tag[index], result[31:0]};
    end
  end

  // Port transfer
  assign accept = rate_valid && rate_ready;
  assign accept_index = {rate_data[46:45], rate_data[48:47]};

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_event <= 1'b0;
    end else begin
      candidate_event <= accept;
    end
  end

endmodule
