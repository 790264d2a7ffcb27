// Shift with rounding and saturation

module mxe_round #(
  parameter int WIDTH = 33,
  parameter bit HALF_UP = 1'b1
) (
  input  logic [WIDTH-1:0] value,
  input  logic [3:0]       shift,
  output logic [15:0]      result
);

  logic [15:0] shifted;
  logic [15:0] in_range;
  logic        increment;

  assign shifted = 16'(signed'(value) >>> shift);

  // Test the bits that the shift drops into the sign beside the shifter, not after it
  for (genvar s = 0; s < 16; s++) begin : g_range
    if (15 + s < WIDTH - 1) begin : g_test
      assign in_range[s] = (&value[WIDTH-1:15+s]) || !(|value[WIDTH-1:15+s]);
    end else begin : g_fits
      assign in_range[s] = 1'b1;
    end
  end

  // Round half up after the shift, which can only carry 0x7fff out of range
  if (HALF_UP) begin : g_half_up
    logic [15:0] dropped_half;

    assign dropped_half = {value[14:0], 1'b0};
    assign increment = dropped_half[shift] && (shifted != 16'h7fff);
  end else begin : g_truncate
    assign increment = 1'b0;
  end

  always_comb begin
    if (in_range[shift]) begin
      result = shifted + 16'(increment);
    end else begin
      result = value[WIDTH-1] ? 16'h8000 : 16'h7fff;
    end
  end

endmodule
