// Functional and scan-mode reset bench

`timescale 1ns/1ps

module mxe_xprop_tb;

  // Both clocks are free running and unrelated
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #1 clk = !clk;
  always #5.3 ring_clk = !ring_clk;

  // Known inputs from the start, with both resets released
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_mode = 1'b0;
  logic         op_valid = 1'b0;
  logic [63:0]  op_data = '0;
  logic         fill_valid = 1'b0;
  logic [127:0] fill_data = '0;
  logic         fill_first = 1'b0;
  logic         coef_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;

  wire         op_ready, fill_ready, coef_valid, coef_last, cost_valid, ring_out_valid;
  wire [127:0] coef_data;
  wire [31:0]  cost_data;
  wire [7:0]   ring_out_data;
  wire [16:0]  scan_out;

  mxe
`ifdef MXE_MATRIX_COUNT
    #(.MATRIX_COUNT(`MXE_MATRIX_COUNT))
`endif
  dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_data        (op_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_first     (fill_first),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .coef_last      (coef_last),
    .cost_valid     (cost_valid),
    .cost_data      (cost_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // Operation words
  function automatic logic [63:0] operation(input logic [4:0] opcode, input logic [2:0] d_mat, input logic [2:0] d_idx,
                                            input logic [2:0] a_mat, input logic [2:0] a_idx,
                                            input logic [2:0] b_mat, input logic [2:0] b_idx,
                                            input logic [8:0] count_or_imm, input logic [3:0] shift);
    logic [63:0] word = '0;
    word[63:59] = opcode;
    word[57:55] = d_mat;
    word[54:52] = d_idx;
    word[50:48] = a_mat;
    word[47:45] = a_idx;
    word[43:41] = b_mat;
    word[40:38] = b_idx;
    word[19:11] = count_or_imm;
    word[10:7] = shift;
    return word;
  endfunction

  localparam logic [4:0] NOP = 5'h00, MOV = 5'h01, ADD = 5'h02, BFLY = 5'h04, MUL = 5'h05, MAC = 5'h06,
                         SAD = 5'h07, ACCRD = 5'h08, COST = 5'h09, STORE = 5'h0A, COMMIT = 5'h0B, RESERVED = 5'h1F;
  localparam logic [63:0] A_REF = 64'(1) << 37;
  localparam logic [63:0] SECOND_ACC = 64'(1) << 21;
  localparam logic [63:0] ACC_INIT = 64'(1) << 20;
  localparam logic [8:0] IMM_3 = 9'h103;
  localparam logic [8:0] IMM_2 = 9'h102;

  // Every class once, a read of the unfilled window, a block of two rows and an illegal code
  logic [63:0] operations_list [$];

  initial begin
    operations_list = '{
      operation(SAD, 0, 0, 0, 0, 1, 0, 0, 0) | ACC_INIT,
      operation(MAC, 0, 0, 0, 1, 0, 0, IMM_3, 0) | SECOND_ACC | ACC_INIT,
      operation(ADD, 2, 0, 0, 0, 1, 1, 0, 0),
      operation(MOV, 2, 1, 0, 0, 0, 0, 0, 0) | A_REF | 64'(5) << 30 | 64'(9) << 23,
      operation(MUL, 2, 2, 0, 2, 0, 0, IMM_2, 1),
      operation(ACCRD, 1, 3, 0, 0, 0, 0, 0, 2) | SECOND_ACC,
      operation(BFLY, 1, 4, 1, 3, 0, 0, 0, 0),
      operation(COST, 0, 0, 0, 0, 0, 0, 0, 0),
      operation(STORE, 0, 0, 2, 0, 0, 0, 9'd0, 0),
      operation(STORE, 0, 0, 2, 1, 0, 0, 9'd1, 0),
      operation(COMMIT, 0, 0, 0, 0, 0, 0, 9'd2, 0),
      operation(RESERVED, 0, 0, 0, 0, 0, 0, 0, 0),
      operation(COST, 0, 0, 0, 0, 0, 0, 0, 0) | SECOND_ACC,
      operation(NOP, 0, 0, 0, 0, 0, 0, 0, 0)
    };
  end

  // Samples of the control outputs, one line a clock edge, with the rising edges since the domain's reset input last changed
  string response_path;
  int response;
  string clk_phase = "before";
  string ring_phase = "before";
  int clk_edges = 0;
  int ring_edges = 0;
  bit running = 1'b0;
  int operations = 0;
  int beats = 0;
  int rows = 0;
  int costs = 0;
  int ring_bytes = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge ring_clk) ring_edges++;

  always @(negedge clk) begin
    if (response != 0) begin
      $fwrite(response, "clk %s %0d %b%b%b%b%b\n", clk_phase, clk_edges,
              op_ready, fill_ready, coef_valid, coef_last, cost_valid);
    end
    rows += (running && coef_valid === 1'b1 && coef_ready === 1'b1);
    costs += (running && cost_valid === 1'b1);
  end

  always @(negedge ring_clk) begin
    if (response != 0) begin
      $fwrite(response, "ring %s %0d %b\n", ring_phase, ring_edges, ring_out_valid);
    end
    ring_bytes += (running && ring_out_valid === 1'b1);
  end

  // Record every flop of a netlist at a falling edge of clk, where no flop changes
  task automatic record_flops(input string name);
`ifdef XPROP_FLOPS
    $fwrite(response, "flops %s ", name);
    write_flops(response);
    $fwrite(response, "\n");
`endif
  endtask

`ifdef XPROP_FLOPS
  `include "xprop_flops.svh"
`endif

  // Offer each operation until taken
  task automatic run_operations();
    foreach (operations_list[i]) begin
      int waited = 0;
      @(negedge clk);
      op_valid = 1'b1;
      op_data = operations_list[i];
      do begin
        @(posedge clk);
        waited++;
      end while (op_ready !== 1'b1 && waited < 64);
      operations += (op_ready === 1'b1);
    end
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  // Four beats of a window, the first with fill_first
  task automatic run_fill();
    for (int beat = 0; beat < 4; beat++) begin
      int waited = 0;
      @(negedge clk);
      fill_valid = 1'b1;
      fill_first = (beat == 0);
      fill_data = {8{16'(beat * 4099 + 17)}};
      do begin
        @(posedge clk);
        waited++;
      end while (fill_ready !== 1'b1 && waited < 64);
      beats += (fill_ready === 1'b1);
    end
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  // Write CONFIG, then read STATUS
  task automatic run_ring();
    logic [7:0] frames [2][3] = '{'{8'h00, 8'h81, 8'h02}, '{8'h00, 8'h02, 8'h00}};
    for (int f = 0; f < 2; f++) begin
      for (int b = 0; b < 3; b++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = frames[f][b];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      repeat (2) @(negedge ring_clk);
    end
  endtask

  // Quantizer ready three cycles in four
  int ready_phase = 0;

  always @(negedge clk) begin
    if (running) begin
      ready_phase++;
      coef_ready = (ready_phase % 4 != 3);
    end
  end

  // Reset cycles of the ring clock, held and then idle after release
  localparam int HOLD_RING_CYCLES = 8;
  localparam int SETTLE_RING_CYCLES = 24;

  string start_state = "x";

  initial begin
    if (!$value$plusargs("response=%s", response_path)) begin
      $fatal(1, "xprop_tb: +response= is required");
    end
    void'($value$plusargs("scan_mode=%b", scan_mode));
    void'($value$plusargs("start=%s", start_state));
    response = $fopen(response_path, "w");
    if (response == 0) begin
      $fatal(1, "xprop_tb: cannot open %s", response_path);
    end
    $fwrite(response, "run %s %s\n", scan_mode ? "scan" : "functional", start_state);

    // Load every flop with a random state for random:SEED, or leave it at X
    if (start_state != "x") begin
`ifdef XPROP_FLOPS
      int seed;
      if ($sscanf(start_state, "random:%d", seed) != 1) begin
        $fatal(1, "xprop_tb: +start=%s is neither x nor random:SEED", start_state);
      end
      process::self().srandom(seed);
      load_random_flops();
`else
      $fatal(1, "xprop_tb: a random start needs the flop list of a netlist");
`endif
    end

    // Run from the start state before any reset
    repeat (4) @(negedge ring_clk);

    // Assert the ring reset, then the main reset, each well clear of its own clock's edges
    #0.25;
    ring_rst_n = 1'b0;
    ring_edges = 0;
    ring_phase = "held";
    @(negedge clk);
    #0.25;
    rst_n = 1'b0;
    clk_edges = 0;
    clk_phase = "held";
    $display("xprop_tb: both resets asserted at %0t with scan_mode %b, start %s", $time, scan_mode, start_state);
    repeat (HOLD_RING_CYCLES) @(negedge ring_clk);
    @(negedge clk);
    record_flops("held");

    // Release them in the same order
    @(negedge ring_clk);
    #0.25;
    ring_rst_n = 1'b1;
    ring_edges = 0;
    ring_phase = "release";
    @(negedge clk);
    #0.25;
    rst_n = 1'b1;
    clk_edges = 0;
    clk_phase = "release";
    $display("xprop_tb: both resets released at %0t", $time);
    repeat (SETTLE_RING_CYCLES) @(negedge ring_clk);
    @(negedge clk);
    record_flops("idle");

    // Leave test mode, then run traffic
    #0.25;
    scan_mode = 1'b0;
    clk_phase = "run";
    ring_phase = "run";
    running = 1'b1;
    repeat (16) @(negedge clk);
    fork
      run_operations();
      run_fill();
      run_ring();
    join
    repeat (200) @(negedge clk);

    $fwrite(response, "count %0d %0d %0d %0d %0d\n", operations, beats, rows, costs, ring_bytes);
    $fclose(response);
    response = 0;
    $display("xprop_tb: %0d operations, %0d fill beats, %0d coefficient rows, %0d costs, %0d ring bytes",
             operations, beats, rows, costs, ring_bytes);
    $finish;
  end

endmodule
