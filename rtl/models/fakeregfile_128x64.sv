// Simulation model of the fakeregfile_128x64 register file, one read and one masked write port
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] words [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read on the edge of a write to the same word returns the old word. Read data
  // is scrambled at every edge without a read, as in the single-port models.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words[raddr_in];
    end else begin
      rdata_out <= ~{rdata_out[62:0], rdata_out[63]};
    end
  end

endmodule
