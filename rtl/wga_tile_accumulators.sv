// Sixteen FP32 accumulators, each behind its own clock gate
module wga_tile_accumulators
  import wga_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic [ACCUMULATORS-1:0] write_enable,
  input  logic [31:0] write_data,
  input  logic [ACCUMULATORS-1:0] read_select,
  output logic [31:0] read_data,
  input  logic [3:0] drain_select,
  output logic [31:0] drain_data
);

  logic [31:0] value [ACCUMULATORS];
  logic [ACCUMULATORS-1:0] selected [32];

  for (genvar index = 0; index < ACCUMULATORS; index++) begin : accumulator
    logic gated_clk;
    logic [31:0] register;

    wga_clock_gate gate (
      .clk(clk),
      .enable(write_enable[index]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      register <= write_data;
    end

    assign value[index] = register;
  end

  // Read for the add, one-hot, so no select reads +0
  always_comb begin
    for (int position = 0; position < 32; position++) begin
      for (int index = 0; index < ACCUMULATORS; index++) begin
        selected[position][index] = value[index][position] & read_select[index];
      end
      read_data[position] = |selected[position];
    end
  end

  // Read for the drain
  assign drain_data = value[drain_select];

endmodule
