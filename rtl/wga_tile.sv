// Hardened tile: one 32-element MXFP8 dot product per beat, added in FP32
// into one of sixteen accumulators. A beat goes through the product, exponent
// and aligned stages once per lane pass, the tree adds up its passes, and the
// sum is rounded, accumulated and, after a beat with op_last, drained on res_*.
// Every data register sits behind a clock gate whose enable is a register of
// its own, loaded one cycle early with the valid bit of the stage above.
module wga_tile
  import wga_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic op_valid,
  input  logic op_first,
  input  logic op_last,
  input  logic [3:0] op_acc,
  input  logic op_en,
  input  logic [BLOCK_BITS-1:0] op_grad,
  input  logic [BLOCK_BITS-1:0] op_act,
  output logic res_valid,
  output logic [3:0] res_acc,
  output logic [31:0] res_data,
  input  logic scan_en,
  // Scan chains are stitched by the back end
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0] scan_out
);

  // At most this many flops share a clock gate
  localparam int BANK_FLOPS = 64;

  // Lanes per isolation enable register
  localparam int PRODUCT_ISOLATE_LANES = 8;
  localparam int ALIGN_ISOLATE_LANES = 4;

  // Each row carries 2^40 for its flipped top bit, so the rows of a beat carry
  // 2^45 too much. We also take one off, so that the adder's sum plus one is
  // the exact sum and its plain sum inverts to the magnitude of a negative one.
  localparam logic [SUM_BITS-1:0] ROW_OFFSET = {1'b0, {(SUM_BITS - 1){1'b1}}};

  // E_max is held 22 above E_a + E_g, so the top magnitude bit of the sum has
  // the FP32 exponent E_max + X_a + X_g - 143 less its leading zeros
  localparam logic [9:0] EXPONENT_OFFSET = 10'd143;

  typedef struct packed {
    logic first;
    logic last;
    logic [3:0] acc;
  } beat_t;

  typedef struct packed {
    logic last;
    logic [3:0] acc;
  } drain_t;

  typedef struct packed {
    logic nan;
    logic infinite;
    logic infinite_sign;
  } special_t;

  typedef struct packed {
    logic [LANES-1:0][6:0] product;
    logic [LANES-1:0] sign;
    logic [ELEMENTS-1:0][EXPONENT_BITS-1:0] exponent;
    logic [8:0] scale;
    special_t special;
  } product_t;

  typedef struct packed {
    logic [LANES-1:0][6:0] product;
    logic [LANES-1:0] sign;
    logic [LANES-1:0][EXPONENT_BITS-1:0] exponent;
    logic [EXPONENT_BITS-1:0] exponent_max;
    logic [8:0] scale;
    special_t special;
  } exponent_t;

  typedef struct packed {
    logic [LANES-1:0][ROW_BITS-1:0] row;
    logic [COUNT_BITS-1:0] negative_count;
    logic [9:0] exponent_base;
    special_t special;
  } aligned_t;

  typedef struct packed {
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;
    logic [9:0] exponent_base;
    special_t special;
  } tree_t;

  typedef struct packed {
    logic [MAGNITUDE_BITS-1:0] magnitude;
    logic negative;
    logic [9:0] exponent_base;
    special_t special;
  } sum_t;

  typedef struct packed {
    logic [MAGNITUDE_BITS-1:0] normalized;
    logic [9:0] exponent;
    logic negative;
    special_t special;
  } normalized_t;

  typedef struct packed {
    logic [31:0] result;
    logic [ACCUMULATORS-1:0] read_select;
    logic read_first;
  } rounded_t;

  typedef struct packed {
    logic [23:0] big_significand;
    logic [23:0] small_significand;
    logic [4:0] distance;
    logic [7:0] big_exponent;
    logic sign;
    logic subtract;
    logic zero_sign;
    special_t special;
  } swap_t;

  typedef struct packed {
    logic [27:0] total;
    logic [7:0] big_exponent;
    logic sign;
    logic zero_sign;
    special_t special;
  } add_t;

  localparam int OPERAND_BANKS = (BLOCK_BITS + BANK_FLOPS - 1) / BANK_FLOPS;
  localparam int PRODUCT_BITS = $bits(product_t);
  localparam int PRODUCT_BANKS = (PRODUCT_BITS + BANK_FLOPS - 1) / BANK_FLOPS;
  localparam int EXPONENT_STAGE_BITS = $bits(exponent_t);
  localparam int EXPONENT_BANKS = (EXPONENT_STAGE_BITS + BANK_FLOPS - 1) / BANK_FLOPS;
  localparam int ALIGNED_BITS = $bits(aligned_t);
  localparam int ALIGNED_BANKS = (ALIGNED_BITS + BANK_FLOPS - 1) / BANK_FLOPS;
  localparam int TREE_BITS = $bits(tree_t);
  localparam int TREE_BANKS = (TREE_BITS + BANK_FLOPS - 1) / BANK_FLOPS;
  localparam int SUM_STAGE_BITS = $bits(sum_t);
  localparam int SUM_BANKS = (SUM_STAGE_BITS + BANK_FLOPS - 1) / BANK_FLOPS;
  localparam int NORMALIZED_BITS = $bits(normalized_t);
  localparam int NORMALIZED_BANKS = (NORMALIZED_BITS + BANK_FLOPS - 1) / BANK_FLOPS;
  localparam int ROUNDED_BITS = $bits(rounded_t);
  localparam int ROUNDED_BANKS = (ROUNDED_BITS + BANK_FLOPS - 1) / BANK_FLOPS;
  localparam int SWAP_BITS = $bits(swap_t);
  localparam int SWAP_BANKS = (SWAP_BITS + BANK_FLOPS - 1) / BANK_FLOPS;
  localparam int ADD_BITS = $bits(add_t);
  localparam int ADD_BANKS = (ADD_BITS + BANK_FLOPS - 1) / BANK_FLOPS;

  // Reset register and beat take
  logic reset;
  logic take;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  assign take = op_valid & op_en;
  assign scan_out = '0;

  // Valid and beat control pipeline
  logic operand_valid;
  logic operand_second;
  logic operand_second_next;
  logic operand_pass;
  logic operand_pass_next;
  logic product_valid;
  logic exponent_valid;
  logic aligned_valid;
  logic tree_valid;
  logic sum_valid;
  logic normalized_valid;
  logic rounded_valid;
  logic swap_valid;
  logic add_valid;
  logic accumulate_valid;
  logic aligned_last_pass;
  beat_t operand_beat;
  beat_t product_beat;
  beat_t exponent_beat;
  beat_t aligned_beat;
  beat_t tree_beat;
  beat_t sum_beat;
  beat_t normalized_beat;
  drain_t rounded_beat;
  drain_t swap_beat;
  drain_t add_beat;
  drain_t accumulate_beat;

  // The operand stage clears on the rst_n pin, not the reset register, which
  // is one edge late, so that a beat in the first cycle after reset is taken.
  // Control registers are kept apart from the gate enables that load the
  // same value, so that each gate has a register of its own.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_beat <= '0;
    end else begin
      operand_valid <= take;
      if (take) begin
        operand_beat <= {op_first, op_last, op_acc};
      end
    end
  end

  // Second lane pass of a beat
  if (PASSES == 2) begin : two_passes
    logic product_half;
    logic exponent_half;
    logic aligned_half;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        operand_second <= 1'b0;
        product_half <= 1'b0;
        exponent_half <= 1'b0;
        aligned_half <= 1'b0;
      end else begin
        operand_second <= operand_valid;
        product_half <= operand_second;
        exponent_half <= product_half;
        aligned_half <= exponent_half;
      end
    end

    assign operand_second_next = operand_valid;
    assign aligned_last_pass = aligned_half;
  end else begin : one_pass
    assign operand_second = 1'b0;
    assign operand_second_next = 1'b0;
    assign aligned_last_pass = 1'b1;
  end

  assign operand_pass = operand_valid | operand_second;
  assign operand_pass_next = (take & rst_n) | operand_second_next;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      exponent_valid <= 1'b0;
      aligned_valid <= 1'b0;
      tree_valid <= 1'b0;
      sum_valid <= 1'b0;
      normalized_valid <= 1'b0;
      rounded_valid <= 1'b0;
      swap_valid <= 1'b0;
      add_valid <= 1'b0;
      accumulate_valid <= 1'b0;
      res_valid <= 1'b0;
      product_beat <= '0;
      exponent_beat <= '0;
      aligned_beat <= '0;
      tree_beat <= '0;
      sum_beat <= '0;
      normalized_beat <= '0;
      rounded_beat <= '0;
      swap_beat <= '0;
      add_beat <= '0;
      accumulate_beat <= '0;
      res_acc <= '0;
    end else begin
      product_valid <= operand_pass;
      exponent_valid <= product_valid;
      aligned_valid <= exponent_valid;
      tree_valid <= aligned_valid & aligned_last_pass;
      sum_valid <= tree_valid;
      normalized_valid <= sum_valid;
      rounded_valid <= normalized_valid;
      swap_valid <= rounded_valid;
      add_valid <= swap_valid;
      accumulate_valid <= add_valid;
      res_valid <= accumulate_valid & accumulate_beat.last;
      if (operand_pass) begin
        product_beat <= operand_beat;
      end
      if (product_valid) begin
        exponent_beat <= product_beat;
      end
      if (exponent_valid) begin
        aligned_beat <= exponent_beat;
      end
      if (aligned_valid) begin
        tree_beat <= aligned_beat;
      end
      if (tree_valid) begin
        sum_beat <= tree_beat;
      end
      if (sum_valid) begin
        normalized_beat <= sum_beat;
      end
      if (normalized_valid) begin
        rounded_beat <= {normalized_beat.last, normalized_beat.acc};
      end
      if (rounded_valid) begin
        swap_beat <= rounded_beat;
      end
      if (swap_valid) begin
        add_beat <= swap_beat;
      end
      if (add_valid) begin
        accumulate_beat <= add_beat;
      end
      res_acc <= accumulate_beat.acc;
    end
  end

  // Gate enables of each stage, loaded with the next value of the valid bit
  // above it. A stage's gates each get their own enable register, and the
  // isolation enables come in copies of their own too.
  logic product_next;
  logic exponent_next;
  logic aligned_next;
  logic tree_next;
  logic sum_next;
  logic normalized_next;
  logic rounded_next;
  logic swap_next;
  logic add_next;
  logic [ACCUMULATORS-1:0] accumulate_enable;
  logic result_enable;
  logic [LANES/PRODUCT_ISOLATE_LANES-1:0] product_isolate;
  logic [LANES/ALIGN_ISOLATE_LANES-1:0] align_isolate;
  logic root_enable;

  assign product_next = operand_pass_next;
  assign exponent_next = operand_pass;
  assign aligned_next = product_valid;
  assign tree_next = exponent_valid;
  assign sum_next = aligned_valid & aligned_last_pass;
  assign normalized_next = tree_valid;
  assign rounded_next = sum_valid;
  assign swap_next = normalized_valid;
  assign add_next = rounded_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_enable <= '0;
      result_enable <= 1'b0;
    end else begin
      accumulate_enable <= {ACCUMULATORS{swap_valid}} & (ACCUMULATORS'(1) << swap_beat.acc);
      result_enable <= add_valid & add_beat.last;
    end
  end

  // The product isolation enable loads from the beat take, on the rst_n pin
  // like the operand stage. The keep attribute stops synthesis from merging
  // the copies.
  for (genvar copy = 0; copy < LANES / PRODUCT_ISOLATE_LANES; copy++) begin : product_isolate_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        product_isolate[copy] <= 1'b0;
      end else begin
        product_isolate[copy] <= product_next;
      end
    end
  end

  for (genvar copy = 0; copy < LANES / ALIGN_ISOLATE_LANES; copy++) begin : align_isolate_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        align_isolate[copy] <= 1'b0;
      end else begin
        align_isolate[copy] <= aligned_next;
      end
    end
  end

  // Root gate over the product stage and everything after it. It opens at
  // the edge that takes a beat into T0 and stays open until the pipeline is
  // empty. The stage valids hold it open without op_en, so a tile disabled
  // by the next pass still drains the current one.
  logic root_clk;

  always_ff @(posedge clk) begin
    root_enable <= reset | take | operand_pass | product_valid | exponent_valid | aligned_valid
                 | tree_valid | sum_valid | normalized_valid | rounded_valid | swap_valid | add_valid
                 | accumulate_valid;
  end

  wga_clock_gate root_gate (
    .clk(clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  // T0 operand registers
  //
  // These are the only gates whose enable is not a register, since a beat is
  // only known in the cycle before T0 takes it.
  logic [BLOCK_BITS-1:0] operand_grad;
  logic [BLOCK_BITS-1:0] operand_act;

  for (genvar bank = 0; bank < OPERAND_BANKS; bank++) begin : operand_bank
    localparam int LOW = bank * BANK_FLOPS;
    localparam int HIGH = ((LOW + BANK_FLOPS > BLOCK_BITS) ? BLOCK_BITS : LOW + BANK_FLOPS) - 1;
    logic grad_clk;
    logic act_clk;
    logic [HIGH:LOW] grad_register;
    logic [HIGH:LOW] act_register;

    wga_clock_gate grad_gate (
      .clk(clk),
      .enable(take),
      .test_enable(scan_en),
      .gated_clk(grad_clk)
    );

    wga_clock_gate act_gate (
      .clk(clk),
      .enable(take),
      .test_enable(scan_en),
      .gated_clk(act_clk)
    );

    always_ff @(posedge grad_clk) begin
      grad_register <= op_grad[HIGH:LOW];
    end

    always_ff @(posedge act_clk) begin
      act_register <= op_act[HIGH:LOW];
    end

    assign operand_grad[HIGH:LOW] = grad_register;
    assign operand_act[HIGH:LOW] = act_register;
  end

  // Product stage: decode, specials, isolated multipliers
  product_t product_d;
  product_t product_q;
  wire [PRODUCT_BITS-1:0] product_bits;
  logic [ELEMENTS-1:0][EXPONENT_BITS-1:0] element_exponent;
  logic [LANES-1:0][6:0] lane_product;
  logic [LANES-1:0] lane_sign;
  logic [ELEMENTS-1:0][3:0] activation_significand;
  logic [ELEMENTS-1:0][2:0] gradient_significand;
  logic [ELEMENTS-1:0] element_sign;
  logic [ELEMENTS-1:0] element_nan;
  logic [ELEMENTS-1:0] element_infinite;
  logic [7:0] act_scale;
  logic [7:0] grad_scale;
  logic positive_infinite;
  logic negative_infinite;

  for (genvar element = 0; element < ELEMENTS; element++) begin : decode
    wga_tile_lane lane (
      .activation(operand_act[8 * element +: 8]),
      .gradient(operand_grad[8 * element +: 8]),
      .activation_significand(activation_significand[element]),
      .gradient_significand(gradient_significand[element]),
      .sign(element_sign[element]),
      .exponent(element_exponent[element]),
      .nan(element_nan[element]),
      .infinite(element_infinite[element])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : multiply
    logic [3:0] activation_input;
    logic [2:0] gradient_input;
    logic isolate;

    if (PASSES == 2) begin : select_pass
      assign activation_input = operand_second ? activation_significand[lane + LANES] : activation_significand[lane];
      assign gradient_input = operand_second ? gradient_significand[lane + LANES] : gradient_significand[lane];
      assign lane_sign[lane] = operand_second ? element_sign[lane + LANES] : element_sign[lane];
    end else begin : single_pass
      assign activation_input = activation_significand[lane];
      assign gradient_input = gradient_significand[lane];
      assign lane_sign[lane] = element_sign[lane];
    end

    assign isolate = product_isolate[lane / PRODUCT_ISOLATE_LANES];
    assign lane_product[lane] = 7'(activation_input & {4{isolate}}) * 7'(gradient_input & {3{isolate}});
  end

  assign act_scale = operand_act[BLOCK_BITS-1 -: 8];
  assign grad_scale = operand_grad[BLOCK_BITS-1 -: 8];
  assign positive_infinite = |(element_infinite & ~element_sign);
  assign negative_infinite = |(element_infinite & element_sign);

  always_comb begin
    product_d.product = lane_product;
    product_d.sign = lane_sign;
    product_d.exponent = element_exponent;
    product_d.scale = {1'b0, act_scale} + {1'b0, grad_scale};
    product_d.special.nan = (|element_nan) | (&act_scale) | (&grad_scale) | (positive_infinite & negative_infinite);
    product_d.special.infinite = positive_infinite | negative_infinite;
    product_d.special.infinite_sign = negative_infinite;
  end

  for (genvar bank = 0; bank < PRODUCT_BANKS; bank++) begin : product_bank
    localparam int LOW = bank * BANK_FLOPS;
    localparam int HIGH = ((LOW + BANK_FLOPS > PRODUCT_BITS) ? PRODUCT_BITS : LOW + BANK_FLOPS) - 1;
    logic enable;
    logic gated_clk;
    logic [HIGH:LOW] register;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
      end else begin
        enable <= product_next;
      end
    end

    wga_clock_gate gate (
      .clk(root_clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      register <= product_d[HIGH:LOW];
    end

    assign product_bits[HIGH:LOW] = register;
  end

  assign product_q = product_bits;

  // Exponent stage: largest product exponent
  exponent_t exponent_d;
  exponent_t exponent_q;
  wire [EXPONENT_STAGE_BITS-1:0] exponent_bits;

  logic [ELEMENTS-1:0][EXPONENT_BITS-1:0] product_exponent;
  logic [EXPONENT_BITS-1:0] exponent_max;
  logic [LANES-1:0][EXPONENT_BITS-1:0] lane_exponent;

  assign product_exponent = product_q.exponent;

  wga_tile_emax emax (
    .exponent(product_exponent),
    .exponent_max(exponent_max)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_exponent_select
    if (PASSES == 2) begin : select_pass
      assign lane_exponent[lane] = two_passes.product_half ? product_exponent[lane + LANES] : product_exponent[lane];
    end else begin : single_pass
      assign lane_exponent[lane] = product_exponent[lane];
    end
  end

  always_comb begin
    exponent_d.product = product_q.product;
    exponent_d.sign = product_q.sign;
    exponent_d.exponent = lane_exponent;
    exponent_d.exponent_max = exponent_max;
    exponent_d.scale = product_q.scale;
    exponent_d.special = product_q.special;
  end

  for (genvar bank = 0; bank < EXPONENT_BANKS; bank++) begin : exponent_bank
    localparam int LOW = bank * BANK_FLOPS;
    localparam int HIGH = ((LOW + BANK_FLOPS > EXPONENT_STAGE_BITS) ? EXPONENT_STAGE_BITS : LOW + BANK_FLOPS) - 1;
    logic enable;
    logic gated_clk;
    logic [HIGH:LOW] register;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        enable <= 1'b0;
      end else begin
        enable <= exponent_next;
      end
    end

    wga_clock_gate gate (
      .clk(root_clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      register <= exponent_d[HIGH:LOW];
    end

    assign exponent_bits[HIGH:LOW] = register;
  end

  assign exponent_q = exponent_bits;

  // Aligned stage: isolated shifters and signs
  aligned_t aligned_d;
  aligned_t aligned_q;
  wire [ALIGNED_BITS-1:0] aligned_bits;
  logic [LANES-1:0][6:0] exponent_product;
  logic [LANES-1:0] exponent_sign;
  logic [LANES-1:0][EXPONENT_BITS-1:0] exponent_lane;
  logic [LANES-1:0] isolated_sign;
  logic [EXPONENT_BITS-1:0] isolated_exponent_max;
  logic [LANES-1:0][ROW_BITS-1:0] aligned_row;
  logic [COUNT_BITS-1:0] negative_count;

  assign exponent_product = exponent_q.product;
  assign exponent_sign = exponent_q.sign;
  assign exponent_lane = exponent_q.exponent;
  assign isolated_exponent_max = exponent_q.exponent_max & {EXPONENT_BITS{align_isolate[0]}};

  for (genvar lane = 0; lane < LANES; lane++) begin : align
    logic isolate;

    assign isolate = align_isolate[lane / ALIGN_ISOLATE_LANES];
    assign isolated_sign[lane] = exponent_sign[lane] & isolate;

    wga_tile_align shifter (
      .product(exponent_product[lane] & {7{isolate}}),
      .sign(isolated_sign[lane]),
      .exponent(exponent_lane[lane] & {EXPONENT_BITS{isolate}}),
      .exponent_max(isolated_exponent_max),
      .row(aligned_row[lane])
    );
  end

  wga_tile_count sign_count (
    .sign(isolated_sign),
    .count(negative_count)
  );

  always_comb begin
    aligned_d.row = aligned_row;
    aligned_d.negative_count = negative_count;
    aligned_d.exponent_base = {4'b0, exponent_q.exponent_max} + {1'b0, exponent_q.scale} - EXPONENT_OFFSET;
    aligned_d.special = exponent_q.special;
  end

  for (genvar bank = 0; bank < ALIGNED_BANKS; bank++) begin : aligned_bank
    localparam int LOW = bank * BANK_FLOPS;
    localparam int HIGH = ((LOW + BANK_FLOPS > ALIGNED_BITS) ? ALIGNED_BITS : LOW + BANK_FLOPS) - 1;
    logic enable;
    logic gated_clk;
    logic [HIGH:LOW] register;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        enable <= 1'b0;
      end else begin
        enable <= aligned_next;
      end
    end

    wga_clock_gate gate (
      .clk(root_clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      register <= aligned_d[HIGH:LOW];
    end

    assign aligned_bits[HIGH:LOW] = register;
  end

  assign aligned_q = aligned_bits;

  // Tree stage: carry-save reduction, with the first pass fed back in the second
  tree_t tree_d;
  tree_t tree_q;
  wire [TREE_BITS-1:0] tree_bits;
  logic [LANES-1:0][ROW_BITS-1:0] tree_lane;
  logic [SUM_BITS-1:0] tree_row [TREE_ROWS];
  logic [SUM_BITS-1:0] tree_sum;
  logic [SUM_BITS-1:0] tree_carry;

  assign tree_lane = aligned_q.row;

  for (genvar lane = 0; lane < LANES; lane++) begin : tree_input
    assign tree_row[lane] = {{(SUM_BITS - ROW_BITS){1'b0}}, tree_lane[lane]};
  end

  assign tree_row[LANES] = {{(SUM_BITS - COUNT_BITS){1'b0}}, aligned_q.negative_count};

  if (PASSES == 2) begin : feedback
    assign tree_row[LANES + 1] = two_passes.aligned_half ? tree_q.sum : ROW_OFFSET;
    assign tree_row[LANES + 2] = two_passes.aligned_half ? tree_q.carry : '0;
  end else begin : offset
    assign tree_row[LANES + 1] = ROW_OFFSET;
  end

  wga_tile_tree tree (
    .row(tree_row),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  always_comb begin
    tree_d.sum = tree_sum;
    tree_d.carry = tree_carry;
    tree_d.exponent_base = aligned_q.exponent_base;
    tree_d.special = aligned_q.special;
  end

  for (genvar bank = 0; bank < TREE_BANKS; bank++) begin : tree_bank
    localparam int LOW = bank * BANK_FLOPS;
    localparam int HIGH = ((LOW + BANK_FLOPS > TREE_BITS) ? TREE_BITS : LOW + BANK_FLOPS) - 1;
    logic enable;
    logic gated_clk;
    logic [HIGH:LOW] register;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        enable <= 1'b0;
      end else begin
        enable <= tree_next;
      end
    end

    wga_clock_gate gate (
      .clk(root_clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      register <= tree_d[HIGH:LOW];
    end

    assign tree_bits[HIGH:LOW] = register;
  end

  assign tree_q = tree_bits;

  // Sum stage: carry-propagate add and magnitude
  sum_t sum_d;
  sum_t sum_q;
  wire [SUM_STAGE_BITS-1:0] sum_bits;
  // The top bit of the sum less one is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_BITS-1:0] sum_less_one;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SUM_BITS-1:0] sum_exact;

  wga_tile_adder adder (
    .first(tree_q.sum),
    .second(tree_q.carry),
    .sum(sum_less_one),
    .sum_plus_one(sum_exact)
  );

  always_comb begin
    sum_d.negative = sum_exact[SUM_BITS-1];
    sum_d.magnitude = sum_exact[SUM_BITS-1] ? ~sum_less_one[MAGNITUDE_BITS-1:0] : sum_exact[MAGNITUDE_BITS-1:0];
    sum_d.exponent_base = tree_q.exponent_base;
    sum_d.special = tree_q.special;
  end

  for (genvar bank = 0; bank < SUM_BANKS; bank++) begin : sum_bank
    localparam int LOW = bank * BANK_FLOPS;
    localparam int HIGH = ((LOW + BANK_FLOPS > SUM_STAGE_BITS) ? SUM_STAGE_BITS : LOW + BANK_FLOPS) - 1;
    logic enable;
    logic gated_clk;
    logic [HIGH:LOW] register;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        enable <= 1'b0;
      end else begin
        enable <= sum_next;
      end
    end

    wga_clock_gate gate (
      .clk(root_clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      register <= sum_d[HIGH:LOW];
    end

    assign sum_bits[HIGH:LOW] = register;
  end

  assign sum_q = sum_bits;

  // Normalized stage
  normalized_t normalized_d;
  normalized_t normalized_q;
  wire [NORMALIZED_BITS-1:0] normalized_bits;

  logic [MAGNITUDE_BITS-1:0] normalized;
  logic [9:0] normalized_exponent;

  wga_tile_normalize normalize (
    .magnitude(sum_q.magnitude),
    .exponent_base(sum_q.exponent_base),
    .normalized(normalized),
    .exponent(normalized_exponent)
  );

  always_comb begin
    normalized_d.normalized = normalized;
    normalized_d.exponent = normalized_exponent;
    normalized_d.negative = sum_q.negative;
    normalized_d.special = sum_q.special;
  end

  for (genvar bank = 0; bank < NORMALIZED_BANKS; bank++) begin : normalized_bank
    localparam int LOW = bank * BANK_FLOPS;
    localparam int HIGH = ((LOW + BANK_FLOPS > NORMALIZED_BITS) ? NORMALIZED_BITS : LOW + BANK_FLOPS) - 1;
    logic enable;
    logic gated_clk;
    logic [HIGH:LOW] register;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        enable <= 1'b0;
      end else begin
        enable <= normalized_next;
      end
    end

    wga_clock_gate gate (
      .clk(root_clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      register <= normalized_d[HIGH:LOW];
    end

    assign normalized_bits[HIGH:LOW] = register;
  end

  assign normalized_q = normalized_bits;

  // Rounded stage: FP32 dot product and the accumulator read select
  rounded_t rounded_d;
  rounded_t rounded_q;
  wire [ROUNDED_BITS-1:0] rounded_bits;
  logic [31:0] dot_product;

  wga_tile_round round (
    .normalized(normalized_q.normalized),
    .exponent(normalized_q.exponent),
    .negative(normalized_q.negative),
    .nan(normalized_q.special.nan),
    .infinite(normalized_q.special.infinite),
    .infinite_sign(normalized_q.special.infinite_sign),
    .result(dot_product)
  );

  // A first beat reads nothing and adds -0, which leaves every value as it is
  always_comb begin
    rounded_d.result = dot_product;
    rounded_d.read_select = normalized_beat.first ? '0 : ACCUMULATORS'(1) << normalized_beat.acc;
    rounded_d.read_first = normalized_beat.first;
  end

  for (genvar bank = 0; bank < ROUNDED_BANKS; bank++) begin : rounded_bank
    localparam int LOW = bank * BANK_FLOPS;
    localparam int HIGH = ((LOW + BANK_FLOPS > ROUNDED_BITS) ? ROUNDED_BITS : LOW + BANK_FLOPS) - 1;
    logic enable;
    logic gated_clk;
    logic [HIGH:LOW] register;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        enable <= 1'b0;
      end else begin
        enable <= rounded_next;
      end
    end

    wga_clock_gate gate (
      .clk(root_clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      register <= rounded_d[HIGH:LOW];
    end

    assign rounded_bits[HIGH:LOW] = register;
  end

  assign rounded_q = rounded_bits;

  // Add 1 stage: accumulator read, compare and swap
  swap_t swap_d;
  swap_t swap_q;
  wire [SWAP_BITS-1:0] swap_bits;
  logic [31:0] read_data;
  logic [31:0] drain_data;
  logic [31:0] write_data;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [4:0] distance;
  logic [7:0] big_exponent;
  logic add_sign;
  logic subtract;
  logic zero_sign;
  logic add_nan;
  logic add_infinite;
  logic add_infinite_sign;

  wga_tile_accumulators accumulators (
    .clk(root_clk),
    .scan_en(scan_en),
    .write_enable(accumulate_enable),
    .write_data(write_data),
    .read_select(rounded_q.read_select),
    .read_data(read_data),
    .drain_select(accumulate_beat.acc),
    .drain_data(drain_data)
  );

  wga_tile_add_compare add_compare (
    .augend({read_data[31] | rounded_q.read_first, read_data[30:0]}),
    .addend(rounded_q.result),
    .big_significand(big_significand),
    .small_significand(small_significand),
    .distance(distance),
    .big_exponent(big_exponent),
    .sign(add_sign),
    .subtract(subtract),
    .zero_sign(zero_sign),
    .nan(add_nan),
    .infinite(add_infinite),
    .infinite_sign(add_infinite_sign)
  );

  always_comb begin
    swap_d.big_significand = big_significand;
    swap_d.small_significand = small_significand;
    swap_d.distance = distance;
    swap_d.big_exponent = big_exponent;
    swap_d.sign = add_sign;
    swap_d.subtract = subtract;
    swap_d.zero_sign = zero_sign;
    swap_d.special = {add_nan, add_infinite, add_infinite_sign};
  end

  for (genvar bank = 0; bank < SWAP_BANKS; bank++) begin : swap_bank
    localparam int LOW = bank * BANK_FLOPS;
    localparam int HIGH = ((LOW + BANK_FLOPS > SWAP_BITS) ? SWAP_BITS : LOW + BANK_FLOPS) - 1;
    logic enable;
    logic gated_clk;
    logic [HIGH:LOW] register;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        enable <= 1'b0;
      end else begin
        enable <= swap_next;
      end
    end

    wga_clock_gate gate (
      .clk(root_clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      register <= swap_d[HIGH:LOW];
    end

    assign swap_bits[HIGH:LOW] = register;
  end

  assign swap_q = swap_bits;

  // Add 2 stage: align and add significands
  add_t add_d;
  add_t add_q;
  wire [ADD_BITS-1:0] add_bits;
  logic [27:0] total;

  wga_tile_add_sum add_sum (
    .big_significand(swap_q.big_significand),
    .small_significand(swap_q.small_significand),
    .distance(swap_q.distance),
    .subtract(swap_q.subtract),
    .total(total)
  );

  always_comb begin
    add_d.total = total;
    add_d.big_exponent = swap_q.big_exponent;
    add_d.sign = swap_q.sign;
    add_d.zero_sign = swap_q.zero_sign;
    add_d.special = swap_q.special;
  end

  for (genvar bank = 0; bank < ADD_BANKS; bank++) begin : add_bank
    localparam int LOW = bank * BANK_FLOPS;
    localparam int HIGH = ((LOW + BANK_FLOPS > ADD_BITS) ? ADD_BITS : LOW + BANK_FLOPS) - 1;
    logic enable;
    logic gated_clk;
    logic [HIGH:LOW] register;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        enable <= 1'b0;
      end else begin
        enable <= add_next;
      end
    end

    wga_clock_gate gate (
      .clk(root_clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      register <= add_d[HIGH:LOW];
    end

    assign add_bits[HIGH:LOW] = register;
  end

  assign add_q = add_bits;

  // Accumulator write
  wga_tile_add_round add_round (
    .total(add_q.total),
    .big_exponent(add_q.big_exponent),
    .sign(add_q.sign),
    .zero_sign(add_q.zero_sign),
    .nan(add_q.special.nan),
    .infinite(add_q.special.infinite),
    .infinite_sign(add_q.special.infinite_sign),
    .result(write_data)
  );

  // R, drain register
  logic result_clk;

  wga_clock_gate result_gate (
    .clk(root_clk),
    .enable(result_enable),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= drain_data;
  end

endmodule
