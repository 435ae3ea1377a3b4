// Clock gate testbench of wga_top: gated clocks must stop when the block is idle or a tile is disabled

`timescale 1ns/1ps

// Memory clock pins, for a design whose memories are clocked only for their accesses
`ifdef WGA_MEMORY_GATES
bind fakeregfile_64x64 wga_gate_probe read_probe (.clock(rclk));
bind fakeregfile_64x64 wga_gate_probe write_probe (.clock(wclk));
bind fakeram_256x128 wga_gate_probe clock_probe (.clock(clk));
`endif

module wga_gate_tb;
  import wga_pkg::*;
  import wga_gate_probe_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 40;
  localparam int WINDOW_CYCLES = 300;
  localparam int DRAIN_LIMIT = 2000;
  localparam longint CYCLE_LIMIT = 20000;

  // Tiles 0 and 1 share result memory 0, and tile 6 shares memory 3 with tile 7
  localparam logic [TILES-1:0] DISABLED_TILES = 12'b0000_0100_0011;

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

  string test_name;
  real period_ns;
  logic [63:0] random_state;
  bit failed;
  longint edge_count;
  int words;
  int trailers;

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

  function automatic logic [WEST_BITS-1:0] random_west();
    logic [64*((WEST_BITS+63)/64)-1:0] value;
    for (int k = 0; k < (WEST_BITS + 63) / 64; k++) value[64*k +: 64] = next_random();
    return value[WEST_BITS-1:0];
  endfunction

  function automatic string tile_name(int tile);
    return $sformatf("dut.u_tile_%0d_%0d.", tile / COLS, tile % COLS);
  endfunction

  function automatic string memory_name(int memory);
    return $sformatf("dut.u_result_mem_%0d.u_macro.", memory);
  endfunction

  // Edge counts at the start of a window, which may overlap another
  typedef struct {
    longint start;
    int unsigned counts [string];
  } window_t;

  function automatic window_t open_window();
    window_t window;
    window.start = edge_count;
    window.counts = edges;
    return window;
  endfunction

  function automatic int unsigned since(window_t window, string name);
    return edges[name] - (window.counts.exists(name) ? window.counts[name] : 0);
  endfunction

  task automatic expect_silent(string phase, window_t window, string pattern = "");
    int gates = 0;
    foreach (edges[name]) begin
      if (!holds(name, pattern)) continue;
      gates++;
      if (since(window, name) != 0) begin
        fail($sformatf("%s: %s gave %0d edges in %0d cycles, expected none",
                       phase, name, since(window, name), edge_count - window.start));
        return;
      end
    end
    if (gates == 0) fail($sformatf("%s: no probe matches %s", phase, pattern));
    else $display("%s: no edge in %0d cycles on %0d clocks under %s", phase, edge_count - window.start, gates,
                  pattern == "" ? "dut" : pattern);
  endtask

  task automatic expect_running(string phase, window_t window, string pattern);
    int gates = 0;
    foreach (edges[name]) begin
      if (!holds(name, pattern)) continue;
      gates++;
      if (since(window, name) == 0) begin
        fail($sformatf("%s: %s gave no edge in %0d cycles", phase, name, edge_count - window.start));
        return;
      end
    end
    if (gates == 0) fail($sformatf("%s: no probe matches %s", phase, pattern));
    else $display("%s: all %0d clocks under %s ran", phase, gates, pattern);
  endtask

  // West port. Inputs change at the falling edge, away from the gated clocks that follow clk, and
  // w_ready is read there too, since it holds from one rising edge to the next.
  task automatic offer(bit kind, logic [WEST_BITS-1:0] data);
    bit ready;
    @(negedge clk);
    w_valid = 1'b1;
    w_type = kind;
    w_data = data;
    forever begin
      ready = w_ready;
      @(posedge clk);
      if (ready) break;
      @(negedge clk);
    end
    @(negedge clk);
    w_valid = 1'b0;
    w_data = random_west();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      w_valid = 1'b0;
      w_type = next_random() & 1;
      w_data = random_west();
      @(posedge clk);
    end
  endtask

  task automatic configure(logic [TILES-1:0] tiles, int length);
    logic [WEST_BITS-1:0] image = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      image[ADDR_TILE_EN + tile] = 1'b1;
      image[32 * (ADDR_TILE_EN + tile) + 32] = tiles[tile];
    end
    image[ADDR_PASS_LEN] = 1'b1;
    image[32 * ADDR_PASS_LEN + 32 +: 8] = 8'(length);
    offer(1'b1, image);
  endtask

  task automatic passes(int count, int length);
    repeat (16 * count * length) offer(1'b0, random_west());
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_words(int expected);
    longint start = edge_count;
    while (words < expected && edge_count - start < DRAIN_LIMIT) @(posedge clk);
    if (words < expected) fail($sformatf("cycle %0d: %0d east words of %0d came", edge_count, words, expected));
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    idle(RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // East words, counted at the falling edge before the edge that takes them
  always @(negedge clk) begin
    if (rst_n && e_valid === 1'b1 && e_ready) begin
      words++;
      if (e_last) trailers++;
    end
  end

  always @(posedge clk) begin
    edge_count++;
    if (edge_count > CYCLE_LIMIT) fail($sformatf("watchdog: %0d cycles", edge_count));
  end

  task automatic run_idle();
    window_t window;

    apply_reset();
    idle(SETTLE_CYCLES);
    window = open_window();
    idle(WINDOW_CYCLES);
    expect_silent("idle after reset", window);
    if (failed) return;

    window = open_window();
    configure('1, 2);
    passes(2, 2);
    wait_words(2 * WORDS_PER_PASS);
    if (failed) return;
    for (int tile = 0; tile < TILES && !failed; tile++) expect_running("two passes", window, tile_name(tile));
`ifdef WGA_MEMORY_GATES
    for (int memory = 0; memory < RESULT_MEMS && !failed; memory++)
      expect_running("two passes", window, memory_name(memory));
    if (!failed) expect_running("two passes", window, "dut.u_history_mem.");
`endif
    if (failed) return;

    idle(SETTLE_CYCLES);
    window = open_window();
    idle(WINDOW_CYCLES);
    expect_silent("idle after two passes", window);
  endtask

  // A pass with every tile, then three with DISABLED_TILES off. The disabled tiles must stop once
  // the first pass has drained, and memory 0 once its words have left.
  task automatic run_disable();
    window_t window;

    apply_reset();
    idle(SETTLE_CYCLES);
    configure('1, 2);
    passes(1, 2);
    configure(~DISABLED_TILES, 7);

    fork
      passes(3, 7);
      begin
        window_t tiles;
        wait_cycles(SETTLE_CYCLES);
        tiles = open_window();
        wait_cycles(WINDOW_CYCLES);
        for (int tile = 0; tile < TILES && !failed; tile++) begin
          if (DISABLED_TILES[tile]) expect_silent("disabled tiles", tiles, tile_name(tile));
          else expect_running("enabled tiles", tiles, tile_name(tile));
        end
      end
`ifdef WGA_MEMORY_GATES
      begin
        window_t memories;
        wait_words(WORDS_PER_PASS);
        wait_cycles(4);
        memories = open_window();
        wait_words(4 * WORDS_PER_PASS);
        if (!failed) expect_silent("memory of two disabled tiles", memories, memory_name(0));
        for (int memory = 1; memory < RESULT_MEMS && !failed; memory++)
          expect_running("memory of an enabled tile", memories, memory_name(memory));
      end
`endif
    join
    if (failed) return;

    wait_words(4 * WORDS_PER_PASS);
    if (failed) return;
    idle(SETTLE_CYCLES);
    window = open_window();
    idle(WINDOW_CYCLES);
    expect_silent("idle after the disabled passes", window);
  endtask

  initial begin
    int period_ps;

    failed = 0;
    edge_count = 0;
    words = 0;
    trailers = 0;
    clk = 1'b0;
    rst_n = 1'b0;
    w_valid = 1'b0;
    w_type = 1'b0;
    w_data = '0;
    e_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    random_state = 64'h9E37_79B9_7F4A_7C15;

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
      for (int tile = 0; tile < TILES; tile++)
        if (!edges.exists({"wga_gate_tb.", tile_name(tile), "root_gate.kit_gate.gate_probe"}))
          fail($sformatf("tile %0d has no root gate probe among %0d probes", tile, edges.num()));
      if (!failed) begin
        if (test_name == "idle") run_idle();
        else run_disable();
      end

      if (!failed) begin
        $display("run %s: %0d clocks probed, %0d east words, %0d trailers, %0d cycles",
                 test_name, edges.num(), words, trailers, edge_count);
        $display("BENCH PASS");
        $finish;
      end
    end
  end

endmodule
