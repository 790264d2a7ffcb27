// Reset synchronizer

module mxe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Pass the raw reset in scan mode
  // Written as an AND-OR, not a select, because a mapped select can repeat the raw reset in a redundant term that reaches the registers past the synchronizer in functional mode. A low rst_in_n also clears stage2, so both forms give the same reset.
  assign rst_out_n = stage2 | (scan_mode & rst_in_n);

endmodule
