// Operation issue and pipeline control

module mxe_issue
  import mxe_pkg::*;
#(
  parameter int MATRIX_COUNT = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Operation port
  input  logic                    op_valid,
  output logic                    op_ready,
  input  logic [63:0]             op_data,
  input  logic [3:0]              cost_shift,

  // Reference load
  output logic                    dec_ref_req,
  output logic [6:0]              dec_ref_y,
  output logic [6:0]              dec_ref_x,
  output logic                    dec_ref_half,
  output logic                    dec_advance,

  // Reference windows
  input  logic                    read_filled,
  input  logic                    fill_complete,
  input  logic                    fill_cut,
  output logic                    swap,

  // Coefficient buffers
  input  logic                    drain_busy,
  output logic                    wb_store,
  output logic [7:0]              wb_store_row,
  output logic                    wb_commit,
  output logic [8:0]              wb_commit_count,

  // Sticky status: illegal, unfilled, fill_cut, drain_wait
  output logic [3:0]              sticky,

  // Register file read in ALN
  output logic [MATRIX_COUNT-1:0] aln_read_a_matrix,
  output logic [7:0]              aln_read_a_row,
  output logic [7:0]              aln_read_a_column,
  output logic [MATRIX_COUNT-1:0] aln_read_b_matrix,
  output logic [7:0]              aln_read_b_row,
  output logic [7:0]              aln_read_b_column,
  output logic                    aln_load_a,
  output logic                    aln_load_b,
  output logic                    aln_ref_a,
  output logic                    aln_ref_b,
  output logic                    aln_through_a_all,
  output logic [7:0]              aln_through_a_lane,
  output logic [7:0]              aln_through_a_source,
  output logic                    aln_through_b_all,
  output logic [7:0]              aln_through_b_lane,
  output logic [7:0]              aln_through_b_source,

  // Operand selects and lane controls in EX1
  output logic [7:0][16:0]        ex1_select_a,
  output logic [7:0][19:0]        ex1_select_b,
  output logic [7:0]              ex1_invert_a,
  output logic [7:0]              ex1_invert_b,
  output logic [7:0]              ex1_carry,
  output logic                    ex1_alu_load,
  output logic                    ex1_product_load,
  output logic                    ex1_product_abs,
  output logic [7:0]              ex1_coefficient,
  output logic [14:0]             ex1_round_bias,

  // Controls that the lanes and accumulators take into EX2
  output logic                    ex1_pass,
  output logic                    ex1_multiply,
  output logic                    ex1_readout,
  output logic [3:0]              ex1_shift,
  output logic                    ex1_accumulate,
  output logic                    ex1_acc,
  output logic                    ex1_acc_init,
  output logic                    ex2_cost,

  // Register file write and cost in WB
  output logic [MATRIX_COUNT-1:0] wb_write_matrix,
  output logic [7:0]              wb_write_row,
  output logic [7:0]              wb_write_column,
  output logic                    wb_cost,
  output logic [3:0]              wb_cost_shift
);

  // Test a matrix number against the configured count
  function automatic logic matrix_present(logic [2:0] matrix);
    return 32'(matrix) < MATRIX_COUNT;
  endfunction

  // Decode a row, column or lane number
  function automatic logic [7:0] index_onehot(logic [2:0] index);
    return 8'b0000_0001 << index;
  endfunction

  // Pick an operand source among the operand register and the lanes of the two result registers
  function automatic logic [16:0] source_select(
      logic [2:0] position,
      logic       load,
      logic [7:0] source_lanes,
      logic       newer_same,
      logic       newer_cross,
      logic [7:0] newer_positions,
      logic       older_same,
      logic       older_cross,
      logic [7:0] older_positions
  );
    logic [16:0] select;
    logic [7:0]  position_lane;

    position_lane = index_onehot(position);
    select = '0;

    // A crossed vector meets the reader in one element, which the reader's index lane produced
    if (newer_same || (newer_cross && newer_positions[position])) begin
      select[8:1] = newer_same ? position_lane : source_lanes;
    end else if (older_same || (older_cross && older_positions[position])) begin
      select[16:9] = older_same ? position_lane : source_lanes;
    end else if (load) begin
      select[0] = 1'b1;
    end
    return select;
  endfunction

  // Buffer the operation port

  operation_t       port_op;
  operation_t [1:0] skid_op;
  logic [1:0][3:0]  skid_cost_shift;
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             ready_reg;
  logic             accept;
  logic             skid_push;
  logic             skid_pop;
  operation_t       dec_op;
  logic [3:0]       dec_cost_shift;
  logic             dec_valid;
  logic             dec_hold;
  logic             dec_take;

  assign port_op = op_data[63:5];
  assign op_ready = ready_reg & rst_n;
  assign accept = op_valid && ready_reg;

  assign dec_take = !dec_valid || !dec_hold;
  assign skid_pop = dec_take && (skid_count != 2'd0);
  assign skid_push = accept && !(dec_take && (skid_count == 2'd0));
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  // Keep cost_shift with each operation from the cycle it is accepted, so that a CONFIG update
  // arriving later never changes an operation accepted before it
  always_ff @(posedge clk) begin
    if (skid_push && ((skid_count == 2'd0) || (skid_count == 2'd1 && skid_pop))) begin
      skid_op[0] <= port_op;
      skid_cost_shift[0] <= cost_shift;
    end else if (skid_pop && skid_count == 2'd2) begin
      skid_op[0] <= skid_op[1];
      skid_cost_shift[0] <= skid_cost_shift[1];
    end

    if (skid_push && skid_count == 2'd1 && !skid_pop) begin
      skid_op[1] <= port_op;
      skid_cost_shift[1] <= cost_shift;
    end
  end

  // Load decode from the buffer first, else from the port
  always_ff @(posedge clk) begin
    if (skid_pop) begin
      dec_op <= skid_op[0];
      dec_cost_shift <= skid_cost_shift[0];
    end else if (dec_take && accept) begin
      dec_op <= port_op;
      dec_cost_shift <= cost_shift;
    end
  end

  // Drop ready once both buffer entries are taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      skid_count <= 2'd0;
      ready_reg <= 1'b0;
    end else begin
      dec_valid <= !dec_take || skid_pop || accept;
      skid_count <= skid_count_next;
      ready_reg <= skid_count_next != 2'd2;
    end
  end

  // Decode the opcode

  logic       dec_mov;
  logic       dec_add;
  logic       dec_sub;
  logic       dec_bfly;
  logic       dec_mul;
  logic       dec_mac;
  logic       dec_sad;
  logic       dec_accrd;
  logic       dec_cost;
  logic       dec_store;
  logic       dec_commit;
  logic       dec_swap;
  logic       dec_reads_a;
  logic       dec_read_a;
  logic       dec_read_b;
  logic       dec_ref;
  logic       dec_write;
  logic [8:0] dec_count;
  logic       dec_illegal;
  logic       dec_legal;
  logic       dec_issue;

  always_comb begin
    dec_mov = dec_op.opcode == OP_MOV;
    dec_add = dec_op.opcode == OP_ADD;
    dec_sub = dec_op.opcode == OP_SUB;
    dec_bfly = dec_op.opcode == OP_BFLY;
    dec_mul = dec_op.opcode == OP_MUL;
    dec_mac = dec_op.opcode == OP_MAC;
    dec_sad = dec_op.opcode == OP_SAD;
    dec_accrd = dec_op.opcode == OP_ACCRD;
    dec_cost = dec_op.opcode == OP_COST;
    dec_store = dec_op.opcode == OP_STORE;
    dec_commit = dec_op.opcode == OP_COMMIT;
    dec_swap = dec_op.opcode == OP_SWAP;

    dec_reads_a = dec_mov || dec_add || dec_sub || dec_bfly || dec_mul || dec_mac || dec_sad || dec_store;
    dec_read_a = dec_reads_a && !dec_op.a_ref;
    dec_ref = dec_reads_a && dec_op.a_ref;
    dec_read_b = dec_add || dec_sub || dec_sad || ((dec_mul || dec_mac) && !dec_op.coef_imm);
    dec_write = dec_mov || dec_add || dec_sub || dec_bfly || dec_mul || dec_accrd;
    dec_count = {dec_op.coef_imm, dec_op.imm};
  end

  // Check the operation against the encoding and the matrix count
  always_comb begin
    dec_illegal = (dec_op.opcode > OP_SWAP)
        || (dec_bfly && dec_op.span == 2'd3)
        || (dec_commit && (dec_count == 9'd0 || dec_count > 9'd256))
        || (dec_write && !matrix_present(dec_op.d.matrix))
        || (dec_read_a && !matrix_present(dec_op.a.matrix))
        || (dec_read_b && !matrix_present(dec_op.b.matrix));
    dec_legal = dec_valid && !dec_illegal;
  end

  // Hold decode for the interlocks
  vector_t mem_d;
  logic    mem_multiply_write;
  logic    commit_in_flight;
  logic    multiply_wait;
  logic    swap_wait;
  logic    commit_wait;

  always_comb begin
    multiply_wait = mem_multiply_write
        && ((dec_read_a && vectors_overlap(dec_op.a, mem_d))
         || (dec_read_b && vectors_overlap(dec_op.b, mem_d)));
    swap_wait = dec_swap && !fill_complete;
    commit_wait = dec_commit && (drain_busy || commit_in_flight);
    dec_hold = dec_legal && (multiply_wait || swap_wait || commit_wait);
    dec_advance = dec_valid && !dec_hold;
    dec_issue = dec_legal && !dec_hold;
  end

  // Request the reference read and the window swap
  assign dec_ref_req = dec_legal && dec_ref;
  assign dec_ref_y = dec_op.ref_y;
  assign dec_ref_x = dec_op.ref_x;
  assign dec_ref_half = dec_op.ref_half;
  assign swap = dec_issue && dec_swap;

  // Collect the sticky status bits. drain_wait is set while a legal COMMIT waits in decode
  // for the drain or an earlier COMMIT, the commit cause of dec_hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 4'b0000;
    end else begin
      sticky <= sticky | {dec_legal && commit_wait, fill_cut, dec_ref_req && !read_filled,
                          dec_valid && dec_illegal};
    end
  end

  // Pass legal operations to MEM, illegal ones as bubbles

  logic       mem_mov;
  logic       mem_add;
  logic       mem_sub;
  logic       mem_bfly;
  logic       mem_mul;
  logic       mem_mac;
  logic       mem_sad;
  logic       mem_accrd;
  logic       mem_cost;
  logic       mem_store;
  logic       mem_commit;
  logic       mem_read_a;
  logic       mem_read_b;
  logic       mem_ref;
  vector_t    mem_a;
  vector_t    mem_b;
  logic       mem_acc;
  logic       mem_acc_init;
  logic       mem_coef_imm;
  logic [7:0] mem_imm;
  logic [3:0] mem_shift;
  logic [1:0] mem_span;
  logic [3:0] mem_cost_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_mov <= 1'b0;
      mem_add <= 1'b0;
      mem_sub <= 1'b0;
      mem_bfly <= 1'b0;
      mem_mul <= 1'b0;
      mem_mac <= 1'b0;
      mem_sad <= 1'b0;
      mem_accrd <= 1'b0;
      mem_cost <= 1'b0;
      mem_store <= 1'b0;
      mem_commit <= 1'b0;
      mem_read_a <= 1'b0;
      mem_read_b <= 1'b0;
      mem_ref <= 1'b0;
    end else begin
      mem_mov <= dec_issue && dec_mov;
      mem_add <= dec_issue && dec_add;
      mem_sub <= dec_issue && dec_sub;
      mem_bfly <= dec_issue && dec_bfly;
      mem_mul <= dec_issue && dec_mul;
      mem_mac <= dec_issue && dec_mac;
      mem_sad <= dec_issue && dec_sad;
      mem_accrd <= dec_issue && dec_accrd;
      mem_cost <= dec_issue && dec_cost;
      mem_store <= dec_issue && dec_store;
      mem_commit <= dec_issue && dec_commit;
      mem_read_a <= dec_issue && dec_read_a;
      mem_read_b <= dec_issue && dec_read_b;
      mem_ref <= dec_issue && dec_ref;
    end
  end

  always_ff @(posedge clk) begin
    mem_d <= dec_op.d;
    mem_a <= dec_op.a;
    mem_b <= dec_op.b;
    mem_acc <= dec_op.acc;
    mem_acc_init <= dec_op.acc_init;
    mem_coef_imm <= dec_op.coef_imm;
    mem_imm <= dec_op.imm;
    mem_shift <= dec_op.shift;
    mem_span <= dec_op.span;
    mem_cost_shift <= dec_cost_shift;
  end

  assign mem_multiply_write = mem_mul || mem_accrd;

  // Repeat A's read on B for a butterfly, whose second input is another element of A
  vector_t mem_b_source;
  logic    mem_b_read;
  logic    mem_b_ref;

  assign mem_b_source = mem_bfly ? mem_a : mem_b;
  assign mem_b_read = mem_read_b || (mem_bfly && mem_read_a);
  assign mem_b_ref = mem_bfly && mem_ref;

  // Match the reads against the operation in EX2, which writes back during ALN
  logic    ex2_write;
  vector_t ex2_d;
  logic    through_a_all;
  logic    through_a_cross;
  logic    through_b_all;
  logic    through_b_cross;

  always_comb begin
    through_a_all = mem_read_a && ex2_write && (ex2_d == mem_a);
    through_a_cross = mem_read_a && ex2_write
        && (ex2_d.matrix == mem_a.matrix) && (ex2_d.column != mem_a.column);
    through_b_all = mem_b_read && ex2_write && (ex2_d == mem_b_source);
    through_b_cross = mem_b_read && ex2_write
        && (ex2_d.matrix == mem_b_source.matrix) && (ex2_d.column != mem_b_source.column);
  end

  // Move the operation to ALN

  logic       aln_mov;
  logic       aln_add;
  logic       aln_sub;
  logic       aln_bfly;
  logic       aln_mul;
  logic       aln_mac;
  logic       aln_sad;
  logic       aln_accrd;
  logic       aln_cost;
  logic       aln_store;
  logic       aln_commit;
  logic       aln_read_a;
  logic       aln_read_b;
  vector_t    aln_a;
  vector_t    aln_b;
  vector_t    aln_d;
  logic       aln_acc;
  logic       aln_acc_init;
  logic       aln_coef_imm;
  logic [7:0] aln_imm;
  logic [3:0] aln_shift;
  logic [1:0] aln_span;
  logic [3:0] aln_cost_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aln_mov <= 1'b0;
      aln_add <= 1'b0;
      aln_sub <= 1'b0;
      aln_bfly <= 1'b0;
      aln_mul <= 1'b0;
      aln_mac <= 1'b0;
      aln_sad <= 1'b0;
      aln_accrd <= 1'b0;
      aln_cost <= 1'b0;
      aln_store <= 1'b0;
      aln_commit <= 1'b0;
      aln_read_a <= 1'b0;
      aln_read_b <= 1'b0;
      aln_ref_a <= 1'b0;
      aln_ref_b <= 1'b0;
    end else begin
      aln_mov <= mem_mov;
      aln_add <= mem_add;
      aln_sub <= mem_sub;
      aln_bfly <= mem_bfly;
      aln_mul <= mem_mul;
      aln_mac <= mem_mac;
      aln_sad <= mem_sad;
      aln_accrd <= mem_accrd;
      aln_cost <= mem_cost;
      aln_store <= mem_store;
      aln_commit <= mem_commit;
      aln_read_a <= mem_read_a;
      aln_read_b <= mem_b_read;
      aln_ref_a <= mem_ref;
      aln_ref_b <= mem_b_ref;
    end
  end

  // Decode the register file selects, which stay zero for an operand that is not read
  always_ff @(posedge clk) begin
    for (int m = 0; m < MATRIX_COUNT; m++) begin
      aln_read_a_matrix[m] <= mem_read_a && (32'(mem_a.matrix) == m);
      aln_read_b_matrix[m] <= mem_b_read && (32'(mem_b_source.matrix) == m);
    end

    aln_read_a_row <= (mem_read_a && !mem_a.column) ? index_onehot(mem_a.index) : 8'd0;
    aln_read_a_column <= (mem_read_a && mem_a.column) ? index_onehot(mem_a.index) : 8'd0;
    aln_read_b_row <= (mem_b_read && !mem_b_source.column) ? index_onehot(mem_b_source.index) : 8'd0;
    aln_read_b_column <= (mem_b_read && mem_b_source.column) ? index_onehot(mem_b_source.index) : 8'd0;

    aln_through_a_all <= through_a_all;
    aln_through_a_lane <= through_a_cross ? index_onehot(ex2_d.index) : 8'd0;
    aln_through_a_source <= through_a_cross ? index_onehot(mem_a.index) : 8'd0;
    aln_through_b_all <= through_b_all;
    aln_through_b_lane <= through_b_cross ? index_onehot(ex2_d.index) : 8'd0;
    aln_through_b_source <= through_b_cross ? index_onehot(mem_b_source.index) : 8'd0;
  end

  always_ff @(posedge clk) begin
    aln_a <= mem_a;
    aln_b <= mem_b_source;
    aln_d <= mem_d;
    aln_acc <= mem_acc;
    aln_acc_init <= mem_acc_init;
    aln_coef_imm <= mem_coef_imm;
    aln_imm <= mem_imm;
    aln_shift <= mem_shift;
    aln_span <= mem_span;
    aln_cost_shift <= mem_cost_shift;
  end

  assign aln_load_a = aln_read_a || aln_ref_a;
  assign aln_load_b = aln_read_b || aln_ref_b;

  // Match the reads against the results one and two places ahead
  logic             ex1_alu_write;
  vector_t          ex1_d;
  logic             a_newer_same;
  logic             a_newer_cross;
  logic             a_older_same;
  logic             a_older_cross;
  logic             b_newer_same;
  logic             b_newer_cross;
  logic             b_older_same;
  logic             b_older_cross;

  always_comb begin
    a_newer_same = aln_read_a && ex1_alu_write && (ex1_d == aln_a);
    a_newer_cross = aln_read_a && ex1_alu_write
        && (ex1_d.matrix == aln_a.matrix) && (ex1_d.column != aln_a.column);
    a_older_same = aln_read_a && ex2_write && (ex2_d == aln_a);
    a_older_cross = aln_read_a && ex2_write
        && (ex2_d.matrix == aln_a.matrix) && (ex2_d.column != aln_a.column);
    b_newer_same = aln_read_b && ex1_alu_write && (ex1_d == aln_b);
    b_newer_cross = aln_read_b && ex1_alu_write
        && (ex1_d.matrix == aln_b.matrix) && (ex1_d.column != aln_b.column);
    b_older_same = aln_read_b && ex2_write && (ex2_d == aln_b);
    b_older_cross = aln_read_b && ex2_write
        && (ex2_d.matrix == aln_b.matrix) && (ex2_d.column != aln_b.column);
  end

  // Decode the operand selects and adder controls of every lane
  logic [2:0]       span_mask;
  logic [3:0]       b_register;
  logic [7:0][16:0] select_a;
  logic [7:0][19:0] select_b;
  logic [7:0]       invert_a;

  assign span_mask = 3'b001 << aln_span;

  // Operand B offers a lane its own element, or for a butterfly the element one span away
  assign b_register = aln_bfly ? {span_mask, 1'b0} : 4'b0001;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0]  position_b;
      logic [16:0] source_b;

      position_b = aln_bfly ? 3'(lane) ^ span_mask : 3'(lane);

      select_a[lane] = source_select(3'(lane), aln_load_a, index_onehot(aln_a.index),
          a_newer_same, a_newer_cross, index_onehot(ex1_d.index),
          a_older_same, a_older_cross, index_onehot(ex2_d.index));
      source_b = source_select(position_b, aln_load_b, index_onehot(aln_b.index),
          b_newer_same, b_newer_cross, index_onehot(ex1_d.index),
          b_older_same, b_older_cross, index_onehot(ex2_d.index));
      select_b[lane] = {source_b[16:1], source_b[0] ? b_register : 4'b0000};

      // Lanes with the span bit set subtract their own element
      invert_a[lane] = aln_bfly && ((3'(lane) & span_mask) != 3'd0);
    end
  end

  // Move the operation to EX1

  logic       ex1_cost;
  logic       ex1_store;
  logic       ex1_commit;
  logic       ex1_write;
  logic       ex1_coef_imm;
  logic [7:0] ex1_imm;
  logic [3:0] ex1_cost_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex1_alu_load <= 1'b0;
      ex1_alu_write <= 1'b0;
      ex1_product_load <= 1'b0;
      ex1_multiply <= 1'b0;
      ex1_accumulate <= 1'b0;
      ex1_readout <= 1'b0;
      ex1_cost <= 1'b0;
      ex1_store <= 1'b0;
      ex1_commit <= 1'b0;
      ex1_write <= 1'b0;
    end else begin
      ex1_alu_load <= aln_mov || aln_add || aln_sub || aln_bfly || aln_store;
      ex1_alu_write <= aln_mov || aln_add || aln_sub || aln_bfly;
      ex1_product_load <= aln_mul || aln_mac || aln_sad;
      ex1_multiply <= aln_mul;
      ex1_accumulate <= aln_mac || aln_sad;
      ex1_readout <= aln_accrd;
      ex1_cost <= aln_cost;
      ex1_store <= aln_store;
      ex1_commit <= aln_commit;
      ex1_write <= aln_mov || aln_add || aln_sub || aln_bfly || aln_mul || aln_accrd;
    end
  end

  assign ex1_pass = ex1_alu_load;

  // Load the selects every cycle, so that reset clears them through the stage flags
  always_ff @(posedge clk) begin
    ex1_select_a <= select_a;
    ex1_select_b <= select_b;
    ex1_invert_a <= invert_a;
    ex1_invert_b <= {8{aln_sub || aln_sad}};
    ex1_carry <= invert_a | {8{aln_sub || aln_sad}};
  end

  // Add the rounding bias of a multiply to its low partial product
  always_ff @(posedge clk) begin
    if (aln_mul && aln_shift != 4'd0) begin
      ex1_round_bias <= 15'd1 << (aln_shift - 4'd1);
    end else begin
      ex1_round_bias <= 15'd0;
    end
  end

  // Give an immediate coefficient only while operand B is zero, so the lanes merely OR it in
  always_ff @(posedge clk) begin
    ex1_coefficient <= ((aln_mul || aln_mac) && aln_coef_imm) ? aln_imm : 8'd0;
  end

  always_ff @(posedge clk) begin
    ex1_product_abs <= aln_sad;
    ex1_coef_imm <= aln_coef_imm;
    ex1_imm <= aln_imm;
    ex1_d <= aln_d;
    ex1_acc <= aln_acc;
    ex1_acc_init <= aln_acc_init;
    ex1_shift <= aln_shift;
    ex1_cost_shift <= aln_cost_shift;
  end

  // Move the operation to EX2

  logic       ex2_store;
  logic       ex2_commit;
  logic [7:0] ex2_imm;
  logic       ex2_count_high;
  logic [3:0] ex2_cost_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex2_write <= 1'b0;
      ex2_cost <= 1'b0;
      ex2_store <= 1'b0;
      ex2_commit <= 1'b0;
    end else begin
      ex2_write <= ex1_write;
      ex2_cost <= ex1_cost;
      ex2_store <= ex1_store;
      ex2_commit <= ex1_commit;
    end
  end

  // Carry the store row and commit count in the immediate field
  always_ff @(posedge clk) begin
    ex2_d <= ex1_d;
    ex2_imm <= ex1_imm;
    ex2_count_high <= ex1_coef_imm;
    ex2_cost_shift <= ex1_cost_shift;
  end

  // Move the operation to WB and decode its register file write

  logic [7:0] wb_imm;
  logic       wb_count_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_store <= 1'b0;
      wb_commit <= 1'b0;
      wb_cost <= 1'b0;
      wb_write_matrix <= '0;
      wb_write_row <= 8'd0;
      wb_write_column <= 8'd0;
    end else begin
      wb_store <= ex2_store;
      wb_commit <= ex2_commit;
      wb_cost <= ex2_cost;

      for (int m = 0; m < MATRIX_COUNT; m++) begin
        wb_write_matrix[m] <= ex2_write && (32'(ex2_d.matrix) == m);
      end

      wb_write_row <= (ex2_write && !ex2_d.column) ? index_onehot(ex2_d.index) : 8'd0;
      wb_write_column <= (ex2_write && ex2_d.column) ? index_onehot(ex2_d.index) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    wb_imm <= ex2_imm;
    wb_count_high <= ex2_count_high;
    wb_cost_shift <= ex2_cost_shift;
  end

  assign wb_store_row = wb_imm;
  assign wb_commit_count = {wb_count_high, wb_imm};

  // Hold a commit until every earlier one has passed write-back
  assign commit_in_flight = mem_commit || aln_commit || ex1_commit || ex2_commit || wb_commit;

endmodule
