// The amax unit takes the largest magnitude of the enabled results at each strobe and over the
// pass, then updates the sub-block's history entry and computes the next scale. After the pass's
// last strobe it reads the entry, shifts the pass's amax in at the bottom, writes it back and marks
// the trailer ready six edges after C0 took that strobe. A 256-bit valid vector in flops marks
// written entries, so a clear takes one edge and an unwritten entry reads as zeros.
module wga_top_amax
  import wga_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_q,
  input  logic                                scan_en,

  input  logic                                collect_valid,
  input  logic [ACC_BITS-1:0]                 collect_acc,
  input  logic [SLOT_BITS-1:0]                collect_slot,
  input  logic [TILES-1:0][31:0]              collect_data,

  input  logic [SLOTS-1:0][7:0]               desc_sub,
  input  logic [SLOTS-1:0]                    desc_format,
  input  logic [SLOTS-1:0]                    desc_clear,

  input  logic                                accept_start,
  input  logic [SLOT_BITS-1:0]                start_slot,
  input  logic                                accept_packet,
  input  logic                                history_clear,

  output logic                                history_enable,
  output logic                                history_write,
  output logic [HISTORY_ADDRESS_BITS-1:0]     history_address,
  output logic [HISTORY_BITS-1:0]             history_write_data,
  // The oldest value of the entry drops out, so bits [127:96] of the read data are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HISTORY_BITS-1:0]             history_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [SLOTS-1:0]                    ready,
  output logic [SLOTS-1:0][31:0]              amax,
  output logic [SLOTS-1:0][7:0]               scale
);

  localparam int TREE_INPUTS = 4;
  localparam int TREE_OUTPUTS = TILES / TREE_INPUTS;

  function automatic logic [30:0] larger(input logic [30:0] first, input logic [30:0] second);
    return (first > second) ? first : second;
  endfunction

  // Stage A: largest of each group of four tiles
  logic [TREE_OUTPUTS-1:0][30:0] group_max;

  for (genvar group = 0; group < TREE_OUTPUTS; group++) begin : gen_group
    localparam int FIRST = TREE_INPUTS * group;

    assign group_max[group] = larger(larger(collect_data[FIRST][30:0], collect_data[FIRST+1][30:0]),
                                     larger(collect_data[FIRST+2][30:0], collect_data[FIRST+3][30:0]));
  end

  logic a_valid_q;
  logic a_tail_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      a_valid_q <= 1'b0;
      a_tail_q <= 1'b0;
    end else begin
      a_valid_q <= collect_valid;
      a_tail_q <= collect_valid & (&collect_acc);
    end
  end

  logic [1:0]           a_clk;
  logic [30:0]          a_max0_q;
  logic [30:0]          a_max1_q;
  logic [30:0]          a_max2_q;
  logic                 a_first_q;
  logic [SLOT_BITS-1:0] a_slot_q;

  for (genvar half = 0; half < 2; half++) begin : gen_a_gate
    wga_clock_gate u_gate (
      .clk         (clk),
      .enable      (collect_valid),
      .test_enable (scan_en),
      .gated_clk   (a_clk[half])
    );
  end

  always_ff @(posedge a_clk[0]) begin
    a_max0_q <= group_max[0];
    a_max1_q <= group_max[1];
  end

  always_ff @(posedge a_clk[1]) begin
    a_max2_q <= group_max[2];
    a_first_q <= collect_acc == '0;
    a_slot_q <= collect_slot;
  end

  // Stage B: running amax of the pass
  logic        run_clk;
  logic [30:0] run_q;

  wga_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (a_valid_q),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_q <= larger(larger(a_max0_q, a_max1_q), larger(a_max2_q, a_first_q ? 31'd0 : run_q));
  end

  // History sequence: read at done, merge, write, then scale
  logic done_q;
  logic merge_q;
  logic write_q;
  logic scale_q;
  logic clear_go_q;
  logic enable_q;
  logic write_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      done_q <= 1'b0;
      merge_q <= 1'b0;
      write_q <= 1'b0;
      scale_q <= 1'b0;
      clear_go_q <= 1'b0;
      enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      done_q <= a_tail_q;
      merge_q <= done_q;
      write_q <= merge_q;
      scale_q <= write_q;
      clear_go_q <= a_tail_q & desc_clear[a_slot_q];
      enable_q <= a_tail_q | merge_q;
      write_enable_q <= merge_q;
    end
  end

  logic                            sequence_clk;
  logic [HISTORY_ADDRESS_BITS-1:0] address_q;
  logic [SLOT_BITS-1:0]            sequence_slot_q;

  wga_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (a_tail_q),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    address_q <= desc_sub[a_slot_q];
    sequence_slot_q <= a_slot_q;
  end

  assign history_enable = enable_q;
  assign history_write = write_enable_q;
  assign history_address = address_q;

  // Valid vector
  // The pass's clear lands at the read edge, so the entry read by the same pass counts as empty
  logic [HISTORY_ENTRIES-1:0] entry_valid;
  logic                       read_valid_q;

  for (genvar group = 0; group < HISTORY_GROUPS; group++) begin : gen_valid
    localparam int LOW = group * GATE_FLOPS;

    logic                  open_q;
    logic                  valid_clk;
    logic [GATE_FLOPS-1:0] valid_q;

    always_ff @(posedge clk) begin
      open_q <= ~rst_q | accept_packet | (a_tail_q & desc_clear[a_slot_q])
              | (done_q & address_q[HISTORY_ADDRESS_BITS-1:6] == group);
    end

    wga_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (open_q),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (!rst_q || clear_go_q || history_clear) begin
        valid_q <= '0;
      end else if (merge_q && address_q[HISTORY_ADDRESS_BITS-1:6] == group) begin
        valid_q[address_q[5:0]] <= 1'b1;
      end
    end

    assign entry_valid[LOW +: GATE_FLOPS] = valid_q;
  end

  always_ff @(posedge clk) begin
    if (done_q) begin
      read_valid_q <= entry_valid[address_q] & ~clear_go_q;
    end
  end

  // Per-slot amax, taken one edge after the running amax is final
  logic [SLOTS-1:0]        amax_open_q;
  logic [SLOTS-1:0][30:0]  slot_amax;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      amax_open_q[slot] <= a_tail_q & a_slot_q == SLOT_BITS'(slot);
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

    assign slot_amax[slot] = amax_q;
    assign amax[slot] = {1'b0, amax_q};
  end

  // Merge: new entry into the memory's write register
  logic [HISTORY_BITS-1:0] new_entry;
  logic [1:0]              entry_open_q;
  wire  [HISTORY_BITS-1:0] entry_q;

  assign new_entry = {read_valid_q ? history_read_data[HISTORY_BITS-33:0] : 96'd0,
                      1'b0, slot_amax[sequence_slot_q]};

  always_ff @(posedge clk) begin
    entry_open_q <= {2{done_q}};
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

  // Largest magnitude in the updated entry
  logic        largest_clk;
  logic [30:0] largest_q;

  wga_clock_gate u_largest_gate (
    .clk         (clk),
    .enable      (write_q),
    .test_enable (scan_en),
    .gated_clk   (largest_clk)
  );

  always_ff @(posedge largest_clk) begin
    largest_q <= larger(larger(entry_q[30:0], entry_q[62:32]), larger(entry_q[94:64], entry_q[126:96]));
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
      scale_open_q[slot] <= write_q & sequence_slot_q == SLOT_BITS'(slot);
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_scale
    logic       scale_clk;
    logic [7:0] scale_reg_q;
    logic       ready_q;

    wga_clock_gate u_scale_gate (
      .clk         (clk),
      .enable      (scale_open_q[slot]),
      .test_enable (scan_en),
      .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      scale_reg_q <= next_scale;
    end

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        ready_q <= 1'b0;
      end else if (accept_start && start_slot == SLOT_BITS'(slot)) begin
        ready_q <= 1'b0;
      end else if (scale_q && sequence_slot_q == SLOT_BITS'(slot)) begin
        ready_q <= 1'b1;
      end
    end

    assign scale[slot] = scale_reg_q;
    assign ready[slot] = ready_q;
  end

endmodule
