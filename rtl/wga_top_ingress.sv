// The west ingress takes operand beats and configuration packets into the W0 banks and drives the
// tile broadcast straight from them. It counts the beats of a pass, allocates the pass's result slot
// and decides w_ready one cycle ahead from the slots, the unsent-word count and the staged registers.
// Every W0 bank group sits behind two clock gates in series: a root gate opened by w_valid and a
// leaf gate opened by a replica of the w_ready flop, so a group is clocked only at an accepted beat.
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
  input  logic [SLOTS-1:0]                slot_busy,
  input  logic [SLOTS-1:0]                slot_ready,
  input  logic [UNSENT_BITS-1:0]          unsent_words,

  output logic [ROWS-1:0]                 op_valid,
  output logic [ROWS-1:0]                 op_first,
  output logic [ROWS-1:0]                 op_last,
  output logic [ROWS-1:0][ACC_BITS-1:0]   op_acc,
  output logic [TILES-1:0]                op_en,
  output logic [ROWS-1:0][BLOCK_BITS-1:0] op_grad,
  output logic [COLS-1:0][BLOCK_BITS-1:0] op_act,

  output logic                            accept_packet,
  output logic                            accept_start,
  output logic                            accept_drain,
  output logic [SLOT_BITS-1:0]            start_slot,
  output logic [SLOTS-1:0]                descriptor_open,
  output logic                            packet_valid,
  output logic [IMAGE_BITS-1:0]           packet_image,
  output logic                            drain_valid,
  output logic [SLOT_BITS-1:0]            drain_slot
);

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
  assign accept_drain = accept_beat & drain_beat;
  assign start_slot = alloc_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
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

  // Older passes complete
  logic all_done;
  logic older_done;

  always_comb begin
    all_done = 1'b1;
    older_done = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_busy[slot] && !slot_ready[slot]) begin
        all_done = 1'b0;
        if (SLOT_BITS'(slot) != pass_slot) begin
          older_done = 1'b0;
        end
      end
    end
  end

  // Ready for the next beat
  // Both outcomes of this edge are evaluated from flops, and the late accept only selects one.
  // Slots freed and words sent at this edge are left out, which errs towards holding w_ready low.
  logic words_low;
  logic slot_free;
  logic next_drain;
  logic ready_idle;
  logic ready_after_beat;
  logic ready_next;

  assign words_low = unsent_words <= UNSENT_BITS'(LATENCY_WORDS);
  assign slot_free = ~slot_busy[alloc_q];
  assign next_drain = pass_end ? single_block : (&acc_q & (blocks_left_q == 8'd1));

  assign ready_idle = (in_pass_q | slot_free)
                    & (~drain_beat | (in_pass_q ? older_done : all_done) & words_low);
  assign ready_after_beat = (BEAT_CYCLES == 1)
                          & (~pass_end | slot_free)
                          & (~next_drain | (pass_end ? all_done : older_done) & words_low);
  assign ready_next = rst_q & ~accept_packet & ~hold_q & (accept_beat ? ready_after_beat : ready_idle);

  // w_ready drops at the first edge that samples rst_n low, so rst_n is used here directly
  always_ff @(posedge clk) begin
    w_ready_q <= rst_n & ready_next;
    hold_q <= rst_q & accept_packet;
  end

  // Blocks used by the next beat
  logic              next_staged;
  logic [TILES-1:0]  next_mask;
  logic [BLOCKS-1:0] block_used;

  assign next_staged = accept_beat ? starting | pass_end : starting;
  assign next_mask = next_staged ? staged_mask : op_en;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      block_used[row] = |next_mask[COLS*row +: COLS];
    end
    for (int col = 0; col < COLS; col++) begin
      block_used[ROWS+col] = 1'b0;
      for (int row = 0; row < ROWS; row++) begin
        block_used[ROWS+col] = block_used[ROWS+col] | next_mask[COLS*row+col];
      end
    end
  end

  // W0 data banks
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

      // Groups that carry the register image open for every beat, as a packet may come next
      always_ff @(posedge clk) begin
        open_q <= rst_n & ready_next & (IMAGE | block_used[block]);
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

  // W0 beat control, one copy per tile row
  for (genvar row = 0; row < ROWS; row++) begin : gen_control
    logic                open_q;
    logic                control_clk;
    logic                valid_q;
    logic [COLS-1:0]     en_q;
    logic                first_row_q;
    logic                last_row_q;
    logic [ACC_BITS-1:0] acc_row_q;

    always_ff @(posedge clk) begin
      open_q <= rst_n & ready_next;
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
    always_ff @(posedge clk) begin
      valid_q <= accept_beat;
    end

    assign op_valid[row] = valid_q;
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

  // W0 events for the strobe copy, the configuration and the descriptors
  logic             drain_q;
  logic             packet_q;
  logic [SLOTS-1:0] descriptor_open_q;

  always_ff @(posedge clk) begin
    drain_q <= accept_beat & beat_last;
    packet_q <= accept_packet;
    for (int slot = 0; slot < SLOTS; slot++) begin
      descriptor_open_q[slot] <= accept_start & alloc_q == SLOT_BITS'(slot);
    end
  end

  assign drain_valid = drain_q;
  assign packet_valid = packet_q;
  assign descriptor_open = descriptor_open_q;

endmodule
