// First stage of the FP32 accumulate: order the operands by magnitude and
// find the alignment distance. Both exponent differences are formed while the
// magnitudes are compared, so the compare only has to pick one. Neither input
// is ever subnormal, since the dot product and every stored sum are flushed.
module wga_tile_add_compare (
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic [23:0] big_significand,
  output logic [23:0] small_significand,
  output logic [4:0] distance,
  output logic [7:0] big_exponent,
  output logic sign,
  output logic subtract,
  output logic zero_sign,
  output logic nan,
  output logic infinite,
  output logic infinite_sign
);

  logic swap;
  logic [31:0] larger;
  logic [30:0] smaller;
  logic [7:0] forward_difference;
  logic [7:0] reverse_difference;
  logic [7:0] difference;
  logic augend_special;
  logic addend_special;
  logic augend_nan;
  logic addend_nan;
  logic augend_infinite;
  logic addend_infinite;

  // Order by magnitude
  assign swap = addend[30:0] > augend[30:0];
  assign larger = swap ? addend : augend;
  assign smaller = swap ? augend[30:0] : addend[30:0];

  // Alignment distance, saturated where every bit is sticky
  assign forward_difference = augend[30:23] - addend[30:23];
  assign reverse_difference = addend[30:23] - augend[30:23];
  assign difference = swap ? reverse_difference : forward_difference;
  assign distance = (|difference[7:5]) ? 5'd31 : difference[4:0];

  assign big_exponent = larger[30:23];
  assign big_significand = {|larger[30:23], larger[22:0]};
  assign small_significand = {|smaller[30:23], smaller[22:0]};
  assign sign = larger[31];
  assign subtract = augend[31] ^ addend[31];
  assign zero_sign = augend[31] & addend[31];

  // Specials
  assign augend_special = &augend[30:23];
  assign addend_special = &addend[30:23];
  assign augend_nan = augend_special & |augend[22:0];
  assign addend_nan = addend_special & |addend[22:0];
  assign augend_infinite = augend_special & ~|augend[22:0];
  assign addend_infinite = addend_special & ~|addend[22:0];
  assign nan = augend_nan | addend_nan | (augend_infinite & addend_infinite & subtract);
  assign infinite = augend_infinite | addend_infinite;
  assign infinite_sign = augend_infinite ? augend[31] : addend[31];

endmodule
