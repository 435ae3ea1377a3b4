// One product placed in the 40-bit window and given its sign
module wga_tile_align
  import wga_pkg::*;
(
  input  logic [6:0] product,
  input  logic sign,
  input  logic [EXPONENT_BITS-1:0] exponent,
  input  logic [EXPONENT_BITS-1:0] exponent_max,
  output logic [ROW_BITS-1:0] row
);

  logic [EXPONENT_BITS-1:0] distance;
  logic [WINDOW_BITS-1:0] magnitude;

  assign distance = exponent_max - exponent;
  assign magnitude = {product, {(WINDOW_BITS - 7){1'b0}}} >> distance;

  // A negative product is kept as its ones' complement and every row has its
  // top bit flipped, so rows need no sign extension. The tree adds one for
  // each negative lane and a constant that removes the flipped bits.
  assign row = {~sign, magnitude ^ {WINDOW_BITS{sign}}};

endmodule
