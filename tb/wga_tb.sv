// Self-checking testbench of wga_top, driven from tests/cases/<case>/west.hex and east.hex

`timescale 1ns/1ps

module wga_tb;
  import wga_pkg::*;

  // Vector layout
  localparam int WEST_LINE_BITS = 1876;
  localparam int EAST_LINE_BITS = 67;
  localparam int WEST_DEPTH = 16384;
  localparam int EAST_DEPTH = 65536;
  localparam int WEST_TYPE = WEST_BITS;
  localparam int WEST_MARKER = WEST_BITS + 1;
  localparam int WEST_HOLD = WEST_BITS + 2;
  localparam int EAST_LAST = 64;
  localparam int EAST_FIRST = 65;
  localparam int EAST_BREAK = 66;

  // Rules at the pins
  localparam longint RESET_CYCLES = 8;
  localparam longint READY_RISE_EDGES = 4;
  localparam longint PACKET_READY_LOW = 2;
  localparam longint LATENCY_LIMIT = 22;
  localparam int UNSENT_LIMIT = 20;
  localparam int TRAILER_SPECIAL = 46;
  localparam int ADDRESS_PASS_LEN = 12;
  localparam int ADDRESS_SUB_ID = 13;
  localparam int ADDRESS_SUB_STEP = 14;
  localparam int ADDRESS_ERR_CLR = 19;
  localparam int ADDRESS_SPECIAL_CLR = 20;
  localparam int FIRST_UNUSED_ADDRESS = 21;

  // Bench limits
  localparam longint FLAG_SETTLE = 4;
  localparam longint BLOCK_CYCLES = 1500;
  localparam longint HOLD_SHORT_CYCLES = 16;
  localparam longint HOLD_LONG_CYCLES = 64;
  localparam longint STALL_LIMIT = 6000;
  localparam longint DRAIN_LIMIT = 6000;
  localparam longint QUIET_CYCLES = 200;
  localparam longint CYCLE_LIMIT = 400000;

  typedef enum int {DRIVE_RESET, DRIVE_GAP, DRIVE_OFFER, DRIVE_SCRAMBLE, DRIVE_DONE} drive_state_t;
  typedef enum int {PHASE_RUN, PHASE_DRAIN, PHASE_QUIET} phase_t;
  typedef enum int {READY_HIGH, READY_RANDOM, READY_BLOCK} ready_mode_t;

  logic clk;
  logic rst_n;
  logic w_valid;
  logic w_type;
  logic [WEST_BITS-1:0] w_data;
  logic w_ready;
  logic e_valid;
  logic e_last;
  logic [63:0] e_data;
  logic e_ready;
  logic st_busy;
  logic st_done;
  logic st_error;
  logic st_special;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  wga_top dut (
    .clk,
    .rst_n,
    .w_valid,
    .w_type,
    .w_data,
    .w_ready,
    .e_valid,
    .e_last,
    .e_data,
    .e_ready,
    .st_busy,
    .st_done,
    .st_error,
    .st_special,
    .scan_en,
    .scan_in,
    .scan_out
  );

  logic [WEST_LINE_BITS-1:0] west_mem [WEST_DEPTH];
  logic [EAST_LINE_BITS-1:0] east_mem [EAST_DEPTH];
  int west_count;
  int east_count;

  string test_name;
  string case_name;
  ready_mode_t ready_mode;
  real period_ns;
  int seed;
  logic [63:0] random_state;
  bit running;
  bit failed;

  // Driver state
  drive_state_t drive_state;
  int west_line;
  int gap_left;
  int reset_left;
  int scramble_left;
  bit scramble_segment;
  bit reset_starting;
  longint offer_edge;

  // Checker state
  phase_t phase;
  longint edge_count;
  longint reset_high_edge;
  longint ready_low_edge;
  longint ready_low_until;
  longint ready_low_cause;
  bit ready_risen;
  bit prev_reset_edge;
  bit prev_e_valid;
  bit prev_e_ready;
  logic [63:0] prev_e_data;
  bit prev_e_last;
  bit status_due;
  bit busy_expected;
  bit done_expected;
  bit busy_mid;
  bit done_mid;
  bit special_mid;
  bit special_unknown_mid;
  bit busy_late;
  bit done_late;
  bit special_late;
  bit special_unknown_late;
  bit error_expected;
  bit special_expected;
  bit special_unknown;
  longint error_settle_until;
  longint special_settle_until;
  int east_line;
  int segment;
  int segment_words;
  int segment_passes;
  int passes_in_flight;
  bit pass_open;
  bit marker_seen;
  int tail_left;
  longint marker_queue [$];
  longint last_progress_edge;
  longint quiet_until;
  longint hold_until;

  // Run totals
  int operand_beats;
  int packets;
  int words_received;
  int trailers;
  int done_pulses;
  int done_in_reset;
  int lost_at_reset;
  int passes_started;
  int resets_applied;
  int latency_passes;
  int latency_skipped;
  int scramble_beats;
  int scramble_packets;
  int scramble_words;
  longint worst_latency;
  longint macs;
  longint first_operand_edge;
  longint last_operand_edge;
  int holds;
  int holds_waiting;
  int fewest_waiting;
  int full_stall_cycles;
  int marker_stall_cycles;
  int most_in_flight;
  int special_trailers;
  int error_packets;
  bit error_seen_high;
  bit error_cleared;
  bit error_fell;
  bit special_seen_high;

  task automatic fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s", reason);
      failed = 1;
      running = 0;
      $finish;
    end
  endtask

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [WEST_BITS-1:0] random_west();
    logic [64*((WEST_BITS+63)/64)-1:0] value;
    for (int k = 0; k < (WEST_BITS + 63) / 64; k++) value[64*k +: 64] = next_random();
    return value[WEST_BITS-1:0];
  endfunction

  function automatic bit file_present(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Vector loading
  task automatic load_west(string path);
    if (!file_present(path)) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    for (int i = 0; i < WEST_DEPTH; i++) west_mem[i] = '1;
    $readmemh(path, west_mem);
    if (west_mem[0] === '1 || $isunknown(west_mem[0])) begin
      fail($sformatf("%s has no count line", path));
      return;
    end
    if (west_mem[0] >= WEST_LINE_BITS'(WEST_DEPTH)) begin
      fail($sformatf("%s holds %0d lines, the bench has room for %0d", path, west_mem[0], WEST_DEPTH - 1));
      return;
    end
    west_count = int'(west_mem[0]);
    if (west_count > 0 && west_mem[west_count] === '1) begin
      fail($sformatf("%s has fewer lines than its count %0d", path, west_count));
      return;
    end
    if (west_count + 1 < WEST_DEPTH && west_mem[west_count + 1] !== '1) begin
      fail($sformatf("%s has more lines than its count %0d", path, west_count));
      return;
    end
    for (int i = 1; i <= west_count; i++) begin
      logic [WEST_LINE_BITS-1:0] entry = west_mem[i];
      if ($isunknown(entry) || entry[WEST_HOLD +: 2] == 2'd3 || entry[1875:1872] > 4'd3 || int'(entry[1855:1852]) > TILES) begin
        fail($sformatf("%s line %0d is malformed", path, i));
        return;
      end
    end
  endtask

  task automatic load_east(string path);
    if (!file_present(path)) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    for (int i = 0; i < EAST_DEPTH; i++) east_mem[i] = '1;
    $readmemh(path, east_mem);
    if (east_mem[0] === '1 || $isunknown(east_mem[0])) begin
      fail($sformatf("%s has no count line", path));
      return;
    end
    if (east_mem[0] >= EAST_LINE_BITS'(EAST_DEPTH)) begin
      fail($sformatf("%s holds %0d lines, the bench has room for %0d", path, east_mem[0], EAST_DEPTH - 1));
      return;
    end
    east_count = int'(east_mem[0]);
    if (east_count > 0 && east_mem[east_count] === '1) begin
      fail($sformatf("%s has fewer lines than its count %0d", path, east_count));
      return;
    end
    if (east_count + 1 < EAST_DEPTH && east_mem[east_count + 1] !== '1) begin
      fail($sformatf("%s has more lines than its count %0d", path, east_count));
      return;
    end
  endtask

  // West driver
  task automatic junk_west(bit valid);
    logic [63:0] bits = next_random();
    w_valid <= valid;
    w_type <= bits[0];
    w_data <= random_west();
  endtask

  // Random beats and packets. Packets keep passes short and sub-block ids low, so that slots fill
  // and the history entries that later passes read are written.
  task automatic scramble_offer();
    logic [63:0] bits = next_random();
    logic [WEST_BITS-1:0] data = random_west();
    if (bits[2:0] == 0) begin
      data[32*ADDRESS_PASS_LEN+32 +: 32] = 32'(bits[3]) + 1;
      data[32*ADDRESS_SUB_ID+32 +: 32] = 32'(bits[5:4]);
      data[32*ADDRESS_SUB_STEP+32 +: 32] = 32'(bits[6]);
    end
    w_valid <= bits[9:8] != 0;
    w_type <= bits[2:0] == 0;
    w_data <= data;
  endtask

  // The first reset cycle offers junk too, which may move and must be lost
  task automatic start_reset();
    rst_n <= 1'b0;
    junk_west(1);
    drive_state = DRIVE_RESET;
    reset_starting = 1;
    reset_left = int'(RESET_CYCLES);
  endtask

  task automatic act_line(output bit acted);
    logic [WEST_LINE_BITS-1:0] entry = west_mem[west_line];
    acted = 1;
    case (entry[1875:1872])
      4'd0: begin
        w_valid <= 1'b1;
        w_type <= entry[WEST_TYPE];
        w_data <= entry[WEST_BITS-1:0];
        drive_state = DRIVE_OFFER;
        offer_edge = edge_count;
      end
      4'd1: start_reset();
      4'd3: begin
        drive_state = DRIVE_SCRAMBLE;
        scramble_segment = 1;
        scramble_left = int'(entry[1871:1856]);
        scramble_offer();
      end
      default: acted = 0;
    endcase
  endtask

  task automatic start_line();
    forever begin
      logic [WEST_LINE_BITS-1:0] entry;
      bit acted;
      if (west_line > west_count) begin
        drive_state = DRIVE_DONE;
        junk_west(0);
        return;
      end
      entry = west_mem[west_line];

      // The gap of a random traffic line is its length
      if (entry[1871:1856] != 0 && entry[1875:1872] != 4'd3) begin
        drive_state = DRIVE_GAP;
        gap_left = int'(entry[1871:1856]);
        junk_west(0);
        return;
      end
      act_line(acted);
      if (acted) return;
      west_line++;
    end
  endtask

  task automatic advance_west(bit taken);
    case (drive_state)
      DRIVE_OFFER: begin
        if (taken) begin
          west_line++;
          start_line();
        end else if (edge_count - offer_edge > STALL_LIMIT) begin
          fail($sformatf("timeout at cycle %0d: west line %0d offered since cycle %0d and w_ready still low",
                         edge_count, west_line, offer_edge));
        end
      end
      DRIVE_GAP: begin
        bit acted = 1;
        gap_left--;
        if (gap_left == 0) act_line(acted);
        else junk_west(0);
        if (!acted) begin
          west_line++;
          start_line();
        end
      end
      DRIVE_RESET: begin
        reset_left--;
        if (reset_left == 0) begin
          rst_n <= 1'b1;
          west_line++;
          start_line();
        end else begin
          // Offer junk during reset: the port must not take it
          junk_west(1);
        end
      end
      DRIVE_SCRAMBLE: begin
        scramble_left--;
        if (scramble_left <= 0) start_reset();
        else if (taken || !w_valid) scramble_offer();
      end
      default: junk_west(0);
    endcase
  endtask

  task automatic drive_ready();
    if (drive_state == DRIVE_SCRAMBLE) begin
      e_ready <= next_random() % 2 == 0;
      return;
    end
    if (edge_count < hold_until) begin
      e_ready <= 1'b0;
      return;
    end
    case (ready_mode)
      READY_HIGH: e_ready <= 1'b1;
      READY_RANDOM: e_ready <= (next_random() % 100) < 70;
      default: e_ready <= edge_count >= RESET_CYCLES + BLOCK_CYCLES;
    endcase
  endtask

  // Accepted west beats
  task automatic take_packet();
    logic [31:0] mask = w_data[31:0];
    logic [31:0] pass_len = w_data[32*ADDRESS_PASS_LEN+32 +: 32];
    logic [31:0] err_clr = w_data[32*ADDRESS_ERR_CLR+32 +: 32];
    logic [31:0] special_clr = w_data[32*ADDRESS_SPECIAL_CLR+32 +: 32];
    bit new_error = (mask[ADDRESS_PASS_LEN] && pass_len[7:0] == 0) || (mask[31:FIRST_UNUSED_ADDRESS] != 0);

    packets++;
    ready_low_until = edge_count + PACKET_READY_LOW;
    ready_low_cause = edge_count;

    // A new error wins over ERR_CLR in the same packet
    if (new_error) begin
      error_expected = 1;
      error_packets++;
      error_settle_until = edge_count + FLAG_SETTLE;
    end else if (mask[ADDRESS_ERR_CLR] && err_clr[0]) begin
      error_expected = 0;
      error_cleared = 1;
      error_settle_until = edge_count + FLAG_SETTLE;
    end

    if (mask[ADDRESS_SPECIAL_CLR] && special_clr[0]) begin
      special_expected = 0;
      special_unknown = 0;
      special_settle_until = edge_count + FLAG_SETTLE;
    end
  endtask

  task automatic take_operand(logic [WEST_LINE_BITS-1:0] entry);
    operand_beats++;
    macs += longint'(entry[1855:1852]) * ELEMENTS;
    if (first_operand_edge < 0) first_operand_edge = edge_count;
    last_operand_edge = edge_count;
    if (LANES == 16) begin
      ready_low_until = edge_count + 1;
      ready_low_cause = edge_count;
    end

    if (!pass_open) begin
      if (passes_in_flight >= SLOTS) begin
        fail($sformatf("cycle %0d: a pass's first beat (west line %0d) was taken with %0d passes in flight",
                       edge_count, west_line, passes_in_flight));
        return;
      end
      pass_open = 1;
      marker_seen = 0;
      passes_in_flight++;
      if (passes_in_flight > most_in_flight) most_in_flight = passes_in_flight;
      passes_started++;
      segment_passes++;
    end

    if (entry[WEST_MARKER]) begin
      int unsent = WORDS_PER_PASS * (segment_passes - 1) - segment_words;
      if (marker_seen) begin
        fail($sformatf("west.hex line %0d marks a second latency start in one pass", west_line));
        return;
      end
      if (unsent > UNSENT_LIMIT) begin
        fail($sformatf("cycle %0d: beat 16(n-1) (west line %0d) was taken with %0d older words unsent, limit %0d",
                       edge_count, west_line, unsent, UNSENT_LIMIT));
        return;
      end
      marker_seen = 1;
      tail_left = ACCUMULATORS - 1;
      marker_queue.push_back(edge_count);
    end else if (marker_seen) begin
      tail_left--;
    end
    if (marker_seen && tail_left == 0) pass_open = 0;
  endtask

  // Accepted east words
  task automatic take_word();
    logic [EAST_LINE_BITS-1:0] expected;
    int word = segment_words % WORDS_PER_PASS;
    int pass = segment_words / WORDS_PER_PASS;

    if (east_line > east_count) begin
      fail($sformatf("cycle %0d: extra east word, seen data %016h last %0b after all %0d expected lines",
                     edge_count, e_data, e_last, east_count));
      return;
    end
    expected = east_mem[east_line];
    if (expected[EAST_BREAK]) begin
      fail($sformatf("cycle %0d: extra east word in segment %0d, seen data %016h last %0b where east.hex line %0d expects a reset",
                     edge_count, segment, e_data, e_last, east_line));
      return;
    end
    if (e_data !== expected[63:0] || e_last !== expected[EAST_LAST]) begin
      fail($sformatf("cycle %0d: east.hex line %0d (segment %0d pass %0d word %0d) expected data %016h last %0b, seen data %016h last %0b",
                     edge_count, east_line, segment, pass, word, expected[63:0], expected[EAST_LAST], e_data, e_last));
      return;
    end
    east_line++;
    segment_words++;
    words_received++;
    last_progress_edge = edge_count;

    if (expected[EAST_FIRST]) begin
      longint marker_edge;
      longint latency;
      if (marker_queue.size() == 0) begin
        fail($sformatf("cycle %0d: first word of segment %0d pass %0d came before its beat 16(n-1) was taken",
                       edge_count, segment, pass));
        return;
      end
      marker_edge = marker_queue.pop_front();
      latency = edge_count - marker_edge;

      // The limit holds while e_ready is high from the marked beat on, in any e_ready mode
      if (ready_low_edge > marker_edge) begin
        latency_skipped++;
      end else begin
        latency_passes++;
        if (latency > worst_latency) worst_latency = latency;
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("cycle %0d: segment %0d pass %0d latency %0d cycles with e_ready high, limit %0d",
                         edge_count, segment, pass, latency, LATENCY_LIMIT));
          return;
        end
      end
    end

    if (expected[EAST_LAST]) begin
      trailers++;
      if (passes_in_flight == 0) begin
        fail($sformatf("cycle %0d: trailer with no pass in flight", edge_count));
        return;
      end
      passes_in_flight--;
      done_expected = 1;
      if (expected[TRAILER_SPECIAL]) begin
        special_trailers++;
        if (edge_count <= special_settle_until) special_unknown = 1;
        else special_expected = 1;
      end
    end
  endtask

  // Reset of the design in mid-run
  task automatic begin_segment();
    while (east_line <= east_count && !east_mem[east_line][EAST_BREAK]) east_line++;
    if (east_line > east_count) begin
      fail($sformatf("cycle %0d: reset %0d has no segment break in east.hex", edge_count, resets_applied));
      return;
    end
    east_line++;
    segment++;
    scramble_segment = 0;

    // A trailer taken in the last three cycles before the reset has its st_done pulse inside it
    done_in_reset += int'(done_expected) + int'(done_mid) + int'(done_late);
    done_expected = 0;
    segment_words = 0;
    segment_passes = 0;
    passes_in_flight = 0;
    pass_open = 0;
    marker_seen = 0;
    marker_queue.delete();
    error_expected = 0;
    special_expected = 0;
    special_unknown = 0;
    busy_mid = 0;
    done_mid = 0;
    special_mid = 0;
    special_unknown_mid = 0;
    busy_late = 0;
    done_late = 0;
    special_late = 0;
    special_unknown_late = 0;
  endtask

  // Status outputs, three edges after the edge that decided them
  task automatic check_status();
    if ($isunknown({st_busy, st_done, st_error, st_special})) begin
      fail($sformatf("cycle %0d: status outputs unknown (busy %b done %b error %b special %b)",
                     edge_count, st_busy, st_done, st_error, st_special));
      return;
    end
    if (st_busy !== busy_late) begin
      fail($sformatf("cycle %0d: st_busy expected %0b, seen %0b", edge_count, busy_late, st_busy));
      return;
    end
    if (st_done !== done_late) begin
      fail($sformatf("cycle %0d: st_done expected %0b, seen %0b", edge_count, done_late, st_done));
      return;
    end
    if (edge_count > error_settle_until && st_error !== error_expected) begin
      fail($sformatf("cycle %0d: st_error expected %0b, seen %0b", edge_count, error_expected, st_error));
      return;
    end
    if (edge_count > special_settle_until && !special_unknown_late && st_special !== special_late) begin
      fail($sformatf("cycle %0d: st_special expected %0b, seen %0b", edge_count, special_late, st_special));
      return;
    end
    if (st_done) done_pulses++;
    if (st_error) error_seen_high = 1;
    if (!st_error && error_seen_high && error_cleared) error_fell = 1;
    if (st_special) special_seen_high = 1;
  endtask

  task automatic finish_run();
    $display("run %s case %s: %0d operand beats, %0d packets (%0d setting an error flag), %0d resets, %0d passes started",
             test_name, case_name, operand_beats, packets, error_packets, resets_applied, passes_started);
    $display("east: %0d words, %0d trailers, %0d st_done pulses, %0d special trailers, %0d cycles",
             words_received, trailers, done_pulses, special_trailers, edge_count);
    $display("west: at most %0d passes in flight, %0d stalled cycles on a first beat with four in flight, %0d on beat 16(n-1)",
             most_in_flight, full_stall_cycles, marker_stall_cycles);
    if (latency_passes > 0)
      $display("latency over %0d passes with e_ready high: worst %0d cycles (%0d passes saw e_ready low)",
               latency_passes, worst_latency, latency_skipped);
    if (resets_applied > 0)
      $display("reset: %0d west words moved at the first edge in reset and were dropped", lost_at_reset);
    if (scramble_beats + scramble_packets > 0)
      $display("random traffic before a reset: %0d beats, %0d packets and %0d east words, not compared",
               scramble_beats, scramble_packets, scramble_words);
    if (holds > 0)
      $display("e_ready holds: %0d, %0d of them with older words waiting, at least %0d words",
               holds, holds_waiting, fewest_waiting);

    if (passes_in_flight != 0 || st_busy !== 1'b0) begin
      fail($sformatf("end: %0d passes still in flight, st_busy %b", passes_in_flight, st_busy));
      return;
    end
    if (done_pulses + done_in_reset != trailers) begin
      fail($sformatf("end: %0d st_done pulses and %0d inside a reset for %0d trailers",
                     done_pulses, done_in_reset, trailers));
      return;
    end
    if (st_error !== error_expected) begin
      fail($sformatf("end: st_error expected %0b, seen %b", error_expected, st_error));
      return;
    end
    if (test_name == "idle" && words_received != 0) begin
      fail("idle: east words came");
      return;
    end
    if (test_name == "backpressure" && (marker_stall_cycles == 0 || most_in_flight != SLOTS - 1)) begin
      fail($sformatf("backpressure: expected a stall at beat 16(n-1) with %0d passes in flight, saw %0d stalled cycles and at most %0d passes",
                     SLOTS - 1, marker_stall_cycles, most_in_flight));
      return;
    end
    // A hold with nothing older waiting no longer overlaps a drain with the older pass's reads
    if (test_name == "backpressure" && (holds == 0 || holds_waiting != holds)) begin
      fail($sformatf("backpressure: %0d of %0d e_ready holds started with older words waiting, all must",
                     holds_waiting, holds));
      return;
    end
    if (test_name == "config" && !(error_seen_high && error_fell)) begin
      fail($sformatf("config: st_error did not rise and then fall after ERR_CLR (rose %0b, fell %0b)",
                     error_seen_high, error_fell));
      return;
    end
    if (test_name == "specials" && (special_trailers == 0 || !special_seen_high)) begin
      fail("specials: no trailer with bit 46 set, or st_special never rose");
      return;
    end

    if (test_name == "workload") begin
      longint cycles = last_operand_edge - first_operand_edge + 1;
      if (first_operand_edge < 0) begin
        fail("workload: no operand beat was taken");
        return;
      end
      // Truncate to one decimal, so that a rate just under the goal never prints as the goal
      if (macs % cycles == 0) $display("FIGURE macs_per_cycle %0d", macs / cycles);
      else $display("FIGURE macs_per_cycle %0d.%0d", macs / cycles, (macs * 10 / cycles) % 10);
    end
    if (ready_mode == READY_HIGH && latency_passes > 0) $display("FIGURE latency_cycles %0d", worst_latency);
    $display("BENCH PASS");
    running = 0;
    $finish;
  endtask

  // One rising edge
  task automatic step();
    bit reset_edge = !rst_n;
    bit scrambled = drive_state == DRIVE_SCRAMBLE;
    bit west_taken;
    bit scramble_taken;
    bit east_taken;
    logic [WEST_LINE_BITS-1:0] entry = west_mem[west_line];

    edge_count++;
    if (edge_count > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: %0d cycles", edge_count));
      return;
    end
    if (!e_ready) ready_low_edge = edge_count;

    // Ports after reset
    if (edge_count > 1) begin
      if ($isunknown(e_valid) || $isunknown(w_ready)) begin
        fail($sformatf("cycle %0d: e_valid %b or w_ready %b unknown", edge_count, e_valid, w_ready));
        return;
      end
      if (prev_reset_edge && (w_ready || e_valid)) begin
        fail($sformatf("cycle %0d: w_ready %0b e_valid %0b after an edge in reset", edge_count, w_ready, e_valid));
        return;
      end
    end

    if (reset_edge && !prev_reset_edge && edge_count > 1 && w_valid && w_ready) lost_at_reset++;

    if (!reset_edge && prev_reset_edge) begin
      reset_high_edge = edge_count;
      ready_risen = 0;
      if ({e_last, st_busy, st_done, st_error, st_special} !== 5'b0) begin
        fail($sformatf("cycle %0d: at the end of reset e_last %b st_busy %b st_done %b st_error %b st_special %b, all must be low",
                       edge_count, e_last, st_busy, st_done, st_error, st_special));
        return;
      end
    end
    if (!prev_reset_edge && edge_count > reset_high_edge && edge_count <= reset_high_edge + READY_RISE_EDGES + 1) begin
      if (w_ready) ready_risen = 1;
      else if (edge_count == reset_high_edge + READY_RISE_EDGES + 1 && !ready_risen) begin
        fail($sformatf("cycle %0d: w_ready did not rise within %0d edges after reset", edge_count, READY_RISE_EDGES));
        return;
      end
    end
    if (edge_count <= ready_low_until && w_ready) begin
      fail($sformatf("cycle %0d: w_ready high too soon after the west beat taken at cycle %0d",
                     edge_count, ready_low_cause));
      return;
    end
    if (test_name == "idle" && ready_risen && !prev_reset_edge && !reset_edge && edge_count > ready_low_until && !w_ready) begin
      fail($sformatf("cycle %0d: idle: w_ready fell", edge_count));
      return;
    end

    // Valid/ready rule on the east side
    if (edge_count > 2 && !prev_reset_edge && prev_e_valid && !prev_e_ready) begin
      if (!e_valid || e_data !== prev_e_data || e_last !== prev_e_last) begin
        fail($sformatf("cycle %0d: east word changed while stalled, was %016h last %0b, seen valid %0b data %016h last %0b",
                       edge_count, prev_e_data, prev_e_last, e_valid, e_data, e_last));
        return;
      end
    end

    if (status_due) begin
      check_status();
      if (failed) return;
    end
    busy_late = busy_mid;
    done_late = done_mid;
    special_late = special_mid;
    special_unknown_late = special_unknown_mid;
    busy_mid = busy_expected;
    done_mid = done_expected;
    special_mid = special_expected;
    special_unknown_mid = special_unknown;
    done_expected = 0;

    // Random traffic: only the rules that need no expected value apply
    scramble_taken = scrambled && !reset_edge && w_valid && w_ready;
    if (scramble_taken) begin
      if (w_type) begin
        scramble_packets++;
        ready_low_until = edge_count + PACKET_READY_LOW;
        ready_low_cause = edge_count;
      end else begin
        scramble_beats++;
        if (LANES == 16) begin
          ready_low_until = edge_count + 1;
          ready_low_cause = edge_count;
        end
      end
    end
    if (scramble_segment && edge_count > 1 && !prev_reset_edge && e_valid && e_ready) scramble_words++;

    // West beat at this edge
    west_taken = !reset_edge && drive_state == DRIVE_OFFER && w_valid && w_ready;
    if (!reset_edge && drive_state == DRIVE_OFFER && !w_ready && !w_type) begin
      if (!pass_open && passes_in_flight == SLOTS) full_stall_cycles++;
      if (entry[WEST_MARKER]) marker_stall_cycles++;
    end
    if (west_taken) begin
      if (w_type) take_packet();
      else take_operand(entry);
      if (failed) return;
      if (entry[WEST_HOLD +: 2] != 0) begin
        int waiting = WORDS_PER_PASS * (segment_passes - 1) - segment_words;
        hold_until = edge_count + (entry[WEST_HOLD +: 2] == 2'd1 ? HOLD_SHORT_CYCLES : HOLD_LONG_CYCLES);
        holds++;
        if (waiting > 0) holds_waiting++;
        if (fewest_waiting < 0 || waiting < fewest_waiting) fewest_waiting = waiting;
      end
    end

    // East word at this edge
    east_taken = !scramble_segment && edge_count > 1 && !prev_reset_edge && e_valid && e_ready;
    if (east_taken) begin
      take_word();
      if (failed) return;
    end

    // First edge of a reset line, which may follow another reset at once
    if (reset_starting) begin
      reset_starting = 0;
      resets_applied++;
      begin_segment();
      if (failed) return;
    end

    busy_expected = passes_in_flight > 0;
    status_due = !reset_edge && !scramble_segment;
    prev_reset_edge = reset_edge;
    prev_e_valid = e_valid;
    prev_e_ready = e_ready;
    prev_e_data = e_data;
    prev_e_last = e_last;

    advance_west(west_taken || scramble_taken);
    if (failed) return;
    drive_ready();

    // End of the run
    case (phase)
      PHASE_RUN: begin
        if (drive_state == DRIVE_DONE) begin
          phase = PHASE_DRAIN;
          last_progress_edge = edge_count;
        end
      end
      PHASE_DRAIN: begin
        if (east_line > east_count) begin
          phase = PHASE_QUIET;
          quiet_until = edge_count + QUIET_CYCLES;
        end else if (east_mem[east_line][EAST_BREAK]) begin
          fail($sformatf("end: east.hex line %0d expects a reset that the west file never makes", east_line));
        end else if (edge_count - last_progress_edge > DRAIN_LIMIT) begin
          fail($sformatf("timeout at cycle %0d: east.hex line %0d (segment %0d word %0d) never came, expected data %016h last %0b",
                         edge_count, east_line, segment, segment_words, east_mem[east_line][63:0], east_mem[east_line][EAST_LAST]));
        end
      end
      default: begin
        if (edge_count >= quiet_until) finish_run();
      end
    endcase
  endtask

  // Setup
  task automatic setup();
    string mode;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (!$value$plusargs("eready=%s", mode)) mode = "high";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.0;

    if (test_name == "" || case_name == "") begin
      fail("+test and +case are required");
      return;
    end
    if (!(test_name inside {"workload", "idle", "half", "backpressure", "short", "gaps", "config", "zeromask",
                            "history", "specials", "reset", "latency"})) begin
      fail($sformatf("unknown +test=%s", test_name));
      return;
    end
    if (period_ns <= 0.0) begin
      fail("+period_ns is missing");
      return;
    end
    if (mode != "high" && mode != "random" && mode != "block") begin
      fail($sformatf("unknown +eready=%s", mode));
      return;
    end
    ready_mode = mode == "high" ? READY_HIGH : mode == "random" ? READY_RANDOM : READY_BLOCK;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);

    load_west($sformatf("tests/cases/%s/west.hex", case_name));
    if (failed) return;
    load_east($sformatf("tests/cases/%s/east.hex", case_name));
    if (failed) return;

    drive_state = DRIVE_RESET;
    reset_left = int'(RESET_CYCLES);
    scramble_left = 0;
    scramble_segment = 0;
    reset_starting = 0;
    west_line = 0;
    phase = PHASE_RUN;
    edge_count = 0;
    reset_high_edge = -1;
    ready_low_edge = -1;
    ready_low_until = -1;
    ready_low_cause = -1;
    ready_risen = 0;
    prev_reset_edge = 0;
    prev_e_valid = 0;
    prev_e_ready = 0;
    prev_e_data = '0;
    prev_e_last = 0;
    status_due = 0;
    busy_expected = 0;
    done_expected = 0;
    busy_mid = 0;
    done_mid = 0;
    special_mid = 0;
    special_unknown_mid = 0;
    busy_late = 0;
    done_late = 0;
    special_late = 0;
    special_unknown_late = 0;
    error_expected = 0;
    special_expected = 0;
    special_unknown = 0;
    error_settle_until = -1;
    special_settle_until = -1;
    east_line = 1;
    segment = 0;
    segment_words = 0;
    segment_passes = 0;
    passes_in_flight = 0;
    pass_open = 0;
    marker_seen = 0;
    tail_left = 0;
    marker_queue.delete();
    operand_beats = 0;
    packets = 0;
    words_received = 0;
    trailers = 0;
    done_pulses = 0;
    done_in_reset = 0;
    lost_at_reset = 0;
    passes_started = 0;
    resets_applied = 0;
    latency_passes = 0;
    latency_skipped = 0;
    scramble_beats = 0;
    scramble_packets = 0;
    scramble_words = 0;
    worst_latency = 0;
    macs = 0;
    first_operand_edge = -1;
    last_operand_edge = -1;
    hold_until = -1;
    holds = 0;
    holds_waiting = 0;
    fewest_waiting = -1;
    full_stall_cycles = 0;
    marker_stall_cycles = 0;
    most_in_flight = 0;
    special_trailers = 0;
    error_packets = 0;
    error_seen_high = 0;
    error_cleared = 0;
    error_fell = 0;
    special_seen_high = 0;
  endtask

  initial begin
    int period_ps;

    running = 0;
    failed = 0;
    clk = 1'b0;
    rst_n = 1'b0;
    w_valid = 1'b0;
    w_type = 1'b0;
    w_data = '0;
    e_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    setup();
    if (!failed) begin
      running = 1;

      // Whole picoseconds, so that the period is exact at 1 ps precision
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
      fork
        forever begin
          #((period_ps / 2) * 1ps) clk = 1'b1;
          #((period_ps - period_ps / 2) * 1ps) clk = 1'b0;
        end
      join_none
    end
  end

  always @(posedge clk) if (running) step();

endmodule
