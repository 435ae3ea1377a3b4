// Last stage of the FP32 accumulate: normalize, round and pack. A sum that
// keeps its top bit, carries out or loses one bit is rounded. One that loses
// two or more bits comes from a distance of 0 or 1 and is exact, so it is
// only shifted, and the two paths run side by side.
module wga_tile_add_round (
  input  logic [27:0] total,
  input  logic [7:0] big_exponent,
  input  logic sign,
  input  logic zero_sign,
  input  logic nan,
  input  logic infinite,
  input  logic infinite_sign,
  output logic [31:0] result
);

  logic [22:0] kept;
  logic guard;
  logic sticky;
  logic signed [9:0] round_exponent;
  logic round_up;
  logic [23:0] rounded;
  logic signed [9:0] carry;
  logic signed [9:0] rounded_exponent;
  logic [5:0] position;
  logic [5:0] leading_zeros;
  logic [22:0] shifted;
  logic signed [9:0] shift;
  logic signed [9:0] shifted_exponent;
  logic exact;
  logic [22:0] fraction;
  logic signed [9:0] exponent;

  // Round path, one bit right, none or one bit left
  always_comb begin
    if (total[27]) begin
      kept = total[26:4];
      guard = total[3];
      sticky = |total[2:0];
      round_exponent = {2'b0, big_exponent} + 10'sd1;
    end else if (total[26]) begin
      kept = total[25:3];
      guard = total[2];
      sticky = |total[1:0];
      round_exponent = {2'b0, big_exponent};
    end else begin
      kept = total[24:2];
      guard = total[1];
      sticky = total[0];
      round_exponent = {2'b0, big_exponent} - 10'sd1;
    end
  end

  assign round_up = guard & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + 24'(round_up);
  assign carry = {9'b0, rounded[23]};
  assign rounded_exponent = round_exponent + carry;

  // Exact path, two or more bits left. Bit 26 is clear here, so we count from
  // bit 25 and shift the fraction field up by that count.
  wga_tile_leading_one leading (
    .bits({total[25:0], 38'b0}),
    .position(position)
  );

  assign leading_zeros = ~position;
  assign shifted = 23'(total[25:2] << leading_zeros);
  assign shift = {4'b0, leading_zeros} + 10'sd1;
  assign shifted_exponent = {2'b0, big_exponent} - shift;

  assign exact = ~|total[27:25];
  assign fraction = exact ? shifted : rounded[22:0];
  assign exponent = exact ? shifted_exponent : rounded_exponent;

  always_comb begin
    if (nan) begin
      result = 32'h7FC0_0000;
    end else if (infinite) begin
      result = {infinite_sign, 8'hFF, 23'b0};
    end else if (~|total) begin
      result = {zero_sign, 31'b0};
    end else if (exponent > 10'sd254) begin
      result = {sign, 8'hFF, 23'b0};
    end else if (exponent < 10'sd1) begin
      result = {sign, 31'b0};
    end else begin
      result = {sign, exponent[7:0], fraction};
    end
  end

endmodule
