// Result memory: one fakeregfile_64x64, both ports on one gated clock, every bit written
module wga_result_mem
  import wga_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           write_next,
  input  logic                           write_enable,
  input  logic [RESULT_ADDRESS_BITS-1:0] write_address,
  input  logic [RESULT_BITS-1:0]         write_data,
  input  logic                           read_next,
  input  logic                           read_enable,
  input  logic [RESULT_ADDRESS_BITS-1:0] read_address,
  output logic [RESULT_BITS-1:0]         read_data
);

  // Clock gate for both ports
  // The enable is loaded at the edge that loads the port's enable pin, so the gate opens for exactly
  // the edge that writes or reads. It covers no flop with a reset and takes none.
  logic open_q;
  logic memory_clk;

  always_ff @(posedge clk) begin
    open_q <= write_next | read_next;
  end

  wga_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (open_q),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (memory_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (memory_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({RESULT_BITS{1'b1}})
  );

endmodule
