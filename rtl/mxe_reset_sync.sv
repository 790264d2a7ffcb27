// Reset synchronizer

module mxe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic catch_n;
  logic meta_n;
  logic domain_n;
  logic test_clear_n;

  // Catch the reset at once, however short
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      catch_n <= 1'b0;
    end else begin
      catch_n <= 1'b1;
    end
  end

  // Synchronize both edges
  // The domain's registers and the ready and valid ANDs at its ports take domain_n alone, so they change only after a clock edge and never while a neighbour samples them. The second flop resolves the asynchronous fall of catch_n as well as its release.
  // The clear is held off in functional mode and lets the tester assert the domain reset directly in scan mode.
  assign test_clear_n = rst_in_n | !scan_mode;

  always_ff @(posedge clk or negedge test_clear_n) begin
    if (!test_clear_n) begin
      meta_n <= 1'b0;
      domain_n <= 1'b0;
    end else begin
      meta_n <= catch_n;
      domain_n <= meta_n;
    end
  end

  // Pass the raw release in scan mode
  // Written as an AND-OR, not a select, because a mapped select can repeat the raw reset in a redundant term that reaches the registers past the synchronizer in functional mode.
  assign rst_out_n = domain_n | (scan_mode & rst_in_n);

endmodule
