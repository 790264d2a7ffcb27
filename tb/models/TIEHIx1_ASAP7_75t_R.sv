// Simulation model of the TIEHIx1_ASAP7_75t_R tie-high cell

module TIEHIx1_ASAP7_75t_R (
  output logic H
);

  assign H = 1'b1;

endmodule
