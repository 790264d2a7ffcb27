// CONFIG request at power-up

module mxe_power_up;

  // Start the ring side's request at 1, as a chip can power up, in the crossing run alone
  initial begin
    if ($test$plusargs("test=crossing")) mxe_tb.dut.u_cdc_config.ring_request = 1'b1;
  end

endmodule

bind mxe_tb mxe_power_up u_power_up ();
