// Scan shift bench

`timescale 1ns/1ps

module mxe_scan_tb;

  localparam int CHAINS = 17;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         op_ready, fill_ready, coef_valid, coef_last, cost_valid, ring_out_valid;
  wire [127:0] coef_data;
  wire [31:0]  cost_data;
  wire [7:0]   ring_out_data;

  // Test mode with the resets inactive and every functional input low
  mxe dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .op_valid       (1'b0),
    .op_ready       (op_ready),
    .op_data        (64'd0),
    .fill_valid     (1'b0),
    .fill_ready     (fill_ready),
    .fill_data      (128'd0),
    .fill_first     (1'b0),
    .coef_valid     (coef_valid),
    .coef_ready     (1'b0),
    .coef_data      (coef_data),
    .coef_last      (coef_last),
    .cost_valid     (cost_valid),
    .cost_data      (cost_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Probes of the listed chain ends, written for each netlist
  `include "scan_peek.svh"

  string stimulus_path;
  string response_path;
  int stimulus;
  int response;
  int cycles;
  logic [1:0] clock_enable;
  logic [CHAINS-1:0] bits;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $fatal(1, "scan_tb: +stimulus= and +response= are required");
    end
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "scan_tb: cannot open %s or %s", stimulus_path, response_path);
    end

    // One line a cycle: ring_clk and clk enables, then scan_in from bit 16 down
    cycles = 0;
    while ($fscanf(stimulus, "%b %b\n", clock_enable, bits) == 2) begin
      scan_in = bits;
      #4;
      clk = clock_enable[0];
      ring_clk = clock_enable[1];
      #4;
      $fwrite(response, "%b %b\n", scan_out, peek);
      clk = 1'b0;
      ring_clk = 1'b0;
      #2;
      cycles++;
      if (cycles % 200 == 0) begin
        $display("scan_tb: %0d cycles shifted", cycles);
      end
    end
    if (!$feof(stimulus)) begin
      $fatal(1, "scan_tb: unreadable stimulus line after cycle %0d", cycles);
    end
    $fclose(response);
    $display("scan_tb: %0d cycles shifted, response in %s", cycles, response_path);
    $finish;
  end

endmodule
