// Top testbench that can stop at a chosen clock edge, to cut an activity window

`timescale 1ns/1ps

module wga_power_bench;

  wga_tb bench ();

  longint edges;
  longint window_start;
  longint window_stop;
  longint window_beats;
  longint first_beat;
  longint last_beat;
  longint beats;

  // Without +window_stop the bench runs to its own end
  initial begin
    if (!$value$plusargs("window_start=%d", window_start)) window_start = 0;
    if (!$value$plusargs("window_stop=%d", window_stop)) window_stop = 0;
  end

  always @(posedge bench.clk) begin
    edges++;
  end

  // Operand beats, counted at the falling edge before the edge that takes them
  always @(negedge bench.clk) begin
    if (bench.w_valid && bench.w_ready && !bench.w_type) begin
      beats++;
      if (first_beat == 0) first_beat = edges + 1;
      last_beat = edges + 1;
      if (edges + 1 > window_start && edges + 1 <= window_stop) window_beats++;
    end
    if (window_stop != 0 && edges == window_stop) begin
      $display("POWER WINDOW edges %0d to %0d, %0d operand beats, stop at %0t", window_start, window_stop,
               window_beats, $time);
      $finish;
    end
  end

  final begin
    $display("POWER BEATS %0d, first at edge %0d, last at edge %0d, %0d edges", beats, first_beat, last_beat, edges);
  end

endmodule
