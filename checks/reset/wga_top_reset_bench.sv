// Four-state reset bench for wga_top: every flop starts at X
module wga_top_reset_bench;
  import wga_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   w_valid = 1'b0;
  logic                   w_type = 1'b0;
  logic [WEST_BITS-1:0]   w_data = '0;
  logic                   w_ready;
  logic                   e_valid;
  logic                   e_last;
  logic [RESULT_BITS-1:0] e_data;
  logic                   e_ready = 1'b1;
  logic                   st_busy;
  logic                   st_done;
  logic                   st_error;
  logic                   st_special;
  logic                   scan_en = 1'b0;
  logic [TOP_CHAINS-1:0]  scan_in = '0;
  logic [TOP_CHAINS-1:0]  scan_out;

  wga_top dut (.*);

  always #5 clk = ~clk;

  // Control outputs, named in the order of the report
  localparam int CONTROLS = 7;

  function automatic string name(int index);
    case (index)
      0: return "w_ready";
      1: return "e_valid";
      2: return "e_last";
      3: return "st_busy";
      4: return "st_done";
      5: return "st_error";
      default: return "st_special";
    endcase
  endfunction

  function automatic logic [CONTROLS-1:0] controls();
    return {st_special, st_error, st_done, st_busy, e_last, e_valid, w_ready};
  endfunction

  logic [CONTROLS-1:0] last_sample;
  int reset_edges;
  int cycles;
  int unknown [CONTROLS];
  int first_known [CONTROLS];

  initial begin
    if (!$value$plusargs("reset_edges=%d", reset_edges) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR: +reset_edges and +cycles are required");
      $finish;
    end
    foreach (unknown[i]) begin
      unknown[i] = 0;
      first_known[i] = -1;
    end

    // rst_n is low for exactly reset_edges rising edges from power-up
    if (reset_edges > 0) begin
      repeat (reset_edges) @(posedge clk);
      @(negedge clk);
    end
    rst_n = 1'b1;

    // Cycle k ends at edge reset_edges + k and is sampled at its falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [CONTROLS-1:0] sample;
      sample = controls();
      last_sample = sample;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(sample[i])) begin
          unknown[i]++;
          if (unknown[i] <= 4) begin
            $display("UNKNOWN %s cycle %0d value %b", name(i), cycle, sample[i]);
          end
        end else if (first_known[i] < 0) begin
          first_known[i] = cycle;
        end
      end
      @(negedge clk);
    end

    for (int i = 0; i < CONTROLS; i++) begin
      $display("OUTPUT %s unknown_cycles %0d first_known %0d last %b", name(i), unknown[i],
               first_known[i], last_sample[i]);
    end
    $display("DATA e_data unknown_bits %0d scan_out unknown_bits %0d", count_unknown(e_data),
             count_unknown(scan_out));
    $display("DONE level wga_top reset_edges %0d cycles %0d", reset_edges, cycles);
    $finish;
  end

  function automatic int count_unknown(logic [RESULT_BITS-1:0] value);
    int count = 0;
    foreach (value[i]) count += $isunknown(value[i]);
    return count;
  endfunction

endmodule
