// Round of the normalized dot product to FP32, with its limits and specials
module wga_tile_round
  import wga_pkg::*;
(
  input  logic [MAGNITUDE_BITS-1:0] normalized,
  input  logic signed [9:0] exponent,
  input  logic negative,
  input  logic nan,
  input  logic infinite,
  input  logic infinite_sign,
  output logic [31:0] result
);

  localparam int DROPPED = MAGNITUDE_BITS - 24;

  logic [23:0] significand;
  logic guard;
  logic sticky;
  logic round_up;
  logic [23:0] rounded;
  logic signed [9:0] carry;
  logic signed [9:0] final_exponent;
  logic overflow;
  logic underflow;

  assign significand = normalized[MAGNITUDE_BITS-1:DROPPED];
  assign guard = normalized[DROPPED-1];
  assign sticky = |normalized[DROPPED-2:0];
  assign round_up = guard & (sticky | significand[0]);

  // A carry out of the fraction leaves it zero and moves only the exponent
  assign rounded = {1'b0, significand[22:0]} + 24'(round_up);
  assign carry = {9'b0, rounded[23]};
  assign final_exponent = exponent + carry;
  assign overflow = final_exponent > 10'sd254;
  assign underflow = final_exponent < 10'sd1;

  always_comb begin
    if (nan) begin
      result = 32'h7FC0_0000;
    end else if (infinite) begin
      result = {infinite_sign, 8'hFF, 23'b0};
    end else if (!significand[23]) begin
      result = '0;
    end else if (overflow) begin
      result = {negative, 8'hFF, 23'b0};
    end else if (underflow) begin
      result = {negative, 31'b0};
    end else begin
      result = {negative, final_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
