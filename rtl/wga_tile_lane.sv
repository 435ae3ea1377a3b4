// Decode of one E4M3 activation and E5M2 gradient element pair
module wga_tile_lane
  import wga_pkg::*;
(
  input  logic [7:0] activation,
  input  logic [7:0] gradient,
  output logic [3:0] activation_significand,
  output logic [2:0] gradient_significand,
  output logic sign,
  output logic [EXPONENT_BITS-1:0] exponent,
  output logic nan,
  output logic infinite
);

  logic activation_normal;
  logic activation_zero;
  logic activation_nan;
  logic gradient_normal;
  logic gradient_zero;
  logic gradient_special;
  logic gradient_nan;
  logic gradient_infinite;
  logic [3:0] activation_field;
  logic [4:0] gradient_field;
  logic [EXPONENT_BITS-1:0] exponent_sum;

  // Classes
  assign activation_normal = |activation[6:3];
  assign activation_zero = ~|activation[6:0];
  assign activation_nan = &activation[6:0];
  assign gradient_normal = |gradient[6:2];
  assign gradient_zero = ~|gradient[6:0];
  assign gradient_special = &gradient[6:2];
  assign gradient_nan = gradient_special & |gradient[1:0];
  assign gradient_infinite = gradient_special & ~|gradient[1:0];

  // Significands with the hidden bit
  assign activation_significand = {activation_normal, activation[2:0]};
  assign gradient_significand = {gradient_normal, gradient[1:0]};
  assign sign = activation[7] ^ gradient[7];

  // Subnormals read field 1, so the sum is E_a + E_g + 22. A product that is
  // zero or special gets 0 and takes no part in the largest exponent.
  assign activation_field = {activation[6:4], activation[3] | ~activation_normal};
  assign gradient_field = {gradient[6:3], gradient[2] | ~gradient_normal};
  assign exponent_sum = EXPONENT_BITS'(activation_field) + EXPONENT_BITS'(gradient_field);
  assign exponent = (activation_zero | gradient_zero | activation_nan | gradient_special) ? '0 : exponent_sum;

  // Specials, where NaN wins over an infinity at block level
  assign nan = activation_nan | gradient_nan | (gradient_infinite & activation_zero);
  assign infinite = gradient_infinite & ~activation_zero;

endmodule
