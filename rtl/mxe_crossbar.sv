// Operand crossbar

module mxe_crossbar (
  input  logic [7:0][15:0] operand_a,
  input  logic [7:0][15:0] operand_b,
  input  logic [7:0][15:0] ex1_result,
  input  logic [7:0][15:0] ex2_result,
  input  logic [7:0][16:0] select_a,
  input  logic [7:0][19:0] select_b,
  output logic [7:0][15:0] lane_a,
  output logic [7:0][15:0] lane_b
);

  // Select one candidate per lane and operand
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [16:0][15:0] candidate_a;
      logic [19:0][15:0] candidate_b;

      // Gather the candidates in select order, the butterfly partners of B one span away
      candidate_a = {ex2_result, ex1_result, operand_a[lane]};
      candidate_b = {ex2_result, ex1_result, operand_b[lane ^ 4], operand_b[lane ^ 2],
                     operand_b[lane ^ 1], operand_b[lane]};

      lane_a[lane] = 16'd0;
      lane_b[lane] = 16'd0;

      for (int source = 0; source < 17; source++) begin
        lane_a[lane] |= {16{select_a[lane][source]}} & candidate_a[source];
      end

      for (int source = 0; source < 20; source++) begin
        lane_b[lane] |= {16{select_b[lane][source]}} & candidate_b[source];
      end
    end
  end

endmodule
