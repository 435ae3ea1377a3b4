// Number of negative lanes, a balanced adder tree
module wga_tile_count
  import wga_pkg::*;
(
  input  logic [LANES-1:0] sign,
  output logic [COUNT_BITS-1:0] count
);

  logic [COUNT_BITS-1:0] partial [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      partial[lane] = COUNT_BITS'(sign[lane]);
    end
    for (int level = 0; level < COUNT_BITS - 1; level++) begin
      for (int node = 0; node < LANES / 2; node++) begin
        if (node < (LANES >> (level + 1))) begin
          partial[node] = partial[2 * node] + partial[2 * node + 1];
        end
      end
    end
    count = partial[0];
  end

endmodule
