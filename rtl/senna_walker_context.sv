// Three pipeline stages of the scan walker that turn a selected position into
// bins. The first stage sums the template, picks the sig and level offsets and
// prepares the value to be coded in Golomb-Rice. The second picks the Rice
// parameter and shifts, and the third forms the bins and the bypass bits, so
// the emitter only has to send them.
module senna_walker_context
  import senna_tables_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        chroma,

  input  logic        in_valid,
  output logic        in_ready,
  output logic        in_empty,
  input  logic        in_csbf,
  input  logic        in_final,
  input  logic        in_pass,
  input  logic        in_inferred,
  input  logic [15:0] in_level,      // signed level, or a flag's value and neighbour bit
  input  logic [29:0] in_neighbours,
  input  logic [5:0]  in_diagonal,

  output logic        out_valid,
  input  logic        out_take,
  output logic        out_csbf,
  output logic        out_final,
  output logic [3:0]  out_bins,
  output logic [3:0]  out_values,
  output logic [4:0]  out_sig_offset,
  output logic [4:0]  out_level_offset,
  output logic [5:0]  out_bypass_bits
);

  // Golomb-Rice length less the k suffix bits, from the quotient u >> k
  function automatic logic [5:0] prefix_length(input logic [15:0] quotient);
    logic [15:0] excess;
    logic [3:0]  exponent;
    excess = quotient - 16'd4;
    exponent = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (excess[bit_index]) begin
        exponent = 4'(bit_index);
      end
    end
    if (quotient < 16'd5) begin
      prefix_length = 6'(quotient[2:0]) + 6'd1;
    end else begin
      prefix_length = 6'd6 + {1'b0, exponent, 1'b0};
    end
  endfunction

  // The Rice parameter is RICE[min(max(sumabs - 20, 0), 31)] in pass 1 and
  // RICE[min(sumabs, 31)] in bypass. We compare sumabs against the sums where
  // the table steps, which is shorter than the subtract and the lookup.
  function automatic logic [1:0] rice_step(input logic [5:0] sum_abs, input logic pass);
    logic [6:0] bias;
    bias = pass ? 7'd20 : 7'd0;
    rice_step = 2'd0;
    for (int index = 1; index < 32; index++) begin
      if (rice_parameter(5'(index)) != rice_parameter(5'(index - 1)) && 7'(sum_abs) >= 7'(index) + bias) begin
        rice_step = rice_parameter(5'(index));
      end
    end
  endfunction

  // stage registers
  logic        stage2_valid;
  logic        stage2_csbf;
  logic        stage2_final;
  logic        stage2_pass;
  logic        stage2_inferred;
  logic        stage2_nonzero;
  logic        stage2_above_one;
  logic        stage2_above_three;
  logic        stage2_odd;
  logic        stage2_rice;
  logic [15:0] stage2_remainder;
  logic [5:0]  stage2_sum_abs;
  logic [4:0]  stage2_sig_offset;
  logic [4:0]  stage2_level_offset;

  logic        stage3_valid;
  logic        stage3_csbf;
  logic        stage3_final;
  logic [3:0]  stage3_bins;
  logic [3:0]  stage3_values;
  logic        stage3_nonzero;
  logic        stage3_rice;
  logic [15:0] stage3_quotient;
  logic [1:0]  stage3_rice_k;
  logic [4:0]  stage3_sig_offset;
  logic [4:0]  stage3_level_offset;

  logic stage3_advance;
  logic stage3_ready;
  logic stage2_advance;
  logic stage2_ready;

  assign stage3_advance = stage3_valid && (!out_valid || out_take);
  assign stage3_ready = !stage3_valid || stage3_advance;
  assign stage2_advance = stage2_valid && stage3_ready;
  assign stage2_ready = !stage2_valid || stage2_advance;
  assign in_ready = stage2_ready;
  assign in_empty = !stage2_valid;

  // template sums
  logic [5:0] neighbour [5];
  logic [2:0] first_value [5];
  logic [2:0] excess_value [5];
  logic [4:0] sum1;
  logic [4:0] level_excess;
  logic [7:0] sum_abs;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      neighbour[index] = in_neighbours[6 * index +: 6];
      if (neighbour[index] < 6'd4) begin
        first_value[index] = neighbour[index][2:0];
        excess_value[index] = (neighbour[index] == 6'd0) ? 3'd0 : neighbour[index][2:0] - 3'd1;
      end else begin
        first_value[index] = {2'b10, neighbour[index][0]};
        excess_value[index] = 3'd3 + {2'b00, neighbour[index][0]};
      end
    end
    sum1 = (5'(first_value[0]) + 5'(first_value[1])) + (5'(first_value[2]) + 5'(first_value[3]))
           + 5'(first_value[4]);
    level_excess = (5'(excess_value[0]) + 5'(excess_value[1])) + (5'(excess_value[2]) + 5'(excess_value[3]))
                   + 5'(excess_value[4]);
    sum_abs = (8'(neighbour[0]) + 8'(neighbour[1])) + (8'(neighbour[2]) + 8'(neighbour[3])) + 8'(neighbour[4]);
  end

  // offsets
  logic [1:0] sig_template;
  logic [2:0] level_template;
  logic [4:0] sig_base;
  logic [4:0] level_base;

  always_comb begin
    sig_template = (sum1 >= 5'd5) ? 2'd3 : 2'((sum1 + 5'd1) >> 1);
    level_template = (level_excess >= 5'd4) ? 3'd4 : level_excess[2:0];

    if (chroma) begin
      sig_base = (in_diagonal < 6'd2) ? 5'd16 : 5'd12;
      level_base = (in_diagonal == 6'd0) ? 5'd25 : 5'd20;
    end else begin
      sig_base = (in_diagonal < 6'd2) ? 5'd8 : (in_diagonal < 6'd5) ? 5'd4 : 5'd0;
      if (in_diagonal == 6'd0) begin
        level_base = 5'd15;
      end else if (in_diagonal < 6'd3) begin
        level_base = 5'd10;
      end else if (in_diagonal < 6'd10) begin
        level_base = 5'd5;
      end else begin
        level_base = 5'd0;
      end
    end
  end

  // value to code
  logic [15:0] magnitude;
  logic [15:0] pass_level;

  assign magnitude = in_level[15] ? 16'(-in_level) : in_level;
  assign pass_level = (in_inferred && magnitude == 16'd0) ? 16'd1 : magnitude;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else if (stage2_ready) begin
      stage2_valid <= in_valid;
    end
  end

  // A coded subblock flag rides in the same stages, with its value in bit 0
  // of the level and the neighbour flag in bit 1.
  always_ff @(posedge clk) begin
    if (stage2_ready) begin
      stage2_csbf <= in_csbf;
      stage2_final <= in_final;
      stage2_pass <= in_pass;
      stage2_inferred <= in_inferred;
      stage2_nonzero <= in_csbf ? in_level[0] : pass_level != 16'd0;
      stage2_above_one <= pass_level > 16'd1;
      stage2_above_three <= pass_level > 16'd3;
      stage2_odd <= pass_level[0];
      stage2_rice <= !in_pass || pass_level > 16'd3;
      stage2_remainder <= in_pass ? (pass_level - 16'd4) >> 1 : magnitude;
      stage2_sum_abs <= (sum_abs >= 8'd48) ? 6'd48 : sum_abs[5:0];
      stage2_sig_offset <= in_csbf ? {4'd0, in_level[1]} : sig_base + 5'(sig_template);
      stage2_level_offset <= level_base + 5'(level_template);
    end
  end

  // Rice parameter and bins
  logic [1:0] rice_k;
  logic [3:0] bin_mask;
  logic [3:0] bin_values;

  always_comb begin
    rice_k = rice_step(stage2_sum_abs, stage2_pass);
    bin_mask = {stage2_above_one, stage2_above_one, stage2_nonzero, !stage2_inferred};
    bin_values = {stage2_above_three, stage2_odd, stage2_above_one, stage2_nonzero};
    if (!stage2_pass) begin
      bin_mask = 4'b0000;
    end
    if (stage2_csbf) begin
      bin_mask = 4'b0001;
      bin_values = {3'b000, stage2_nonzero};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else if (stage3_ready) begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_ready) begin
      stage3_csbf <= stage2_csbf;
      stage3_final <= stage2_final;
      stage3_bins <= bin_mask;
      stage3_values <= bin_values;
      stage3_nonzero <= stage2_nonzero && !stage2_csbf;
      stage3_rice <= stage2_rice && !stage2_csbf;
      stage3_quotient <= stage2_remainder >> rice_k;
      stage3_rice_k <= rice_k;
      stage3_sig_offset <= stage2_sig_offset;
      stage3_level_offset <= stage2_level_offset;
    end
  end

  // bypass bits
  logic [5:0] bypass_bits;

  always_comb begin
    bypass_bits = 6'(stage3_nonzero);
    if (stage3_rice) begin
      bypass_bits = prefix_length(stage3_quotient) + 6'(stage3_rice_k) + 6'(stage3_nonzero);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_take) begin
      out_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || out_take) begin
      out_csbf <= stage3_csbf;
      out_final <= stage3_final;
      out_bins <= stage3_bins;
      out_values <= stage3_values;
      out_sig_offset <= stage3_sig_offset;
      out_level_offset <= stage3_level_offset;
      out_bypass_bits <= bypass_bits;
    end
  end

endmodule
