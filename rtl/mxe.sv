// Matrix engine

module mxe #(
  parameter int MATRIX_COUNT = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [63:0]  op_data,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  input  logic         fill_first,
  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [127:0] coef_data,
  output logic         coef_last,
  output logic         cost_valid,
  output logic [31:0]  cost_data,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Tie off the scan outputs, since the chains are stitched in the layout
  assign scan_out = 17'd0;

  // Synchronize the resets
  logic rst_sync_n;
  logic ring_rst_sync_n;
  logic handshake_rst_n;

  mxe_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_sync_n)
  );

  mxe_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(ring_rst_sync_n)
  );

  // Reset the main side of both handshakes with the ring reset alone
  // The crossings' handshake flops on clk take this reset, so that both sides of each handshake are
  // cleared by the ring reset and by nothing else, and rst_n cannot cut a transfer in flight.
  mxe_handshake_reset u_handshake_reset (
    .clk              (clk),
    .ring_rst_n       (ring_rst_n),
    .ring_domain_rst_n(ring_rst_sync_n),
    .scan_mode        (scan_mode),
    .handshake_rst_n  (handshake_rst_n)
  );

  // Issue operations and control the pipeline
  logic [3:0]              cost_shift;
  logic                    dec_ref_req;
  logic [6:0]              dec_ref_y;
  logic [6:0]              dec_ref_x;
  logic                    dec_ref_half;
  logic                    dec_advance;
  logic                    read_window;
  logic                    read_filled;
  logic                    fill_complete;
  logic                    fill_cut;
  logic                    swap;
  logic                    drain_busy;
  logic                    wb_store;
  logic [7:0]              wb_store_row;
  logic                    wb_commit;
  logic [8:0]              wb_commit_count;
  logic [3:0]              sticky;
  logic [MATRIX_COUNT-1:0] aln_read_a_matrix;
  logic [7:0]              aln_read_a_row;
  logic [7:0]              aln_read_a_column;
  logic [MATRIX_COUNT-1:0] aln_read_b_matrix;
  logic [7:0]              aln_read_b_row;
  logic [7:0]              aln_read_b_column;
  logic                    aln_load_a;
  logic                    aln_load_b;
  logic                    aln_ref_a;
  logic                    aln_ref_b;
  logic                    aln_through_a_all;
  logic [7:0]              aln_through_a_lane;
  logic [7:0]              aln_through_a_source;
  logic                    aln_through_b_all;
  logic [7:0]              aln_through_b_lane;
  logic [7:0]              aln_through_b_source;
  logic [7:0][16:0]        ex1_select_a;
  logic [7:0][19:0]        ex1_select_b;
  logic [7:0]              ex1_invert_a;
  logic [7:0]              ex1_invert_b;
  logic [7:0]              ex1_carry;
  logic                    ex1_alu_load;
  logic                    ex1_product_load;
  logic                    ex1_product_abs;
  logic [7:0]              ex1_coefficient;
  logic [14:0]             ex1_round_bias;
  logic                    ex1_pass;
  logic                    ex1_multiply;
  logic                    ex1_readout;
  logic [3:0]              ex1_shift;
  logic                    ex1_accumulate;
  logic                    ex1_acc;
  logic                    ex1_acc_init;
  logic                    ex2_cost;
  logic [MATRIX_COUNT-1:0] wb_write_matrix;
  logic [7:0]              wb_write_row;
  logic [7:0]              wb_write_column;
  logic                    wb_cost;
  logic [3:0]              wb_cost_shift;

  mxe_issue #(
    .MATRIX_COUNT(MATRIX_COUNT)
  ) u_issue (
    .clk                   (clk),
    .rst_n                 (rst_sync_n),
    .op_valid              (op_valid),
    .op_ready              (op_ready),
    .op_data               (op_data),
    .cost_shift            (cost_shift),
    .dec_ref_req           (dec_ref_req),
    .dec_ref_y             (dec_ref_y),
    .dec_ref_x             (dec_ref_x),
    .dec_ref_half          (dec_ref_half),
    .dec_advance           (dec_advance),
    .read_filled           (read_filled),
    .fill_complete         (fill_complete),
    .fill_cut              (fill_cut),
    .swap                  (swap),
    .drain_busy            (drain_busy),
    .wb_store              (wb_store),
    .wb_store_row          (wb_store_row),
    .wb_commit             (wb_commit),
    .wb_commit_count       (wb_commit_count),
    .sticky                (sticky),
    .aln_read_a_matrix     (aln_read_a_matrix),
    .aln_read_a_row        (aln_read_a_row),
    .aln_read_a_column     (aln_read_a_column),
    .aln_read_b_matrix     (aln_read_b_matrix),
    .aln_read_b_row        (aln_read_b_row),
    .aln_read_b_column     (aln_read_b_column),
    .aln_load_a            (aln_load_a),
    .aln_load_b            (aln_load_b),
    .aln_ref_a             (aln_ref_a),
    .aln_ref_b             (aln_ref_b),
    .aln_through_a_all     (aln_through_a_all),
    .aln_through_a_lane    (aln_through_a_lane),
    .aln_through_a_source  (aln_through_a_source),
    .aln_through_b_all     (aln_through_b_all),
    .aln_through_b_lane    (aln_through_b_lane),
    .aln_through_b_source  (aln_through_b_source),
    .ex1_select_a          (ex1_select_a),
    .ex1_select_b          (ex1_select_b),
    .ex1_invert_a          (ex1_invert_a),
    .ex1_invert_b          (ex1_invert_b),
    .ex1_carry             (ex1_carry),
    .ex1_alu_load          (ex1_alu_load),
    .ex1_product_load      (ex1_product_load),
    .ex1_product_abs       (ex1_product_abs),
    .ex1_coefficient       (ex1_coefficient),
    .ex1_round_bias        (ex1_round_bias),
    .ex1_pass              (ex1_pass),
    .ex1_multiply          (ex1_multiply),
    .ex1_readout           (ex1_readout),
    .ex1_shift             (ex1_shift),
    .ex1_accumulate        (ex1_accumulate),
    .ex1_acc               (ex1_acc),
    .ex1_acc_init          (ex1_acc_init),
    .ex2_cost              (ex2_cost),
    .wb_write_matrix       (wb_write_matrix),
    .wb_write_row          (wb_write_row),
    .wb_write_column       (wb_write_column),
    .wb_cost               (wb_cost),
    .wb_cost_shift         (wb_cost_shift)
  );

  // Read and write the register file
  logic [127:0]     aln_ref_data;
  logic [7:0][15:0] operand_a;
  logic [7:0][15:0] operand_b;
  logic [7:0][15:0] ex1_result;
  logic [7:0][15:0] ex2_result;

  mxe_regfile #(
    .MATRIX_COUNT(MATRIX_COUNT)
  ) u_regfile (
    .clk             (clk),
    .scan_en         (scan_en),
    .write_matrix    (wb_write_matrix),
    .write_row       (wb_write_row),
    .write_column    (wb_write_column),
    .write_data      (ex2_result),
    .read_a_matrix   (aln_read_a_matrix),
    .read_a_row      (aln_read_a_row),
    .read_a_column   (aln_read_a_column),
    .read_b_matrix   (aln_read_b_matrix),
    .read_b_row      (aln_read_b_row),
    .read_b_column   (aln_read_b_column),
    .load_a          (aln_load_a),
    .load_b          (aln_load_b),
    .ref_a           (aln_ref_a),
    .ref_b           (aln_ref_b),
    .ref_data        (aln_ref_data),
    .through_a_all   (aln_through_a_all),
    .through_a_lane  (aln_through_a_lane),
    .through_a_source(aln_through_a_source),
    .through_b_all   (aln_through_b_all),
    .through_b_lane  (aln_through_b_lane),
    .through_b_source(aln_through_b_source),
    .operand_a       (operand_a),
    .operand_b       (operand_b)
  );

  // Select the lane operands
  logic [7:0][15:0] lane_a;
  logic [7:0][15:0] lane_b;

  mxe_crossbar u_crossbar (
    .operand_a (operand_a),
    .operand_b (operand_b),
    .ex1_result(ex1_result),
    .ex2_result(ex2_result),
    .select_a  (ex1_select_a),
    .select_b  (ex1_select_b),
    .lane_a    (lane_a),
    .lane_b    (lane_b)
  );

  // Compute in the lanes
  logic [7:0][19:0] product_low;
  logic [7:0][19:0] product_high;
  logic [7:0][15:0] accumulator_value;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    mxe_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_sync_n),
      .scan_en           (scan_en),
      .operand_a         (lane_a[lane]),
      .operand_b         (lane_b[lane]),
      .invert_a          (ex1_invert_a[lane]),
      .invert_b          (ex1_invert_b[lane]),
      .carry             (ex1_carry[lane]),
      .alu_load          (ex1_alu_load),
      .product_load      (ex1_product_load),
      .product_abs       (ex1_product_abs),
      .coefficient_imm   (ex1_coefficient),
      .round_bias        (ex1_round_bias),
      .pass              (ex1_pass),
      .multiply          (ex1_multiply),
      .readout           (ex1_readout),
      .shift             (ex1_shift),
      .accumulator_value (accumulator_value[lane]),
      .ex1_result        (ex1_result[lane]),
      .product_low       (product_low[lane]),
      .product_high      (product_high[lane]),
      .ex2_result        (ex2_result[lane])
    );
  end

  // Accumulate and send costs
  mxe_accum u_accum (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .accumulate       (ex1_accumulate),
    .acc              (ex1_acc),
    .acc_init         (ex1_acc_init),
    .shift            (ex1_shift),
    .cost             (ex2_cost),
    .product_low      (product_low),
    .product_high     (product_high),
    .accumulator_value(accumulator_value),
    .wb_cost          (wb_cost),
    .wb_cost_shift    (wb_cost_shift),
    .cost_valid       (cost_valid),
    .cost_data        (cost_data)
  );

  // Load and fill the reference windows
  logic                fill_wr_en;
  logic [1:0]          fill_wr_pair;
  logic [7:0]          fill_wr_addr;
  logic [127:0]        fill_wr_data;
  logic [15:0]         ref_ram_ce;
  logic [15:0]         ref_ram_we;
  logic [15:0][7:0]    ref_ram_addr;
  logic [15:0][63:0]   ref_ram_wdata;
  logic [15:0][63:0]   ref_ram_rdata;

  mxe_load u_load (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .dec_ref_req  (dec_ref_req),
    .dec_ref_y    (dec_ref_y),
    .dec_ref_x    (dec_ref_x),
    .dec_ref_half (dec_ref_half),
    .dec_advance  (dec_advance),
    .read_window  (read_window),
    .aln_ref_data (aln_ref_data),
    .fill_wr_en   (fill_wr_en),
    .fill_wr_pair (fill_wr_pair),
    .fill_wr_addr (fill_wr_addr),
    .fill_wr_data (fill_wr_data),
    .ram_ce       (ref_ram_ce),
    .ram_we       (ref_ram_we),
    .ram_addr     (ref_ram_addr),
    .ram_wdata    (ref_ram_wdata),
    .ram_rdata    (ref_ram_rdata)
  );

  mxe_fill u_fill (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .fill_first   (fill_first),
    .swap         (swap),
    .read_window  (read_window),
    .read_filled  (read_filled),
    .fill_complete(fill_complete),
    .fill_cut     (fill_cut),
    .fill_wr_en   (fill_wr_en),
    .fill_wr_pair (fill_wr_pair),
    .fill_wr_addr (fill_wr_addr),
    .fill_wr_data (fill_wr_data)
  );

  // Place the reference banks, index window * 8 + bank
  for (genvar w = 0; w < 2; w++) begin : g_win
    for (genvar b = 0; b < 8; b++) begin : g_bank
      mxe_sram_ref u_sram (
        .clk  (clk),
        .ce   (ref_ram_ce[w * 8 + b]),
        .we   (ref_ram_we[w * 8 + b]),
        .addr (ref_ram_addr[w * 8 + b]),
        .wdata(ref_ram_wdata[w * 8 + b]),
        .rdata(ref_ram_rdata[w * 8 + b])
      );
    end
  end

  // Store and drain the coefficient buffers
  logic [1:0]        coef_ram_ce;
  logic [1:0]        coef_ram_we;
  logic [1:0][7:0]   coef_ram_addr;
  logic [1:0][127:0] coef_ram_wdata;
  logic [1:0][127:0] coef_ram_rdata;

  mxe_coef u_coef (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .wb_store       (wb_store),
    .wb_store_row   (wb_store_row),
    .wb_store_data  (ex2_result),
    .wb_commit      (wb_commit),
    .wb_commit_count(wb_commit_count),
    .drain_busy     (drain_busy),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .coef_last      (coef_last),
    .ram_ce         (coef_ram_ce),
    .ram_we         (coef_ram_we),
    .ram_addr       (coef_ram_addr),
    .ram_wdata      (coef_ram_wdata),
    .ram_rdata      (coef_ram_rdata)
  );

  mxe_sram_coef u_coef_sram0 (
    .clk  (clk),
    .ce   (coef_ram_ce[0]),
    .we   (coef_ram_we[0]),
    .addr (coef_ram_addr[0]),
    .wdata(coef_ram_wdata[0]),
    .rdata(coef_ram_rdata[0])
  );

  mxe_sram_coef u_coef_sram1 (
    .clk  (clk),
    .ce   (coef_ram_ce[1]),
    .we   (coef_ram_we[1]),
    .addr (coef_ram_addr[1]),
    .wdata(coef_ram_wdata[1]),
    .rdata(coef_ram_rdata[1])
  );

  // Connect the ring node and the clock domain crossings
  logic [3:0] ring_cost_shift;
  logic       ring_config_write;
  logic [3:0] ring_sticky;
  logic       configured;
  logic       ring_configured;

  mxe_ring u_ring (
    .ring_clk      (ring_clk),
    .rst_n         (ring_rst_sync_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .cost_shift    (ring_cost_shift),
    .config_write  (ring_config_write),
    .status_sticky (ring_sticky),
    .configured    (ring_configured)
  );

  mxe_cdc_config u_cdc_config (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .handshake_rst_n  (handshake_rst_n),
    .ring_cost_shift  (ring_cost_shift),
    .ring_config_write(ring_config_write),
    .cost_shift       (cost_shift),
    .configured       (configured),
    .ring_configured  (ring_configured)
  );

  mxe_cdc_status u_cdc_status (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .handshake_rst_n(handshake_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .sticky         (sticky),
    .ring_sticky    (ring_sticky)
  );

endmodule
