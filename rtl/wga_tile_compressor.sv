// One row of 3:2 compressors over the sum width, carries moved up one bit
module wga_tile_compressor
  import wga_pkg::*;
(
  input  logic [SUM_BITS-1:0] first,
  input  logic [SUM_BITS-1:0] second,
  input  logic [SUM_BITS-1:0] third,
  output logic [SUM_BITS-1:0] sum,
  output logic [SUM_BITS-1:0] carry
);

  logic [SUM_BITS-2:0] majority;

  assign sum = first ^ second ^ third;
  assign majority = (first[SUM_BITS-2:0] & second[SUM_BITS-2:0])
                  | (first[SUM_BITS-2:0] & third[SUM_BITS-2:0])
                  | (second[SUM_BITS-2:0] & third[SUM_BITS-2:0]);
  assign carry = {majority, 1'b0};

endmodule
