// Coefficient store and drain

module mxe_coef (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               wb_store,
  input  logic [7:0]         wb_store_row,
  input  logic [127:0]       wb_store_data,
  input  logic               wb_commit,
  input  logic [8:0]         wb_commit_count,
  output logic               drain_busy,
  output logic               coef_valid,
  input  logic               coef_ready,
  output logic [127:0]       coef_data,
  output logic               coef_last,
  output logic [1:0]         ram_ce,
  output logic [1:0]         ram_we,
  output logic [1:0][7:0]    ram_addr,
  output logic [1:0][127:0]  ram_wdata,
  input  logic [1:0][127:0]  ram_rdata
);

  // Buffer roles and drain progress
  logic       store_buffer;
  logic       busy;
  logic       issuing;
  logic [7:0] issue_row;
  logic [7:0] last_row;
  logic       issue;
  logic       read_valid;
  logic       read_last;

  // Output register and skid buffer state
  logic              out_valid;
  logic              out_load;
  logic [1:0]        skid_count;
  logic              skid_write_slot;
  logic              skid_read_slot;
  logic [1:0][127:0] skid_data;
  logic [1:0]        skid_last;
  logic              skid_push;
  logic              skid_pop;
  logic              taken;

  // Read a row only if the output register and skid buffer have room for it
  assign issue = issuing && (3'(out_valid) + 3'(skid_count) + 3'(read_valid) < 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_buffer <= 1'b0;
      busy <= 1'b0;
      issuing <= 1'b0;
      issue_row <= 8'd0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;

      if (issue) begin
        issue_row <= issue_row + 8'd1;

        if (issue_row == last_row) begin
          issuing <= 1'b0;
        end
      end

      if (taken && coef_last) begin
        busy <= 1'b0;
      end

      // Commit hands the store buffer to the drain
      if (wb_commit) begin
        store_buffer <= !store_buffer;
        busy <= 1'b1;
        issuing <= 1'b1;
        issue_row <= 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_commit) begin
      last_row <= 8'(wb_commit_count - 9'd1);
    end

    read_last <= issue && (issue_row == last_row);
  end

  assign drain_busy = busy || wb_commit;

  // Store into one buffer, drain the other
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (i == int'(store_buffer)) begin
        ram_ce[i] = wb_store;
        ram_we[i] = wb_store;
        ram_addr[i] = wb_store_row;
      end else begin
        ram_ce[i] = issue;
        ram_we[i] = 1'b0;
        ram_addr[i] = issue_row;
      end

      ram_wdata[i] = wb_store_data;
    end
  end

  // Read data from the drained buffer
  logic [127:0] read_data;

  assign read_data = store_buffer ? ram_rdata[0] : ram_rdata[1];

  // Use coef_ready unregistered, because a registered ready would repeat one row and drop the next
  assign taken = out_valid && coef_ready;
  assign out_load = !out_valid || coef_ready;
  assign skid_pop = out_load && (skid_count != 2'd0);
  assign skid_push = read_valid && !(out_load && (skid_count == 2'd0));

  // Write every arriving row into the free slot, count it only when pushed
  always_ff @(posedge clk) begin
    if (read_valid) begin
      skid_data[skid_write_slot] <= read_data;
      skid_last[skid_write_slot] <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write_slot <= 1'b0;
      skid_read_slot <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write_slot <= !skid_write_slot;
      end

      if (skid_pop) begin
        skid_read_slot <= !skid_read_slot;
      end

      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);

      if (out_load) begin
        out_valid <= (skid_count != 2'd0) || read_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_count != 2'd0) begin
        coef_data <= skid_data[skid_read_slot];
        coef_last <= skid_last[skid_read_slot];
      end else begin
        coef_data <= read_data;
        coef_last <= read_last;
      end
    end
  end

  assign coef_valid = out_valid & rst_n;

endmodule
