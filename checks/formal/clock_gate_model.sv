// Clock gate for the formal check, which models every clock as the one global clock. No flop that
// feeds older_done or w_ready sits behind a gate, so the gates need no model of their own.
module wga_clock_gate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable,
  input  logic test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
