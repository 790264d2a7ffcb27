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
  localparam int IS_ILLEGAL = 5;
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

  // Ring registers
  localparam logic [7:0] WRITE = 8'h80;
  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CONFIG_ADDRESS = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS = 8'h02;
  localparam logic [7:0] REVISION_ADDRESS = 8'h03;
  localparam logic [7:0] ID_VALUE = 8'h4D;
  localparam logic [7:0] REVISION_VALUE = 8'h20;

  // STATUS bits
  localparam logic [7:0] ILLEGAL_BIT = 8'h01;
  localparam logic [7:0] UNFILLED_BIT = 8'h02;
  localparam logic [7:0] FILL_CUT_BIT = 8'h04;
  localparam logic [7:0] CONFIGURED_BIT = 8'h08;
  localparam logic [7:0] DRAIN_WAIT_BIT = 8'h10;

  // Operations of the drain_wait test, all on row 0 of matrix 0
  localparam logic [63:0] CLEAR_ROW_WORD = 64'h1800_0000_0000_0000;
  localparam logic [63:0] BAD_SPAN_WORD = 64'h2000_0000_0000_0060;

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
  //   A REVISION read at the end of the ring test is the one exception. It has its idle
  //   cycle at R4 and its first byte at R5, the earliest frame that the node can take.
  // - configured becomes 1 after both resets, whichever of them is released first.
  // - While rst_n holds the main domain in reset no STATUS transfer starts, so STATUS bits 2:0
  //   and 4 keep the values of the last transfer, also across a ring reset.
  // - A CONFIG request that rst_n holds open is taken at R4, the first edge after the domain
  //   leaves reset, if that edge comes before the third clk edge after ring_rst_n falls.
  // - In scan mode the domain follows its reset input directly, so the handshake outputs drop as
  //   the input falls, and the domain is in reset at exactly the edges where the input is low.
  // - An operation offered to an idle port enters decode at the edge that accepts it, so a
  //   reference row reaches the lanes four edges after its load is accepted.
  // - A sticky bit is set at the clk edge that ends the cycle that sets it, so a COMMIT that
  //   waits from the edge that accepts it sets drain_wait one edge later. "Within 12 ring_clk
  //   cycles" then holds a STATUS read to the new value once the node takes its byte 2 at a
  //   ring_clk edge more than 12 ring_clk periods after that edge, or after R3 of a reset. A
  //   transfer cut by ring_rst_n alone is taken again by the same bound from that reset's R3.
  // - The interface does not give the cycle in which a cutting fill_first beat sets fill_cut, so
  //   the bench sweeps the beat around a COMMIT that starts to wait, and at one offset at least
  //   STATUS must never show one of fill_cut and drain_wait without the other.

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
  string cost_label = "";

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

  // SRAM accesses that the accepted traffic allows, in order
  typedef struct packed {
    logic       window;
    logic [2:0] bank;
    logic [7:0] address;
  } access_t;
  access_t read_plan [$];
  access_t write_plan [$];
  logic [8:0] store_plan [$];
  logic [9:0] drain_plan [$];
  access_t read_current = '0;
  logic [8:0] drain_current = '0;
  bit drain_started = 1'b0;
  bit drain_reading = 1'b0;
  bit sram_checking = 1'b0;
  int read_epoch = 0;
  int fill_epoch = 0;
  int coef_epoch = 0;
  longint sram_cycles_checked = 0;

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
    if (op_valid && op_ready) plan_operation(op_program[op_index]);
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

  // Plan the reference read, store or drain of an accepted operation. Word x / 8 of row y is in
  // bank (x / 8) mod 8 at address 2y + x / 64, and the segment takes that bank and the next two.
  task automatic plan_operation(input logic [127:0] entry);
    logic [63:0] word;
    logic [4:0] opcode;
    logic [6:0] y;
    logic [6:0] x;
    access_t access;
    word = entry[63:0];
    opcode = word[63:59];
    if (entry[96 + IS_ILLEGAL]) return;

    // Read A from the read window (MOV, ADD, SUB, BFLY, MUL, MAC, SAD and STORE)
    if (word[37] && opcode inside {[5'h01:5'h07], 5'h0A}) begin
      y = word[36:30];
      x = word[29:23];
      access.window = 1'(read_epoch % 2);
      access.bank = x[5:3];
      access.address = {y, x[6]};
      read_plan.push_back(access);
    end

    // Store into the store buffer, and hand it to the drain at COMMIT
    if (opcode == 5'h0A) store_plan.push_back({1'(coef_epoch % 2), word[18:11]});
    if (opcode == 5'h0B) begin
      drain_plan.push_back({1'(coef_epoch % 2), word[19:11]});
      coef_epoch++;
    end
    if (entry[96 + IS_SWAP]) read_epoch++;
  endtask

  // Plan the bank pair of the fill window that beat k writes, banks 2 (k mod 4) and the next one at
  // address 2 (k / 8) + (k mod 8) / 4
  task automatic plan_beat();
    access_t access;
    int beat;
    beat = fill_count - 1;
    access.window = 1'((fill_epoch + 1) % 2);
    access.bank = 3'(2 * (beat % 4));
    access.address = 8'(2 * (beat / 8) + (beat % 8) / 4);
    write_plan.push_back(access);
  endtask

  task automatic take_beat(input bit first);
    if (first) begin
      fill_mode = 1;
      fill_count = 0;
    end
    if (fill_mode == 1) begin
      fill_count++;
      plan_beat();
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
      fill_epoch++;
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
          fail($sformatf("cost %0d: expected %h, seen %h%s", costs_seen, cost_expect[costs_seen],
                         cost_data, cost_label));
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

  // Hold every SRAM enable of the last edge to a planned access. Enables at the first edge in reset
  // still belong to the operations before it, so check them before the plans are dropped.
  always @(negedge clk) begin
    if (sram_checking && !scan_mode) check_sram_enables();
    if (main_in_reset) begin
      clear_plans();
      sram_checking = 1'b1;
    end
  end

  // Drop the plans, since a main reset clears the windows, buffers and pipeline
  task automatic clear_plans();
    read_plan.delete();
    write_plan.delete();
    store_plan.delete();
    drain_plan.delete();
    read_current = '0;
    drain_current = '0;
    drain_started = 1'b0;
    drain_reading = 1'b0;
    read_epoch = 0;
    fill_epoch = 0;
    coef_epoch = 0;
  endtask

  // Find the first bank of the segment read, the one whose neighbour below is not read
  function automatic access_t reads_seen();
    access_t access;
    access = '0;
    for (int w = 0; w < 2; w++) begin
      for (int b = 0; b < 8; b++) begin
        if (mxe_sram_watch::bank_read[8 * w + b] && !mxe_sram_watch::bank_read[8 * w + (b + 7) % 8]) begin
          access.window = 1'(w);
          access.bank = 3'(b);
          access.address = mxe_sram_watch::bank_address[8 * w + b];
        end
      end
    end
    return access;
  endfunction

  task automatic check_sram_enables();
    logic [15:0] banks;
    access_t seen;
    access_t planned;
    int first;
    logic [8:0] row;
    sram_cycles_checked++;

    // Check reference reads against the load in decode or the next one
    if (mxe_sram_watch::bank_read != '0) begin
      seen = reads_seen();
      banks = '0;
      for (int i = 0; i < 3; i++) banks[8 * int'(seen.window) + (int'(seen.bank) + i) % 8] = 1'b1;
      while (read_plan.size() > 0 && read_plan[0] == read_current && read_plan[0] != seen) begin
        void'(read_plan.pop_front());
      end
      if (banks != mxe_sram_watch::bank_read || read_plan.size() == 0 || read_plan[0] != seen) begin
        planned = read_plan.size() > 0 ? read_plan[0] : '0;
        fail({$sformatf("reference banks %b read at %0d with no load planned for them", mxe_sram_watch::bank_read,
                        seen.address),
              $sformatf(" (next load at bank %0d of window %0d, address %0d)", planned.bank, planned.window,
                        planned.address)});
      end
      read_current = seen;
    end

    // Check fill writes against the next beat
    if (mxe_sram_watch::bank_write != '0) begin
      banks = '0;
      first = 0;
      if (write_plan.size() > 0) begin
        first = 8 * int'(write_plan[0].window) + int'(write_plan[0].bank);
        banks[first] = 1'b1;
        banks[first + 1] = 1'b1;
      end
      if (write_plan.size() == 0 || mxe_sram_watch::bank_write != banks ||
          mxe_sram_watch::bank_address[first] != write_plan[0].address) begin
        fail($sformatf("reference banks %b written with no fill beat planned for them", mxe_sram_watch::bank_write));
      end else begin
        void'(write_plan.pop_front());
      end
    end

    // Check stores against the next STORE
    if (mxe_sram_watch::buffer_write != '0) begin
      if (store_plan.size() == 0 || mxe_sram_watch::buffer_write != 2'(1 << store_plan[0][8]) ||
          mxe_sram_watch::buffer_address[store_plan[0][8]] != store_plan[0][7:0]) begin
        fail($sformatf("coefficient buffers %b written with no STORE planned for them", mxe_sram_watch::buffer_write));
      end else begin
        void'(store_plan.pop_front());
      end
    end

    // Check drain reads against the row read last or the next row of the committed blocks
    if (mxe_sram_watch::buffer_read != '0) begin
      row = {mxe_sram_watch::buffer_read[1], mxe_sram_watch::buffer_address[mxe_sram_watch::buffer_read[1]]};
      if (mxe_sram_watch::buffer_read == 2'b11 || ((!drain_reading || row != drain_current) && !drain_next(row))) begin
        fail($sformatf("coefficient buffers %b read at %0d with no drain row planned for them",
                       mxe_sram_watch::buffer_read, row[7:0]));
      end
      drain_current = row;
      drain_reading = 1'b1;
    end
  endtask

  // Step the drain plan to the row read, if that row comes next
  function automatic bit drain_next(input logic [8:0] row);
    logic [8:0] next;
    if (drain_plan.size() == 0) return 1'b0;
    if (drain_started && int'(drain_current[7:0]) + 1 < int'(drain_plan[0][8:0])) begin
      next = {drain_plan[0][9], drain_current[7:0] + 8'd1};
      return row == next;
    end
    if (drain_started) begin
      void'(drain_plan.pop_front());
      if (drain_plan.size() == 0) return 1'b0;
    end
    drain_started = 1'b1;
    return row == {drain_plan[0][9], 8'd0};
  endfunction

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
      if (pick == 1 && $urandom_range(3) == 0) command = REVISION_ADDRESS;
      expected = command == 8'h00 ? 8'h4d : command == REVISION_ADDRESS ? REVISION_VALUE : 8'h00;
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

  // Send a frame for this node through the ring driver and wait until it has passed. The driver
  // also sends the frames that follow the entry at ring_request_index, so point it at the END
  // entry, which has none.
  task automatic request_frame(input logic [7:0] command, input logic [7:0] data, input logic [7:0] expected);
    ring_request_index = op_index;
    wait_ring_request(REQUEST_FRAME, 24'(1 << CHECK_READ), '0, {24'h0, expected, 8'h0, data, command, 8'h0});
    while (ring_request != REQUEST_NONE) next_cycle();
  endtask

  // Find the value of the last STATUS read in the program, or -1
  function automatic int last_status_read();
    logic [127:0] entry;
    for (int i = op_index; i > 0; i--) begin
      entry = op_program[i];
      if (entry[127:120] == 8'(RING) && entry[96 + CHECK_READ] && entry[7:0] == 8'h00 &&
          entry[15:8] == STATUS_ADDRESS) begin
        return int'(entry[39:32]);
      end
    end
    return -1;
  endfunction

  // Check that REVISION reads its value and ignores writes. No operation follows the program's
  // last STATUS read, so STATUS still holds the value that the program expected there.
  task automatic check_revision();
    int status;
    bit traffic;
    logic [7:0] values [$];
    $display("cycle %0d: revision", cycle);
    status = last_status_read();
    if (status < 0) begin
      fail("no STATUS read in the program to compare with");
      return;
    end
    traffic = ring_traffic;
    ring_traffic = 1'b0;

    // Read every register before the writes
    request_frame(REVISION_ADDRESS, 8'($urandom), REVISION_VALUE);
    request_frame(WRITE | CONFIG_ADDRESS, 8'h35, 8'h00);
    request_frame(CONFIG_ADDRESS, 8'($urandom), 8'h05);
    request_frame(STATUS_ADDRESS, 8'($urandom), 8'(status));
    request_frame(ID_ADDRESS, 8'($urandom), ID_VALUE);

    // Write each bit both ways and some random values, each followed by REVISION and CONFIG
    values = {8'h00, 8'hFF, 8'hEF, 8'h10, 8'h55, 8'hAA};
    repeat (4) values.push_back(8'($urandom));
    values.push_back(8'hFA);
    foreach (values[i]) begin
      request_frame(WRITE | REVISION_ADDRESS, values[i], 8'h00);
      request_frame(REVISION_ADDRESS, 8'($urandom), REVISION_VALUE);
      request_frame(CONFIG_ADDRESS, 8'($urandom), 8'h05);
    end
    request_frame(STATUS_ADDRESS, 8'($urandom), 8'(status));
    request_frame(ID_ADDRESS, 8'($urandom), ID_VALUE);

    read_revision_after_ring_reset();
    ring_traffic = traffic;
  endtask

  // Read REVISION in the first frame that the node can take after ring_rst_n. The node is in
  // reset up to R3 and acts only after an idle cycle, so the idle cycle is at R4 and byte 0 of
  // the frame at R5.
  task automatic read_revision_after_ring_reset();
    // Take the ring inputs from the driver while it is idle
    ring_next();
    while (ring_in_valid || ring_request != REQUEST_NONE) ring_next();
    ring_parked = 1'b1;

    // Assert ring_rst_n on an idle ring, then start a valid run from F4
    ring_rst_n = 1'b0;
    repeat (3) ring_next();
    ring_in_valid = 1'b1;
    repeat (2) begin
      ring_in_data = 8'($urandom);
      ring_next();
    end

    // Release it with the run going on through R3, which the node ignores
    ring_rst_n = 1'b1;
    repeat (3) begin
      ring_in_data = 8'($urandom);
      ring_next();
    end

    // Idle at R4
    ring_in_valid = 1'b0;
    ring_next();
    if (ring_high_edges != 4) fail($sformatf("REVISION frame starts %0d ring_clk edges after the release, not 4",
                                             ring_high_edges));

    // Send the read with byte 0 at R5, and see byte 2, taken at R7, leave in the next cycle
    ring_frame_check = 1'b1;
    ring_frame_expect = REVISION_VALUE;
    ring_frames_sent++;
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    ring_next();
    ring_in_data = REVISION_ADDRESS;
    ring_next();
    ring_in_data = 8'($urandom);
    ring_next();
    $display("cycle %0d: REVISION read at R5 after ring_rst_n gives %h, valid %b", cycle, ring_out_data,
             ring_out_valid);
    if (ring_out_valid !== 1'b1 || ring_out_data !== REVISION_VALUE) begin
      fail($sformatf("REVISION read at R5 after ring_rst_n gave %h with ring_out_valid %b", ring_out_data,
                     ring_out_valid));
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    ring_next();
    ring_parked = 1'b0;

    // See CONFIG back at its reset value
    request_frame(CONFIG_ADDRESS, 8'($urandom), 8'h00);
    request_frame(REVISION_ADDRESS, 8'($urandom), REVISION_VALUE);
  endtask

  // Directed test of drain_wait at the end of the ring run, with its own operations and STATUS
  // reads on the parked ring
  realtime directed_accept_time = -1.0;
  int offsets_together = 0;
  string frame_test = "drain_wait test";

  function automatic logic [63:0] store_word(input int row);
    return {5'h0A, 40'h0, 8'(row), 11'h0};
  endfunction

  function automatic logic [63:0] commit_word(input int count);
    return {5'h0B, 39'h0, 9'(count), 11'h0};
  endfunction

  // Step back to just after a clk edge from a wait on ring_clk
  task automatic clk_aligned();
    if (longint'(($realtime - clk_edge_time) * 1000.0) != longint'(drive * 1000.0)) next_cycle();
  endtask

  // Offer one operation through the program's bookkeeping. Every stored row is the cleared
  // register row, so each committed row is expected as zeros.
  task automatic directed_op(input logic [63:0] word);
    int count;
    logic [23:0] flags;
    count = int'(word[19:11]);
    flags = '0;
    if (word[63:59] == 5'h0B && (count == 0 || count > 256)) flags[IS_ILLEGAL] = 1'b1;
    if (word[63:59] == 5'h04 && word[6:5] == 2'd3) flags[IS_ILLEGAL] = 1'b1;
    if (word[63:59] == 5'h0B && !flags[IS_ILLEGAL]) begin
      flags[IS_COMMIT] = 1'b1;
      for (int i = 0; i < count; i++) coef_expect[rows_committed + i] = {3'b000, i == count - 1, 128'h0};
    end
    op_program[op_index] = {8'(OPERATION), flags, flags[IS_COMMIT] ? 32'(count) : 32'h0, word};
    clk_aligned();
    offer_operation(word);
    directed_accept_time = clk_edge_time;
    op_passed++;
  endtask

  task automatic hold_quantizer(input bit low);
    ready_low_until = 0;
    ready_mode = low ? READY_LOW : READY_HIGH;
  endtask

  task automatic drain_directed();
    longint deadline;
    deadline = cycle + 20000;
    while (rows_taken < rows_committed) begin
      if (cycle > deadline) begin
        fail($sformatf("drain_wait test: %0d rows not taken", rows_committed - rows_taken));
        break;
      end
      next_cycle();
    end
  endtask

  // Pulse rst_n at a phase of the current cycle and give the time of R3
  task automatic reset_main_directed(input int phase, output realtime last_reset_edge);
    clk_aligned();
    pulse_main_reset(phase, 2, 0);
    last_reset_edge = -1.0;
    while (main_reset_pending || main_in_reset || last_reset_edge < 0.0) begin
      next_cycle();
      if (main_in_reset) last_reset_edge = clk_edge_time;
    end
    repeat (8) next_cycle();
  endtask

  // Pulse ring_rst_n alone and give the time of its R3
  task automatic reset_ring_directed(output realtime last_reset_edge);
    ring_next();
    pulse_ring_reset(500, 2, 1'b0);
    last_reset_edge = -1.0;
    do begin
      ring_next();
      if (ring_in_reset) last_reset_edge = ring_edge_time;
    end while (!ring_rst_n || ring_in_reset || last_reset_edge < 0.0);
  endtask

  // Read a register in one frame on the parked ring, just after a ring_clk edge, and judge the
  // bits in mask. The monitor then compares the byte that left with the one judged here.
  task automatic register_frame(input logic [7:0] address, input logic [7:0] expected, input logic [7:0] mask,
                                input string label, output logic [7:0] seen);
    ring_frame_check = 1'b1;
    ring_frame_expect = expected;
    ring_frames_sent++;
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    ring_next();
    ring_in_data = address;
    ring_next();
    ring_in_data = 8'($urandom);
    ring_next();
    seen = ring_out_data;
    ring_expect_data = seen;
    $display("cycle %0d: %s, register %h %s reads %h", cycle, frame_test, address, label, seen);
    if (ring_out_valid !== 1'b1 || (seen & mask) !== (expected & mask)) begin
      fail($sformatf("%s %s: read %h, expected %h in bits %b%s", address == STATUS_ADDRESS ? "STATUS" : "register",
                     label, seen, expected, mask, address == STATUS_ADDRESS ? " (drain_wait is bit 4)" : ""));
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    ring_next();
  endtask

  task automatic status_read(input logic [7:0] expected, input string label);
    logic [7:0] seen;
    ring_next();
    register_frame(STATUS_ADDRESS, expected, 8'hFF, label, seen);
  endtask

  // Read STATUS with byte 2 at the first ring_clk edge later than deadline
  task automatic status_at(input realtime deadline, input logic [7:0] expected, input logic [7:0] mask,
                           input string label);
    logic [7:0] seen;
    if (ring_edge_time + 2.0 * RING_PERIOD > deadline) begin
      fail($sformatf("STATUS %s: read planned %.3f ns too late", label,
                     ring_edge_time + 2.0 * RING_PERIOD - deadline));
    end
    while (ring_edge_time + 3.0 * RING_PERIOD <= deadline) ring_next();
    register_frame(STATUS_ADDRESS, expected, mask, label, seen);
  endtask

  // Read STATUS back to back from a set at set_time. Reads before the bound may show old_value,
  // mid_value and new_value, in that order, and the read at the bound must show new_value.
  task automatic status_series(input realtime set_time, input logic [7:0] old_value, input logic [7:0] mid_value,
                               input logic [7:0] new_value, input string label);
    logic [7:0] seen;
    int step;
    realtime deadline;
    deadline = set_time + 12.0 * RING_PERIOD;
    step = 0;
    ring_next();
    while (ring_edge_time + 6.0 * RING_PERIOD <= deadline) begin
      register_frame(STATUS_ADDRESS, new_value, 8'h00, {label, ", early"}, seen);
      if (seen == new_value) begin
        step = 2;
      end else if (seen == mid_value && step <= 1) begin
        step = 1;
      end else if (!(seen == old_value && step == 0)) begin
        fail($sformatf("STATUS %s: early read %h, where only %h%s and %h may show, in that order", label, seen,
                       old_value, mid_value == old_value ? "" : $sformatf(", %h", mid_value), new_value));
      end
    end
    status_at(deadline, new_value, 8'hFF, label);
  endtask

  // Set fill_cut and drain_wait close together and read STATUS until both show. offset is the
  // fill_first beat's edge less the COMMIT's. Bits set in one clk cycle must show together.
  task automatic cut_and_wait(input int offset);
    realtime reset_edge;
    realtime beat_time;
    logic [7:0] seen;
    logic [7:0] shown;
    bit apart;
    reset_main_directed(500, reset_edge);
    repeat (40) ring_next();
    status_read(CONFIGURED_BIT, "before fill_cut and drain_wait");

    // Start a window, and keep the drain busy behind a first COMMIT
    clk_aligned();
    offer_beat(beat_data(16'hD7A1, 16'd0, 7'd0), 1'b1);
    hold_quantizer(1'b1);
    directed_op(store_word(0));
    directed_op(commit_word(1));
    repeat (20) next_cycle();
    directed_op(store_word(0));
    repeat (4) next_cycle();

    // Cut the window and wait on the drain, offset cycles apart
    beat_time = -1.0;
    fork
      begin
        repeat (offset > 0 ? offset : 0) next_cycle();
        offer_beat(beat_data(16'hD7A1, 16'd1, 7'd0), 1'b1);
        beat_time = clk_edge_time;
      end
      begin
        repeat (offset < 0 ? -offset : 0) next_cycle();
        directed_op(commit_word(1));
      end
    join
    if (longint'((beat_time - directed_accept_time) * 1000.0) != longint'(offset * period * 1000.0)) begin
      fail($sformatf("drain_wait test: beat taken %.3f ns from the COMMIT, not %0d cycles",
                     beat_time - directed_accept_time, offset));
    end

    // Each read holds the bits of the one before, and neither bit shows alone where both came together
    shown = CONFIGURED_BIT;
    apart = 1'b0;
    ring_next();
    repeat (8) begin
      register_frame(STATUS_ADDRESS, CONFIGURED_BIT | FILL_CUT_BIT | DRAIN_WAIT_BIT, 8'h00,
                     $sformatf("with the beat %0d cycles from the COMMIT", offset), seen);
      if ((seen & ~(FILL_CUT_BIT | DRAIN_WAIT_BIT)) != CONFIGURED_BIT || (seen & shown) != shown) begin
        fail($sformatf("STATUS read %h after %h while fill_cut and drain_wait were set", seen, shown));
      end
      if (seen == (CONFIGURED_BIT | FILL_CUT_BIT) || seen == (CONFIGURED_BIT | DRAIN_WAIT_BIT)) apart = 1'b1;
      shown = seen;
    end
    if (!apart) offsets_together++;
    repeat (8) ring_next();
    status_read(CONFIGURED_BIT | FILL_CUT_BIT | DRAIN_WAIT_BIT, "after fill_cut and drain_wait");
    hold_quantizer(1'b0);
    drain_directed();
  endtask

  // Assert rst_n while a COMMIT waits, lead cycles after the edge that took it
  task automatic reset_in_wait(input int lead, input bit shown);
    realtime reset_edge;
    reset_main_directed(500, reset_edge);
    repeat (40) ring_next();
    status_read(CONFIGURED_BIT, "before a reset in a wait");
    hold_quantizer(1'b1);
    directed_op(store_word(0));
    directed_op(commit_word(1));
    repeat (20) next_cycle();
    directed_op(store_word(0));
    directed_op(commit_word(1));
    if (shown) begin
      status_series(directed_accept_time + period, CONFIGURED_BIT, CONFIGURED_BIT,
                    CONFIGURED_BIT | DRAIN_WAIT_BIT, "from a COMMIT that still waits");
      next_cycle();
    end
    reset_main_directed(500 + 1000 * lead, reset_edge);
    hold_quantizer(1'b0);
    ring_next();
    status_at(reset_edge + 12.0 * RING_PERIOD, 8'h00, ~CONFIGURED_BIT,
              shown ? "12 ring_clk cycles after R3 of rst_n in a wait that it showed" :
                      $sformatf("12 ring_clk cycles after R3 of rst_n %0d.5 cycles into a wait", lead));
    repeat (40) ring_next();
    status_read(CONFIGURED_BIT, "after the transfer that follows the reset");
  endtask

  task automatic check_drain_wait();
    bit traffic;
    realtime reset_edge;
    logic [7:0] seen;
    $display("cycle %0d: drain_wait", cycle);
    traffic = ring_traffic;
    ring_traffic = 1'b0;
    op_rate = 256;
    fill_rate = 256;
    hold_quantizer(1'b0);

    // Park the ring driver on an idle ring
    ring_next();
    while (ring_in_valid || ring_request != REQUEST_NONE) ring_next();
    ring_parked = 1'b1;

    // Start from rst_n, which clears every sticky bit
    reset_main_directed(500, reset_edge);
    ring_next();
    status_at(reset_edge + 12.0 * RING_PERIOD, 8'h00, ~CONFIGURED_BIT, "12 ring_clk cycles after R3");
    repeat (40) ring_next();
    status_read(CONFIGURED_BIT, "after the reset's transfers");

    // Clear the row that every STORE takes
    directed_op(CLEAR_ROW_WORD);

    // A COMMIT on an idle drain with nothing in flight does not wait
    directed_op(store_word(0));
    directed_op(commit_word(1));
    status_series(directed_accept_time + period, CONFIGURED_BIT, CONFIGURED_BIT, CONFIGURED_BIT,
                  "after a COMMIT on an idle drain");
    drain_directed();
    repeat (20) next_cycle();
    hold_quantizer(1'b1);
    directed_op(store_word(0));
    directed_op(store_word(1));
    directed_op(commit_word(2));
    status_series(directed_accept_time + period, CONFIGURED_BIT, CONFIGURED_BIT, CONFIGURED_BIT,
                  "after a COMMIT on an idle drain, coef_ready low");

    // Illegal COMMITs on the busy drain set illegal alone
    directed_op(commit_word(0));
    directed_op(commit_word(257));
    directed_op(commit_word(511));
    status_series(directed_accept_time + period, CONFIGURED_BIT, CONFIGURED_BIT,
                  CONFIGURED_BIT | ILLEGAL_BIT, "after illegal COMMITs on a busy drain");

    // A legal COMMIT behind the busy drain waits and sets drain_wait
    directed_op(store_word(0));
    directed_op(commit_word(1));
    status_series(directed_accept_time + period, CONFIGURED_BIT | ILLEGAL_BIT, CONFIGURED_BIT | ILLEGAL_BIT,
                  CONFIGURED_BIT | ILLEGAL_BIT | DRAIN_WAIT_BIT, "after a COMMIT waited on a slow quantizer");

    // Kept through reads, a ring reset alone and the end of the wait
    repeat (3) status_read(CONFIGURED_BIT | ILLEGAL_BIT | DRAIN_WAIT_BIT, "read again");
    reset_ring_directed(reset_edge);
    status_at(reset_edge + 12.0 * RING_PERIOD, CONFIGURED_BIT | ILLEGAL_BIT | DRAIN_WAIT_BIT, 8'hFF,
              "12 ring_clk cycles after a ring reset alone");
    hold_quantizer(1'b0);
    drain_directed();
    status_read(CONFIGURED_BIT | ILLEGAL_BIT | DRAIN_WAIT_BIT, "after the wait ended");

    // Kept through a ring reset while rst_n holds the main domain, which sends nothing then
    clk_aligned();
    main_reset_pending = 1'b1;
    main_fall_edges = 0;
    #(0.5 * period - drive);
    rst_n = 1'b0;
    while (!main_in_reset) next_cycle();
    reset_ring_directed(reset_edge);
    status_at(reset_edge + 12.0 * RING_PERIOD, ILLEGAL_BIT | DRAIN_WAIT_BIT, ~CONFIGURED_BIT,
              "12 ring_clk cycles after a ring reset while rst_n is held");
    clk_aligned();
    #(0.5 * period - drive);
    rst_n = 1'b1;
    repeat (8) next_cycle();

    // rst_n alone clears it
    reset_main_directed(300, reset_edge);
    ring_next();
    status_at(reset_edge + 12.0 * RING_PERIOD, 8'h00, ~CONFIGURED_BIT, "12 ring_clk cycles after R3");
    repeat (40) ring_next();
    status_read(CONFIGURED_BIT, "after the reset's transfers");

    // A COMMIT right behind another waits for its write-back, with coef_ready high
    directed_op(store_word(0));
    directed_op(store_word(1));
    directed_op(commit_word(2));
    directed_op(store_word(0));
    directed_op(commit_word(1));
    status_series(directed_accept_time + period, CONFIGURED_BIT, CONFIGURED_BIT, CONFIGURED_BIT | DRAIN_WAIT_BIT,
                  "after a COMMIT right behind another");
    drain_directed();

    // A ring reset that cuts the transfer of drain_wait, which is taken again after it
    reset_main_directed(500, reset_edge);
    repeat (40) ring_next();
    status_read(CONFIGURED_BIT, "before a cut transfer");
    directed_op(store_word(0));
    directed_op(store_word(1));
    directed_op(commit_word(2));
    directed_op(store_word(0));
    directed_op(commit_word(1));
    reset_ring_directed(reset_edge);
    status_at(reset_edge + 12.0 * RING_PERIOD, CONFIGURED_BIT | DRAIN_WAIT_BIT, 8'hFF,
              "12 ring_clk cycles after a ring reset that cut its transfer");
    drain_directed();

    // drain_wait set while the transfer of illegal is in flight follows in the next transfer
    reset_main_directed(500, reset_edge);
    repeat (40) ring_next();
    status_read(CONFIGURED_BIT, "before a set behind a transfer");
    hold_quantizer(1'b1);
    directed_op(store_word(0));
    directed_op(commit_word(1));
    repeat (20) next_cycle();
    directed_op(store_word(0));
    directed_op(BAD_SPAN_WORD);
    directed_op(commit_word(1));
    status_series(directed_accept_time + period, CONFIGURED_BIT, CONFIGURED_BIT | ILLEGAL_BIT,
                  CONFIGURED_BIT | ILLEGAL_BIT | DRAIN_WAIT_BIT, "set behind the transfer of illegal");
    hold_quantizer(1'b0);
    drain_directed();

    // fill_cut and drain_wait set close together. The interface does not give the cycle in
    // which a cutting beat sets fill_cut, so the beat is swept around the COMMIT and one offset
    // at least must show the two bits together in every read.
    for (int offset = -3; offset <= 1; offset++) cut_and_wait(offset);
    $display("cycle %0d: drain_wait test, fill_cut and drain_wait never apart at %0d of 5 offsets", cycle,
             offsets_together);
    if (offsets_together == 0) fail("STATUS showed fill_cut and drain_wait apart at every offset of the beat");

    // rst_n while a COMMIT waits clears drain_wait, whether shown or set at F1 or F2
    reset_in_wait(0, 1'b1);
    reset_in_wait(0, 1'b0);
    reset_in_wait(1, 1'b0);

    // REVISION after all of it
    ring_next();
    register_frame(REVISION_ADDRESS, REVISION_VALUE, 8'hFF, "REVISION", seen);

    hold_quantizer(1'b0);
    drain_directed();
    ring_parked = 1'b0;
    ring_traffic = traffic;
  endtask

  // Crossing test: resets of one domain against the CONFIG and STATUS handshakes, with its own
  // operations and reads on a ring that no driver runs. Every beat of the window carries the same
  // samples, so two MACs of samples 0 to 7 (255, 250, 200, 150, 120, 100, 80, 60) with coefficients
  // 127 and 98 leave 225 * 1215 = 273375 in accumulator 0, which any cost_shift but 0 changes.
  localparam logic [127:0] CROSSING_BEAT = {8'd16, 8'd15, 8'd14, 8'd13, 8'd12, 8'd11, 8'd10, 8'd9,
                                            8'd60, 8'd80, 8'd100, 8'd120, 8'd150, 8'd200, 8'd250, 8'd255};
  localparam logic [31:0] CROSSING_SUM = 32'd273375;
  localparam logic [63:0] SWAP_WORD = 64'h6000_0000_0000_0000;
  localparam logic [63:0] SAMPLE_ROW_WORD = 64'h0800_0020_0000_0000;
  localparam logic [63:0] FIRST_MAC_WORD = 64'h3000_0000_001B_F800;
  localparam logic [63:0] SECOND_MAC_WORD = 64'h3000_0000_000B_1000;
  localparam logic [63:0] COST_WORD = 64'h4800_0000_0000_0000;
  localparam logic [63:0] UNFILLED_WORD = 64'h0AF0_0020_0000_0000;
  localparam logic [63:0] STORE_SPARE_WORD = 64'h5004_0000_0000_0000;

  // Clear row 0 of matrix 4 as the sample row less itself, since the register file has no reset
  localparam logic [63:0] CLEAR_SPARE_WORD = 64'h1A00_0000_0000_0000;

  // Sticky bit sources
  localparam int SOURCE_ILLEGAL = 0;
  localparam int SOURCE_UNFILLED = 1;
  localparam int SOURCE_FILL_CUT = 2;
  localparam int SOURCE_DRAIN_WAIT = 3;

  // Ring cycles from a STATUS read to the next one at which both handshakes are idle
  localparam int CROSSING_SETTLE = 12;

  // Edges at which rst_n is released around a ring reset shorter than a cycle. At the last three
  // the main domain leaves its reset after ring_rst_n has risen again and before the ring domain
  // takes its reset at F3.
  localparam int SHORT_RELEASE_EDGES [5] = '{-1, 0, 8, 12, 16};

  // rst_n pulse widths in picoseconds, each starting 0.3 ns after a clk edge
  localparam int PULSE_WIDTHS [5] = '{100, 250, 600, 1400, 3000};

  int crossing_cases = 0;

  // Offer an operation with the given flags through the program's bookkeeping
  task automatic crossing_op(input logic [63:0] word, input logic [23:0] flags);
    op_program[op_index] = {8'(OPERATION), flags, 32'h0, word};
    clk_aligned();
    offer_operation(word);
    directed_accept_time = clk_edge_time;
    op_passed++;
  endtask

  // Send COST of accumulator 0, which the cost monitor compares with the sum shifted by shift
  task automatic crossing_cost(input int shift, input string label);
    logic [23:0] flags;
    longint deadline;
    flags = '0;
    flags[HAS_COST] = 1'b1;
    cost_expect[costs_expected] = CROSSING_SUM >> shift;
    cost_label = $sformatf(" (COST of accumulator 0 %s, which must use cost_shift %0d)", label, shift);
    $display("cycle %0d: crossing test, COST of accumulator 0 %s, expecting %h", cycle, label,
             CROSSING_SUM >> shift);
    crossing_op(COST_WORD, flags);
    deadline = cycle + 100;
    while (costs_seen < costs_expected) begin
      if (cycle > deadline) begin
        fail($sformatf("crossing test: no cost within 100 cycles of the COST %s", label));
        break;
      end
      next_cycle();
    end
    $display("cycle %0d: crossing test, cost %h", cycle, cost_data);
    cost_label = "";
  endtask

  // Write a register in one frame, just after a ring_clk edge
  task automatic write_frame(input logic [7:0] address, input logic [7:0] data);
    ring_frames_sent++;
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    ring_next();
    ring_in_data = WRITE | address;
    ring_next();
    ring_in_data = data;
    ring_next();
    $display("cycle %0d: %s, register %h written with %h", cycle, frame_test, address, data);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    ring_next();
  endtask

  // Pulse rst_n for width picoseconds at a phase of the current cycle and give the time of R3
  task automatic pulse_main_directed(input int phase, input int width, output realtime last_reset_edge);
    pulse_main_reset(phase, 0, width);
    last_reset_edge = -1.0;
    while (main_reset_pending || main_in_reset || last_reset_edge < 0.0) begin
      next_cycle();
      if (main_in_reset) last_reset_edge = clk_edge_time;
    end
  endtask

  function automatic string source_name(input int source);
    case (source)
      SOURCE_ILLEGAL: return "illegal";
      SOURCE_UNFILLED: return "unfilled";
      SOURCE_FILL_CUT: return "fill_cut";
      default: return "drain_wait";
    endcase
  endfunction

  function automatic logic [7:0] source_bit(input int source);
    case (source)
      SOURCE_ILLEGAL: return ILLEGAL_BIT;
      SOURCE_UNFILLED: return UNFILLED_BIT;
      SOURCE_FILL_CUT: return FILL_CUT_BIT;
      default: return DRAIN_WAIT_BIT;
    endcase
  endfunction

  // Set one sticky bit and give the edge of its operation in directed_accept_time. The main domain
  // must have had rst_n since its window was last filled. The bench takes a cutting beat's set as
  // one edge after the beat, like that of an operation.
  task automatic set_sticky(input int source);
    case (source)
      SOURCE_ILLEGAL: directed_op(BAD_SPAN_WORD);
      SOURCE_UNFILLED: directed_op(UNFILLED_WORD);
      SOURCE_FILL_CUT: begin
        clk_aligned();
        offer_beat(CROSSING_BEAT, 1'b1);
        offer_beat(CROSSING_BEAT, 1'b1);
        directed_accept_time = clk_edge_time;
      end
      default: begin
        directed_op(STORE_SPARE_WORD);
        directed_op(STORE_SPARE_WORD | 64'h800);
        directed_op(commit_word(2));
        directed_op(STORE_SPARE_WORD);
        directed_op(commit_word(1));
      end
    endcase
  endtask

  // Fill the window, load the sum into accumulator 0, and see CONFIG, STATUS and the cost as
  // the power-up resets left them
  task automatic crossing_power_up();
    logic [7:0] seen;
    while (!ring_may_start()) ring_next();
    clk_aligned();
    for (int beat = 0; beat < WINDOW_BEATS; beat++) offer_beat(CROSSING_BEAT, beat == 0);
    crossing_op(SWAP_WORD, 24'(1 << IS_SWAP));
    crossing_op(SAMPLE_ROW_WORD, '0);
    crossing_op(FIRST_MAC_WORD, '0);
    crossing_op(SECOND_MAC_WORD, '0);
    directed_op(CLEAR_SPARE_WORD);
    repeat (15) ring_next();
    register_frame(CONFIG_ADDRESS, 8'h00, 8'hFF, "after power-up", seen);
    status_read(CONFIGURED_BIT, "after power-up");
    crossing_cost(0, "after power-up with rst_n released before the ring domain took its reset");
    crossing_cases++;
  endtask

  // Hold a CONFIG request open with rst_n, then let rst_n rise half a cycle before clk edge
  // release_edge, counted from the first edge after ring_rst_n falls. ring_rst_n is held for five
  // ring_clk cycles, or for 3 ns when short, so that the ring domain takes its reset two edges
  // after the input has risen. This also stands in for a ring side whose request powers up at 1.
  task automatic held_request(input int release_edge, input bit short);
    realtime fall_time;
    realtime first_edge;
    realtime leave_time;
    int leave_edge;
    logic [7:0] seen;
    string label;
    $display("cycle %0d: crossing test, rst_n released before clk edge %0d after a %s ring_rst_n pulse falls",
             cycle, release_edge, short ? "3 ns" : "long");

    // Write CONFIG
    ring_next();
    write_frame(CONFIG_ADDRESS, 8'h05);
    repeat (15) ring_next();
    crossing_cost(5, "after CONFIG was written with 0x05");

    // Hold rst_n until the ring side sends CONFIG again and waits for it to be taken
    clk_aligned();
    main_reset_pending = 1'b1;
    main_fall_edges = 0;
    #(0.5 * period - drive);
    rst_n = 1'b0;
    while (!main_in_reset) next_cycle();
    repeat (6) ring_next();
    status_read(8'h00, "with rst_n held");
    register_frame(CONFIG_ADDRESS, 8'h05, 8'hFF, "with rst_n held", seen);

    // Assert ring_rst_n 2 ns after a ring_clk edge, release rst_n, and find R4 of rst_n
    fall_time = ring_edge_time + RING_PERIOD + RING_DRIVE;
    first_edge = clk_edge_time;
    while (first_edge <= fall_time) first_edge += period;
    fork
      begin
        #(fall_time - $realtime);
        ring_rst_n = 1'b0;
        if (short) begin
          #3.0;
          ring_rst_n = 1'b1;
        end
      end
      begin
        #(first_edge + (release_edge - 1.5) * period - $realtime);
        rst_n = 1'b1;
      end
      begin
        do next_cycle(); while (main_in_reset);
        leave_time = clk_edge_time;
      end
    join
    leave_edge = int'((leave_time - first_edge) / period) + 1;
    label = $sformatf("after rst_n with R4 at clk edge %0d after a %s ring_rst_n pulse fell, with a CONFIG request held",
                      leave_edge, short ? "3 ns" : "long");
    $display("cycle %0d: crossing test, R4 of rst_n at clk edge %0d after ring_rst_n fell, so the request is %s",
             cycle, leave_edge, leave_edge < 3 ? "taken" : "dropped");

    // Release ring_rst_n. The shadow keeps a request taken before the third edge, and gets
    // CONFIG's reset value otherwise.
    if (!short) begin
      repeat (5) ring_next();
      ring_rst_n = 1'b1;
    end
    repeat (40) ring_next();
    register_frame(CONFIG_ADDRESS, 8'h00, 8'hFF, label, seen);
    status_read(CONFIGURED_BIT, label);
    crossing_cost(leave_edge < 3 ? 5 : 0, label);
    crossing_cases++;
  endtask

  // Pulse ring_rst_n for 3 ns between the edges that take bytes 1 and 2 of a CONFIG write, so
  // that the node takes the write at F1 and its transfer starts at F2. The shadow must keep the
  // value before it.
  task automatic cut_write();
    logic [7:0] seen;
    string label;
    label = "after a ring reset shorter than a cycle cut the transfer of a CONFIG write";
    $display("cycle %0d: crossing test, CONFIG write cut by a short ring reset", cycle);

    // Write CONFIG
    ring_next();
    write_frame(CONFIG_ADDRESS, 8'h03);
    repeat (15) ring_next();
    crossing_cost(3, "after CONFIG was written with 0x03");

    // Write it again around the reset
    ring_frames_sent++;
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    ring_next();
    ring_in_data = WRITE | CONFIG_ADDRESS;
    ring_next();
    ring_in_data = 8'h05;
    #1.0;
    ring_rst_n = 1'b0;
    #3.0;
    ring_rst_n = 1'b1;
    ring_next();
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);

    // See the write lost
    repeat (12) ring_next();
    register_frame(CONFIG_ADDRESS, 8'h00, 8'hFF, label, seen);
    status_read(CONFIGURED_BIT, label);
    crossing_cost(3, label);
    crossing_cases++;
  endtask

  // See one source set its bit, then clear it with rst_n
  task automatic sticky_shows(input int source);
    realtime reset_edge;
    string label;
    label = $sformatf("12 ring_clk cycles after %s was set", source_name(source));
    set_sticky(source);
    ring_next();
    status_at(directed_accept_time + period + 12.0 * RING_PERIOD, source_bit(source), ~CONFIGURED_BIT, label);
    clk_aligned();
    pulse_main_directed(300, 2000, reset_edge);
    repeat (CROSSING_SETTLE + 12) ring_next();
    status_read(CONFIGURED_BIT, {"after rst_n cleared ", source_name(source)});
    crossing_cases++;
  endtask

  // Pulse rst_n 0.3 ns after clk edge offset from the edge that sets a sticky bit. Bits 2:0 and 4
  // must read 0 12 ring_clk cycles after R3. configured is cleared by the reset and comes back
  // with a transfer, so bit 3 is judged once the transfers are done.
  task automatic reset_after_set(input int source, input int offset, input int width);
    realtime set_edge;
    realtime reset_edge;
    string label;
    set_sticky(source);
    set_edge = directed_accept_time + period;
    while (clk_edge_time < set_edge + (offset - 0.5) * period) next_cycle();
    label = $sformatf("with rst_n pulsed for %0d ps, %0d.3 cycles after %s was set", width, offset,
                      source_name(source));
    pulse_main_directed(300, width, reset_edge);
    ring_next();
    status_at(reset_edge + 12.0 * RING_PERIOD, 8'h00, ~CONFIGURED_BIT, {label, ", 12 ring_clk cycles after R3"});
    repeat (CROSSING_SETTLE) ring_next();
    status_read(CONFIGURED_BIT, {label, ", once the transfers are done"});
    crossing_cases++;
  endtask

  // Set illegal offset clk cycles from the fall of a 3 ns ring_rst_n pulse over a ring_clk edge.
  // The bit must show 12 ring_clk cycles after the set or after R3 of the ring reset, whichever
  // comes later.
  task automatic ring_cut_status(input int offset);
    realtime reset_edge;
    realtime fall_time;
    realtime set_edge;
    realtime ring_reset_edge;
    string label;

    // Clear the sticky bits
    clk_aligned();
    pulse_main_directed(300, 2000, reset_edge);
    repeat (CROSSING_SETTLE) ring_next();
    status_read(CONFIGURED_BIT, "before a set beside a ring reset");

    // Assert ring_rst_n 0.3 ns before a ring_clk edge, set illegal, and find R3 of ring_rst_n
    ring_next();
    fall_time = ring_edge_time + 2.0 * RING_PERIOD - 0.3;
    ring_reset_edge = -1.0;
    fork
      begin
        #(fall_time - $realtime);
        ring_rst_n = 1'b0;
        #3.0;
        ring_rst_n = 1'b1;
        do begin
          ring_next();
          if (ring_in_reset) ring_reset_edge = ring_edge_time;
        end while (ring_in_reset || ring_reset_edge < 0.0);
      end
      begin
        clk_aligned();
        while (clk_edge_time + 2.0 * period <= fall_time + offset * period) next_cycle();
        directed_op(BAD_SPAN_WORD);
        set_edge = directed_accept_time + period;
      end
    join
    label = $sformatf("with illegal set %.1f ns from the fall of a 3 ns ring_rst_n pulse", set_edge - fall_time);
    status_at((set_edge > ring_reset_edge ? set_edge : ring_reset_edge) + 12.0 * RING_PERIOD, ILLEGAL_BIT,
              ~CONFIGURED_BIT, {label, ", 12 ring_clk cycles after the set or R3"});
    repeat (CROSSING_SETTLE) ring_next();
    status_read(CONFIGURED_BIT | ILLEGAL_BIT, {label, ", once the transfers are done"});
    crossing_cases++;
  endtask

  // Pulse rst_n twice, gap cycles apart, then set illegal at clk edge offset after the fall of the
  // second pulse. The bit must show within 12 ring_clk cycles of the set.
  task automatic set_after_resets(input int gap, input int offset, input int width);
    realtime fall_edge;
    realtime set_edge;
    string label;
    label = $sformatf("with illegal set at clk edge %0d after the second of two %0d ps rst_n pulses %0d cycles apart",
                      offset, width, gap);
    ring_next();
    clk_aligned();
    pulse_main_reset(300, 0, width);
    repeat (gap) next_cycle();
    fall_edge = clk_edge_time;
    pulse_main_reset(300, 0, width);
    while (clk_edge_time < fall_edge + (offset - 2.5) * period) next_cycle();
    directed_op(BAD_SPAN_WORD);
    set_edge = directed_accept_time + period;
    if (longint'((set_edge - fall_edge) * 1000.0) != longint'(offset * period * 1000.0)) begin
      fail($sformatf("crossing test: illegal set %.3f ns after the second rst_n pulse, not %0d cycles",
                     set_edge - fall_edge, offset));
    end
    ring_next();
    status_at(set_edge + 12.0 * RING_PERIOD, ILLEGAL_BIT, ~CONFIGURED_BIT, {label, ", 12 ring_clk cycles later"});
    repeat (CROSSING_SETTLE) ring_next();
    status_read(CONFIGURED_BIT | ILLEGAL_BIT, {label, ", once the transfers are done"});
    crossing_cases++;
  endtask

  task automatic run_crossing();
    frame_test = "crossing test";

    // Power-up, alone with +power_up_only
    $display("cycle %0d: crossing test, power-up", cycle);
    crossing_power_up();
    if ($test$plusargs("power_up_only")) begin
      $display("cycle %0d: crossing test, power-up alone done", cycle);
      return;
    end

    // A CONFIG request held by rst_n against a ring reset
    for (int release_edge = -3; release_edge <= 3; release_edge++) held_request(release_edge, 1'b0);
    held_request(16, 1'b0);
    foreach (SHORT_RELEASE_EDGES[i]) held_request(SHORT_RELEASE_EDGES[i], 1'b1);

    // A CONFIG write cut by a short ring reset
    cut_write();

    // rst_n pulses at every offset from a set of illegal, and from the other sources at three
    // offsets in four
    $display("cycle %0d: crossing test, rst_n after a sticky set", cycle);
    for (int source = SOURCE_ILLEGAL; source <= SOURCE_DRAIN_WAIT; source++) sticky_shows(source);
    for (int offset = 0; offset <= 60; offset++) begin
      reset_after_set(SOURCE_ILLEGAL, offset, PULSE_WIDTHS[offset % 5]);
      if (offset % 4 != 0) reset_after_set(offset % 4, offset, PULSE_WIDTHS[(offset + 2) % 5]);
    end

    // A sticky set beside a short ring reset
    $display("cycle %0d: crossing test, sticky set beside a ring reset", cycle);
    for (int offset = -3; offset <= 12; offset++) ring_cut_status(offset);

    // A sticky set behind two resets close together
    $display("cycle %0d: crossing test, sticky set after two resets", cycle);
    for (int gap = 30; gap <= 45; gap++) begin
      for (int offset = 10; offset <= 30; offset++) set_after_resets(gap, offset, PULSE_WIDTHS[(gap + offset) % 5]);
    end

    crossing_cost(0, "at the end of the crossing test");
    $display("cycle %0d: crossing test, %0d cases done", cycle, crossing_cases);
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
    $display("SRAM enables checked in %0d cycles, %0d models", sram_cycles_checked, mxe_sram_watch::models_seen);
    if (mxe_sram_watch::models_seen != 18) fail("SRAM models not all reporting");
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

    // Read the case, except for the crossing run, which is directed
    if (test_name != "crossing") begin
      $readmemh({"tests/cases/", case_name, ".ops.hex"}, op_program);
      $readmemh({"tests/cases/", case_name, ".fill.hex"}, fill_program);
      $readmemh({"tests/cases/", case_name, ".coef.hex"}, coef_expect);
      $readmemh({"tests/cases/", case_name, ".cost.hex"}, cost_expect);
      if (op_program[0][127:120] != 8'(HEADER) || op_program[0][7:0] != 8'(MATRIX_COUNT)) begin
        $display("BENCH FAIL");
        $error("tests/cases/%s.ops.hex was not generated for MATRIX_COUNT %0d", case_name, MATRIX_COUNT);
        $finish;
      end
    end
    started = 1'b1;

    fork
      forever #(clk_half) clk = ~clk;
      begin
        #(RING_OFFSET);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
      end
    join_none

    if (test_name == "crossing") begin
      // Power-up reset as a chip can see it, with rst_n released long before the ring domain
      // takes its reset at F3. A ring side that powers up with its CONFIG request at 1 then meets
      // a main domain that is already out of reset. The bench must not reach inside the design,
      // so the power-up check binds mxe_power_up to start that request at 1.
      #0.02;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #5.98;
      rst_n = 1'b1;
      #109.0;
      ring_rst_n = 1'b1;

      fork
        run_coefficient_ready();
        run_watchdog();
      join_none
      run_crossing();
    end else begin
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
    end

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
    if (test_name == "ring") check_revision();
    if (test_name == "ring") check_drain_wait();
    report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
