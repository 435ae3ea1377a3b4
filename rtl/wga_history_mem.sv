// amax history memory: one fakeram_256x128, a read or a write per enabled edge
module wga_history_mem
  import wga_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            enable,
  input  logic                            write,
  input  logic [HISTORY_ADDRESS_BITS-1:0] address,
  input  logic [HISTORY_BITS-1:0]         write_data,
  output logic [HISTORY_BITS-1:0]         read_data
);

  // The chip enable comes straight from a flop in the amax unit, so it also opens the clock
  logic memory_clk;

  wga_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (memory_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
