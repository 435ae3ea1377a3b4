// Rising-edge counter bound into every clock gate cell, for the clock gate testbenches

`timescale 1ns/1ps

package wga_gate_probe_pkg;
  int unsigned edges [string];

  // Edges of every probe whose name holds a pattern, summed
  function automatic longint unsigned total(string pattern);
    longint unsigned sum = 0;
    foreach (edges[name])
      if (holds(name, pattern)) sum += edges[name];
    return sum;
  endfunction

  function automatic bit holds(string text, string pattern);
    if (pattern.len() == 0) return 1;
    for (int i = 0; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern) return 1;
    return 0;
  endfunction
endpackage

// The name is the probe's own path, which reads the same on the RTL and on a flattened netlist
module wga_gate_probe (
  input logic clock
);
  import wga_gate_probe_pkg::*;

  string name;

  initial begin
    name = $sformatf("%m");
    if (!edges.exists(name)) edges[name] = 0;
  end

  always @(posedge clock) begin
    if (name.len() != 0) edges[name]++;
  end
endmodule

bind ICGx1_ASAP7_75t_L wga_gate_probe gate_probe (.clock(GCLK));
