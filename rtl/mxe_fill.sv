// Fill port and window state

module mxe_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  input  logic         fill_first,
  input  logic         swap,
  output logic         read_window,
  output logic         read_filled,
  output logic         fill_complete,
  output logic         fill_cut,
  output logic         fill_wr_en,
  output logic [1:0]   fill_wr_pair,
  output logic [7:0]   fill_wr_addr,
  output logic [127:0] fill_wr_data
);

  // Port buffer, two entries
  logic [1:0][127:0] entry_data;
  logic [1:0]        entry_first;
  logic              write_slot;
  logic              read_slot;
  logic [1:0]        entry_count;
  logic              ready_reg;
  logic              push;
  logic              pop;

  assign fill_ready = ready_reg & rst_n;
  assign push = fill_valid && ready_reg;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_slot] <= fill_data;
      entry_first[write_slot] <= fill_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      entry_count <= 2'd0;
      ready_reg <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= !write_slot;
      end

      if (pop) begin
        read_slot <= !read_slot;
      end

      entry_count <= entry_count + 2'(push) - 2'(pop);
      ready_reg <= (entry_count + 2'(push) - 2'(pop)) != 2'd2;
    end
  end

  // Fill pointer and window state
  logic       waiting_first;
  logic       complete;
  logic [9:0] beat;
  logic [1:0] filled;
  logic       head_first;

  assign head_first = entry_first[read_slot];
  assign pop = (entry_count != 2'd0) && !complete && !swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_window <= 1'b0;
      filled <= 2'b00;
      waiting_first <= 1'b1;
      complete <= 1'b0;
      beat <= 10'd0;
      fill_cut <= 1'b0;
      fill_wr_en <= 1'b0;
    end else begin
      fill_cut <= 1'b0;
      fill_wr_en <= 1'b0;

      if (swap) begin
        read_window <= !read_window;
        waiting_first <= 1'b1;
        complete <= 1'b0;
      end else if (pop && (head_first || !waiting_first)) begin
        fill_wr_en <= 1'b1;
        waiting_first <= 1'b0;
        fill_cut <= head_first && !waiting_first;

        if (head_first) begin
          beat <= 10'd1;
        end else begin
          beat <= beat + 10'd1;
        end

        // Beat 1023 completes the fill window
        if (!head_first && beat == 10'd1023) begin
          complete <= 1'b1;
          filled[!read_window] <= 1'b1;
        end
      end
    end
  end

  // Bank write of the beat taken
  logic [9:0] write_beat;

  assign write_beat = head_first ? 10'd0 : beat;

  always_ff @(posedge clk) begin
    if (pop) begin
      fill_wr_pair <= write_beat[1:0];
      fill_wr_addr <= {write_beat[9:3], write_beat[2]};
      fill_wr_data <= entry_data[read_slot];
    end
  end

  assign fill_complete = complete;
  assign read_filled = filled[read_window];

endmodule
