// The four result slots: which are busy, how many accumulators each has drained, its error bit and
// the descriptor that its pass copied from the staged registers at the first beat. A slot is taken
// at its pass's first beat and freed when the egress sees its trailer accepted. The descriptor is
// written one edge after the first beat, from a one-hot W0 flag that also opens the slot's gate.
module wga_top_slots
  import wga_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_q,
  input  logic                              scan_en,

  input  logic                              accept_start,
  input  logic [SLOT_BITS-1:0]              start_slot,
  input  logic [SLOTS-1:0]                  descriptor_open,
  input  logic [TILES-1:0]                  staged_mask,
  input  logic [7:0]                        staged_sub,
  input  logic                              staged_format,
  input  logic                              clear_pending,

  input  logic                              drain_next,
  input  logic [SLOT_BITS-1:0]              drain_next_slot,
  input  logic                              pass_error,
  input  logic [SLOT_BITS-1:0]              pass_error_slot,
  input  logic                              free,
  input  logic [SLOT_BITS-1:0]              free_slot,

  output logic [SLOTS-1:0]                  busy,
  output logic [SLOTS-1:0][ACC_BITS:0]      drained,
  output logic [SLOTS-1:0]                  error,
  output logic [SLOTS-1:0][TILES-1:0]       desc_mask,
  output logic [SLOTS-1:0][7:0]             desc_sub,
  output logic [SLOTS-1:0]                  desc_format,
  output logic [SLOTS-1:0]                  desc_clear
);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic                start;
    logic                busy_q;
    logic [ACC_BITS:0]   drained_q;
    logic                error_q;

    assign start = accept_start & start_slot == SLOT_BITS'(slot);

    // Slot state
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        busy_q <= 1'b0;
        drained_q <= '0;
        error_q <= 1'b0;
      end else if (start) begin
        busy_q <= 1'b1;
        drained_q <= '0;
        error_q <= 1'b0;
      end else begin
        if (free && free_slot == SLOT_BITS'(slot)) begin
          busy_q <= 1'b0;
        end
        if (drain_next && drain_next_slot == SLOT_BITS'(slot)) begin
          drained_q <= drained_q + 1'b1;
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

    assign busy[slot] = busy_q;
    assign drained[slot] = drained_q;
    assign error[slot] = error_q;
    assign desc_mask[slot] = mask_q;
    assign desc_sub[slot] = sub_q;
    assign desc_format[slot] = format_q;
    assign desc_clear[slot] = clear_q;
  end

endmodule
