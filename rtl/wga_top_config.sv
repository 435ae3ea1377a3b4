// The configuration unit decodes a packet from the W0 banks in the cycle after it is accepted and
// writes the staged registers through the packet's mask. It also steps the sub-block sweep when a
// pass takes SUB_ID, and holds a HIST_CLR for the next pass while the ingress counts any pass in
// flight. The strobes and the error events leave through flops, since they cross to the east strip
// and the north band.
module wga_top_config
  import wga_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_q,
  input  logic                  scan_en,

  input  logic                  accept_packet,
  input  logic                  accept_start,
  input  logic                  packet_valid,
  input  logic [IMAGE_BITS-1:0] packet_image,
  input  logic                  pass_started,
  input  logic                  pass_in_flight,

  output logic [TILES-1:0]      staged_mask,
  output logic [7:0]            staged_length,
  output logic [7:0]            staged_sub,
  output logic                  staged_format,
  output logic                  clear_pending,

  output logic                  history_clear,
  output logic                  config_error,
  output logic                  error_clear,
  output logic                  special_clear
);

  // Strip reset, a copy of its own
  logic reset_q;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst_q;
  end

  // Decode
  logic [31:0]                write;
  logic [REGISTERS-1:0][31:0] value;

  assign write = packet_valid ? packet_image[31:0] : 32'd0;

  for (genvar address = 0; address < REGISTERS; address++) begin : gen_value
    assign value[address] = packet_image[32*address+32 +: 32];
  end

  logic [TILES-1:0] enable_value;

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_enable
    assign enable_value[tile] = value[ADDR_TILE_EN+tile][0];
  end

  logic length_write;
  logic length_refused;
  logic address_unused;
  logic strobe_history;

  assign length_write = write[ADDR_PASS_LEN] & (value[ADDR_PASS_LEN][7:0] != 8'd0);
  assign length_refused = write[ADDR_PASS_LEN] & (value[ADDR_PASS_LEN][7:0] == 8'd0);
  assign address_unused = |write[31:REGISTERS];
  assign strobe_history = write[ADDR_HIST_CLR] & value[ADDR_HIST_CLR][0];

  // Strobes and error events
  logic history_clear_q;
  logic config_error_q;
  logic error_clear_q;
  logic special_clear_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      history_clear_q <= 1'b0;
      config_error_q <= 1'b0;
      error_clear_q <= 1'b0;
      special_clear_q <= 1'b0;
    end else begin
      history_clear_q <= strobe_history & ~pass_in_flight;
      config_error_q <= length_refused | address_unused;
      error_clear_q <= write[ADDR_ERR_CLR] & value[ADDR_ERR_CLR][0];
      special_clear_q <= write[ADDR_SPECIAL_CLR] & value[ADDR_SPECIAL_CLR][0];
    end
  end

  assign history_clear = history_clear_q;
  assign config_error = config_error_q;
  assign error_clear = error_clear_q;
  assign special_clear = special_clear_q;

  // Gate enables, opened through reset so the reset values land
  logic register_open_q;
  logic sweep_open_q;
  logic register_clk;
  logic sweep_clk;

  always_ff @(posedge clk) begin
    register_open_q <= ~reset_q | accept_packet;
    sweep_open_q <= ~reset_q | accept_packet | accept_start;
  end

  wga_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_open_q),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  wga_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_open_q),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  // Staged registers
  logic [TILES-1:0] mask_q;
  logic [7:0]       length_q;
  logic [7:0]       step_q;
  logic [7:0]       first_q;
  logic [7:0]       last_q;
  logic             format_q;

  always_ff @(posedge register_clk) begin
    if (!reset_q) begin
      mask_q <= '1;
      length_q <= 8'd7;
      step_q <= 8'd0;
      first_q <= 8'd0;
      last_q <= 8'd255;
      format_q <= 1'b0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (write[ADDR_TILE_EN+tile]) begin
          mask_q[tile] <= enable_value[tile];
        end
      end
      if (length_write) begin
        length_q <= value[ADDR_PASS_LEN][7:0];
      end
      if (write[ADDR_SUB_STEP]) begin
        step_q <= value[ADDR_SUB_STEP][7:0];
      end
      if (write[ADDR_SUB_FIRST]) begin
        first_q <= value[ADDR_SUB_FIRST][7:0];
      end
      if (write[ADDR_SUB_LAST]) begin
        last_q <= value[ADDR_SUB_LAST][7:0];
      end
      if (write[ADDR_NEXT_FMT]) begin
        format_q <= value[ADDR_NEXT_FMT][0];
      end
    end
  end

  // Sub-block sweep and pending history clear
  // A packet and a first beat are never accepted in the same cycle, so a SUB_ID write and a sweep
  // step never meet here. The write is still given priority.
  logic [7:0] sub_q;
  logic       pending_q;

  always_ff @(posedge sweep_clk) begin
    if (!reset_q) begin
      sub_q <= 8'd0;
      pending_q <= 1'b0;
    end else begin
      if (write[ADDR_SUB_ID]) begin
        sub_q <= value[ADDR_SUB_ID][7:0];
      end else if (pass_started && step_q != 8'd0) begin
        sub_q <= (sub_q == last_q) ? first_q : sub_q + step_q;
      end
      if (strobe_history && pass_in_flight) begin
        pending_q <= 1'b1;
      end else if (pass_started) begin
        pending_q <= 1'b0;
      end
    end
  end

  assign staged_mask = mask_q;
  assign staged_length = length_q;
  assign staged_sub = sub_q;
  assign staged_format = format_q;
  assign clear_pending = pending_q;

endmodule
