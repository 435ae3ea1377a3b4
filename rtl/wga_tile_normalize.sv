// Leading-zero count and left shift of the dot-product magnitude
module wga_tile_normalize
  import wga_pkg::*;
(
  input  logic [MAGNITUDE_BITS-1:0] magnitude,
  input  logic signed [9:0] exponent_base,
  output logic [MAGNITUDE_BITS-1:0] normalized,
  output logic signed [9:0] exponent
);

  logic [5:0] position;
  logic [5:0] leading_zeros;
  logic signed [9:0] shift;

  wga_tile_leading_one leading (
    .bits({magnitude, {(64 - MAGNITUDE_BITS){1'b0}}}),
    .position(position)
  );

  // A zero magnitude counts 63 and shifts out to zero
  assign leading_zeros = ~position;
  assign normalized = magnitude << leading_zeros;
  assign shift = {4'b0, leading_zeros};
  assign exponent = exponent_base - shift;

endmodule
