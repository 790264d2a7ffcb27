// Simulation model of the fakeram_256x64 macro

module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] memory [256];
  int index;

  // Store the written word, read the old one
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // Find this bank in the activity record, where a model outside the engine has no place
  initial begin
    automatic int window = mxe_sram_watch::number_after($sformatf("%m"), "g_win[");
    automatic int bank = mxe_sram_watch::number_after($sformatf("%m"), "g_bank[");
    index = window < 0 || bank < 0 ? -1 : 8 * window + bank;
    if (index >= 0) mxe_sram_watch::models_seen++;
  end

  // Record the pins at each edge
  always @(posedge clk) begin
    if (index >= 0) begin
      mxe_sram_watch::bank_read[index] = ce_in && !we_in;
      mxe_sram_watch::bank_write[index] = ce_in && we_in;
      mxe_sram_watch::bank_address[index] = addr_in;
    end
  end

endmodule
