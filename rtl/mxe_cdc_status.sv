// STATUS crossing to the ring clock

module mxe_cdc_status (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       handshake_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [3:0] sticky,
  output logic [3:0] ring_sticky
);

  logic       main_request;
  logic       main_acknowledge;
  logic       main_sent;
  logic [3:0] main_holding;
  logic       ring_request;
  logic       ring_acknowledge;

  // Synchronize the handshake
  // The ring reset clears the handshake on both sides: ring_rst_n here, and handshake_rst_n, the ring domain's
  // reset state on clk, on the main side. rst_n clears only the sent flag, so a transfer in flight finishes.
  mxe_sync u_request_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (main_request),
    .q    (ring_request)
  );

  mxe_sync u_acknowledge_sync (
    .clk  (clk),
    .rst_n(handshake_rst_n),
    .d    (ring_acknowledge),
    .q    (main_acknowledge)
  );

  // Send after either reset and on every change
  logic main_idle;
  logic main_start;

  assign main_idle = !main_request && !main_acknowledge;
  assign main_start = rst_n && handshake_rst_n && main_idle && (!main_sent || sticky != main_holding);

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      main_request <= 1'b0;
    end else begin
      if (main_start) begin
        main_request <= 1'b1;
      end else if (main_acknowledge) begin
        main_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !handshake_rst_n) begin
      main_sent <= 1'b0;
    end else if (main_start) begin
      main_sent <= 1'b1;
    end
  end

  // Holding register loads only while the handshake is idle on both sides
  always_ff @(posedge clk) begin
    if (main_start) begin
      main_holding <= sticky;
    end
  end

  // Take the held copy on a new request
  logic ring_capture;

  assign ring_capture = ring_request && !ring_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_acknowledge <= 1'b0;
    end else begin
      if (ring_capture) begin
        ring_acknowledge <= 1'b1;
      end else if (!ring_request) begin
        ring_acknowledge <= 1'b0;
      end
    end
  end

  // Received copy survives a ring reset
  always_ff @(posedge ring_clk) begin
    if (ring_capture) begin
      ring_sticky <= main_holding;
    end
  end

endmodule
