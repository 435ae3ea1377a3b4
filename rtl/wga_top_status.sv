// Status outputs and the sticky error and special flags, all straight from flops
module wga_top_status
  import wga_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_q,

  input  logic                 accept_start,
  input  logic [SLOT_BITS-1:0] start_slot,
  input  logic [SLOTS-1:0]     busy,
  input  logic                 free,
  input  logic [SLOT_BITS-1:0] free_slot,
  input  logic                 trailer_special,

  input  logic                 pass_error,
  input  logic                 stray_error,
  input  logic                 length_refused,
  input  logic                 address_unused,
  input  logic                 error_clear,
  input  logic                 special_clear,

  output logic                 st_busy,
  output logic                 st_done,
  output logic                 st_error,
  output logic                 st_special
);

  // Slots busy after this edge
  logic [SLOTS-1:0] busy_next;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      busy_next[slot] = (busy[slot] | (accept_start & (start_slot == SLOT_BITS'(slot))))
                      & ~(free & (free_slot == SLOT_BITS'(slot)));
    end
  end

  // The three error flags are only seen through st_error, so one sticky flop holds their OR.
  // A new error wins over ERR_CLR in the same cycle.
  logic new_error;

  assign new_error = pass_error | stray_error | length_refused | address_unused;

  logic busy_q;
  logic done_q;
  logic error_q;
  logic special_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      error_q <= 1'b0;
      special_q <= 1'b0;
    end else begin
      busy_q <= |busy_next;
      done_q <= free;
      error_q <= (error_q & ~error_clear) | new_error;
      special_q <= (special_q & ~special_clear) | (free & trailer_special);
    end
  end

  assign st_busy = busy_q;
  assign st_done = done_q;
  assign st_error = error_q;
  assign st_special = special_q;

endmodule
