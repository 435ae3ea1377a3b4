// The status unit sits in the north band beside the status pins. Every event reaches it from a flop
// in the west or east strip and lands in a flop here first, so the outputs follow their events two
// edges later than the edge that decided them. Passes in flight are counted here from the start and
// trailer events, and the error and special flags are kept here, a new event winning over a clear.
module wga_top_status
  import wga_pkg::*;
(
  input  logic clk,
  input  logic rst_q,

  input  logic pass_started,
  input  logic trailer_taken,
  input  logic trailer_special,

  input  logic tile_error,
  input  logic config_error,
  input  logic error_clear,
  input  logic special_clear,

  output logic st_busy,
  output logic st_done,
  output logic st_error,
  output logic st_special
);

  // Strip reset, a copy of its own
  logic reset_q;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst_q;
  end

  // Events from the strips
  logic started_q;
  logic taken_q;
  logic special_q;
  logic tile_error_q;
  logic config_error_q;
  logic error_clear_q;
  logic special_clear_q;

  always_ff @(posedge clk) begin
    started_q <= pass_started;
    taken_q <= trailer_taken;
    special_q <= trailer_special;
    tile_error_q <= tile_error;
    config_error_q <= config_error;
    error_clear_q <= error_clear;
    special_clear_q <= special_clear;
  end

  // Passes in flight
  logic [FLIGHT_BITS-1:0] flight_q;
  logic [FLIGHT_BITS-1:0] flight_next;

  assign flight_next = flight_q + FLIGHT_BITS'(started_q) - FLIGHT_BITS'(taken_q);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      flight_q <= '0;
    end else begin
      flight_q <= flight_next;
    end
  end

  // Outputs
  logic busy_q;
  logic done_q;
  logic error_q;
  logic special_flag_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      error_q <= 1'b0;
      special_flag_q <= 1'b0;
    end else begin
      busy_q <= flight_next != '0;
      done_q <= taken_q;
      error_q <= (error_q & ~error_clear_q) | tile_error_q | config_error_q;
      special_flag_q <= (special_flag_q & ~special_clear_q) | special_q;
    end
  end

  assign st_busy = busy_q;
  assign st_done = done_q;
  assign st_error = error_q;
  assign st_special = special_flag_q;

endmodule
