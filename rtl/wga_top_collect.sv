// The collection unit makes the drain strobes from a copy of the W0 beat control, delayed so that
// it reaches C0 at the edge where the tiles' res_* outputs are captured, and never waits for the
// tiles. At each strobe C0 takes every tile's result, disabled tiles read as +0.0 after C0, and the
// result memories are written one edge later, except a memory whose two tiles are both disabled in the
// pass. The strobe check runs one edge behind C0 from a replica of the strobe beside each memory, and
// its OR leaves one edge later for the error bit and st_error.
module wga_top_collect
  import wga_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_q,
  input  logic                              scan_en,

  input  logic                              drain_valid,
  input  logic [ACC_BITS-1:0]               drain_acc,
  input  logic [SLOT_BITS-1:0]              drain_slot,
  input  logic [SLOTS-1:0][TILES-1:0]       desc_mask,

  input  logic [TILES-1:0]                  res_valid,
  input  logic [TILES-1:0][ACC_BITS-1:0]    res_acc,
  input  logic [TILES-1:0][31:0]            res_data,

  output logic                              drain_next,
  output logic [SLOT_BITS-1:0]              drain_next_slot,

  output logic                              tail_next,

  output logic                              collect_valid,
  output logic [ACC_BITS-1:0]               collect_acc,
  output logic [SLOT_BITS-1:0]              collect_slot,
  output logic [TILES-1:0][31:0]            collect_data,

  output logic [RESULT_MEMS-1:0]            write_next,
  output logic [RESULT_MEMS-1:0]            write_enable,
  output logic [RESULT_MEMS-1:0][RESULT_ADDRESS_BITS-1:0] write_address,
  output logic [RESULT_MEMS-1:0][RESULT_BITS-1:0] write_data,

  output logic                              pass_error,
  output logic [SLOT_BITS-1:0]              pass_error_slot,
  output logic                              tile_error
);

  // Strip reset, a copy of its own
  logic reset_q;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst_q;
  end

  // Strobe copy, stage k loaded at edge k after W0
  // Stage 1 takes the W0 flops straight across the die, so its valid has no reset in front of it.
  // W0 never holds a drain in reset, since w_ready is low then.
  logic [STROBE_STAGES:0]                   stage_valid;
  logic [STROBE_STAGES:0][ACC_BITS-1:0]     stage_acc;
  logic [STROBE_STAGES:0][SLOT_BITS-1:0]    stage_slot;

  assign stage_valid[0] = drain_valid;
  assign stage_acc[0] = drain_acc;
  assign stage_slot[0] = drain_slot;

  for (genvar stage = 1; stage <= STROBE_STAGES; stage++) begin : gen_stage
    logic                 valid_q;
    logic                 stage_clk;
    logic [ACC_BITS-1:0]  acc_q;
    logic [SLOT_BITS-1:0] slot_q;

    if (stage == 1) begin : gen_arrival
      always_ff @(posedge clk) begin
        valid_q <= stage_valid[stage-1];
      end
    end else begin : gen_reset
      always_ff @(posedge clk) begin
        if (!reset_q) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= stage_valid[stage-1];
        end
      end
    end

    wga_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      acc_q <= stage_acc[stage-1];
      slot_q <= stage_slot[stage-1];
    end

    assign stage_valid[stage] = valid_q;
    assign stage_acc[stage] = acc_q;
    assign stage_slot[stage] = slot_q;
  end

  // The drained count steps one edge ahead of the memory write, when C0 takes the strobe
  assign drain_next = stage_valid[STROBE_STAGES-1];
  assign drain_next_slot = stage_slot[STROBE_STAGES-1];
  assign tail_next = stage_valid[STROBE_STAGES-1] & (&stage_acc[STROBE_STAGES-1]);

  assign collect_valid = stage_valid[STROBE_STAGES];
  assign collect_acc = stage_acc[STROBE_STAGES];
  assign collect_slot = stage_slot[STROBE_STAGES];

  // C0 gate enables, replicas of the strobe before C0
  // A tile's C0 bank opens only when the tile is enabled in the strobe's pass, so disabled tiles
  // leave it still. Their results are replaced by +0.0 after C0 in any case.
  logic [TILES-1:0] tile_open_q;
  logic             mask_open_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      tile_open_q <= '0;
      mask_open_q <= 1'b0;
    end else begin
      tile_open_q <= {TILES{stage_valid[STROBE_STAGES-2]}} & desc_mask[stage_slot[STROBE_STAGES-2]];
      mask_open_q <= stage_valid[STROBE_STAGES-2];
    end
  end

  // C0 mask of the strobe's pass
  logic             mask_clk;
  logic [TILES-1:0] drain_mask;
  logic [TILES-1:0] mask_q;

  assign drain_mask = desc_mask[drain_next_slot];

  wga_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_open_q),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_q <= drain_mask;
  end

  // C0 tile results
  // res_valid lands in C0 with nothing in front of it, so it keeps no reset. The tiles hold it low
  // from their sixth reset edge, well before the checks below leave reset.
  logic [TILES-1:0]               tile_valid_q;
  logic [TILES-1:0][ACC_BITS-1:0] tile_acc;

  always_ff @(posedge clk) begin
    tile_valid_q <= res_valid;
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    logic                tile_clk;
    logic [ACC_BITS-1:0] acc_q;
    logic [31:0]         data_q;

    wga_clock_gate u_tile_gate (
      .clk         (clk),
      .enable      (tile_open_q[tile]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      acc_q <= res_acc[tile];
      data_q <= res_data[tile];
    end

    assign collect_data[tile] = mask_q[tile] ? data_q : 32'd0;
    assign tile_acc[tile] = acc_q;
  end

  // Result memory writes and the strobe check
  // Each memory takes its write enable and address from a replica of the C0 strobe beside it, and the
  // check of its two tiles runs one edge behind C0 from the same replica. An enabled tile whose
  // res_valid or res_acc disagrees with the strobe is a mismatch, and any tile with res_valid and no
  // strobe is a stray. The write pin and the memory's clock gate follow the strobe only when the pass
  // enables one of the memory's tiles, while the check keeps the strobe itself.
  logic [TILES-1:0]       mismatch;
  logic [RESULT_MEMS-1:0] stray;
  logic [SLOT_BITS-1:0]   check_slot_q;

  for (genvar memory = 0; memory < RESULT_MEMS; memory++) begin : gen_write
    logic                 valid_q;
    logic                 write_q;
    logic                 write_clk;
    logic [ACC_BITS-1:0]  acc_q;
    logic [SLOT_BITS-1:0] slot_q;
    logic [1:0]           mismatch_q;
    logic                 stray_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_q) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= stage_valid[STROBE_STAGES-1];
      end
    end

    assign write_next[memory] = stage_valid[STROBE_STAGES-1] & |drain_mask[2*memory +: 2];

    always_ff @(posedge clk) begin
      if (!reset_q) begin
        write_q <= 1'b0;
      end else begin
        write_q <= write_next[memory];
      end
    end

    wga_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (stage_valid[STROBE_STAGES-1]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      acc_q <= stage_acc[STROBE_STAGES-1];
      slot_q <= stage_slot[STROBE_STAGES-1];
    end

    assign write_enable[memory] = write_q;
    assign write_address[memory] = {slot_q, acc_q};
    assign write_data[memory] = {collect_data[2*memory+1], collect_data[2*memory]};

    always_ff @(posedge clk) begin
      if (!reset_q) begin
        mismatch_q <= '0;
        stray_q <= 1'b0;
      end else begin
        for (int half = 0; half < 2; half++) begin
          mismatch_q[half] <= valid_q & mask_q[2*memory+half]
                            & (~tile_valid_q[2*memory+half] | (tile_acc[2*memory+half] != acc_q));
        end
        stray_q <= ~valid_q & |tile_valid_q[2*memory +: 2];
      end
    end

    assign mismatch[2*memory +: 2] = mismatch_q;
    assign stray[memory] = stray_q;
  end

  always_ff @(posedge clk) begin
    check_slot_q <= collect_slot;
  end

  // Error events
  logic                 pass_error_q;
  logic [SLOT_BITS-1:0] error_slot_q;
  logic                 tile_error_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      pass_error_q <= 1'b0;
      tile_error_q <= 1'b0;
    end else begin
      pass_error_q <= |mismatch;
      tile_error_q <= |mismatch | |stray;
    end
  end

  always_ff @(posedge clk) begin
    error_slot_q <= check_slot_q;
  end

  assign pass_error = pass_error_q;
  assign pass_error_slot = error_slot_q;
  assign tile_error = tile_error_q;

endmodule
