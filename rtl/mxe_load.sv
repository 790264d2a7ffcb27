// Reference load unit

module mxe_load (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               dec_ref_req,
  input  logic [6:0]         dec_ref_y,
  input  logic [6:0]         dec_ref_x,
  input  logic               dec_ref_half,
  input  logic               dec_advance,
  input  logic               read_window,
  output logic [127:0]       aln_ref_data,
  input  logic               fill_wr_en,
  input  logic [1:0]         fill_wr_pair,
  input  logic [7:0]         fill_wr_addr,
  input  logic [127:0]       fill_wr_data,
  output logic [15:0]        ram_ce,
  output logic [15:0]        ram_we,
  output logic [15:0][7:0]   ram_addr,
  output logic [15:0][63:0]  ram_wdata,
  input  logic [15:0][63:0]  ram_rdata
);

  // Bank addresses of the read window in DEC
  logic [3:0]      first_word;
  logic [7:0][7:0] read_addr;
  logic [7:0]      read_enable;

  assign first_word = dec_ref_x[6:3];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] offset;
      logic [1:0] address_step;

      // Word of the segment that lives in bank b
      offset = 3'(b) - first_word[2:0];
      address_step = 2'((5'(first_word) + 5'(offset)) >> 3);

      // Row wrap follows from the 8-bit address
      read_addr[b] = {dec_ref_y, 1'b0} + {6'd0, address_step};
      read_enable[b] = dec_ref_req && (offset <= 3'd2);
    end
  end

  // Read the read window, write the fill window
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int b = 0; b < 8; b++) begin
        logic fill_hit;

        fill_hit = fill_wr_en && (fill_wr_pair == 2'(b / 2));

        if (w == int'(read_window)) begin
          ram_ce[w * 8 + b] = read_enable[b];
          ram_we[w * 8 + b] = 1'b0;
          ram_addr[w * 8 + b] = read_addr[b];
        end else begin
          ram_ce[w * 8 + b] = fill_hit;
          ram_we[w * 8 + b] = fill_hit;
          ram_addr[w * 8 + b] = fill_wr_addr;
        end

        ram_wdata[w * 8 + b] = (b % 2 == 0) ? fill_wr_data[63:0] : fill_wr_data[127:64];
      end
    end
  end

  // Capture the operation with the bank inputs
  logic       mem_valid;
  logic       mem_window;
  logic [2:0] mem_first_bank;
  logic [3:0] mem_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
    end else begin
      mem_valid <= dec_ref_req && dec_advance;
    end
  end

  always_ff @(posedge clk) begin
    mem_window <= read_window;
    mem_first_bank <= first_word[2:0];
    mem_shift <= {dec_ref_half, dec_ref_x[2:0]};
  end

  // Select the window and rotate to three words in MEM
  logic [7:0][63:0] bank_word;
  logic [2:0][63:0] segment_word;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_word[b] = mem_window ? ram_rdata[8 + b] : ram_rdata[b];
    end

    for (int i = 0; i < 3; i++) begin
      segment_word[i] = bank_word[mem_first_bank + 3'(i)];
    end
  end

  // Gate the MEM register by its valid bit
  logic mem_gclk;

  mxe_clock_gate u_mem_gate (
    .clk        (clk),
    .enable     (mem_valid),
    .test_enable(scan_en),
    .gclk       (mem_gclk)
  );

  logic [191:0] aln_words;
  logic [3:0]   aln_shift;

  always_ff @(posedge mem_gclk) begin
    aln_words <= segment_word;
    aln_shift <= mem_shift;
  end

  // Shift by column and half in ALN, zero-extend
  logic [191:0] shifted;

  assign shifted = aln_words >> {aln_shift, 3'b000};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      aln_ref_data[16 * i +: 16] = {8'd0, shifted[8 * i +: 8]};
    end
  end

endmodule
