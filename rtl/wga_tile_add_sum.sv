// Second stage of the FP32 accumulate: align the smaller significand and add.
// The sticky bit only decides the carry into the guard and round bits of a
// subtraction, so the adder gives both carries and the sticky picks one late.
module wga_tile_add_sum
  import wga_pkg::*;
(
  input  logic [23:0] big_significand,
  input  logic [23:0] small_significand,
  input  logic [4:0] distance,
  input  logic subtract,
  output logic [27:0] total
);

  logic [54:0] shifted;
  logic [25:0] aligned;
  logic sticky;
  // Only the low 27 bits of the shared adder are used here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_BITS-1:0] sum;
  logic [SUM_BITS-1:0] sum_plus_one;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [26:0] upper;

  assign shifted = {small_significand, 31'b0} >> distance;
  assign aligned = shifted[54:29];
  assign sticky = |shifted[28:0];

  // Significand, guard and round bits, with the sticky bit below them
  wga_tile_adder adder (
    .first({{(SUM_BITS - 26){1'b0}}, big_significand, 2'b0}),
    .second({{(SUM_BITS - 26){1'b0}}, subtract ? ~aligned : aligned}),
    .sum(sum),
    .sum_plus_one(sum_plus_one)
  );

  assign upper = (subtract & ~sticky) ? sum_plus_one[26:0] : sum[26:0];
  assign total = {upper[26] & ~subtract, upper[25:0], sticky};

endmodule
