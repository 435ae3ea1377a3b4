// Sequential ASAP7 cells for the zero-delay scan simulation
// The kit's own models update their outputs in the active region, so a flop whose clock passes one
// more zero-delay tree buffer than its neighbour would already see the neighbour's new value. These
// models update on non-blocking assignments instead, after every clock edge in the tree has arrived.
// Combinational cells come from the kit's models unchanged.
`timescale 1ns / 1ps

`define SCAN_FLOP(cell) \
module cell (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define PLAIN_FLOP(cell) \
module cell (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define LOW_LATCH(cell) \
module cell (output reg Q, input D, input CLK); \
  always @(CLK or D) if (!CLK) Q <= D; \
endmodule

`define HIGH_LATCH(cell) \
module cell (output reg Q, input D, input CLK); \
  always @(CLK or D) if (CLK) Q <= D; \
endmodule

`define CLOCK_GATE(cell) \
module cell (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`define EVERY_VT(macro, cell) \
`macro(cell``_ASAP7_75t_R) \
`macro(cell``_ASAP7_75t_L) \
`macro(cell``_ASAP7_75t_SL)

`EVERY_VT(SCAN_FLOP, SDFHx1)
`EVERY_VT(SCAN_FLOP, SDFHx2)
`EVERY_VT(SCAN_FLOP, SDFHx3)
`EVERY_VT(SCAN_FLOP, SDFHx4)
`EVERY_VT(PLAIN_FLOP, DFFHQNx1)
`EVERY_VT(PLAIN_FLOP, DFFHQNx2)
`EVERY_VT(PLAIN_FLOP, DFFHQNx3)
`EVERY_VT(LOW_LATCH, DLLx1)
`EVERY_VT(LOW_LATCH, DLLx2)
`EVERY_VT(LOW_LATCH, DLLx3)
`EVERY_VT(HIGH_LATCH, DHLx1)
`EVERY_VT(HIGH_LATCH, DHLx2)
`EVERY_VT(HIGH_LATCH, DHLx3)
`EVERY_VT(CLOCK_GATE, ICGx1)
`EVERY_VT(CLOCK_GATE, ICGx2)
`EVERY_VT(CLOCK_GATE, ICGx3)
`EVERY_VT(CLOCK_GATE, ICGx4)
`EVERY_VT(CLOCK_GATE, ICGx5)
