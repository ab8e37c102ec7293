// Simulation model of the fakeram7_64x256 single-port RAM
module fakeram7_64x256 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [5:0]    addr_in,
  input  logic [255:0]  wd_in,
  output logic [255:0]  rd_out
);

  logic [255:0] words [64];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end
  end

  // Read data is defined only in the cycle after a read. At every other edge we
  // scramble it so that a design relying on held data fails in simulation.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= words[addr_in];
    end else begin
      rd_out <= ~{rd_out[254:0], rd_out[255]};
    end
  end

endmodule
