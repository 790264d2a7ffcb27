// Ring node and registers

module mxe_ring (
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic [3:0] cost_shift,
  output logic       config_write,
  input  logic [3:0] status_sticky,
  input  logic       configured
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONFIG = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_REVISION = 7'h03;
  localparam logic [7:0] BLOCK_ID = 8'h4D;

  // Revision: base layers 2, metal 0, from tie cells that a metal change can swap
  localparam logic [7:0] REVISION = 8'h20;

  // Frame position within a valid run
  logic       armed;
  logic [1:0] byte_index;
  logic       frame_hit;
  logic       command_write;
  logic [6:0] command_address;
  logic       out_valid;
  logic       active;

  // Ignore bytes after reset until an idle cycle
  assign active = armed && ring_in_valid;

  // Register read value
  logic [7:0] revision;
  logic [7:0] read_value;

  mxe_revision #(
    .VALUE(REVISION)
  ) u_revision (
    .value(revision)
  );

  always_comb begin
    case (command_address)
      ADDRESS_ID:     read_value = BLOCK_ID;
      ADDRESS_CONFIG: read_value = {4'd0, cost_shift};
      ADDRESS_STATUS: read_value = {3'd0, status_sticky[3], configured, status_sticky[2:0]};
      ADDRESS_REVISION: read_value = revision;
      default:        read_value = 8'd0;
    endcase
  end

  // Outgoing byte, one cycle behind the incoming one
  logic [7:0] next_data;

  always_comb begin
    next_data = ring_in_data;

    if (byte_index == 2'd0) begin
      next_data = ring_in_data - 8'd1;
    end else if (byte_index == 2'd2 && frame_hit && !command_write) begin
      next_data = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      byte_index <= 2'd0;
      frame_hit <= 1'b0;
      command_write <= 1'b0;
      command_address <= 7'd0;
      out_valid <= 1'b0;
      ring_out_data <= 8'd0;
      cost_shift <= 4'd0;
      config_write <= 1'b0;
    end else begin
      config_write <= 1'b0;
      out_valid <= active;

      if (!ring_in_valid) begin
        armed <= 1'b1;
      end

      if (active) begin
        ring_out_data <= next_data;
      end

      // Count bytes, restart on every idle cycle
      if (!active) begin
        byte_index <= 2'd0;
      end else if (byte_index != 2'd3) begin
        byte_index <= byte_index + 2'd1;
      end

      // Decode the header bytes
      if (active && byte_index == 2'd0) begin
        frame_hit <= (ring_in_data == 8'd0);
      end

      if (active && byte_index == 2'd1) begin
        command_write <= ring_in_data[7];
        command_address <= ring_in_data[6:0];
      end

      // Write CONFIG on the data byte of a frame for this node
      if (active && byte_index == 2'd2 && frame_hit && command_write && command_address == ADDRESS_CONFIG) begin
        cost_shift <= ring_in_data[3:0];
        config_write <= 1'b1;
      end
    end
  end

  assign ring_out_valid = out_valid & rst_n;

endmodule
