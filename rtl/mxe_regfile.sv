// Register file

module mxe_regfile #(
  parameter int MATRIX_COUNT = 6
) (
  input  logic                    clk,
  input  logic                    scan_en,

  // Write in WB
  input  logic [MATRIX_COUNT-1:0] write_matrix,
  input  logic [7:0]              write_row,
  input  logic [7:0]              write_column,
  input  logic [7:0][15:0]        write_data,

  // Read in ALN
  input  logic [MATRIX_COUNT-1:0] read_a_matrix,
  input  logic [7:0]              read_a_row,
  input  logic [7:0]              read_a_column,
  input  logic [MATRIX_COUNT-1:0] read_b_matrix,
  input  logic [7:0]              read_b_row,
  input  logic [7:0]              read_b_column,
  input  logic                    load_a,
  input  logic                    load_b,
  input  logic                    ref_a,
  input  logic                    ref_b,
  input  logic [7:0][15:0]        ref_data,
  input  logic                    through_a_all,
  input  logic [7:0]              through_a_lane,
  input  logic [7:0]              through_a_source,
  input  logic                    through_b_all,
  input  logic [7:0]              through_b_lane,
  input  logic [7:0]              through_b_source,

  // Operand registers in EX1
  output logic [7:0][15:0]        operand_a,
  output logic [7:0][15:0]        operand_b
);

  logic [7:0][7:0][15:0] rows_a;
  logic [7:0][7:0][15:0] rows_b;
  logic [7:0][15:0]      element_a;
  logic [7:0][15:0]      element_b;
  logic                  row_write;

  assign row_write = write_row != 8'd0;

  // Hold one column of every matrix in each slice
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic [MATRIX_COUNT-1:0] slice_write_matrix;
    logic [7:0]              slice_write_row;
    logic [7:0][15:0]        slice_write_data;

    // Write every slice on a row write, and one slice on a column write
    assign slice_write_matrix = write_matrix & {MATRIX_COUNT{row_write || write_column[slice]}};
    assign slice_write_row = write_row | {8{write_column[slice]}};

    always_comb begin
      for (int row = 0; row < 8; row++) begin
        slice_write_data[row] = row_write ? write_data[slice] : write_data[row];
      end
    end

    mxe_regfile_slice #(
      .MATRIX_COUNT(MATRIX_COUNT)
    ) u_slice (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_matrix (slice_write_matrix),
      .write_row    (slice_write_row),
      .write_data   (slice_write_data),
      .read_a_matrix(read_a_matrix),
      .read_a_row   (read_a_row),
      .read_b_matrix(read_b_matrix),
      .read_b_row   (read_b_row),
      .rows_a       (rows_a[slice]),
      .element_a    (element_a[slice]),
      .rows_b       (rows_b[slice]),
      .element_b    (element_b[slice])
    );
  end

  // Spread a column over the lanes, or take each slice's row element
  logic [7:0][15:0] read_a;
  logic [7:0][15:0] read_b;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      read_a[lane] = element_a[lane];
      read_b[lane] = element_b[lane];

      for (int slice = 0; slice < 8; slice++) begin
        read_a[lane] |= {16{read_a_column[slice]}} & rows_a[slice][lane];
        read_b[lane] |= {16{read_b_column[slice]}} & rows_b[slice][lane];
      end
    end
  end

  // Take the result now in WB first, then the register file or the reference samples
  logic [15:0]      crossed_a;
  logic [15:0]      crossed_b;
  logic [7:0][15:0] next_a;
  logic [7:0][15:0] next_b;

  always_comb begin
    crossed_a = 16'd0;
    crossed_b = 16'd0;

    for (int lane = 0; lane < 8; lane++) begin
      crossed_a |= {16{through_a_source[lane]}} & write_data[lane];
      crossed_b |= {16{through_b_source[lane]}} & write_data[lane];
    end

    for (int lane = 0; lane < 8; lane++) begin
      if (through_a_all) begin
        next_a[lane] = write_data[lane];
      end else if (through_a_lane[lane]) begin
        next_a[lane] = crossed_a;
      end else begin
        next_a[lane] = read_a[lane] | ({16{ref_a}} & ref_data[lane]);
      end

      if (through_b_all) begin
        next_b[lane] = write_data[lane];
      end else if (through_b_lane[lane]) begin
        next_b[lane] = crossed_b;
      end else begin
        next_b[lane] = read_b[lane] | ({16{ref_b}} & ref_data[lane]);
      end
    end
  end

  // Register the operands
  logic a_gclk;
  logic b_gclk;

  mxe_clock_gate u_a_gate (
    .clk        (clk),
    .enable     (load_a),
    .test_enable(scan_en),
    .gclk       (a_gclk)
  );

  mxe_clock_gate u_b_gate (
    .clk        (clk),
    .enable     (load_b),
    .test_enable(scan_en),
    .gclk       (b_gclk)
  );

  always_ff @(posedge a_gclk) begin
    operand_a <= next_a;
  end

  always_ff @(posedge b_gclk) begin
    operand_b <= next_b;
  end

endmodule
