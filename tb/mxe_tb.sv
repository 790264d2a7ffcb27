// Matrix engine testbench

`timescale 1ns / 1ps

module mxe_tb;

  // Must equal the default of MATRIX_COUNT in rtl/mxe.sv, because the bench cannot read it from the design
  localparam int MATRIX_COUNT = 6;

  // Program entry kinds, shared with tests/gen_cases.py
  localparam int END = 0;
  localparam int OPERATION = 1;
  localparam int IDLE = 2;
  localparam int DRAIN = 3;
  localparam int SYNC_FILL = 4;
  localparam int RESET_MAIN = 5;
  localparam int RESET_RING = 6;
  localparam int RESET_BOTH = 7;
  localparam int RING = 8;
  localparam int MODE = 9;
  localparam int HEADER = 10;
  localparam int MARK = 11;
  localparam int COUNT_LOW = 12;
  localparam int RESET_SCAN = 13;

  localparam int FILL_END = 0;
  localparam int FILL_BEATS = 1;
  localparam int FILL_WAIT = 2;
  localparam int FILL_IDLE = 3;
  localparam int FILL_RATE = 4;
  localparam int FILL_LITERAL = 5;

  // Operation flag bits
  localparam int HAS_COST = 0;
  localparam int OPTIONAL_COST = 1;
  localparam int HOLD = 2;
  localparam int IS_SWAP = 3;
  localparam int IS_COMMIT = 4;
  localparam int LATENCY_START = 6;
  localparam int LATENCY_BASE = 7;
  localparam int LATENCY_BYPASS = 8;
  localparam int LATENCY_REFERENCE = 9;

  // Latency probes, each a COST at the end of a burst that starts on an idle port
  localparam int PROBE_NONE = 0;
  localparam int PROBE_BASE = 1;
  localparam int PROBE_BYPASS = 2;
  localparam int PROBE_REFERENCE = 3;
  localparam int BYPASS_ISSUE_LIMIT = 1;
  localparam int REFERENCE_LATENCY_LIMIT = 4;

  // Ring frame flag bits
  localparam int CHECK_READ = 0;
  localparam int CUT = 1;
  localparam int FOLLOW = 2;

  // Mode selectors
  localparam int OP_RATE = 0;
  localparam int COEF_READY = 1;
  localparam int RING_TRAFFIC = 2;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PATTERN = 3;

  // Ring driver requests
  localparam int REQUEST_NONE = 0;
  localparam int REQUEST_FRAME = 1;
  localparam int REQUEST_RESET = 2;
  localparam int REQUEST_BOTH = 3;

  localparam int OP_DEPTH = 65536;
  localparam int FILL_DEPTH = 4096;
  localparam int COEF_DEPTH = 16384;
  localparam int COST_DEPTH = 8192;
  localparam int WINDOW_BEATS = 1024;
  localparam int CYCLE_LIMIT = 3000000;
  localparam int STALL_LIMIT = 100000;

  // Readings of the interface where its text allows more than one:
  // - BFLY takes "bit s of i" as the bit of i with weight s, the one that j = i XOR s flips.
  // - A COST whose sum does not fit 32 bits is never sent, because the interface does not say
  //   whether the sum wraps.
  // - A fill_first beat that arrives while a window has taken 1 to 1023 beats sets fill_cut.
  // - An illegal operation with a_ref set sets only illegal, also on an unfilled window.
  // - rst_n returns cost_data to 0, since it clears the cost port.
  // - Edges are numbered F1, F2, ... after a reset input falls and R1, R2, ... after it rises.
  //   The domain is in reset at every edge that follows, two edges later, an edge that saw the
  //   input low at any time since the edge before. This gives F3 to R3, and pulses close
  //   together keep the domain in reset from the first F3 to the last R3.
  // - An operation taken at F1 or F2 is lost with the pipeline, so the bench offers it again
  //   after the reset and expects nothing from the lost copy. Fill beats and coefficient rows
  //   taken at F1 or F2 are checked as usual and then dropped with the rest at F3.
  // - "Five cycles after rst_n rises" lets op_ready stay low up to R6, the third edge after
  //   the domain leaves reset.
  // - The ring node acts on bytes at F1 and F2 and from R4 on, the latter once it has seen an
  //   idle cycle. The bench starts a frame no sooner than five ring_clk edges after the
  //   release.
  // - configured becomes 1 after both resets, whichever of them is released first.
  // - In scan mode the domain follows its reset input directly, so the handshake outputs drop as
  //   the input falls, and the domain is in reset at exactly the edges where the input is low.
  // - An operation offered to an idle port enters decode at the edge that accepts it, so a
  //   reference row reaches the lanes four edges after its load is accepted.

  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RING_OFFSET = 3.37;
  localparam realtime RING_DRIVE = 2.0;
  localparam realtime SHIFT_PERIOD = 10.0;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic op_valid = 1'b0;
  logic op_ready;
  logic [63:0] op_data = '0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [127:0] fill_data = '0;
  logic fill_first = 1'b0;
  logic coef_valid;
  logic coef_ready = 1'b0;
  logic [127:0] coef_data;
  logic coef_last;
  logic cost_valid;
  logic [31:0] cost_data;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  mxe dut (.*);

  // Programs and expected outputs
  logic [127:0] op_program [OP_DEPTH];
  logic [63:0] fill_program [FILL_DEPTH];
  logic [131:0] coef_expect [COEF_DEPTH];
  logic [31:0] cost_expect [COST_DEPTH];

  // Run settings
  string test_name = "workload";
  string case_name = "workload";
  int seed = 1;
  int max_errors = 1;
  realtime period = 1.0;
  realtime drive = 0.2;
  bit started = 1'b0;
  int errors = 0;
  longint cycle = 0;

  // Driver settings
  int op_rate = 256;
  int fill_rate = 256;
  int ready_mode = READY_HIGH;
  int ready_value = 256;
  int ready_length = 1;
  longint ready_low_until = 0;
  bit ring_traffic = 1'b0;

  // Operation stream
  int op_index = 0;
  int op_passed = 0;
  bit op_taken = 1'b0;
  bit op_lost = 1'b0;
  longint accepted = 0;
  longint first_accept = -1;
  longint last_accept = -1;
  longint low_in_stream = 0;
  longint low_at_last_accept = 0;
  longint low_reset = 0;
  longint low_hold = 0;
  longint low_swap = 0;
  longint low_commit = 0;
  longint low_counted = 0;
  longint hold_until = -1;
  longint commit_recent_until = -1;
  longint commit_release_cycle = -100;
  int commit_wait_rows = 0;
  bit commit_waiting = 1'b0;

  // Reset bookkeeping
  bit main_low_seen = 1'b0;
  bit [1:0] main_low_history = 2'b00;
  bit main_in_reset = 1'b0;
  bit main_lost_edge = 1'b0;
  bit main_reset_seen = 1'b0;
  bit main_reset_pending = 1'b0;
  int main_fall_edges = 0;
  int high_edges = 0;
  bit ring_low_seen = 1'b0;
  bit [1:0] ring_low_history = 2'b00;
  bit ring_in_reset = 1'b0;
  bit ring_reset_seen = 1'b0;
  int ring_high_edges = 0;
  realtime clk_edge_time = -1.0;
  realtime ring_edge_time = -1.0;
  realtime rst_change_time = -1.0;
  realtime ring_rst_change_time = -1.0;
  longint lost_ops = 0;
  longint lost_beats = 0;
  longint lost_rows = 0;
  longint reset_edges_checked = 0;

  // Fill stream and the fill unit as seen from the port
  bit fill_taken = 1'b0;
  longint fill_accepted = 0;
  int fill_mode = 0;
  int fill_count = 0;
  bit fill_queue [$];
  int swaps_pending = 0;
  longint swap_done_cycle = -100;
  longint fill_low = 0;

  // Coefficient and cost scoreboards
  int rows_committed = 0;
  int rows_taken = 0;
  bit row_held = 1'b0;
  logic [127:0] held_data = '0;
  logic held_last = 1'b0;
  int costs_expected = 0;
  int costs_seen = 0;
  bit cost_optional [COST_DEPTH];
  longint cost_accept_cycle [COST_DEPTH];
  logic [31:0] cost_last = '0;

  // Latency probes
  int cost_probe [COST_DEPTH];
  longint cost_burst_cycle [COST_DEPTH];
  longint cost_burst_ops [COST_DEPTH];
  longint burst_cycle = -1;
  longint burst_accepted = 0;
  longint base_latency = -1;
  longint worst_bypass = -1;
  longint worst_reference = -1;

  // Clock and scan state
  realtime clk_half = 0.5;
  int scan_resets = 0;

  // Ring driver and monitor
  int ring_request = REQUEST_NONE;
  logic [63:0] ring_request_word = '0;
  logic [31:0] ring_request_arg = '0;
  logic [23:0] ring_request_flags = '0;
  int ring_request_index = 0;
  bit ring_both_asserted = 1'b0;
  bit ring_parked = 1'b0;
  bit ring_frame_check = 1'b0;
  logic [7:0] ring_frame_expect = '0;
  bit ring_armed = 1'b0;
  bit ring_in_run = 1'b0;
  int ring_byte = 0;
  logic [7:0] ring_hop = '0;
  logic [7:0] ring_command = '0;
  bit frame_check = 1'b0;
  logic [7:0] frame_expect = '0;
  bit ring_expect_valid = 1'b0;
  logic [7:0] ring_expect_data = '0;
  longint ring_bytes_checked = 0;
  longint ring_frames_sent = 0;

  // Fail and stop after max_errors
  task automatic fail(input string message);
    errors++;
    $display("cycle %0d, entry %0d: ERROR %s", cycle, op_index, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $error("%s", message);
      $finish;
    end
  endtask

  // Fill data, computed the same way by the case generator
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] beat_data(input logic [15:0] beat_seed, input logic [15:0] beat,
                                             input logic [6:0] beat_mode);
    logic [127:0] data;
    logic [7:0] extremes [8];
    extremes = '{8'd0, 8'd1, 8'd2, 8'd127, 8'd128, 8'd129, 8'd254, 8'd255};
    for (int w = 0; w < 4; w++) begin
      data[32*w +: 32] = mix32({beat_seed, 16'h0} ^ ({16'h0, beat} << 2) ^ 32'(w));
    end
    if (beat_mode == 1) begin
      for (int j = 0; j < 16; j++) begin
        data[8*j +: 8] = extremes[data[8*j +: 3]];
      end
    end
    return data;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // Step to just after the next main clock edge
  task automatic next_cycle();
    @(posedge clk);
    #(drive);
  endtask

  // Step to just after the next ring clock edge
  task automatic ring_next();
    @(posedge ring_clk);
    #(RING_DRIVE);
  endtask

  // Tell whether a reset input changed less than 50 ps from a clock edge, in whole picoseconds
  function automatic bit near_edge(input realtime gap);
    return longint'(gap * 1000.0) < 50;
  endfunction

  // Note when the reset inputs change
  // The edge numbering needs every change at least 50 ps away from an edge of the domain's clock.
  always @(rst_n) begin
    rst_change_time = $realtime;
    if (!rst_n) main_low_seen = 1'b1;
    if (started && clk_edge_time >= 0.0 && near_edge($realtime - clk_edge_time)) begin
      fail($sformatf("rst_n changed %.3f ns after a clk edge", $realtime - clk_edge_time));
    end
  end

  always @(ring_rst_n) begin
    ring_rst_change_time = $realtime;
    if (!ring_rst_n) ring_low_seen = 1'b1;
    if (started && ring_edge_time >= 0.0 && near_edge($realtime - ring_edge_time)) begin
      fail($sformatf("ring_rst_n changed %.3f ns after a ring_clk edge", $realtime - ring_edge_time));
    end
  end

  // Main-domain monitor
  always @(posedge clk) begin
    clk_edge_time = $realtime;
    if (started) begin
      cycle++;
      op_taken = 1'b0;
      op_lost = 1'b0;
      fill_taken = 1'b0;
      track_main_reset();
      if (main_in_reset) begin
        check_in_reset();
        if (!main_reset_seen || high_edges > 0) begin
          flush_at_reset();
        end
        main_reset_seen = 1'b1;
        high_edges = 0;

        // Let the traffic behind a reset go once the reset holds the ports
        if (main_reset_pending && main_fall_edges >= 3) begin
          main_reset_pending = 1'b0;
          if (op_passed < op_index) op_passed = op_index;
        end
      end else if (main_reset_seen) begin
        if (high_edges < 1000000) begin
          high_edges++;
        end
        check_operation_port();
        check_fill_port();
        finish_swaps();
        check_coefficient_port();
        check_cost_port();
      end
    end
  end

  // Place this edge against the reset input
  task automatic track_main_reset();
    bit low;
    low = main_low_seen || !rst_n;
    if (rst_change_time >= 0.0 && near_edge($realtime - rst_change_time)) begin
      fail($sformatf("rst_n changed %.3f ns before a clk edge", $realtime - rst_change_time));
    end
    main_in_reset = main_low_history[1];
    main_lost_edge = !main_in_reset && (low || main_low_history[0]);

    // Follow rst_n directly in scan mode, where the synchronizer is bypassed
    if (scan_mode) begin
      main_in_reset = !rst_n;
      main_lost_edge = 1'b0;
    end
    main_low_history = {main_low_history[0], low};
    main_low_seen = !rst_n;
    if (main_fall_edges < 1000000) main_fall_edges++;
  endtask

  // Every handshake output is 0 at each edge from F3 to R3
  task automatic check_in_reset();
    reset_edges_checked++;
    if (op_ready !== 1'b0) fail("op_ready not 0 at an edge in reset");
    if (fill_ready !== 1'b0) fail("fill_ready not 0 at an edge in reset");
    if (coef_valid !== 1'b0) fail("coef_valid not 0 at an edge in reset");
    if (cost_valid !== 1'b0) fail("cost_valid not 0 at an edge in reset");
  endtask

  // Fail an output that changes away from an edge of its clock
  // Each output is a register ANDed with the synchronized reset, so in zero-delay simulation it
  // changes in the time step of a rising edge and at no other time.
  task automatic check_output_time(input string name, input logic value, input realtime edge_time,
                                   input string clock_name);
    if ($realtime != edge_time) begin
      fail($sformatf("%s changed to %b at %.3f ns, between %s edges (last edge at %.3f ns)", name,
                     value, $realtime, clock_name, edge_time));
    end
  endtask

  // The resets bypass their synchronizers in scan mode, where this does not hold
  always @(op_ready) begin
    if (main_reset_seen && !scan_mode) check_output_time("op_ready", op_ready, clk_edge_time, "clk");
  end
  always @(fill_ready) begin
    if (main_reset_seen && !scan_mode) check_output_time("fill_ready", fill_ready, clk_edge_time, "clk");
  end
  always @(coef_valid) begin
    if (main_reset_seen && !scan_mode) check_output_time("coef_valid", coef_valid, clk_edge_time, "clk");
  end
  always @(cost_valid) begin
    if (main_reset_seen && !scan_mode) check_output_time("cost_valid", cost_valid, clk_edge_time, "clk");
  end
  always @(ring_out_valid) begin
    if (ring_reset_seen && !scan_mode) check_output_time("ring_out_valid", ring_out_valid, ring_edge_time, "ring_clk");
  end

  // Drop what the reset cuts off at F3. The cases treat the last 16 operations before a reset
  // as possibly lost, so only their costs may be missing.
  task automatic flush_at_reset();
    for (int i = costs_seen; i < costs_expected; i++) begin
      if (!cost_optional[i]) begin
        fail($sformatf("cost %0d was not sent before the reset took hold", i));
      end
    end
    costs_seen = costs_expected;
    cost_last = '0;
    rows_taken = rows_committed;
    row_held = 1'b0;
    commit_waiting = 1'b0;
    fill_mode = 0;
    fill_count = 0;
    fill_queue.delete();
    swaps_pending = 0;
  endtask

  task automatic check_operation_port();
    logic [127:0] entry;
    logic [23:0] flags;
    bit swap_cause;
    bit commit_cause;
    if (op_valid && op_ready && main_lost_edge) begin
      op_taken = 1'b1;
      op_lost = 1'b1;
      lost_ops++;
    end else if (op_valid && op_ready) begin
      op_taken = 1'b1;
      entry = op_program[op_index];
      flags = entry[119:96];
      accepted++;
      if (first_accept < 0) first_accept = cycle;
      last_accept = cycle;
      low_at_last_accept = low_in_stream;
      if (flags[LATENCY_START]) begin
        burst_cycle = cycle;
        burst_accepted = accepted;
      end
      if (flags[HAS_COST]) begin
        cost_optional[costs_expected] = flags[OPTIONAL_COST];
        cost_accept_cycle[costs_expected] = cycle;
        cost_probe[costs_expected] = flags[LATENCY_BASE] ? PROBE_BASE :
                                     flags[LATENCY_BYPASS] ? PROBE_BYPASS :
                                     flags[LATENCY_REFERENCE] ? PROBE_REFERENCE : PROBE_NONE;
        cost_burst_cycle[costs_expected] = burst_cycle;
        cost_burst_ops[costs_expected] = accepted - burst_accepted;
        costs_expected++;
      end
      if (flags[HOLD]) hold_until = cycle + 8;
      if (flags[IS_SWAP]) swaps_pending++;
      if (flags[IS_COMMIT]) begin
        if (rows_taken < rows_committed || cycle <= commit_recent_until) begin
          commit_waiting = 1'b1;
          commit_wait_rows = rows_committed;
        end
        commit_recent_until = cycle + 12;
        rows_committed += int'(entry[79:64]);
      end
    end else if (!op_ready) begin
      // Attribute the ready-low cycle to one of the causes that the interface allows
      swap_cause = swaps_pending > 0 || cycle <= swap_done_cycle + 12;
      commit_cause = commit_waiting || cycle <= commit_release_cycle + 12 || cycle <= commit_recent_until;
      if (first_accept >= 0) low_in_stream++;
      low_counted++;
      // The domain leaves reset after R3, and five cycles after rst_n rises end at R6
      if (high_edges <= 3) begin
        low_reset++;
      end else if (swap_cause) begin
        low_swap++;
      end else if (commit_cause) begin
        low_commit++;
      end else if (cycle <= hold_until) begin
        low_hold++;
      end else begin
        fail("op_ready low with no cause");
      end
    end
  endtask

  task automatic take_beat(input bit first);
    if (first) begin
      fill_mode = 1;
      fill_count = 0;
    end
    if (fill_mode == 1) begin
      fill_count++;
      if (fill_count == WINDOW_BEATS) fill_mode = 2;
    end
  endtask

  task automatic check_fill_port();
    if (fill_valid && fill_ready) begin
      fill_taken = 1'b1;
      fill_accepted++;
      if (main_lost_edge) lost_beats++;
      if (fill_mode == 2) begin
        fill_queue.push_back(fill_first);
      end else begin
        take_beat(fill_first);
      end
    end else if (!fill_ready) begin
      fill_low++;

      // The interface bounds only op_ready after rst_n, so fill_ready gets three cycles more
      if (!(high_edges <= 6 || fill_mode == 2 || cycle <= swap_done_cycle + 12)) begin
        fail($sformatf("fill_ready low with no cause, window at beat %0d of %0d accepted, %0d beats waiting",
                       fill_count, fill_accepted, fill_queue.size()));
      end
    end
  endtask

  // A SWAP takes effect once the fill window is complete, then the waiting beats go on. The SWAP
  // also waits behind earlier operations that are held, so the window stays open while any are.
  task automatic finish_swaps();
    if (cycle <= swap_done_cycle + 12 && (commit_waiting || !op_ready)) swap_done_cycle = cycle;
    while (swaps_pending > 0 && fill_mode == 2) begin
      swaps_pending--;
      fill_mode = 0;
      fill_count = 0;
      swap_done_cycle = cycle;
      while (fill_queue.size() > 0 && fill_mode != 2) begin
        take_beat(fill_queue.pop_front());
      end
    end
  endtask

  task automatic check_coefficient_port();
    logic [131:0] expected;
    if (coef_valid) begin
      if (rows_taken >= rows_committed) begin
        fail("coefficient row offered with no committed row left");
      end else begin
        if (row_held && (coef_data !== held_data || coef_last !== held_last)) begin
          fail($sformatf("held row %0d changed from %h/%0d to %h/%0d", rows_taken, held_data,
                         held_last, coef_data, coef_last));
        end
        if (coef_ready) begin
          expected = coef_expect[rows_taken];
          if (coef_data !== expected[127:0] || coef_last !== expected[128]) begin
            fail($sformatf("row %0d: expected %h last %0d, seen %h last %0d", rows_taken,
                           expected[127:0], expected[128], coef_data, coef_last));
          end
          rows_taken++;
          if (main_lost_edge) lost_rows++;
          row_held = 1'b0;
          if (commit_waiting && rows_taken >= commit_wait_rows) begin
            commit_waiting = 1'b0;
            commit_release_cycle = cycle;
          end
        end else begin
          row_held = 1'b1;
          held_data = coef_data;
          held_last = coef_last;
        end
      end
    end else if (row_held) begin
      fail($sformatf("row %0d withdrawn before it was taken", rows_taken));
    end
  endtask

  task automatic check_cost_port();
    if (cost_valid) begin
      if (costs_seen >= costs_expected) begin
        fail($sformatf("cost %h with no COST operation left", cost_data));
      end else begin
        if (cost_data !== cost_expect[costs_seen]) begin
          fail($sformatf("cost %0d: expected %h, seen %h", costs_seen, cost_expect[costs_seen],
                         cost_data));
        end
        if (cycle - cost_accept_cycle[costs_seen] < 6) begin
          fail($sformatf("cost %0d sent %0d cycles after its COST", costs_seen,
                         cycle - cost_accept_cycle[costs_seen]));
        end
        if (cost_probe[costs_seen] != PROBE_NONE) measure_latency(costs_seen);
        costs_seen++;
      end
      cost_last = cost_data;
    end else if (cost_data !== cost_last) begin
      fail($sformatf("cost_data changed from %h to %h without cost_valid", cost_last, cost_data));
    end
  endtask

  // Time a burst from its first acceptance to the cost port, less one cycle for each operation
  // after the first. A burst that issues one operation per cycle then takes the base latency.
  task automatic measure_latency(input int index);
    longint elapsed;
    longint latency;
    elapsed = cycle - cost_burst_cycle[index];
    latency = elapsed - cost_burst_ops[index];
    case (cost_probe[index])
      PROBE_BASE: begin
        if (base_latency >= 0 && latency != base_latency) begin
          fail($sformatf("cost %0d took %0d cycles from an idle port, an earlier one %0d", index, latency,
                         base_latency));
        end
        base_latency = latency;
      end
      PROBE_BYPASS: begin
        if (base_latency < 0) fail("bypass burst timed before any base burst");
        if (1 + latency - base_latency > worst_bypass) worst_bypass = 1 + latency - base_latency;
      end
      default: begin
        // The row is in the lanes at the fourth edge after decode. The accumulator takes it one
        // edge later, the COST right behind loads the cost register two edges after that, and
        // the bench sees the register one edge later again.
        if (cost_burst_ops[index] != 1) fail($sformatf("reference burst of cost %0d is not two operations", index));
        if (elapsed - 4 > worst_reference) worst_reference = elapsed - 4;
      end
    endcase
  endtask

  // Place this ring_clk edge against the ring reset input
  task automatic track_ring_reset();
    bit low;
    low = ring_low_seen || !ring_rst_n;
    if (ring_rst_change_time >= 0.0 && near_edge($realtime - ring_rst_change_time)) begin
      fail($sformatf("ring_rst_n changed %.3f ns before a ring_clk edge", $realtime - ring_rst_change_time));
    end
    ring_in_reset = ring_low_history[1];
    if (scan_mode) ring_in_reset = !ring_rst_n;
    ring_low_history = {ring_low_history[0], low};
    ring_low_seen = !ring_rst_n;
  endtask

  // Ring monitor: each byte leaves exactly one ring_clk cycle after it arrives
  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
    if (started) begin
      track_ring_reset();
      if (ring_in_reset) begin
        reset_edges_checked++;
        if (ring_out_valid !== 1'b0) fail("ring_out_valid not 0 at a ring_clk edge in reset");
        ring_reset_seen = 1'b1;
        ring_expect_valid = 1'b0;
        ring_armed = 1'b0;
        ring_in_run = 1'b0;
      end else if (ring_reset_seen) begin
        if (ring_out_valid !== ring_expect_valid) begin
          fail($sformatf("ring_out_valid is %0d, expected %0d", ring_out_valid, ring_expect_valid));
        end else if (ring_expect_valid) begin
          ring_bytes_checked++;
          if (ring_out_data !== ring_expect_data) begin
            fail($sformatf("ring byte %0d: expected %h, seen %h", ring_byte, ring_expect_data,
                           ring_out_data));
          end
        end
        ring_expect_valid = 1'b0;

        // Follow the node, which also takes the bytes at F1 and F2
        if (!ring_in_valid) begin
          ring_armed = 1'b1;
          ring_in_run = 1'b0;
        end else if (ring_armed) begin
          ring_byte = ring_in_run ? ring_byte + 1 : 0;
          ring_in_run = 1'b1;
          ring_expect_valid = 1'b1;
          ring_expect_data = ring_in_data;
          if (ring_byte == 0) begin
            ring_hop = ring_in_data;
            ring_expect_data = ring_in_data - 8'd1;
            frame_check = ring_frame_check;
            frame_expect = ring_frame_expect;
          end else if (ring_byte == 1) begin
            ring_command = ring_in_data;
          end else if (ring_byte == 2 && ring_hop == 8'd0 && !ring_command[7]) begin
            if (!frame_check) fail("read frame for this node with no expected value");
            ring_expect_data = frame_expect;
          end
        end
      end
      if (!ring_rst_n) begin
        ring_high_edges = 0;
      end else if (ring_high_edges < 1000000) begin
        ring_high_edges++;
      end
    end
  end

  // Offer one operation until it is taken
  task automatic offer_operation(input logic [63:0] word);
    forever begin
      if (op_rate >= 256 || $urandom_range(255) < op_rate) begin
        op_valid = 1'b1;
        op_data = word;
      end else begin
        op_valid = 1'b0;
        op_data = random_word();
      end
      next_cycle();
      if (op_taken && !op_lost) break;
    end
    op_valid = 1'b0;
    op_data = random_word();
  endtask

  // Offer one fill beat until it is taken
  task automatic offer_beat(input logic [127:0] data, input bit first);
    forever begin
      if (fill_rate >= 256 || $urandom_range(255) < fill_rate) begin
        fill_valid = 1'b1;
        fill_data = data;
        fill_first = first;
      end else begin
        fill_valid = 1'b0;
        fill_data = {random_word(), random_word()};
        fill_first = 1'($urandom);
      end
      next_cycle();
      if (fill_taken) break;
    end
    fill_valid = 1'b0;
  endtask

  // Assert rst_n at a phase of the current cycle, then release it after hold edges, or after
  // width picoseconds when hold is 0
  task automatic pulse_main_reset(input int phase, input int hold, input int width);
    main_reset_pending = 1'b1;
    main_fall_edges = 0;
    fork
      begin
        #(period * phase / 1000.0 - drive);
        rst_n = 1'b0;
        if (hold == 0) begin
          #(width / 1000.0);
        end else begin
          repeat (hold) @(posedge clk);
          #(drive);
        end
        rst_n = 1'b1;
      end
    join_none
  endtask

  // Assert and release both resets in scan mode, as a tester does, with the clocks at the shift
  // period. Capture cycles come last, so that a stitched netlist loads its reset values after
  // the shifts have overwritten its flops.
  task automatic reset_in_scan_mode(input int shift_cycles);
    bit traffic;
    logic [2:0] offered;
    logic sending;

    // Enter test mode with every port idle, after any frame that the ring driver has begun
    traffic = ring_traffic;
    ring_traffic = 1'b0;
    op_valid = 1'b0;
    repeat (2) ring_next();
    while (ring_in_valid || ring_request != REQUEST_NONE) ring_next();
    next_cycle();
    scan_mode = 1'b1;
    clk_half = SHIFT_PERIOD / 2;
    repeat (2) next_cycle();

    // Cut a passing frame with ring_rst_n between edges, and see ring_out_valid drop at once
    ring_parked = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = 8'd9;
    ring_next();
    ring_in_data = 8'h02;
    ring_next();
    ring_in_data = 8'($urandom);
    ring_next();
    sending = ring_out_valid;
    ring_rst_n = 1'b0;
    #(0.1);
    $display("cycle %0d: ring_rst_n asserted in scan mode with ring_out_valid %b", cycle, sending);
    if (ring_out_valid !== 1'b0) fail("ring_out_valid not 0 right after ring_rst_n fell in scan mode");

    // Assert rst_n between edges, and see the handshake outputs drop at once
    @(posedge clk);
    #(0.4 * SHIFT_PERIOD);
    offered = {op_ready, fill_ready, coef_valid};
    rst_n = 1'b0;
    #(0.1);
    $display("cycle %0d: rst_n asserted in scan mode with op_ready %b, fill_ready %b, coef_valid %b", cycle,
             offered[2], offered[1], offered[0]);
    if (op_ready !== 1'b0) fail("op_ready not 0 right after rst_n fell in scan mode");
    if (fill_ready !== 1'b0) fail("fill_ready not 0 right after rst_n fell in scan mode");
    if (coef_valid !== 1'b0) fail("coef_valid not 0 right after rst_n fell in scan mode");
    if (cost_valid !== 1'b0) fail("cost_valid not 0 right after rst_n fell in scan mode");

    // Shift and capture with both resets held
    for (int burst = 0; burst < 2; burst++) begin
      scan_en = 1'b1;
      repeat (shift_cycles) next_cycle();
      scan_en = 1'b0;
      repeat (2) next_cycle();
    end

    // Release the ring side first, with the frame still passing, which the node must ignore
    // until it sees an idle cycle
    ring_next();
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(0.4 * SHIFT_PERIOD);
    rst_n = 1'b1;
    repeat (4) ring_next();
    ring_in_valid = 1'b0;
    ring_parked = 1'b0;

    // Leave test mode once both synchronizers have caught up
    clk_half = period / 2;
    repeat (8) next_cycle();
    scan_mode = 1'b0;
    ring_traffic = traffic;
    scan_resets++;
    $display("cycle %0d: back in functional mode", cycle);
  endtask

  task automatic wait_ring_request(input int kind, input logic [23:0] flags, input logic [31:0] arg,
                                   input logic [63:0] word);
    while (ring_request != REQUEST_NONE) next_cycle();
    ring_request_flags = flags;
    ring_request_arg = arg;
    ring_request_word = word;
    ring_request = kind;
  endtask

  task automatic run_operations();
    logic [127:0] entry;
    int kind;
    logic [23:0] flags;
    logic [31:0] arg;
    logic [63:0] word;
    longint deadline;
    string label;
    op_index = 1;
    forever begin
      entry = op_program[op_index];
      kind = int'(entry[127:120]);
      flags = entry[119:96];
      arg = entry[95:64];
      word = entry[63:0];
      case (kind)
        OPERATION: offer_operation(word);
        IDLE: begin
          op_valid = 1'b0;
          repeat (arg) next_cycle();
        end
        DRAIN: begin
          deadline = cycle + longint'(arg);
          while (rows_taken < rows_committed || costs_seen < costs_expected) begin
            if (cycle > deadline) begin
              fail($sformatf("drain timed out with %0d rows and %0d costs missing",
                             rows_committed - rows_taken, costs_expected - costs_seen));
              break;
            end
            next_cycle();
          end
        end
        SYNC_FILL: begin
          deadline = cycle + longint'(STALL_LIMIT);
          while (fill_accepted < longint'(arg)) begin
            if (cycle > deadline) begin
              fail($sformatf("fill stream stopped at beat %0d of %0d", fill_accepted, arg));
              break;
            end
            next_cycle();
          end
        end
        RESET_MAIN: pulse_main_reset(int'(arg[31:16]), int'(arg[15:0]), int'(word[31:0]));
        RESET_SCAN: reset_in_scan_mode(int'(arg));
        RESET_RING: begin
          wait_ring_request(REQUEST_RESET, flags, arg, word);
          if (!flags[0]) begin
            while (ring_request != REQUEST_NONE) next_cycle();
          end
        end
        RESET_BOTH: begin
          ring_both_asserted = 1'b0;
          wait_ring_request(REQUEST_BOTH, flags, arg, word);
          while (!ring_both_asserted) next_cycle();
          pulse_main_reset(int'(arg[31:16]), int'(arg[15:0]), 0);
        end
        RING: begin
          ring_request_index = op_index;
          wait_ring_request(REQUEST_FRAME, flags, arg, word);
          while (ring_request != REQUEST_NONE) next_cycle();

          // Skip the frames that went out right behind this one
          while (op_program[op_index][96 + FOLLOW]) op_index++;
        end
        MODE: begin
          case (int'(word[7:0]))
            OP_RATE: op_rate = int'(word[63:32]);
            COEF_READY: begin
              ready_low_until = cycle + longint'(arg);
              ready_mode = int'(word[15:8]);
              ready_value = int'(word[63:32]);
              ready_length = int'(word[23:16]);
            end
            RING_TRAFFIC: ring_traffic = word[8];
            default: fail("unknown mode entry");
          endcase
        end
        MARK: begin
          label = "";
          for (int i = 7; i >= 0; i--) begin
            if (word[8*i +: 8] != 8'h20) label = {label, string'(word[8*i +: 8])};
          end
          $display("cycle %0d: %s", cycle, label);
        end
        COUNT_LOW: begin
          if (arg == 0) begin
            low_counted = 0;
          end else if (low_counted < longint'(word[31:0]) || low_counted > longint'(word[63:32])) begin
            fail($sformatf("op_ready low for %0d cycles, expected %0d to %0d", low_counted, word[31:0],
                           word[63:32]));
          end
        end
        END: break;
        default: fail($sformatf("unknown program entry %0d at %0d", kind, op_index));
      endcase
      op_index++;

      // Hold back the fill stream behind a reset until the reset holds the ports
      if (kind != RESET_MAIN && kind != RESET_BOTH && !main_reset_pending && op_passed < op_index) begin
        op_passed = op_index;
      end
    end
  endtask

  task automatic run_fill();
    logic [63:0] entry;
    int index;
    int count;
    int start;
    index = 0;
    forever begin
      entry = fill_program[index];
      case (int'(entry[63:56]))
        FILL_BEATS: begin
          count = int'(entry[15:0]);
          start = int'(entry[31:16]);
          for (int i = 0; i < count; i++) begin
            offer_beat(beat_data(entry[47:32], 16'(start + i), entry[54:48]), entry[55] && i == 0);
          end
        end
        FILL_WAIT: begin
          fill_valid = 1'b0;
          while (op_passed < int'(entry[31:0])) next_cycle();
        end
        FILL_IDLE: begin
          fill_valid = 1'b0;
          repeat (int'(entry[31:0])) next_cycle();
        end
        FILL_RATE: fill_rate = int'(entry[15:0]);
        FILL_LITERAL: begin
          offer_beat({fill_program[index + 2], fill_program[index + 1]}, entry[55]);
          index += 2;
        end
        FILL_END: begin
          fill_valid = 1'b0;
          return;
        end
        default: begin
          fail($sformatf("unknown fill program entry at %0d", index));
          return;
        end
      endcase
      index++;
    end
  endtask

  // coef_ready changes just after each edge and is used by the design in the same cycle
  task automatic run_coefficient_ready();
    longint step;
    step = 0;
    forever begin
      if (cycle < ready_low_until) begin
        coef_ready = 1'b0;
      end else case (ready_mode)
        READY_HIGH: coef_ready = 1'b1;
        READY_LOW: coef_ready = 1'b0;
        READY_RANDOM: coef_ready = $urandom_range(255) < ready_value;
        READY_PATTERN: coef_ready = ready_value[5'(step % longint'(ready_length))];
        default: fail("unknown coef_ready mode");
      endcase
      step++;
      next_cycle();
    end
  endtask

  // A frame may start once the node has surely seen an idle cycle after its reset
  function automatic bit ring_may_start();
    return !ring_in_valid && ring_rst_n && ring_high_edges >= 5;
  endfunction

  task automatic pulse_ring_reset(input int phase, input int hold, input bit both);
    fork
      begin
        #(RING_PERIOD * phase / 1000.0 - RING_DRIVE);
        ring_rst_n = 1'b0;
        if (both) ring_both_asserted = 1'b1;
        repeat (hold) @(posedge ring_clk);
        #(RING_DRIVE);
        ring_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic send_frame(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] data,
                            input int trailing, input bit check, input logic [7:0] expected,
                            input bit cut, input int cut_byte, input int cut_phase, input int cut_hold);
    int total;
    int length;
    while (!ring_may_start()) ring_next();
    ring_frame_check = check;
    ring_frame_expect = expected;
    ring_frames_sent++;
    length = 3 + trailing;
    total = length;
    for (int j = 0; j < total; j++) begin
      ring_in_valid = 1'b1;
      case (j)
        0: ring_in_data = hop;
        1: ring_in_data = command;
        2: ring_in_data = data;
        default: ring_in_data = 8'($urandom);
      endcase
      if (cut && j == cut_byte) pulse_ring_reset(cut_phase, cut_hold, 1'b0);
      ring_next();

      // Keep the run going past the release so that no byte meets a half-released node
      if (cut && j == total - 1 && (!ring_rst_n || ring_high_edges < 4)) total++;
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    if (cut && cut_byte >= length) pulse_ring_reset(cut_phase, cut_hold, 1'b0);
    ring_next();
  endtask

  task automatic send_random_frame();
    logic [7:0] hop;
    logic [7:0] command;
    logic [7:0] expected;
    int pick;
    hop = 8'($urandom_range(255, 1));
    command = 8'($urandom);
    expected = 8'h00;
    if ($urandom_range(3) == 0) begin
      hop = 8'h00;
      pick = $urandom_range(3);
      case (pick)
        0: command = 8'h00;
        1: command = 8'($urandom_range(127, 3));
        2: command = {1'b1, 7'($urandom_range(2) == 1 ? 0 : $urandom_range(127, 2))};
        default: command = 8'h82;
      endcase
      expected = command == 8'h00 ? 8'h4d : 8'h00;
    end
    send_frame(hop, command, 8'($urandom), $urandom_range(4) == 0 ? $urandom_range(3, 1) : 0,
               1'b1, expected, 1'b0, 0, 0, 0);
  endtask

  task automatic run_ring();
    int kind;
    logic [63:0] word;
    logic [31:0] arg;
    logic [23:0] flags;
    forever begin
      if (ring_request != REQUEST_NONE) begin
        kind = ring_request;
        word = ring_request_word;
        arg = ring_request_arg;
        flags = ring_request_flags;
        if (kind == REQUEST_FRAME) begin
          send_frame(word[7:0], word[15:8], word[23:16], int'(word[31:24]), flags[CHECK_READ],
                     word[39:32], flags[CUT], int'(word[47:40]), int'(word[63:48]), int'(arg[15:0]));

          // Send the following frames with a single idle cycle between them
          for (int i = ring_request_index; op_program[i][96 + FOLLOW]; i++) begin
            word = op_program[i + 1][63:0];
            flags = op_program[i + 1][119:96];
            send_frame(word[7:0], word[15:8], word[23:16], int'(word[31:24]), flags[CHECK_READ],
                       word[39:32], 1'b0, 0, 0, 0);
          end
        end else begin
          while (!ring_may_start()) ring_next();
          if (kind == REQUEST_BOTH) begin
            pulse_ring_reset(500, int'(word[15:0]), 1'b1);
          end else begin
            repeat (int'(word[15:0])) ring_next();
            pulse_ring_reset(int'(arg[31:16]), int'(arg[15:0]), 1'b0);
          end
          ring_next();
          while (!ring_rst_n) ring_next();
        end
        ring_request = REQUEST_NONE;
      end else if (ring_traffic && ring_may_start() && $urandom_range(99) < 30) begin
        send_random_frame();
      end else begin
        if (!ring_parked) begin
          ring_in_valid = 1'b0;
          ring_in_data = 8'($urandom);
        end
        ring_next();
      end
    end
  endtask

  // Fail a run that stops making progress
  task automatic run_watchdog();
    int last_passed;
    longint last_change;
    last_passed = -1;
    last_change = 0;
    forever begin
      repeat (1000) @(posedge clk);
      if (op_passed != last_passed) begin
        last_passed = op_passed;
        last_change = cycle;
      end
      if (cycle - last_change > longint'(STALL_LIMIT) || cycle > longint'(CYCLE_LIMIT)) begin
        $display("watchdog: no progress at program entry %0d", op_index);
        fail("watchdog expired");
      end
    end
  endtask

  task automatic report();
    real figure;
    $display("operations %0d, rows %0d, costs %0d, beats %0d, ring frames %0d, ring bytes %0d",
             accepted, rows_taken, costs_seen, fill_accepted, ring_frames_sent, ring_bytes_checked);
    $display("op_ready low cycles: reset %0d, multiply dependence %0d, swap %0d, commit %0d",
             low_reset, low_hold, low_swap, low_commit);
    $display("fill_ready low cycles: %0d", fill_low);
    $display("taken at F1 or F2 and lost: operations %0d, beats %0d, rows %0d; edges in reset checked %0d",
             lost_ops, lost_beats, lost_rows, reset_edges_checked);
    if (scan_resets > 0) $display("resets in scan mode: %0d", scan_resets);
    if (base_latency >= 0) $display("COST latency from an idle port: %0d cycles", base_latency);
    if (worst_bypass >= 0) begin
      $display("FIGURE bypass_issue_cycles %0d", worst_bypass);
      if (worst_bypass > BYPASS_ISSUE_LIMIT) begin
        fail($sformatf("a dependent ALU operation issued %0d cycles after its producer, limit %0d", worst_bypass,
                       BYPASS_ISSUE_LIMIT));
      end
    end
    if (worst_reference >= 0) begin
      $display("FIGURE reference_latency_cycles %0d", worst_reference);
      if (worst_reference > REFERENCE_LATENCY_LIMIT) begin
        fail($sformatf("a reference row reached the lanes %0d cycles after its load issued, limit %0d",
                       worst_reference, REFERENCE_LATENCY_LIMIT));
      end
    end
    if (test_name == "workload") begin
      figure = real'(accepted) / real'(last_accept - first_accept + 1);
      $display("op_ready low between first and last acceptance: %0d", low_at_last_accept);
      $display("FIGURE row_ops_per_cycle %.4f", figure);
      if (accepted != last_accept - first_accept + 1) begin
        fail($sformatf("%0d operations in %0d cycles, below one per cycle", accepted,
                       last_accept - first_accept + 1));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", period));
    drive = 0.2 * period;
    clk_half = period / 2;
    void'($urandom(seed));
    case_name = test_name == "random" ? $sformatf("random_%0d", seed) : test_name;
    $display("mxe_tb: case %s, seed %0d, clk period %.3f ns", case_name, seed, period);
    $readmemh({"tests/cases/", case_name, ".ops.hex"}, op_program);
    $readmemh({"tests/cases/", case_name, ".fill.hex"}, fill_program);
    $readmemh({"tests/cases/", case_name, ".coef.hex"}, coef_expect);
    $readmemh({"tests/cases/", case_name, ".cost.hex"}, cost_expect);
    if (op_program[0][127:120] != 8'(HEADER) || op_program[0][7:0] != 8'(MATRIX_COUNT)) begin
      $display("BENCH FAIL");
      $error("tests/cases/%s.ops.hex was not generated for MATRIX_COUNT %0d", case_name, MATRIX_COUNT);
      $finish;
    end
    started = 1'b1;

    fork
      forever #(clk_half) clk = ~clk;
      begin
        #(RING_OFFSET);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
      end
    join_none

    // Power-up reset, ring side released first
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(RING_DRIVE);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(drive);
    rst_n = 1'b1;

    fork
      run_ring();
      run_fill();
      run_coefficient_ready();
      run_watchdog();
    join_none
    run_operations();

    // Let every expected output arrive, then watch for extra ones
    op_valid = 1'b0;
    while (rows_taken < rows_committed || costs_seen < costs_expected) begin
      if (cycle - last_accept > 20000) begin
        fail($sformatf("run ended with %0d rows and %0d costs missing", rows_committed - rows_taken,
                       costs_expected - costs_seen));
      end
      next_cycle();
    end
    repeat (300) next_cycle();
    while (ring_request != REQUEST_NONE) next_cycle();
    report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
