// Kogge-Stone adder over the sum width giving both a + b and a + b + 1
module wga_tile_adder
  import wga_pkg::*;
(
  input  logic [SUM_BITS-1:0] first,
  input  logic [SUM_BITS-1:0] second,
  output logic [SUM_BITS-1:0] sum,
  output logic [SUM_BITS-1:0] sum_plus_one
);

  // The top bit has no carry out, so the prefix covers the bits below it
  localparam int CARRY_BITS = SUM_BITS - 1;
  localparam int PREFIX_LEVELS = 6;

  logic [SUM_BITS-1:0] propagate;
  logic [CARRY_BITS-1:0] group_generate;
  logic [CARRY_BITS-1:0] group_propagate;
  logic [CARRY_BITS-1:0] next_generate;
  logic [CARRY_BITS-1:0] next_propagate;

  assign propagate = first ^ second;

  // Prefix levels, span doubling up to 32
  always_comb begin
    group_generate = first[CARRY_BITS-1:0] & second[CARRY_BITS-1:0];
    group_propagate = propagate[CARRY_BITS-1:0];
    for (int level = 0; level < PREFIX_LEVELS; level++) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int index = 0; index < CARRY_BITS; index++) begin
        if (index >= (1 << level)) begin
          next_generate[index] = group_generate[index] | (group_propagate[index] & group_generate[index - (1 << level)]);
          next_propagate[index] = group_propagate[index] & group_propagate[index - (1 << level)];
        end
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
  end

  // Bit i takes the group generate of bits i-1 to 0 as its carry, or with a
  // carry in of one that generate or the group propagate
  assign sum = propagate ^ {group_generate, 1'b0};
  assign sum_plus_one = propagate ^ {group_generate | group_propagate, 1'b1};

endmodule
