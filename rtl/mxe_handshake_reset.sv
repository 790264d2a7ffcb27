// Handshake reset of the main side

module mxe_handshake_reset (
  input  logic clk,
  input  logic ring_rst_n,
  input  logic ring_domain_rst_n,
  input  logic scan_mode,
  output logic handshake_rst_n
);

  logic caught_n;
  logic domain_n;
  logic waiting;

  // Catch the ring reset input on this clock
  mxe_reset_sync u_input_sync (
    .clk      (clk),
    .rst_in_n (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(caught_n)
  );

  // Follow the ring domain's own reset
  mxe_sync u_domain_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (ring_domain_rst_n),
    .q    (domain_n)
  );

  // Hold the reset from the caught input until the ring domain has taken its own
  // A pulse shorter than a ring_clk cycle clears caught_n for three clk cycles only, and the ring
  // domain takes its reset up to three ring_clk cycles after the input falls. Without the hold the
  // main side would leave reset first and act on ring state that is about to be cleared.
  always_ff @(posedge clk) begin
    waiting <= !caught_n | (waiting & domain_n);
  end

  assign handshake_rst_n = caught_n & !waiting & domain_n;

endmodule
