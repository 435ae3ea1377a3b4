// Result memory: one fakeregfile_64x64, both ports on clk, every bit written
module wga_result_mem
  import wga_pkg::*;
(
  input  logic                           clk,
  input  logic                           write_enable,
  input  logic [RESULT_ADDRESS_BITS-1:0] write_address,
  input  logic [RESULT_BITS-1:0]         write_data,
  input  logic                           read_enable,
  input  logic [RESULT_ADDRESS_BITS-1:0] read_address,
  output logic [RESULT_BITS-1:0]         read_data
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({RESULT_BITS{1'b1}})
  );

endmodule
