// Revision register value

module mxe_revision #(
  parameter logic [7:0] VALUE = 8'h10
) (
  output logic [7:0] value
);

  // Join each bit to the cell of its pair that gives its value. A metal-only change sets
  // the bit by moving that one connection, so both cells of every pair must be kept.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L(low)
    );

    if (VALUE[i]) begin : g_one
      assign value[i] = high;
    end else begin : g_zero
      assign value[i] = low;
    end
  end

endmodule
