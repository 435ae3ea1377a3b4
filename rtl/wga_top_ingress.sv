// The west ingress takes operand beats and configuration packets into the W0 banks and drives the
// tile broadcast straight from them. It counts the beats of a pass, allocates its result slot and
// decides w_ready one cycle ahead. Its own starts and drain beats count at once, while freed slots,
// ready trailers and sent words come from the east strip as registered events a few cycles late, so
// every decision errs towards holding w_ready low. Each W0 bank group is clocked only at an accepted
// beat, through a root gate opened by w_valid and a leaf gate opened by a replica of the w_ready flop.
module wga_top_ingress
  import wga_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            rst_q,
  input  logic                            scan_en,

  input  logic                            w_valid,
  input  logic                            w_type,
  input  logic [WEST_BITS-1:0]            w_data,
  output logic                            w_ready,

  input  logic [TILES-1:0]                staged_mask,
  input  logic [7:0]                      staged_length,

  input  logic [SLOTS-1:0]                slot_freed,
  input  logic [SLOTS-1:0]                slot_ready,
  input  logic                            word_sent,

  output logic [TILES-1:0]                op_valid,
  output logic [ROWS-1:0]                 op_first,
  output logic [ROWS-1:0]                 op_last,
  output logic [ROWS-1:0][ACC_BITS-1:0]   op_acc,
  output logic [TILES-1:0]                op_en,
  output logic [ROWS-1:0][BLOCK_BITS-1:0] op_grad,
  output logic [COLS-1:0][BLOCK_BITS-1:0] op_act,

  output logic                            accept_packet,
  output logic                            accept_start,
  output logic                            pass_started,
  output logic                            pass_in_flight,
  output logic [SLOTS-1:0]                descriptor_open,
  output logic                            packet_valid,
  output logic [IMAGE_BITS-1:0]           packet_image,
  output logic                            drain_valid,
  output logic [SLOT_BITS-1:0]            drain_slot
);

  // Strip reset, a copy of its own
  logic reset_q;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst_q;
  end

  // East events
  logic [SLOTS-1:0] freed_q;
  logic [SLOTS-1:0] trailer_ready_q;
  logic             sent_q;

  always_ff @(posedge clk) begin
    freed_q <= slot_freed;
    trailer_ready_q <= slot_ready;
    sent_q <= word_sent;
  end

  // Handshake
  logic w_ready_q;
  logic hold_q;
  logic accept;
  logic accept_beat;

  assign w_ready = w_ready_q;
  assign accept = w_valid & w_ready_q;
  assign accept_beat = accept & ~w_type;
  assign accept_packet = accept & w_type;

  // Beat position in the pass
  logic                 in_pass_q;
  logic                 first_q;
  logic [ACC_BITS-1:0]  acc_q;
  logic [7:0]           blocks_left_q;
  logic [SLOT_BITS-1:0] alloc_q;

  logic                 starting;
  logic                 single_block;
  logic                 beat_first;
  logic                 beat_last;
  logic                 pass_end;
  logic                 drain_beat;
  logic [SLOT_BITS-1:0] pass_slot;
  logic [SLOT_BITS-1:0] beat_slot;
  logic [TILES-1:0]     beat_mask;

  // op_en holds the mask of the pass in progress, since every accepted beat reloads it
  assign starting = ~in_pass_q;
  assign single_block = staged_length == 8'd1;
  assign pass_slot = alloc_q - 1'b1;
  assign beat_first = starting | first_q;
  assign beat_last = starting ? single_block : blocks_left_q == 8'd0;
  assign beat_slot = starting ? alloc_q : pass_slot;
  assign beat_mask = starting ? staged_mask : op_en;
  assign pass_end = &acc_q & beat_last;
  assign drain_beat = (acc_q == '0) & beat_last;

  assign accept_start = accept_beat & starting;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      in_pass_q <= 1'b0;
      first_q <= 1'b0;
      acc_q <= '0;
      blocks_left_q <= '0;
      alloc_q <= '0;
    end else if (accept_beat) begin
      acc_q <= acc_q + 1'b1;
      if (starting) begin
        in_pass_q <= 1'b1;
        first_q <= 1'b1;
        blocks_left_q <= staged_length - 8'd1;
        alloc_q <= alloc_q + 1'b1;
      end else if (&acc_q) begin
        first_q <= 1'b0;
        blocks_left_q <= blocks_left_q - 8'd1;
        in_pass_q <= ~beat_last;
      end
    end
  end

  // Own view of the slots
  // A slot is busy and its trailer unready from the edge that starts its pass. The east events clear
  // them later, and a trailer is always made ready before its slot is freed, so a stale event never
  // meets a new pass in the same slot.
  logic [SLOTS-1:0] busy_q;
  logic [SLOTS-1:0] unready_q;
  logic [SLOTS-1:0] start_slot;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      start_slot[slot] = accept_start & alloc_q == SLOT_BITS'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      busy_q <= '0;
      unready_q <= '0;
    end else begin
      busy_q <= (busy_q & ~freed_q) | start_slot;
      unready_q <= (unready_q & ~trailer_ready_q) | start_slot;
    end
  end

  assign pass_in_flight = |busy_q;

  // Unsent words
  // A drain beat adds its pass's words one edge late. The next drain beat is at least 16 beats away,
  // so no decision can miss them.
  logic                   marker_q;
  logic [UNSENT_BITS-1:0] unsent_q;
  logic [UNSENT_BITS-1:0] unsent_next;
  logic                   words_low_q;

  assign unsent_next = unsent_q + (marker_q ? UNSENT_BITS'(WORDS_PER_PASS) : '0) - UNSENT_BITS'(sent_q);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      marker_q <= 1'b0;
      unsent_q <= '0;
      words_low_q <= 1'b1;
    end else begin
      marker_q <= accept_beat & drain_beat;
      unsent_q <= unsent_next;
      words_low_q <= unsent_next <= UNSENT_BITS'(LATENCY_WORDS);
    end
  end

  // Older passes complete
  logic [SLOTS-1:0] current_slot;
  logic             all_done;
  logic             older_done;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      current_slot[slot] = pass_slot == SLOT_BITS'(slot);
    end
  end

  assign all_done = ~|unready_q;
  assign older_done = ~|(unready_q & ~current_slot);

  // Ready for the next beat
  // Both outcomes of this edge are evaluated from flops, so the late w_valid only selects one. A
  // packet always holds w_ready low for the next two cycles.
  logic slot_free;
  logic next_drain;
  logic ready_idle;
  logic ready_after_beat;
  logic stay_ready;
  logic beat_ready;
  logic ready_next;

  assign slot_free = ~busy_q[alloc_q];
  assign next_drain = pass_end ? single_block : (&acc_q & (blocks_left_q == 8'd1));

  assign ready_idle = (in_pass_q | slot_free)
                    & (~drain_beat | (in_pass_q ? older_done : all_done) & words_low_q);
  assign ready_after_beat = (BEAT_CYCLES == 1)
                          & (~pass_end | slot_free)
                          & (~next_drain | (pass_end ? all_done : older_done) & words_low_q);
  assign stay_ready = reset_q & ~hold_q & ready_idle;
  assign beat_ready = reset_q & ~hold_q & ready_after_beat;
  assign ready_next = accept ? ~w_type & beat_ready : stay_ready;

  // w_ready drops at the first edge that samples rst_n low, so rst_n is used here directly
  always_ff @(posedge clk) begin
    w_ready_q <= rst_n & ready_next;
    hold_q <= reset_q & accept_packet;
  end

  // Blocks used by the next beat, for either outcome
  function automatic logic [BLOCKS-1:0] blocks_of(input logic [TILES-1:0] mask);
    logic [BLOCKS-1:0] used;
    for (int row = 0; row < ROWS; row++) begin
      used[row] = |mask[COLS*row +: COLS];
    end
    for (int col = 0; col < COLS; col++) begin
      used[ROWS+col] = 1'b0;
      for (int row = 0; row < ROWS; row++) begin
        used[ROWS+col] = used[ROWS+col] | mask[COLS*row+col];
      end
    end
    return used;
  endfunction

  logic [BLOCKS-1:0] used_idle;
  logic [BLOCKS-1:0] used_after_beat;

  assign used_idle = blocks_of(starting ? staged_mask : op_en);
  assign used_after_beat = blocks_of((starting | pass_end) ? staged_mask : op_en);

  // W0 data banks
  // The leaf enables leave out rst_n, which would bring the south pin to every bank. A bank clocked
  // at the first edge of a reset takes a beat that nothing reads, since no op_valid or packet follows.
  wire [WEST_BITS-1:0] bank;
  logic [BLOCKS-1:0]   bank_clk;

  for (genvar block = 0; block < BLOCKS; block++) begin : gen_bank
    wga_clock_gate u_root_gate (
      .clk         (clk),
      .enable      (w_valid),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[block])
    );

    for (genvar group = 0; group < BANK_GROUPS; group++) begin : gen_group
      localparam int LOW = group * GROUP_BITS;
      localparam int WIDTH = (LOW + GROUP_BITS > BLOCK_BITS) ? BLOCK_BITS - LOW : GROUP_BITS;
      localparam bit IMAGE = block * BLOCK_BITS + LOW < IMAGE_BITS;

      logic             open_q;
      logic             group_clk;
      logic [WIDTH-1:0] group_q;

      // Groups that carry the register image open for every beat, as a packet may come next. Each
      // group keeps its own enable flop beside its gate.
      (* keep *)
      always_ff @(posedge clk) begin
        open_q <= accept ? ~w_type & beat_ready & (IMAGE | used_after_beat[block])
                         : stay_ready & (IMAGE | used_idle[block]);
      end

      wga_clock_gate u_leaf_gate (
        .clk         (bank_clk[block]),
        .enable      (open_q),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        group_q <= w_data[block*BLOCK_BITS+LOW +: WIDTH];
      end

      assign bank[block*BLOCK_BITS+LOW +: WIDTH] = group_q;
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : gen_grad
    assign op_grad[row] = bank[row*BLOCK_BITS +: BLOCK_BITS];
  end

  for (genvar col = 0; col < COLS; col++) begin : gen_act
    assign op_act[col] = bank[(ROWS+col)*BLOCK_BITS +: BLOCK_BITS];
  end

  assign packet_image = bank[IMAGE_BITS-1:0];

  // W0 beat control, one copy per tile row and op_valid one flop per tile
  for (genvar row = 0; row < ROWS; row++) begin : gen_control
    logic                open_q;
    logic                control_clk;
    logic [COLS-1:0]     valid_q;
    logic [COLS-1:0]     en_q;
    logic                first_row_q;
    logic                last_row_q;
    logic [ACC_BITS-1:0] acc_row_q;

    (* keep *)
    always_ff @(posedge clk) begin
      open_q <= ready_next;
    end

    wga_clock_gate u_control_gate (
      .clk         (bank_clk[row]),
      .enable      (open_q),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
      en_q <= beat_mask[COLS*row +: COLS];
      first_row_q <= beat_first;
      last_row_q <= beat_last;
      acc_row_q <= acc_q;
    end

    // w_ready is low through reset, so op_valid needs no reset of its own
    for (genvar col = 0; col < COLS; col++) begin : gen_valid
      (* keep *)
      always_ff @(posedge clk) begin
        valid_q[col] <= accept_beat;
      end
    end

    assign op_valid[COLS*row +: COLS] = valid_q;
    assign op_en[COLS*row +: COLS] = en_q;
    assign op_first[row] = first_row_q;
    assign op_last[row] = last_row_q;
    assign op_acc[row] = acc_row_q;
  end

  // Slot of the beat
  logic [SLOT_BITS-1:0] slot_q;

  always_ff @(posedge clk) begin
    if (accept_beat) begin
      slot_q <= beat_slot;
    end
  end

  assign drain_slot = slot_q;

  // W0 events for the strobe copy, the configuration, the descriptors and the status
  logic             drain_q;
  logic             packet_q;
  logic             started_q;
  logic [SLOTS-1:0] descriptor_open_q;

  always_ff @(posedge clk) begin
    drain_q <= accept_beat & beat_last;
    packet_q <= accept_packet;
    started_q <= accept_start;
    descriptor_open_q <= start_slot;
  end

  assign drain_valid = drain_q;
  assign packet_valid = packet_q;
  assign pass_started = started_q;
  assign descriptor_open = descriptor_open_q;

endmodule
