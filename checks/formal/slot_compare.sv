// The ingress and its copy with top mutant 26 take the same inputs from a west port that is left free
// and an east strip that reports ready trailers and freed slots in pass order. The check proves that
// older_done and w_ready never differ. The probe wires are joined to the copies' own nets by the .sby
// script after flattening, since Yosys takes no hierarchical names in the source.
module slot_compare
  import wga_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 scan_en,
  input logic                 w_valid,
  input logic                 w_type,
  input logic [WEST_BITS-1:0] w_data,
  input logic [TILES-1:0]     staged_mask,
  input logic [7:0]           staged_length,
  input logic [SLOTS-1:0]     slot_freed,
  input logic [SLOTS-1:0]     slot_ready,
  input logic                 word_sent
);

  // Top reset register and the east strip's copy
  logic rst_q;
  logic strip_reset_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    strip_reset_q <= rst_q;
  end

  // Real and mutated ingress
  logic real_w_ready;
  logic mutant_w_ready;
  logic real_start;

  wga_top_ingress u_real (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_q           (rst_q),
    .scan_en         (scan_en),
    .w_valid         (w_valid),
    .w_type          (w_type),
    .w_data          (w_data),
    .w_ready         (real_w_ready),
    .staged_mask     (staged_mask),
    .staged_length   (staged_length),
    .slot_freed      (slot_freed),
    .slot_ready      (slot_ready),
    .word_sent       (word_sent),
    .op_valid        (),
    .op_first        (),
    .op_last         (),
    .op_acc          (),
    .op_en           (),
    .op_grad         (),
    .op_act          (),
    .accept_packet   (),
    .accept_start    (real_start),
    .pass_started    (),
    .pass_in_flight  (),
    .descriptor_open (),
    .packet_valid    (),
    .packet_image    (),
    .drain_valid     (),
    .drain_slot      ()
  );

  wga_top_ingress_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_q           (rst_q),
    .scan_en         (scan_en),
    .w_valid         (w_valid),
    .w_type          (w_type),
    .w_data          (w_data),
    .w_ready         (mutant_w_ready),
    .staged_mask     (staged_mask),
    .staged_length   (staged_length),
    .slot_freed      (slot_freed),
    .slot_ready      (slot_ready),
    .word_sent       (word_sent),
    .op_valid        (),
    .op_first        (),
    .op_last         (),
    .op_acc          (),
    .op_en           (),
    .op_grad         (),
    .op_act          (),
    .accept_packet   (),
    .accept_start    (),
    .pass_started    (),
    .pass_in_flight  (),
    .descriptor_open (),
    .packet_valid    (),
    .packet_image    (),
    .drain_valid     (),
    .drain_slot      ()
  );

  // Probes into both copies
  localparam int STATE_BITS = 38;

  (* keep *) logic                  real_older_done;
  (* keep *) logic                  mutant_older_done;
  (* keep *) logic [STATE_BITS-1:0] real_state;
  (* keep *) logic [STATE_BITS-1:0] mutant_state;
  (* keep *) logic [SLOT_BITS-1:0]  real_alloc;
  (* keep *) logic [SLOTS-1:0]      real_busy;
  (* keep *) logic [SLOTS-1:0]      real_unready;
  (* keep *) logic [SLOTS-1:0]      real_freed;
  (* keep *) logic [SLOTS-1:0]      real_trailer_ready;

  // Passes as the east strip sees them, oldest first
  logic [SLOT_BITS-1:0] ready_slot_q;
  logic [SLOT_BITS-1:0] free_slot_q;
  logic [2:0]           waiting_q;
  logic [2:0]           held_q;
  logic                 made_ready;
  logic                 freed;

  assign made_ready = |slot_ready;
  assign freed = |slot_freed;

  always_ff @(posedge clk) begin
    if (!strip_reset_q) begin
      ready_slot_q <= '0;
      free_slot_q <= '0;
      waiting_q <= '0;
      held_q <= '0;
    end else begin
      ready_slot_q <= ready_slot_q + made_ready;
      free_slot_q <= free_slot_q + freed;
      waiting_q <= waiting_q + real_start - made_ready;
      held_q <= held_q + real_start - freed;
    end
  end

  // Reset of the minimum length at the start
  // The interface specification (Orangelotus-WGA interface, section Reset) asks for rst_n low for at
  // least 8 rising edges. Later resets are left free, and the east strip counts below restart from the
  // same register copy as the ingress (Orangelotus-WGA specification, section Reset).
  logic [3:0] reset_edges_q = '0;

  always_ff @(posedge clk) begin
    if (reset_edges_q != 4'd8) begin
      reset_edges_q <= reset_edges_q + 4'd1;
    end
  end

  always_comb begin
    if (reset_edges_q != 4'd8) begin
      assume (!rst_n);
    end
  end

  // East strip events
  // Passes update the history in pass order (Orangelotus-WGA interface, section East words), and the
  // trailer waits for the amax and scale that this update gives (Orangelotus-WGA specification,
  // section Data flow), so trailers become ready one at a time and in pass order. A slot is freed when
  // its trailer is accepted, which is after it is ready, and the egress sends passes in order
  // (specification, section Data flow, and interface, section East words).
  always_comb begin
`ifdef UNORDERED
    // Any unready trailer may become ready next. This is not allowed by the specification and must fail.
    assume (slot_ready == '0 || waiting_q != '0 && (slot_ready & (slot_ready - 1'b1)) == '0 && (slot_ready & ~(real_unready & ~real_trailer_ready)) == '0);
    assume ((slot_freed & real_unready) == '0);
`else
    assume (slot_ready == '0 || waiting_q != '0 && slot_ready == SLOTS'(1) << ready_slot_q);
`endif
    assume (slot_freed == '0 || held_q > waiting_q && slot_freed == SLOTS'(1) << free_slot_q);
  end

  // Mutant changes nothing once the first reset is over
  always_comb begin
    if (reset_edges_q == 4'd8) begin
      assert (real_older_done == mutant_older_done);
      assert (real_w_ready == mutant_w_ready);
    end
  end

  // Induction lemmas
  // Slots from the oldest unready and the oldest busy pass onwards, as the east strip counts them
  function automatic logic [SLOTS-1:0] window(input logic [SLOT_BITS-1:0] first, input logic [2:0] count);
    logic [SLOTS-1:0] slots;
    slots = '0;
    for (int step = 0; step < SLOTS; step++) begin
      if (step < count) begin
        slots[SLOT_BITS'(first + step)] = 1'b1;
      end
    end
    return slots;
  endfunction

  logic [SLOTS-1:0] waiting_slots;
  logic [SLOTS-1:0] held_slots;

  assign waiting_slots = window(ready_slot_q, waiting_q);
  assign held_slots = window(free_slot_q, held_q);

  always_comb begin
    if (reset_edges_q == 4'd8) begin
      assert (real_state == mutant_state);
`ifndef UNORDERED
      assert (waiting_q <= held_q && held_q <= 3'(SLOTS));
      assert (real_alloc == SLOT_BITS'(ready_slot_q + waiting_q));
      assert (real_alloc == SLOT_BITS'(free_slot_q + held_q));

      // A ready or freed event reaches the ingress one edge after the east strip counts it
      assert ((waiting_slots & ~real_unready) == '0);
      assert ((real_unready & ~waiting_slots & ~real_trailer_ready) == '0);
      assert ((real_trailer_ready & waiting_slots) == '0);
      assert ((held_slots & ~real_busy) == '0);
      assert ((real_busy & ~held_slots & ~real_freed) == '0);
      assert ((real_freed & held_slots) == '0);
`endif
    end
  end

endmodule
