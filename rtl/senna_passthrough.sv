// Reconstruction pass-through, two register stages
module senna_passthrough (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         stage_valid;
  logic [511:0] stage_data;
  logic [15:0]  stage_clk;
  logic         out_clk;

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      out_valid <= stage_valid;
    end
  end

  // Data stages, each clocked only when its valid bit comes in
  // The input stage has one gate for each 32 bits. Its enable is the input port itself, and
  // one gate for all 512 bits stood at the root of their clock tree, so early that the enable
  // missed the gate's setup by 80 ps at the top's global route. Each small gate stands one
  // buffer from its flops.
  for (genvar group = 0; group < 16; group++) begin : g_stage
    senna_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (in_valid),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[group])
    );

    logic [31:0] words;

    always_ff @(posedge stage_clk[group]) begin
      words <= in_data[32*group +: 32];
    end

    assign stage_data[32*group +: 32] = words;
  end

  // The output stage stays shut in reset, so the data holds while valid is low.
  senna_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (stage_valid && !reset),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= stage_data;
  end

endmodule
