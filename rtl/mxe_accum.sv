// Accumulators and cost port

module mxe_accum (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // EX1
  input  logic             accumulate,
  input  logic             acc,
  input  logic             acc_init,
  input  logic [3:0]       shift,

  // EX2
  input  logic             cost,
  input  logic [7:0][19:0] product_low,
  input  logic [7:0][19:0] product_high,
  output logic [7:0][15:0] accumulator_value,

  // WB
  input  logic             wb_cost,
  input  logic [3:0]       wb_cost_shift,

  // Cost port
  output logic             cost_valid,
  output logic [31:0]      cost_data
);

  // Add three words in carry-save form
  function automatic logic [1:0][34:0] carry_save(logic [34:0] first, logic [34:0] second, logic [34:0] third);
    logic [1:0][34:0] words;

    words[0] = first ^ second ^ third;
    words[1] = {(first[33:0] & second[33:0]) | (first[33:0] & third[33:0]) | (second[33:0] & third[33:0]), 1'b0};
    return words;
  endfunction

  logic [7:0][31:0] selected;

  // Keep element i of both accumulators with its own copy of the EX2 controls
  for (genvar i = 0; i < 8; i++) begin : g_element
    logic             element_accumulate;
    logic             element_acc;
    logic             element_init;
    logic [3:0]       element_shift;
    logic [1:0][31:0] element_value;
    logic [31:0]      updated;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        element_accumulate <= 1'b0;
      end else begin
        element_accumulate <= accumulate;
      end
    end

    always_ff @(posedge clk) begin
      element_acc <= acc;
      element_init <= acc_init;
      element_shift <= shift;
    end

    assign selected[i] = element_value[element_acc];

    // Add the two partial products to the old value, or to zero on acc_init
    assign updated = (selected[i] & {32{!element_init}})
                   + 32'(signed'(product_low[i]))
                   + 32'(signed'({product_high[i], 4'd0}));

    for (genvar number = 0; number < 2; number++) begin : g_accumulator
      logic        gclk;

      mxe_clock_gate u_gate (
        .clk        (clk),
        .enable     (element_accumulate && (element_acc == 1'(number))),
        .test_enable(scan_en),
        .gclk       (gclk)
      );

      logic [31:0] storage;

      always_ff @(posedge gclk) begin
        storage <= updated;
      end

      assign element_value[number] = storage;
    end

    // Read out with rounding and saturation
    mxe_round #(
      .WIDTH  (32),
      .HALF_UP(1'b1)
    ) u_round (
      .value (selected[i]),
      .shift (element_shift),
      .result(accumulator_value[i])
    );
  end

  // Reduce the eight elements to two words in EX2
  logic [7:0][34:0] extended;
  logic [1:0][34:0] level1_first;
  logic [1:0][34:0] level1_second;
  logic [1:0][34:0] level2_first;
  logic [1:0][34:0] level2_second;
  logic [1:0][34:0] level3;
  logic [1:0][34:0] level4;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      extended[i] = 35'(signed'(selected[i]));
    end

    level1_first = carry_save(extended[0], extended[1], extended[2]);
    level1_second = carry_save(extended[3], extended[4], extended[5]);
    level2_first = carry_save(level1_first[0], level1_first[1], level1_second[0]);
    level2_second = carry_save(level1_second[1], extended[6], extended[7]);
    level3 = carry_save(level2_first[0], level2_first[1], level2_second[0]);
    level4 = carry_save(level3[0], level3[1], level2_second[1]);
  end

  logic        sum_gclk;
  logic [34:0] sum_word;
  logic [34:2] carry_word;

  mxe_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (cost),
    .test_enable(scan_en),
    .gclk       (sum_gclk)
  );

  // Keep the carry word without its two low bits, which are always zero
  always_ff @(posedge sum_gclk) begin
    sum_word <= level4[0];
    carry_word <= level4[1][34:2];
  end

  // Finish the sum and shift in WB
  logic signed [34:0] total;
  logic [31:0]        total_shifted;
  logic               cost_valid_reg;

  assign total = sum_word + {carry_word, 2'b00};
  assign total_shifted = 32'(total >>> wb_cost_shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid_reg <= 1'b0;
      cost_data <= 32'd0;
    end else begin
      cost_valid_reg <= wb_cost;

      if (wb_cost) begin
        cost_data <= total_shifted;
      end
    end
  end

  assign cost_valid = cost_valid_reg & rst_n;

endmodule
