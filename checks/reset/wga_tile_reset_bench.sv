// Four-state reset bench for wga_tile alone: every flop starts at X
module wga_tile_reset_bench;
  import wga_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   op_valid = 1'b0;
  logic                   op_first = 1'b0;
  logic                   op_last = 1'b0;
  logic [ACC_BITS-1:0]    op_acc = '0;
  logic                   op_en = 1'b0;
  logic [BLOCK_BITS-1:0]  op_grad = '0;
  logic [BLOCK_BITS-1:0]  op_act = '0;
  logic                   res_valid;
  logic [ACC_BITS-1:0]    res_acc;
  logic [31:0]            res_data;
  logic                   scan_en = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  wga_tile dut (.*);

  always #5 clk = ~clk;

  int reset_edges;
  int cycles;
  int unknown;
  int first_known;

  initial begin
    if (!$value$plusargs("reset_edges=%d", reset_edges) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR: +reset_edges and +cycles are required");
      $finish;
    end
    unknown = 0;
    first_known = -1;

    // rst_n is low for exactly reset_edges rising edges from power-up
    if (reset_edges > 0) begin
      repeat (reset_edges) @(posedge clk);
      @(negedge clk);
    end
    rst_n = 1'b1;

    // Cycle k ends at edge reset_edges + k and is sampled at its falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($isunknown(res_valid)) begin
        unknown++;
        if (unknown <= 4) begin
          $display("UNKNOWN res_valid cycle %0d value %b", cycle, res_valid);
        end
      end else if (first_known < 0) begin
        first_known = cycle;
      end
      @(negedge clk);
    end

    $display("OUTPUT res_valid unknown_cycles %0d first_known %0d last %b", unknown, first_known,
             res_valid);
    $display("DATA res_acc unknown_bits %0d res_data unknown_bits %0d scan_out unknown_bits %0d",
             count_unknown(res_acc), count_unknown(res_data), count_unknown(scan_out));
    $display("DONE level wga_tile reset_edges %0d cycles %0d", reset_edges, cycles);
    $finish;
  end

  function automatic int count_unknown(logic [31:0] value);
    int count = 0;
    foreach (value[i]) count += $isunknown(value[i]);
    return count;
  endfunction

endmodule
