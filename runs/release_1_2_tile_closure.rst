Release 1.2: closing the tile
=============================

The first release 1.2 tile failed `ir` and `clocks` (*Release 1.2: first build with spare cells and
decaps*). The second tile has the 0.216 um M5 straps (commit 94aaaec) and was built from its
floorplan through detailed routing in the working checkout (flow 94aaaec to 57886b3): 0 violations,
setup -60.0 ps and hold -4.2 ps extracted. Each ECO below ran from that route database in a copy
of the build folder, with 6 threads, followed by the final stage, the views and the tile's sign-off
(``signoff run signoff/wga_tile.toml -D tile_build=build/FOLDER -j 8``).

The detoured clock leaf
-----------------------

The new placement gave the same clock leaf the same fault. ``clknet_3_7_0_product_bank[0]`` is
driven by a BUFx12 at (10.4, 55.1) um and has six sinks, two at (3.5, 45.7) and four at (20 to 24,
83 to 84). The router gave it 141 um of wire, 46.9 um of it on M2 and M3, for a Steiner length of
about 57 um. Extracted, the far sinks read 174.5 ps at SS and 169.4 ps at TT, the near ones 60.4 ps
at SS. The slew at SS is hardly worse than at TT, so the wire's resistance sets it, not the driver.

A reroute had made this leaf worse in a trial (210.7 ps at SS). The ECO now groups the clock pins
over 50 ps at SS as it groups the loads of a slew split, and puts an LVT BUFx4 at the centre of
each group, driven from the leaf (commit 7b911dc). The long wire then carries one buffer input, and
the flops hang on a short net. The endpoints behind such a leaf get hold buffers again.

On the second tile the ECO put ``clock_buffer_0`` at (22.3, 83.8) for the four far sinks and
``clock_buffer_1`` at (3.6, 45.9) for the two near ones, which were also over 50 ps at SS. After
the ECO no clock pin was over 50 ps at SS; the leaf's worst slew was 58.5 ps at the two buffer
inputs, and the new nets read 20.3 and 14.1 ps. Hold at FF was +5.8 ps and setup at SS -6.6 ps
(-6.2 ps after the final stage's swaps).

Sign-off of that build (``build/wga_tile_r2``)::

   FAIL  slack   fail setup/func/SS: -0.010187 ns (at least 0), op_en to operand_bank[2].act_gate.kit_gate/ENA; 7 of 7799 endpoints miss, by 0.02864 ns in all
   PASS  ir      drop/VDD 0.41471 %, drop/VSS 0.41257 % (at most 0.5)
   PASS  clocks  slew/func/TT 29.769 ps (at most 60); port_skew/func/SS/clk 0.043437 ns (at most 0.04715)
   figures: power_mw=26.206 hold_slack_ns=0.005775

`ir` and `clocks` failed only on their pending rows, under which nothing failed any more; the rows
were removed.

The clock gates' enables
------------------------

The setup misses were the port ``op_en`` into the enables of the operand banks' clock gates. Every
cell on the path was already SLVT. The path went from the pin at (0, 8.5) um through the input
buffer and a NAND2 and an inverter at (38, 4), then back west to a BUFx12f at (9.5, 25.4), north to
another at (6.8, 85.9), and east along the tile's north edge to the gates at x = 45 and 72 um: 152 um
of chain from the inverter for 89 um in a straight line to the gate at x = 45. The placement had put
the two buffers there for the gates at the west edge.

Two changes to the ECO:

* The setup swaps take the paths in order of slack and pass over a path with no cell left to swap;
  before, the loop stopped at the first such path. Where a path ends at a clock gate's enable, the
  gate itself is swapped first: its setup time is the largest term of such a path.
* Each endpoint under the setup margin (or up to 10 ps over it) is traced back through buffers only,
  so that the logic stays as it is. Where the chain from some net's driver to the endpoint is over
  40 um longer than the straight distance, the endpoints of that net get a new SLVT buffer fed from
  it, and leave their old nets.

In the first build with these changes (``build/wga_tile_r3``) the new buffer stood half way between
the inverter and the two gates. The swaps and the new buffer cleared the two gates, but the 45 um of
wire that the buffer added to the inverter's net slowed the gates that stayed on the old chain, which
had no detour, from +9.1 ps to -3.7 ps in the flow's timing. The final stage swapped two of them to
SLVT, and sign-off read::

   FAIL  slack   fail setup/func/SS: -0.000787 ns (at least 0), op_en to operand_bank[3].grad_gate.kit_gate/ENA; 1 of 7799 endpoints miss, by 0.000787 ns in all
   PASS  ir      drop/VDD 0.41529 %, drop/VSS 0.41286 %
   PASS  clocks  slew/func/TT 29.77 ps; port_skew/func/SS/clk 0.043519 ns
   figures: power_mw=26.212 hold_slack_ns=0.002566

The new buffer now stands beside the tap net's driver, so that the tap net takes only a pin and a
short wire more.

The next build (``build/wga_tile_r4``) put the buffer beside the inverter and also took endpoints up to
10 ps over the margin. Setup came out at +3.8 ps in the flow, but the wider window had re-driven a
port input, ``op_grad[239]`` into its grad register, past the hold buffers that the route stage had
put on its chain, and hold fell to -7.4 ps at FF. The window was dropped, and an endpoint with less
than 30 ps of hold at FF is now left alone. Neither sign-off nor the final stage ran on that build.

The build that the release takes
--------------------------------

The fifth ECO run from the same route (now ``build/wga_tile``, flow as committed with this record) re-drove the two gates' enables through ``redrive_buffer_0`` beside the inverter, buffered the
detoured leaf as above, split one net for slew and put 4 hold buffers on 3 scan inputs; 8 buffers in
all, 119 decaps removed beside them, 453 nets routed again, 0 violations after the detailed route
(22 minutes). Extracted: no setup miss at SS, hold +2.9 ps at FF, 0 pins over 320 ps, 0 clock pins
over 50 ps at SS; the final stage's swaps left setup at +4.6 ps.

Its sign-off (``signoff run signoff/wga_tile.toml -j 6``, without ``--record``)::

   SIGNOFF PASS wga_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   slack   setup/func/SS +0.002314 ns, op_en to operand_bank[3].grad_gate.kit_gate/ENA
           hold/func/FF  +0.002912 ns, product_bank[0].register[15]$_SDFF_PP0_/QN to product_bank[0].register[13]$_SDFF_PP0_/SI
   ir      drop/VDD 0.41443 %, drop/VSS 0.414 % (at most 0.5)
   clocks  slew/func/TT 29.815 ps (at most 60); port_skew/func/SS/clk 0.043712 ns (at most 0.04715)
   figures: power_mw=26.211 placed_cells=31083 cell_area_um2=4387.6 utilisation_pct=58.85

The tile draws 26.211 mW at full load (25.97 mW in release 1.1), and ``TOP_TILE_POWER_MW`` is set to
26.21. The margins are thin: setup 2.3 ps, hold 2.9 ps (which the top's flat timing judges again in each
copy) and the port skew 43.7 ps against 47.15 ps.

``runs/wga_tile_release_1_2_signed_off.png`` is this tile's final layout with its 16 spare groups
marked, drawn by ``flow/tile/images.tcl`` from a copy of its final database (the script's GUI session
was stopped by a time-out after it had written its pictures).
