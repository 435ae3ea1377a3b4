// Self-checking testbench of wga_tile, driven from tests/cases/<case>/ops.hex and res.hex

`timescale 1ns/1ps

module wga_tile_tb;
  import wga_pkg::*;

  // Vector layout
  localparam int OPS_LINE_BITS = 556;
  localparam int RES_LINE_BITS = 37;
  localparam int OPS_DEPTH = 16384;
  localparam int RES_DEPTH = 16384;
  localparam int RES_BREAK = 36;

  // Rules at the pins
  localparam int RESET_CYCLES = 6;
  localparam longint DRAIN_DELAY = longint'(TILE_LATENCY) + 1;

  // Bench limits
  localparam int SCHEDULE_DEPTH = 64;
  localparam longint QUIET_CYCLES = 200;
  localparam longint CYCLE_LIMIT = 400000;
  localparam real WORKLOAD_MIN_NS = 2000.0;

  typedef enum int {DRIVE_RESET, DRIVE_GAP, DRIVE_BEAT, DRIVE_SCRAMBLE, DRIVE_DONE} drive_state_t;
  typedef enum int {PHASE_RUN, PHASE_QUIET} phase_t;

  logic clk;
  logic rst_n;
  logic op_valid;
  logic op_first;
  logic op_last;
  logic [3:0] op_acc;
  logic op_en;
  logic [BLOCK_BITS-1:0] op_grad;
  logic [BLOCK_BITS-1:0] op_act;
  logic res_valid;
  logic [3:0] res_acc;
  logic [31:0] res_data;
  logic scan_en;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;

  wga_tile dut (
    .clk,
    .rst_n,
    .op_valid,
    .op_first,
    .op_last,
    .op_acc,
    .op_en,
    .op_grad,
    .op_act,
    .res_valid,
    .res_acc,
    .res_data,
    .scan_en,
    .scan_in,
    .scan_out
  );

  logic [OPS_LINE_BITS-1:0] ops_mem [OPS_DEPTH];
  logic [RES_LINE_BITS-1:0] res_mem [RES_DEPTH];
  int ops_count;
  int res_count;

  string test_name;
  string case_name;
  real period_ns;
  logic [63:0] random_state;
  bit running;
  bit failed;

  // Driver state
  drive_state_t drive_state;
  int ops_line;
  int gap_left;
  int reset_left;
  int scramble_left;
  bit reset_starting;
  longint last_beat_edge;

  // Checker state
  phase_t phase;
  longint edge_count;
  bit prev_reset_edge;
  bit drain_due [SCHEDULE_DEPTH];
  bit drain_compared [SCHEDULE_DEPTH];
  bit drain_in_reset [SCHEDULE_DEPTH];
  longint drain_beat_edge [SCHEDULE_DEPTH];
  logic [3:0] drain_acc [SCHEDULE_DEPTH];
  int drains_pending;
  int res_line;
  int segment;
  longint quiet_until;

  // Run totals
  int beats;
  int disabled_beats;
  int enabled_last_beats;
  int results;
  int scramble_results;
  int reset_results;
  int resets_applied;
  longint first_beat_edge;
  realtime first_beat_time;
  realtime last_beat_time;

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

  function automatic logic [BLOCK_BITS-1:0] random_block();
    logic [64*((BLOCK_BITS+63)/64)-1:0] value;
    for (int k = 0; k < (BLOCK_BITS + 63) / 64; k++) value[64*k +: 64] = next_random();
    return value[BLOCK_BITS-1:0];
  endfunction

  function automatic bit file_present(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Vector loading
  task automatic load_ops(string path);
    if (!file_present(path)) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    for (int i = 0; i < OPS_DEPTH; i++) ops_mem[i] = '1;
    $readmemh(path, ops_mem);
    if (ops_mem[0] === '1 || $isunknown(ops_mem[0])) begin
      fail($sformatf("%s has no count line", path));
      return;
    end
    if (ops_mem[0] >= OPS_LINE_BITS'(OPS_DEPTH)) begin
      fail($sformatf("%s holds %0d lines, the bench has room for %0d", path, ops_mem[0], OPS_DEPTH - 1));
      return;
    end
    ops_count = int'(ops_mem[0]);
    if (ops_count > 0 && ops_mem[ops_count] === '1) begin
      fail($sformatf("%s has fewer lines than its count %0d", path, ops_count));
      return;
    end
    if (ops_count + 1 < OPS_DEPTH && ops_mem[ops_count + 1] !== '1) begin
      fail($sformatf("%s has more lines than its count %0d", path, ops_count));
      return;
    end
    for (int i = 1; i <= ops_count; i++) begin
      logic [OPS_LINE_BITS-1:0] entry = ops_mem[i];
      if ($isunknown(entry) || entry[535] || entry[555:552] > 4'd3) begin
        fail($sformatf("%s line %0d is malformed", path, i));
        return;
      end
    end
  endtask

  task automatic load_res(string path);
    if (!file_present(path)) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    for (int i = 0; i < RES_DEPTH; i++) res_mem[i] = '1;
    $readmemh(path, res_mem);
    if (res_mem[0] === '1 || $isunknown(res_mem[0])) begin
      fail($sformatf("%s has no count line", path));
      return;
    end
    if (res_mem[0] >= RES_LINE_BITS'(RES_DEPTH)) begin
      fail($sformatf("%s holds %0d lines, the bench has room for %0d", path, res_mem[0], RES_DEPTH - 1));
      return;
    end
    res_count = int'(res_mem[0]);
    if (res_count > 0 && res_mem[res_count] === '1) begin
      fail($sformatf("%s has fewer lines than its count %0d", path, res_count));
      return;
    end
    if (res_count + 1 < RES_DEPTH && res_mem[res_count + 1] !== '1) begin
      fail($sformatf("%s has more lines than its count %0d", path, res_count));
      return;
    end
  endtask

  // Operand driver
  task automatic idle_ops(bit valid = 0);
    logic [63:0] bits = next_random();
    op_valid <= valid;
    op_first <= bits[0];
    op_last <= valid | bits[1];
    op_en <= valid | bits[2];
    op_acc <= bits[7:4];
    op_grad <= random_block();
    op_act <= random_block();
  endtask

  task automatic random_beat();
    logic [63:0] bits = next_random();
    bit spaced = edge_count + 1 - last_beat_edge >= longint'(BEAT_CYCLES);
    op_valid <= spaced && bits[2:0] != 0;
    op_first <= bits[4:3] == 0;
    op_last <= bits[5];
    op_en <= bits[7:6] != 0;
    op_acc <= bits[11:8];
    op_grad <= random_block();
    op_act <= random_block();
  endtask

  // A beat in the first reset cycle is offered too, unless beats need more than one cycle apart
  task automatic start_reset();
    rst_n <= 1'b0;
    idle_ops(BEAT_CYCLES == 1);
    drive_state = DRIVE_RESET;
    reset_starting = 1;
    reset_left = int'(RESET_CYCLES);
  endtask

  task automatic act_line(output bit acted);
    logic [OPS_LINE_BITS-1:0] entry = ops_mem[ops_line];
    acted = 1;
    case (entry[555:552])
      4'd0: begin
        op_valid <= 1'b1;
        op_grad <= entry[263:0];
        op_act <= entry[527:264];
        op_acc <= entry[531:528];
        op_first <= entry[532];
        op_last <= entry[533];
        op_en <= entry[534];
        drive_state = DRIVE_BEAT;
      end
      4'd1: start_reset();
      4'd3: begin
        drive_state = DRIVE_SCRAMBLE;
        scramble_left = int'(entry[551:536]);
        random_beat();
      end
      default: acted = 0;
    endcase
  endtask

  task automatic start_line();
    forever begin
      logic [OPS_LINE_BITS-1:0] entry;
      longint gap;
      bit acted;
      if (ops_line > ops_count) begin
        drive_state = DRIVE_DONE;
        idle_ops();
        return;
      end
      entry = ops_mem[ops_line];
      gap = longint'(entry[551:536]);

      // Keep beats BEAT_CYCLES apart even where the file's gap is shorter
      if (entry[555:552] == 4'd0 && edge_count + gap + 1 - last_beat_edge < longint'(BEAT_CYCLES))
        gap = last_beat_edge + longint'(BEAT_CYCLES) - 1 - edge_count;

      // The gap of a random traffic line is its length
      if (entry[555:552] == 4'd3) gap = 0;
      if (gap > 0) begin
        drive_state = DRIVE_GAP;
        gap_left = int'(gap);
        idle_ops();
        return;
      end
      act_line(acted);
      if (acted) return;
      ops_line++;
    end
  endtask

  task automatic advance_ops();
    case (drive_state)
      DRIVE_BEAT: begin
        ops_line++;
        start_line();
      end
      DRIVE_GAP: begin
        bit acted = 1;
        gap_left--;
        if (gap_left == 0) act_line(acted);
        else idle_ops();
        if (!acted) begin
          ops_line++;
          start_line();
        end
      end
      DRIVE_RESET: begin
        reset_left--;
        if (reset_left == 0) begin
          rst_n <= 1'b1;
          ops_line++;
          start_line();
        end else begin
          // Junk beats inside the reset must not be taken. With two-cycle beats the last reset
          // cycle stays idle, so that the first beat after reset keeps its spacing.
          idle_ops(reset_left > 1 || BEAT_CYCLES == 1);
        end
      end
      DRIVE_SCRAMBLE: begin
        scramble_left--;
        if (scramble_left <= 0) start_reset();
        else random_beat();
      end
      default: idle_ops();
    endcase
  endtask

  // Result at one sampled edge
  task automatic check_result();
    int slot = int'(edge_count % longint'(SCHEDULE_DEPTH));
    logic [RES_LINE_BITS-1:0] expected;

    if ($isunknown(res_valid)) begin
      fail($sformatf("cycle %0d: res_valid unknown", edge_count));
      return;
    end
    if (!res_valid) begin
      if (drain_due[slot]) begin
        fail($sformatf("cycle %0d: res_valid low, expected the drain of accumulator %0d from the beat at cycle %0d",
                       edge_count, drain_acc[slot], drain_beat_edge[slot]));
      end
      return;
    end
    if (!drain_due[slot]) begin
      fail($sformatf("cycle %0d: res_valid high with no drain due, seen acc %0d data %08h",
                     edge_count, res_acc, res_data));
      return;
    end
    drain_due[slot] = 0;
    drains_pending--;

    // Random beats have no expected value
    if (!drain_compared[slot]) begin
      scramble_results++;
      return;
    end

    if (res_line > res_count) begin
      fail($sformatf("cycle %0d: result without an expected result, seen acc %0d data %08h after all %0d lines",
                     edge_count, res_acc, res_data, res_count));
      return;
    end
    expected = res_mem[res_line];
    if (expected[RES_BREAK]) begin
      fail($sformatf("cycle %0d: result without an expected result in segment %0d, seen acc %0d data %08h where res.hex line %0d expects a reset",
                     edge_count, segment, res_acc, res_data, res_line));
      return;
    end
    if (res_acc !== expected[35:32] || res_data !== expected[31:0]) begin
      fail($sformatf("cycle %0d: res.hex line %0d (segment %0d, beat at cycle %0d) expected acc %0d data %08h, seen acc %0d data %08h",
                     edge_count, res_line, segment, drain_beat_edge[slot], expected[35:32], expected[31:0], res_acc, res_data));
      return;
    end
    res_line++;
    results++;
  endtask

  // Between two reset edges res_valid may only show a drain that was due from before the reset
  task automatic check_reset_result();
    int slot = int'(edge_count % longint'(SCHEDULE_DEPTH));
    if (res_valid === 1'b1 && !drain_in_reset[slot]) begin
      fail($sformatf("cycle %0d: res_valid high inside reset %0d with no drain due, seen acc %0d data %08h",
                     edge_count, resets_applied, res_acc, res_data));
      return;
    end
    if (res_valid === 1'b1) reset_results++;
    drain_in_reset[slot] = 0;
  endtask

  task automatic begin_segment();
    while (res_line <= res_count && !res_mem[res_line][RES_BREAK]) res_line++;
    if (res_line > res_count) begin
      fail($sformatf("cycle %0d: reset %0d has no segment break in res.hex", edge_count, resets_applied));
      return;
    end
    res_line++;
    segment++;
    for (int i = 0; i < SCHEDULE_DEPTH; i++) begin
      drain_in_reset[i] = drain_due[i];
      drain_due[i] = 0;
    end
    drains_pending = 0;
  endtask

  task automatic finish_run();
    if (res_line <= res_count) begin
      fail($sformatf("end: res.hex line %0d never came, expected acc %0d data %08h",
                     res_line, res_mem[res_line][35:32], res_mem[res_line][31:0]));
      return;
    end
    $display("run %s case %s: %0d beats, %0d drains due, %0d results, %0d resets, %0d cycles",
             test_name, case_name, beats, enabled_last_beats, results, resets_applied, edge_count);
    if (scramble_results > 0)
      $display("random beats before a reset: %0d drains on time, data not compared", scramble_results);
    if (resets_applied > 0)
      $display("drains shown inside a reset, where they were due: %0d", reset_results);

    // Sustained load: a beat at every edge from the first to the last
    if (test_name == "workload") begin
      longint span = last_beat_edge - first_beat_edge + 1;
      if (beats == 0 || longint'(beats) != span || disabled_beats != 0 || real'(span) * period_ns < WORKLOAD_MIN_NS) begin
        fail($sformatf("workload: %0d beats (%0d with op_en low) over %0d cycles, needs an enabled beat every cycle for %0.0f ns",
                       beats, disabled_beats, span, WORKLOAD_MIN_NS));
        return;
      end
      $display("workload: a beat every cycle for %0d cycles (%0.1f ns)", span, real'(span) * period_ns);
      $display("FIGURE load_start_ns %0.1f", first_beat_time);
      $display("FIGURE load_end_ns %0.1f", last_beat_time);
    end
    $display("BENCH PASS");
    running = 0;
    $finish;
  endtask

  // One rising edge
  task automatic step();
    bit reset_edge = !rst_n;
    bit scrambled = drive_state == DRIVE_SCRAMBLE;

    edge_count++;
    if (edge_count > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: %0d cycles", edge_count));
      return;
    end

    // Outputs are judged except between two edges in reset
    if (edge_count > 1 && !(prev_reset_edge && reset_edge)) begin
      check_result();
      if (failed) return;
    end else if (prev_reset_edge && reset_edge && resets_applied > 0) begin
      check_reset_result();
      if (failed) return;
    end

    // Beat at this edge
    if (!reset_edge && op_valid) begin
      beats++;
      if (first_beat_edge < 0) begin
        first_beat_edge = edge_count;
        first_beat_time = $realtime;
      end
      last_beat_edge = edge_count;
      last_beat_time = $realtime;
      if (!op_en) disabled_beats++;
      if (op_en && op_last) begin
        int slot = int'((edge_count + DRAIN_DELAY) % longint'(SCHEDULE_DEPTH));
        drain_due[slot] = 1;
        drain_compared[slot] = !scrambled;
        drain_beat_edge[slot] = edge_count;
        drain_acc[slot] = op_acc;
        drains_pending++;
        enabled_last_beats++;
      end
    end

    // First edge of a reset line, which may follow another reset at once
    if (reset_starting) begin
      reset_starting = 0;
      resets_applied++;
      begin_segment();
      if (failed) return;
    end
    prev_reset_edge = reset_edge;

    advance_ops();

    // End of the run
    case (phase)
      PHASE_RUN: begin
        if (drive_state == DRIVE_DONE && drains_pending == 0) begin
          phase = PHASE_QUIET;
          quiet_until = edge_count + QUIET_CYCLES;
        end
      end
      default: begin
        if (edge_count >= quiet_until) finish_run();
      end
    endcase
  endtask

  // Setup
  task automatic setup();
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.0;

    if (test_name == "" || case_name == "") begin
      fail("+test and +case are required");
      return;
    end
    if (!(test_name inside {"random", "idle_disable", "specials", "reset", "backtoback", "workload"})) begin
      fail($sformatf("unknown +test=%s", test_name));
      return;
    end
    if (period_ns <= 0.0) begin
      fail("+period_ns is missing");
      return;
    end
    random_state = 64'hD1B5_4A32_D192_ED03;

    load_ops($sformatf("tests/cases/%s/ops.hex", case_name));
    if (failed) return;
    load_res($sformatf("tests/cases/%s/res.hex", case_name));
    if (failed) return;

    drive_state = DRIVE_RESET;
    reset_left = int'(RESET_CYCLES);
    scramble_left = 0;
    reset_starting = 0;
    ops_line = 0;
    last_beat_edge = -longint'(BEAT_CYCLES);
    phase = PHASE_RUN;
    edge_count = 0;
    prev_reset_edge = 0;
    for (int i = 0; i < SCHEDULE_DEPTH; i++) begin
      drain_due[i] = 0;
      drain_compared[i] = 0;
      drain_in_reset[i] = 0;
    end
    drains_pending = 0;
    res_line = 1;
    segment = 0;
    beats = 0;
    disabled_beats = 0;
    enabled_last_beats = 0;
    results = 0;
    scramble_results = 0;
    reset_results = 0;
    resets_applied = 0;
    first_beat_edge = -1;
  endtask

  initial begin
    int period_ps;

    running = 0;
    failed = 0;
    clk = 1'b0;
    rst_n = 1'b0;
    op_valid = 1'b0;
    op_first = 1'b0;
    op_last = 1'b0;
    op_acc = '0;
    op_en = 1'b0;
    op_grad = '0;
    op_act = '0;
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
