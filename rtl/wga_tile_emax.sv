// Largest product exponent of a block, from the OR of one-hot exponents
module wga_tile_emax
  import wga_pkg::*;
(
  input  logic [ELEMENTS-1:0][EXPONENT_BITS-1:0] exponent,
  output logic [EXPONENT_BITS-1:0] exponent_max
);

  logic [63:0] present;
  logic [ELEMENTS-1:0] hit [64];

  always_comb begin
    for (int value = 0; value < 64; value++) begin
      for (int element = 0; element < ELEMENTS; element++) begin
        hit[value][element] = exponent[element] == EXPONENT_BITS'(value);
      end
      present[value] = |hit[value];
    end
  end

  wga_tile_leading_one leading (
    .bits(present),
    .position(exponent_max)
  );

endmodule
