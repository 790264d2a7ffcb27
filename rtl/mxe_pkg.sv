// Matrix engine definitions

package mxe_pkg;

  // Operation codes
  localparam logic [4:0] OP_MOV = 5'h01;
  localparam logic [4:0] OP_ADD = 5'h02;
  localparam logic [4:0] OP_SUB = 5'h03;
  localparam logic [4:0] OP_BFLY = 5'h04;
  localparam logic [4:0] OP_MUL = 5'h05;
  localparam logic [4:0] OP_MAC = 5'h06;
  localparam logic [4:0] OP_SAD = 5'h07;
  localparam logic [4:0] OP_ACCRD = 5'h08;
  localparam logic [4:0] OP_COST = 5'h09;
  localparam logic [4:0] OP_STORE = 5'h0A;
  localparam logic [4:0] OP_COMMIT = 5'h0B;
  localparam logic [4:0] OP_SWAP = 5'h0C;

  // Row or column of one matrix
  typedef struct packed {
    logic       column;
    logic [2:0] matrix;
    logic [2:0] index;
  } vector_t;

  // Operation word, bits 63:5 of op_data
  typedef struct packed {
    logic [4:0] opcode;
    vector_t    d;
    vector_t    a;
    vector_t    b;
    logic       a_ref;
    logic [6:0] ref_y;
    logic [6:0] ref_x;
    logic       ref_half;
    logic       acc;
    logic       acc_init;
    logic       coef_imm;
    logic [7:0] imm;
    logic [3:0] shift;
    logic [1:0] span;
  } operation_t;

  // Test whether two vectors share an element
  function automatic logic vectors_overlap(vector_t first, vector_t second);
    return (first.matrix == second.matrix)
        && ((first.column != second.column) || (first.index == second.index));
  endfunction

endpackage
