// Register file slice

module mxe_regfile_slice #(
  parameter int MATRIX_COUNT = 6
) (
  input  logic                    clk,
  input  logic                    scan_en,

  // Write
  input  logic [MATRIX_COUNT-1:0] write_matrix,
  input  logic [7:0]              write_row,
  input  logic [7:0][15:0]        write_data,

  // Read
  input  logic [MATRIX_COUNT-1:0] read_a_matrix,
  input  logic [7:0]              read_a_row,
  input  logic [MATRIX_COUNT-1:0] read_b_matrix,
  input  logic [7:0]              read_b_row,
  output logic [7:0][15:0]        rows_a,
  output logic [15:0]             element_a,
  output logic [7:0][15:0]        rows_b,
  output logic [15:0]             element_b
);

  logic [MATRIX_COUNT-1:0][7:0][15:0] contents;

  // Store each element behind its own clock gate, so no flop needs a hold multiplexer
  for (genvar m = 0; m < MATRIX_COUNT; m++) begin : g_matrix
    for (genvar row = 0; row < 8; row++) begin : g_row
      logic        gclk;
      logic [15:0] storage;

      mxe_clock_gate u_gate (
        .clk        (clk),
        .enable     (write_matrix[m] && write_row[row]),
        .test_enable(scan_en),
        .gclk       (gclk)
      );

      always_ff @(posedge gclk) begin
        storage <= write_data[row];
      end

      assign contents[m][row] = storage;
    end
  end

  // Select the matrix, then the row
  always_comb begin
    rows_a = '0;
    rows_b = '0;
    element_a = 16'd0;
    element_b = 16'd0;

    for (int m = 0; m < MATRIX_COUNT; m++) begin
      for (int row = 0; row < 8; row++) begin
        rows_a[row] |= {16{read_a_matrix[m]}} & contents[m][row];
        rows_b[row] |= {16{read_b_matrix[m]}} & contents[m][row];
      end
    end

    for (int row = 0; row < 8; row++) begin
      element_a |= {16{read_a_row[row]}} & rows_a[row];
      element_b |= {16{read_b_row[row]}} & rows_b[row];
    end
  end

endmodule
