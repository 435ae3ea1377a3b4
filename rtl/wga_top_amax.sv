// The amax unit takes the largest magnitude of the enabled results at each strobe and over the
// pass, one two-input maximum per stage, then updates the sub-block's history entry and computes the
// next scale. The history read starts at the edge after C0 takes the pass's last strobe and runs
// beside the maximum tree, so the new entry is written at the seventh edge and the trailer is ready
// at the ninth. A 256-bit valid vector in flops marks written entries, so a clear takes one edge and
// an unwritten entry reads as zeros.
module wga_top_amax
  import wga_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_q,
  input  logic                                scan_en,

  input  logic                                collect_valid,
  input  logic [ACC_BITS-1:0]                 collect_acc,
  input  logic [SLOT_BITS-1:0]                collect_slot,
  input  logic                                tail_next,
  input  logic [TILES-1:0][31:0]              collect_data,

  input  logic [SLOTS-1:0][7:0]               desc_sub,
  input  logic [SLOTS-1:0]                    desc_format,
  input  logic [SLOTS-1:0]                    desc_clear,

  input  logic                                history_clear,
  input  logic [SLOTS-1:0]                    slot_freed,

  output logic                                history_enable,
  output logic                                history_write,
  output logic [HISTORY_ADDRESS_BITS-1:0]     history_address,
  output logic [HISTORY_BITS-1:0]             history_write_data,
  // The oldest value of the entry drops out, so bits [127:96] of the read data are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HISTORY_BITS-1:0]             history_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [SLOTS-1:0]                    ready,
  output logic [SLOTS-1:0]                    slot_ready,
  output logic [SLOTS-1:0][31:0]              amax,
  output logic [SLOTS-1:0][7:0]               scale
);

  function automatic logic [30:0] larger(input logic [30:0] first, input logic [30:0] second);
    return (first > second) ? first : second;
  endfunction

  // Strip reset, a copy of its own
  logic reset_q;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst_q;
  end

  // Maximum tree: 12 results, then 6, 3, 2 and 1
  localparam int TREE_STAGES = 4;

  logic [TREE_STAGES:0]   tree_valid;
  logic [TREE_STAGES:0]   tree_first;
  logic [TILES-1:0][30:0] level0;
  logic [5:0][30:0]       level1;
  logic [2:0][30:0]       level2;
  logic [1:0][30:0]       level3;
  logic [30:0]            level4;

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_level0
    assign level0[tile] = collect_data[tile][30:0];
  end

  assign tree_valid[0] = collect_valid;
  assign tree_first[0] = collect_acc == '0;

  for (genvar stage = 1; stage <= TREE_STAGES; stage++) begin : gen_tree_control
    logic valid_q;
    logic first_q;

    always_ff @(posedge clk) begin
      if (!reset_q) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= tree_valid[stage-1];
      end
      first_q <= tree_first[stage-1];
    end

    assign tree_valid[stage] = valid_q;
    assign tree_first[stage] = first_q;
  end

  // One gate for each 31-bit register of the tree, opened by the stage's incoming valid
  for (genvar pair = 0; pair < 6; pair++) begin : gen_level1
    logic        pair_clk;
    logic [30:0] pair_q;

    wga_clock_gate u_gate (
      .clk         (clk),
      .enable      (tree_valid[0]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_q <= larger(level0[2*pair], level0[2*pair+1]);
    end

    assign level1[pair] = pair_q;
  end

  for (genvar pair = 0; pair < 3; pair++) begin : gen_level2
    logic        pair_clk;
    logic [30:0] pair_q;

    wga_clock_gate u_gate (
      .clk         (clk),
      .enable      (tree_valid[1]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_q <= larger(level1[2*pair], level1[2*pair+1]);
    end

    assign level2[pair] = pair_q;
  end

  for (genvar pair = 0; pair < 2; pair++) begin : gen_level3
    logic        pair_clk;
    logic [30:0] pair_q;

    wga_clock_gate u_gate (
      .clk         (clk),
      .enable      (tree_valid[2]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_q <= (pair == 0) ? larger(level2[0], level2[1]) : level2[2];
    end

    assign level3[pair] = pair_q;
  end

  logic        strobe_clk;
  logic [30:0] strobe_q;

  wga_clock_gate u_strobe_gate (
    .clk         (clk),
    .enable      (tree_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (strobe_clk)
  );

  always_ff @(posedge strobe_clk) begin
    strobe_q <= larger(level3[0], level3[1]);
  end

  assign level4 = strobe_q;

  // Running amax of the pass
  logic        run_clk;
  logic [30:0] run_q;

  wga_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (tree_valid[TREE_STAGES]),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_q <= tree_first[TREE_STAGES] ? level4 : larger(level4, run_q);
  end

  // History sequence, step k at edge k after C0 takes the pass's last strobe:
  // 1 read issued, 2 read and any clear of the pass, 3 read data taken, 5 amax final,
  // 6 entry and slot amax, 7 write, valid bit and half the largest value, 8 largest value,
  // 9 scale and ready
  localparam int STEPS = 8;

  logic                 tail_q;
  logic [STEPS:1]       step_q;
  logic [SLOT_BITS-1:0] sequence_slot_q;

  // The tail flag is registered beside C0, so it can open the sequence gate
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      tail_q <= 1'b0;
      step_q <= '0;
    end else begin
      tail_q <= tail_next;
      step_q <= {step_q[STEPS-1:1], tail_q};
    end
  end

  logic                            sequence_clk;
  logic [HISTORY_ADDRESS_BITS-1:0] address_q;

  wga_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (tail_q),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    address_q <= desc_sub[collect_slot];
    sequence_slot_q <= collect_slot;
  end

  // Memory pins
  logic enable_q;
  logic write_enable_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      enable_q <= tail_q | step_q[5];
      write_enable_q <= step_q[5];
    end
  end

  assign history_enable = enable_q;
  assign history_write = write_enable_q;
  assign history_address = address_q;

  // Clears of the valid vector
  // A HIST_CLR from the west lands in a flop and clears two edges later. The pass's own clear lands
  // at its read edge, so the entry read by the same pass counts as empty.
  logic clear_in_q;
  logic clear_now_q;
  logic clear_go_q;

  always_ff @(posedge clk) begin
    clear_in_q <= history_clear;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      clear_now_q <= 1'b0;
      clear_go_q <= 1'b0;
    end else begin
      clear_now_q <= clear_in_q;
      clear_go_q <= tail_q & desc_clear[collect_slot];
    end
  end

  // Entry to mark, decoded one edge ahead of the write
  logic                  mark_clk;
  logic [GATE_FLOPS-1:0] mark_bit_q;

  wga_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (step_q[5]),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    for (int index = 0; index < GATE_FLOPS; index++) begin
      mark_bit_q[index] <= address_q[5:0] == 6'(index);
    end
  end

  // Valid vector
  logic [HISTORY_ENTRIES-1:0] entry_valid;

  for (genvar group = 0; group < HISTORY_GROUPS; group++) begin : gen_valid
    localparam int LOW = group * GATE_FLOPS;

    logic                  open_q;
    logic                  mark_q;
    logic                  valid_clk;
    logic [GATE_FLOPS-1:0] valid_q;

    always_ff @(posedge clk) begin
      open_q <= ~reset_q | clear_in_q | (tail_q & desc_clear[collect_slot])
              | (step_q[5] & address_q[HISTORY_ADDRESS_BITS-1:6] == group);
      mark_q <= step_q[5] & address_q[HISTORY_ADDRESS_BITS-1:6] == group;
    end

    wga_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (open_q),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (!reset_q || clear_now_q || clear_go_q) begin
        valid_q <= '0;
      end else if (mark_q) begin
        valid_q <= valid_q | mark_bit_q;
      end
    end

    assign entry_valid[LOW +: GATE_FLOPS] = valid_q;
  end

  logic read_valid_q;

  always_ff @(posedge clk) begin
    if (step_q[1]) begin
      read_valid_q <= entry_valid[address_q] & ~clear_go_q;
    end
  end

  // Read data, shifted up by one value as it is taken
  logic [2:0]               shifted_clk;
  logic [HISTORY_BITS-33:0] shifted;

  for (genvar third = 0; third < 3; third++) begin : gen_shifted
    logic [31:0] third_q;

    wga_clock_gate u_gate (
      .clk         (clk),
      .enable      (step_q[2]),
      .test_enable (scan_en),
      .gated_clk   (shifted_clk[third])
    );

    always_ff @(posedge shifted_clk[third]) begin
      third_q <= read_valid_q ? history_read_data[32*third +: 32] : 32'd0;
    end

    assign shifted[32*third +: 32] = third_q;
  end

  // Per-slot amax, taken when the running amax is final
  logic [SLOTS-1:0] amax_open_q;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      amax_open_q[slot] <= step_q[4] & sequence_slot_q == SLOT_BITS'(slot);
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_amax
    logic        amax_clk;
    logic [30:0] amax_q;

    wga_clock_gate u_amax_gate (
      .clk         (clk),
      .enable      (amax_open_q[slot]),
      .test_enable (scan_en),
      .gated_clk   (amax_clk)
    );

    always_ff @(posedge amax_clk) begin
      amax_q <= run_q;
    end

    assign amax[slot] = {1'b0, amax_q};
  end

  // New entry into the memory's write register
  logic [HISTORY_BITS-1:0] new_entry;
  logic [1:0]              entry_open_q;
  wire  [HISTORY_BITS-1:0] entry_q;

  assign new_entry = {shifted, 1'b0, run_q};

  always_ff @(posedge clk) begin
    entry_open_q <= {2{step_q[4]}};
  end

  for (genvar half = 0; half < 2; half++) begin : gen_entry
    localparam int LOW = half * HISTORY_BITS / 2;

    logic                      entry_clk;
    logic [HISTORY_BITS/2-1:0] half_q;

    wga_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_open_q[half]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      half_q <= new_entry[LOW +: HISTORY_BITS/2];
    end

    assign entry_q[LOW +: HISTORY_BITS/2] = half_q;
  end

  assign history_write_data = entry_q;

  // Largest magnitude in the updated entry, over two edges
  logic [1:0][30:0] big;

  for (genvar half = 0; half < 2; half++) begin : gen_big
    logic        big_clk;
    logic [30:0] big_q;

    wga_clock_gate u_gate (
      .clk         (clk),
      .enable      (step_q[6]),
      .test_enable (scan_en),
      .gated_clk   (big_clk)
    );

    always_ff @(posedge big_clk) begin
      big_q <= larger(entry_q[64*half +: 31], entry_q[64*half+32 +: 31]);
    end

    assign big[half] = big_q;
  end

  logic        largest_clk;
  logic [30:0] largest_q;

  wga_clock_gate u_largest_gate (
    .clk         (clk),
    .enable      (step_q[7]),
    .test_enable (scan_en),
    .gated_clk   (largest_clk)
  );

  always_ff @(posedge largest_clk) begin
    largest_q <= larger(big[0], big[1]);
  end

  // Next scale
  // A finite h has a biased exponent of at most 254, so the result never reaches the upper clamp
  logic [7:0] exponent;
  logic [8:0] difference;
  logic [7:0] next_scale;

  assign exponent = largest_q[30:23];
  assign difference = {1'b0, exponent} - (desc_format[sequence_slot_q] ? 9'd15 : 9'd8);

  assign next_scale = (&exponent) ? 8'd255
                    : (largest_q == '0) ? 8'd127
                    : difference[8] ? 8'd0
                    : difference[7:0];

  logic [SLOTS-1:0] scale_open_q;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      scale_open_q[slot] <= step_q[7] & sequence_slot_q == SLOT_BITS'(slot);
    end
  end

  // A trailer is ready from the edge that writes its scale until its slot is freed. The ready
  // event tells the west, which counts the trailer as unready until then.
  logic [SLOTS-1:0] ready_event_q;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_scale
    logic       scale_clk;
    logic [7:0] scale_reg_q;
    logic       ready_q;
    logic       made_ready;

    wga_clock_gate u_scale_gate (
      .clk         (clk),
      .enable      (scale_open_q[slot]),
      .test_enable (scan_en),
      .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      scale_reg_q <= next_scale;
    end

    assign made_ready = step_q[8] & sequence_slot_q == SLOT_BITS'(slot);

    always_ff @(posedge clk) begin
      if (!reset_q || slot_freed[slot]) begin
        ready_q <= 1'b0;
        ready_event_q[slot] <= 1'b0;
      end else begin
        ready_q <= ready_q | made_ready;
        ready_event_q[slot] <= made_ready;
      end
    end

    assign scale[slot] = scale_reg_q;
    assign ready[slot] = ready_q;
  end

  assign slot_ready = ready_event_q;

endmodule
