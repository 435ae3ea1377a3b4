// The egress reads the oldest slot's words from the result memories, accumulator 0 to 15 and memory
// 0 to 5, then sends the trailer, one word per cycle. Accumulator j of a slot is read only after the
// slot has drained more than j accumulators, and the trailer only once the amax unit marks it ready.
// A memory whose two tiles are both disabled in the slot's mask is not read and lands as +0.0.
// A read issued at one edge lands two edges later, so a three-word skid buffer behind E0 takes the
// words in flight when e_ready drops, and a read is issued only while fewer than four words are held.
// Sent words and taken trailers leave as registered events for the west strip and the north band.
module wga_top_egress
  import wga_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    rst_q,
  input  logic                                    scan_en,

  output logic                                    e_valid,
  output logic                                    e_last,
  output logic [RESULT_BITS-1:0]                  e_data,
  input  logic                                    e_ready,

  input  logic [SLOTS-1:0][ACC_BITS:0]            drained,
  input  logic [SLOTS-1:0]                        ready,
  input  logic [SLOTS-1:0]                        error,
  input  logic [SLOTS-1:0][TILES-1:0]             desc_mask,
  input  logic [SLOTS-1:0][7:0]                   desc_sub,
  input  logic [SLOTS-1:0]                        desc_format,
  input  logic [SLOTS-1:0]                        desc_clear,
  input  logic [SLOTS-1:0][31:0]                  amax,
  input  logic [SLOTS-1:0][7:0]                   scale,

  output logic [RESULT_MEMS-1:0]                  read_next,
  output logic [RESULT_MEMS-1:0]                  read_enable,
  output logic [RESULT_ADDRESS_BITS-1:0]          read_address,
  input  logic [RESULT_MEMS-1:0][RESULT_BITS-1:0] read_data,

  output logic [SLOTS-1:0]                        slot_freed,
  output logic                                    word_sent,
  output logic                                    trailer_taken,
  output logic                                    trailer_special
);

  // Strip reset, a copy of its own
  logic reset_q;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst_q;
  end

  localparam int MEM_BITS = 3;
  localparam int TRAILER = RESULT_MEMS;
  localparam int HELD_WORDS = SKID_DEPTH + 1;
  localparam int SKID_BITS = 2;

  // Read pointer
  logic [SLOT_BITS-1:0] slot_q;
  logic [ACC_BITS-1:0]  acc_q;
  logic [MEM_BITS-1:0]  mem_q;

  logic                 item_ready;
  logic                 issue;
  logic                 issue_q;
  logic                 land_q;
  logic                 e_valid_q;
  logic [SKID_BITS-1:0] count_q;
  logic [2:0]           held;

  // A slot's drained count and ready flag clear when its trailer is taken, so an empty slot offers
  // nothing
  assign item_ready = (mem_q == MEM_BITS'(TRAILER)) ? ready[slot_q] : drained[slot_q] > {1'b0, acc_q};
  // e_ready is kept out of the issue decision and off the read-address path. That costs the third
  // skid entry, since a word may leave E0 at the same edge as the next read is issued.
  assign held = 3'(e_valid_q) + 3'(count_q) + 3'(land_q) + 3'(issue_q);
  assign issue = item_ready & (held < 3'(HELD_WORDS));

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      slot_q <= '0;
      acc_q <= '0;
      mem_q <= '0;
    end else if (issue) begin
      if (mem_q == MEM_BITS'(TRAILER)) begin
        slot_q <= slot_q + 1'b1;
        mem_q <= '0;
      end else if (mem_q == MEM_BITS'(RESULT_MEMS - 1)) begin
        acc_q <= acc_q + 1'b1;
        mem_q <= (&acc_q) ? MEM_BITS'(TRAILER) : '0;
      end else begin
        mem_q <= mem_q + 1'b1;
      end
    end
  end

  // Issue stage, at the memories' read pins
  // read_next also goes to each memory's clock gate, which it opens for the same edge as the read
  logic [TILES-1:0]               issue_mask;
  logic [RESULT_MEMS-1:0]         read_enable_q;
  logic [RESULT_ADDRESS_BITS-1:0] read_address_q;
  logic [MEM_BITS-1:0]            issue_mem_q;

  assign issue_mask = desc_mask[slot_q];

  for (genvar memory = 0; memory < RESULT_MEMS; memory++) begin : gen_read
    assign read_next[memory] = issue & mem_q == MEM_BITS'(memory) & |issue_mask[2*memory +: 2];
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      issue_q <= 1'b0;
      read_enable_q <= '0;
    end else begin
      issue_q <= issue;
      read_enable_q <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= {slot_q, acc_q};
    issue_mem_q <= mem_q;
  end

  assign read_enable = read_enable_q;
  assign read_address = read_address_q;

  // Landing stage, read data valid
  logic [MEM_BITS-1:0]  land_mem_q;
  logic                 land_read_q;
  logic [SLOT_BITS-1:0] land_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      land_q <= 1'b0;
    end else begin
      land_q <= issue_q;
    end
  end

  always_ff @(posedge clk) begin
    land_mem_q <= issue_mem_q;
    land_read_q <= |read_enable_q;
    land_slot_q <= read_address_q[RESULT_ADDRESS_BITS-1 -: SLOT_BITS];
  end

  logic [SLOTS-1:0][RESULT_BITS-1:0] trailer;
  logic [RESULT_BITS-1:0]            land_data;
  logic                              land_last;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_trailer
    assign trailer[slot] = {desc_sub[slot], scale[slot], error[slot], &amax[slot][30:23],
                            desc_clear[slot], desc_format[slot], desc_mask[slot], amax[slot]};
  end

  // A memory that was not read keeps its last word on its pins, so that word is replaced here
  always_comb begin
    land_data = trailer[land_slot_q];
    for (int memory = 0; memory < RESULT_MEMS; memory++) begin
      if (land_mem_q == MEM_BITS'(memory)) begin
        land_data = land_read_q ? read_data[memory] : '0;
      end
    end
  end

  assign land_last = land_mem_q == MEM_BITS'(TRAILER);

  // E0 and skid buffer
  logic                                   e0_free;
  logic                                   take_skid;
  logic                                   take_land;
  logic                                   push;
  logic                                   pop;
  logic [SKID_BITS-1:0]                   head_q;
  logic [SKID_BITS-1:0]                   write_q;
  logic [SKID_BITS-1:0]                   write_next;
  logic [SKID_DEPTH-1:0][RESULT_BITS-1:0] skid_data;
  logic [SKID_DEPTH-1:0]                  skid_last_q;

  function automatic logic [SKID_BITS-1:0] advance(input logic [SKID_BITS-1:0] index);
    return (index == SKID_BITS'(SKID_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  assign e0_free = ~e_valid_q | e_ready;
  assign take_skid = e0_free & (count_q != '0);
  assign take_land = e0_free & (count_q == '0) & land_q;
  assign push = land_q & ~take_land;
  assign pop = e_valid_q & e_ready;
  assign write_next = push ? advance(write_q) : write_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      count_q <= '0;
      head_q <= '0;
      write_q <= '0;
    end else begin
      count_q <= count_q + SKID_BITS'(push) - SKID_BITS'(take_skid);
      if (take_skid) begin
        head_q <= advance(head_q);
      end
      write_q <= write_next;
    end
  end

  // Each landing word is written to the free entry at the write index. Only a push moves the index,
  // so a word that goes straight to E0 leaves a copy in an entry that is not counted.
  logic [SKID_DEPTH-1:0] skid_open_q;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      skid_open_q[entry] <= issue_q & write_next == SKID_BITS'(entry);
    end
  end

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : gen_skid
    logic                   skid_clk;
    logic [RESULT_BITS-1:0] data_q;

    wga_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_open_q[entry]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      data_q <= land_data;
    end

    always_ff @(posedge clk) begin
      if (land_q && write_q == SKID_BITS'(entry)) begin
        skid_last_q[entry] <= land_last;
      end
    end

    assign skid_data[entry] = data_q;
  end

  logic                   e0_open_q;
  logic                   e0_clk;
  logic [RESULT_BITS-1:0] e_data_q;
  logic                   e_last_q;

  always_ff @(posedge clk) begin
    e0_open_q <= issue_q | land_q | (count_q != '0);
  end

  wga_clock_gate u_e0_gate (
    .clk         (clk),
    .enable      (e0_open_q),
    .test_enable (scan_en),
    .gated_clk   (e0_clk)
  );

  always_ff @(posedge e0_clk) begin
    if (take_skid) begin
      e_data_q <= skid_data[head_q];
    end else if (take_land) begin
      e_data_q <= land_data;
    end
  end

  // e_valid drops at the first edge that samples rst_n low, so rst_n is used here directly
  always_ff @(posedge clk) begin
    e_valid_q <= rst_n & reset_q & (~e0_free | (count_q != '0) | land_q);
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      e_last_q <= 1'b0;
    end else if (take_skid) begin
      e_last_q <= skid_last_q[head_q];
    end else if (take_land) begin
      e_last_q <= land_last;
    end
  end

  assign e_valid = e_valid_q;
  assign e_last = e_last_q;
  assign e_data = e_data_q;

  // Slot release, sent words and taken trailers
  logic                 free;
  logic [SLOT_BITS-1:0] tail_q;
  logic [SLOTS-1:0]     freed_q;
  logic                 sent_q;
  logic                 taken_q;
  logic                 special_q;

  assign free = pop & e_last_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      tail_q <= '0;
      freed_q <= '0;
      sent_q <= 1'b0;
      taken_q <= 1'b0;
      special_q <= 1'b0;
    end else begin
      if (free) begin
        tail_q <= tail_q + 1'b1;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        freed_q[slot] <= free & tail_q == SLOT_BITS'(slot);
      end
      sent_q <= pop;
      taken_q <= free;
      special_q <= free & e_data_q[46];
    end
  end

  assign slot_freed = freed_q;
  assign word_sent = sent_q;
  assign trailer_taken = taken_q;
  assign trailer_special = special_q;

endmodule
