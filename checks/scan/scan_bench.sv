// Scan shift bench: every chain shifts the pattern file at once, one line per cycle
`timescale 1ns / 1ps

module scan_bench;

`ifdef SCAN_TOP
  localparam int CHAINS = 24;
`else
  localparam int CHAINS = 4;
`endif
  localparam int CYCLES = `SCAN_CYCLES;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

`ifdef SCAN_TOP
  wga_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .w_valid    (1'b0),
    .w_type     (1'b0),
    .w_data     ('0),
    .w_ready    (),
    .e_valid    (),
    .e_last     (),
    .e_data     (),
    .e_ready    (1'b1),
    .st_busy    (),
    .st_done    (),
    .st_error   (),
    .st_special (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  wga_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .op_valid  (1'b0),
    .op_first  (1'b0),
    .op_last   (1'b0),
    .op_acc    ('0),
    .op_en     (1'b0),
    .op_grad   ('0),
    .op_act    ('0),
    .res_valid (),
    .res_acc   (),
    .res_data  (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Shift clock, 10 ns
  always #5 clk = ~clk;

  // scan_in changes on the falling edge and scan_out is read 1 ns before the rising edge, so line c
  // of the output holds the chains after c rising edges
  int samples;

  initial begin
    string pattern_file;
    string sample_file;
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file)) begin
      $display("ERROR: +pattern and +samples are required");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    samples = $fopen(sample_file, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fwrite(samples, "%b\n", scan_out);
      #6;
    end
    $fclose(samples);
    $display("DONE %0d cycles, %0d chains", CYCLES, CHAINS);
    $finish;
  end

endmodule
