// Lane arithmetic

module mxe_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // EX1
  input  logic signed [15:0] operand_a,
  input  logic signed [15:0] operand_b,
  input  logic               invert_a,
  input  logic               invert_b,
  input  logic               carry,
  input  logic               alu_load,
  input  logic               product_load,
  input  logic               product_abs,
  input  logic [7:0]         coefficient_imm,
  input  logic [14:0]        round_bias,
  input  logic               pass,
  input  logic               multiply,
  input  logic               readout,
  input  logic [3:0]         shift,

  // EX2
  input  logic [15:0]        accumulator_value,

  output logic [15:0]        ex1_result,
  output logic [19:0]        product_low,
  output logic [19:0]        product_high,
  output logic [15:0]        ex2_result
);

  // Add, subtract or reverse-subtract with saturation
  logic signed [16:0] sum;
  logic [15:0]        alu_value;
  logic               alu_gclk;

  assign sum = 17'(signed'(invert_a ? ~operand_a : operand_a))
             + 17'(signed'(invert_b ? ~operand_b : operand_b))
             + 17'(carry);

  always_comb begin
    if (sum[16] != sum[15]) begin
      alu_value = sum[16] ? 16'h8000 : 16'h7fff;
    end else begin
      alu_value = sum[15:0];
    end
  end

  mxe_clock_gate u_alu_gate (
    .clk        (clk),
    .enable     (alu_load),
    .test_enable(scan_en),
    .gclk       (alu_gclk)
  );

  always_ff @(posedge alu_gclk) begin
    ex1_result <= alu_value;
  end

  // Take the absolute difference from A - B in the adder and B - A beside it
  logic [15:0] reverse_difference;
  logic [15:0] difference;

  assign reverse_difference = operand_b - operand_a;
  assign difference = sum[16] ? reverse_difference : sum[15:0];

  // Multiply by the low nibble unsigned with the rounding bias, and by the high nibble signed
  logic signed [7:0]  coefficient;
  logic signed [19:0] low_partial;
  logic signed [19:0] high_partial;
  logic               product_gclk;

  assign coefficient = coefficient_imm | operand_b[7:0];
  assign low_partial = 20'(operand_a) * signed'(20'(coefficient[3:0])) + signed'(20'(round_bias));
  assign high_partial = 20'(operand_a) * 20'(signed'(coefficient[7:4]));

  mxe_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_load),
    .test_enable(scan_en),
    .gclk       (product_gclk)
  );

  always_ff @(posedge product_gclk) begin
    product_low <= product_abs ? {4'd0, difference} : low_partial;
    product_high <= product_abs ? 20'd0 : high_partial;
  end

  // Copy the EX2 controls into every lane to limit their fan-out
  logic       result_pass;
  logic       result_multiply;
  logic       result_readout;
  logic [3:0] result_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pass <= 1'b0;
      result_multiply <= 1'b0;
      result_readout <= 1'b0;
    end else begin
      result_pass <= pass;
      result_multiply <= multiply;
      result_readout <= readout;
    end
  end

  always_ff @(posedge clk) begin
    result_shift <= shift;
  end

  // Sum the partial products, then shift and saturate
  logic signed [24:0] product;
  logic [15:0]        product_value;

  assign product = 25'(signed'(product_low)) + 25'(signed'({product_high, 4'd0}));

  mxe_round #(
    .WIDTH  (25),
    .HALF_UP(1'b0)
  ) u_round (
    .value (product),
    .shift (result_shift),
    .result(product_value)
  );

  // Select the EX2 result
  logic result_gclk;

  mxe_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_pass || result_multiply || result_readout),
    .test_enable(scan_en),
    .gclk       (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    ex2_result <= ({16{result_pass}} & ex1_result)
                | ({16{result_multiply}} & product_value)
                | ({16{result_readout}} & accumulator_value);
  end

endmodule
