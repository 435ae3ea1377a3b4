// Clock gate testbench of wga_tile: gated clocks must stop when the tile is idle or disabled

`timescale 1ns/1ps

module wga_tile_gate_tb;
  import wga_pkg::*;
  import wga_gate_probe_pkg::*;

  localparam int RESET_CYCLES = 6;
  localparam int SETTLE_CYCLES = 40;
  localparam int WINDOW_CYCLES = 300;
  localparam int ISOLATED_CYCLES = 40;
  localparam int DISABLED_LENGTH = 22;
  localparam longint CYCLE_LIMIT = 20000;

  // A lone beat holds the root gate open for TILE_LATENCY + 1 edges. The limit leaves room for a
  // replica register in front of the gate, which timing closure may add.
  localparam int ROOT_EDGE_LIMIT = TILE_LATENCY + 3;

  // After reset only the root gate may pass edges, while its enable register lets go of the reset
  localparam int ROOT_RESET_EDGES = 3;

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

  string test_name;
  real period_ns;
  logic [63:0] random_state;
  bit failed;
  longint edge_count;
  longint window_start;
  int unsigned mark [string];
  logic [3:0] drains [$];
  int results;

  task automatic fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s", reason);
      failed = 1;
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

  // Edge counts
  task automatic snapshot();
    mark.delete();
    foreach (edges[name]) mark[name] = edges[name];
    window_start = edge_count;
  endtask

  function automatic int unsigned since_mark(string name);
    return edges[name] - (mark.exists(name) ? mark[name] : 0);
  endfunction

  task automatic expect_silent(string phase);
    foreach (edges[name]) begin
      if (since_mark(name) != 0) begin
        fail($sformatf("%s: %s gave %0d edges in %0d cycles, expected none",
                       phase, name, since_mark(name), edge_count - window_start));
        return;
      end
    end
    $display("%s: no gated clock edge in %0d cycles over %0d gates", phase, edge_count - window_start, edges.num());
  endtask

  task automatic expect_running(string phase);
    foreach (edges[name]) begin
      if (since_mark(name) == 0) begin
        fail($sformatf("%s: %s gave no edge in %0d cycles", phase, name, edge_count - window_start));
        return;
      end
    end
    $display("%s: every one of %0d gates clocked", phase, edges.num());
  endtask

  // One beat, or an idle cycle, for the next edge. Inputs change at the falling edge, because the
  // gated clocks of the T0 banks rise a little after clk and would see inputs changed at its edge.
  task automatic present(bit valid, bit first = 0, bit last = 0, logic [3:0] acc = '0, bit enable = 1);
    logic [63:0] bits = next_random();
    @(negedge clk);
    op_valid = valid;
    op_first = valid ? first : bits[0];
    op_last = valid ? last : bits[1];
    op_acc = valid ? acc : bits[7:4];
    op_en = valid ? enable : bits[2];
    op_grad = random_block();
    op_act = random_block();
    @(posedge clk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) present(0);
  endtask

  task automatic pass(int length, bit enable);
    for (int beat = 0; beat < 16 * length; beat++)
      present(1, beat < 16, beat >= 16 * (length - 1), 4'(beat % 16), enable);
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    idle(RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic expect_drained(string phase);
    if (drains.size() != 0) fail($sformatf("%s: %0d drains never came", phase, drains.size()));
  endtask

  // Drains, in the order of their last beats
  always @(posedge clk) begin
    if (!failed && edge_count > 1 && rst_n) begin
      if (res_valid === 1'b1) begin
        if (drains.size() == 0) fail($sformatf("cycle %0d: res_valid with no drain due", edge_count));
        else if (res_acc !== drains[0])
          fail($sformatf("cycle %0d: drain of accumulator %0d expected, seen %0d", edge_count, drains[0], res_acc));
        else begin
          void'(drains.pop_front());
          results++;
        end
      end
      if (op_valid && op_en && op_last) drains.push_back(op_acc);
    end
  end

  always @(posedge clk) begin
    edge_count++;
    if (edge_count > CYCLE_LIMIT) fail($sformatf("watchdog: %0d cycles", edge_count));
  end

  // A lone beat with op_first and op_last clocks each stage bank once per lane pass, its own
  // accumulator once and no other accumulator
  task automatic isolated_beat(logic [3:0] acc);
    string phase = $sformatf("lone beat on accumulator %0d", acc);
    snapshot();
    present(1, 1, 1, acc, 1);
    idle(ISOLATED_CYCLES - 1);
    expect_drained(phase);
    foreach (edges[name]) begin
      int unsigned count = since_mark(name);
      int unsigned low = 1;
      int unsigned high = PASSES;
      if (holds(name, "root_gate")) high = ROOT_EDGE_LIMIT;
      else if (holds(name, "accumulator[")) low = holds(name, $sformatf("accumulator[%0d].", acc)) ? 1 : 0;
      if (holds(name, "accumulator[")) high = low;
      if (count < low || count > high) begin
        fail($sformatf("%s: %s gave %0d edges, expected %0d to %0d", phase, name, count, low, high));
        return;
      end
    end
    $display("%s: every gate within its count", phase);
  endtask

  task automatic run_idle();
    apply_reset();
    snapshot();
    idle(SETTLE_CYCLES);
    foreach (edges[name]) begin
      int unsigned limit = holds(name, "root_gate") ? ROOT_RESET_EDGES : 0;
      if (since_mark(name) > limit) begin
        fail($sformatf("after reset: %s gave %0d edges in %0d cycles, expected at most %0d",
                       name, since_mark(name), SETTLE_CYCLES, limit));
        return;
      end
    end

    snapshot();
    idle(WINDOW_CYCLES);
    expect_silent("idle after reset");
    if (failed) return;

    for (int k = 0; k < 4; k++) begin
      isolated_beat(4'(5 * k + 3));
      if (failed) return;
    end

    snapshot();
    pass(2, 1);
    pass(2, 1);
    expect_running("two passes");
    if (failed) return;
    idle(SETTLE_CYCLES);
    expect_drained("two passes");
    if (failed) return;

    snapshot();
    idle(WINDOW_CYCLES);
    expect_silent("idle after two passes");
  endtask

  // A disabled pass follows an enabled one at once, so the enabled one drains first
  task automatic run_disable();
    apply_reset();
    idle(SETTLE_CYCLES);

    snapshot();
    pass(1, 1);
    for (int beat = 0; beat < 16 * DISABLED_LENGTH; beat++) begin
      present(1, beat < 16, beat >= 16 * (DISABLED_LENGTH - 1), 4'(beat % 16), 0);
      if (beat == SETTLE_CYCLES - 1) begin
        expect_running("enabled pass");
        expect_drained("enabled pass");
        if (failed) return;
        snapshot();
      end
      if (beat == SETTLE_CYCLES + WINDOW_CYCLES - 1) begin
        expect_silent("disabled pass, op_valid high and op_en low");
        if (failed) return;
      end
    end

    snapshot();
    pass(1, 1);
    pass(1, 0);
    idle(SETTLE_CYCLES);
    expect_running("enabled pass after the disabled one");
    expect_drained("enabled pass after the disabled one");
    if (failed) return;

    snapshot();
    pass(DISABLED_LENGTH, 0);
    expect_silent("second disabled pass");
  endtask

  initial begin
    int period_ps;

    failed = 0;
    edge_count = 0;
    results = 0;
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
    random_state = 64'h2545_F491_4F6C_DD1D;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.0;
    if (period_ns <= 0.0) fail("+period_ns is missing");
    if (!(test_name inside {"idle", "disable"})) fail($sformatf("unknown +test=%s", test_name));

    if (!failed) begin
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
      fork
        forever begin
          #((period_ps / 2) * 1ps) clk = 1'b1;
          #((period_ps - period_ps / 2) * 1ps) clk = 1'b0;
        end
      join_none

      @(posedge clk);
      if (edges.num() == 0 || !edges.exists("wga_tile_gate_tb.dut.root_gate.kit_gate.gate_probe"))
        fail($sformatf("the root gate has no probe among %0d gates", edges.num()));
      if (test_name == "idle") run_idle();
      else run_disable();

      if (!failed) begin
        $display("run %s: %0d gates, %0d drains, %0d cycles", test_name, edges.num(), results, edge_count);
        $display("BENCH PASS");
        $finish;
      end
    end
  end

endmodule
