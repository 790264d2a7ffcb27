// CONFIG crossing to the main clock

module mxe_cdc_config (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       handshake_rst_n,
  input  logic [3:0] ring_cost_shift,
  input  logic       ring_config_write,
  output logic [3:0] cost_shift,
  output logic       configured,
  output logic       ring_configured
);

  logic       ring_request;
  logic       ring_acknowledge;
  logic       ring_pending;
  logic [1:0] ring_settle;
  logic [3:0] ring_holding;
  logic       main_request;
  logic       main_acknowledge;

  // Synchronize handshake and state bits
  // The ring reset clears the handshake on both sides: ring_rst_n here, and handshake_rst_n, the ring domain's
  // reset state on clk, on the main side. rst_n clears only the shadow.
  mxe_sync u_request_sync (
    .clk  (clk),
    .rst_n(handshake_rst_n),
    .d    (ring_request),
    .q    (main_request)
  );

  mxe_sync u_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (main_acknowledge),
    .q    (ring_acknowledge)
  );

  mxe_sync u_configured_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (configured),
    .q    (ring_configured)
  );

  // Send after a write, or while the shadow is empty
  logic ring_idle;
  logic ring_start;

  assign ring_idle = !ring_request && !ring_acknowledge;

  // Wait for the configured copy to pass the synchronizer after a ring reset, to avoid resending a cleared CONFIG
  assign ring_start = ring_idle && (ring_pending || ring_config_write || (ring_settle[1] && !ring_configured));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_request <= 1'b0;
      ring_pending <= 1'b0;
      ring_settle <= 2'b00;
    end else begin
      ring_settle <= {ring_settle[0], 1'b1};

      if (ring_start) begin
        ring_request <= 1'b1;
        ring_pending <= 1'b0;
      end else begin
        if (ring_config_write) begin
          ring_pending <= 1'b1;
        end

        if (ring_acknowledge) begin
          ring_request <= 1'b0;
        end
      end
    end
  end

  // Holding register loads only while the handshake is idle on both sides
  always_ff @(posedge ring_clk) begin
    if (ring_start) begin
      ring_holding <= ring_cost_shift;
    end
  end

  // Take the held copy on a new request, and nothing while either reset holds the main side
  logic main_capture;

  assign main_capture = rst_n && handshake_rst_n && main_request && !main_acknowledge;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      main_acknowledge <= 1'b0;
    end else begin
      if (main_capture) begin
        main_acknowledge <= 1'b1;
      end else if (!main_request) begin
        main_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured <= 1'b0;
      cost_shift <= 4'd0;
    end else if (main_capture) begin
      cost_shift <= ring_holding;
      configured <= 1'b1;
    end
  end

endmodule
