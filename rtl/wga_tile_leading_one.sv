// Position of the highest set bit of a 64-bit vector, 0 when none is set
module wga_tile_leading_one (
  input  logic [63:0] bits,
  output logic [5:0] position
);

  // Tree of (found, position) pairs, one level per position bit
  logic [63:0] found;
  logic [5:0] index [64];

  always_comb begin
    found = bits;
    for (int node = 0; node < 64; node++) begin
      index[node] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < 32; node++) begin
        if (node < (32 >> level)) begin
          if (found[2 * node + 1]) begin
            index[node] = index[2 * node + 1] | 6'(1 << level);
          end else begin
            index[node] = index[2 * node];
          end
          found[node] = found[2 * node + 1] | found[2 * node];
        end
      end
    end
    position = index[0];
  end

endmodule
