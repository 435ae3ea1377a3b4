// Carry-save tree that reduces the rows of a beat to a sum and a carry row.
// Each level feeds groups of three rows into 3:2 compressors and passes the
// one or two rows left over to the next level, so the rows listed last (the
// count and the constant or fed-back rows) go through the fewest compressors.
module wga_tile_tree
  import wga_pkg::*;
(
  input  logic [SUM_BITS-1:0] row [TREE_ROWS],
  output logic [SUM_BITS-1:0] sum,
  output logic [SUM_BITS-1:0] carry
);

  function automatic int rows_at(int level);
    int rows;
    rows = TREE_ROWS;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int LEVEL_ROWS = rows_at(level);
    logic [SUM_BITS-1:0] value [LEVEL_ROWS];

    if (level == 0) begin : inputs
      for (genvar index = 0; index < LEVEL_ROWS; index++) begin : copy
        assign value[index] = row[index];
      end
    end else begin : compress
      localparam int ABOVE = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : group_rows
        wga_tile_compressor compressor (
          .first(stage[level - 1].value[3 * group]),
          .second(stage[level - 1].value[3 * group + 1]),
          .third(stage[level - 1].value[3 * group + 2]),
          .sum(value[2 * group]),
          .carry(value[2 * group + 1])
        );
      end

      for (genvar index = 3 * GROUPS; index < ABOVE; index++) begin : pass
        assign value[index - GROUPS] = stage[level - 1].value[index];
      end
    end
  end

  assign sum = stage[LEVELS].value[0];
  assign carry = stage[LEVELS].value[1];

endmodule
