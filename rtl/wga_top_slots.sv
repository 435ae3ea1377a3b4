// The four result slots in the east strip: how many accumulators each has drained, its error bit and
// the descriptor that its pass copied from the staged registers. The descriptor is written one edge
// after the pass's first beat, from a one-hot W0 flag that opens the slot's gate, so both the flag
// and the staged values cross the die from flops. The count and the error bit clear when the slot's
// trailer is taken, which is always before the west can start a new pass in it.
module wga_top_slots
  import wga_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_q,
  input  logic                              scan_en,

  input  logic [SLOTS-1:0]                  descriptor_open,
  input  logic [TILES-1:0]                  staged_mask,
  input  logic [7:0]                        staged_sub,
  input  logic                              staged_format,
  input  logic                              clear_pending,

  input  logic                              drain_next,
  input  logic [SLOT_BITS-1:0]              drain_next_slot,
  input  logic                              pass_error,
  input  logic [SLOT_BITS-1:0]              pass_error_slot,
  input  logic [SLOTS-1:0]                  slot_freed,

  output logic [SLOTS-1:0][ACC_BITS:0]      drained,
  output logic [SLOTS-1:0]                  error,
  output logic [SLOTS-1:0][TILES-1:0]       desc_mask,
  output logic [SLOTS-1:0][7:0]             desc_sub,
  output logic [SLOTS-1:0]                  desc_format,
  output logic [SLOTS-1:0]                  desc_clear
);

  // Strip reset, a copy of its own
  logic reset_q;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst_q;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic [ACC_BITS:0] count_q;
    logic              error_q;

    // Slot state
    always_ff @(posedge clk) begin
      if (!reset_q || slot_freed[slot]) begin
        count_q <= '0;
        error_q <= 1'b0;
      end else begin
        if (drain_next && drain_next_slot == SLOT_BITS'(slot)) begin
          count_q <= count_q + 1'b1;
        end
        if (pass_error && pass_error_slot == SLOT_BITS'(slot)) begin
          error_q <= 1'b1;
        end
      end
    end

    // Descriptor
    logic             descriptor_clk;
    logic [TILES-1:0] mask_q;
    logic [7:0]       sub_q;
    logic             format_q;
    logic             clear_q;

    wga_clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (descriptor_open[slot]),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      mask_q <= staged_mask;
      sub_q <= staged_sub;
      format_q <= staged_format;
      clear_q <= clear_pending;
    end

    assign drained[slot] = count_q;
    assign error[slot] = error_q;
    assign desc_mask[slot] = mask_q;
    assign desc_sub[slot] = sub_q;
    assign desc_format[slot] = format_q;
    assign desc_clear[slot] = clear_q;
  end

endmodule
