// Revision register value, one pair of tie cells for each bit
//
// Each bit has a tie-high and a tie-low cell side by side, and its net is joined to the
// one that gives the bit's value. A metal-only change sets a bit by moving that one
// connection to the other cell of its pair, so both cells of every pair are kept.

module mxe_revision #(
  parameter logic [7:0] VALUE = 8'h10
) (
  output logic [7:0] value
);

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
