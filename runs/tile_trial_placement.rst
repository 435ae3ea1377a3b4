Tile trial placement at 943 ps
==============================

The first placement of ``wga_tile`` (RTL of commit a10ec17, flow of commit 512a9a8), run by
``make tile-grt`` on 4 threads.

Floorplan
---------

The synthesized cells take 3,617.8 um2 and the scan swap adds 281.5 um2. At 52% starting utilization
this gives a square core of 86.67 um and a die of 88.83 um. Operand pins are on the west (``op_grad``
and the beat control) and north (``op_act``) edges on M4 and M5, results on the east edge, and the
clock, reset and scan pins on the south edge, with ``clk`` in its middle. All 3,861 flops became scan
flops on four chains of 965 or 966 flops, each ending on a lockup latch.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - overflow
     - utilization
   * - placement (ideal clock)
     - 0 (worst +63.5)
     - 0
     -
     - 51.8%
   * - global route (ideal clock)
     - 0 (worst +48.2)
     - 0
     - 0
     -

Global route uses 35.5% of the routing resources (M2 52.8%, M3 46.9%, M4 26.6%, M5 13.3%). The worst
paths run from ``op_en`` to the clock-gate enables of the operand registers (+48 ps), then from the
operand registers to the product stage and from the second add stage to the accumulators (about +60 ps).

The congestion map shows one hot area, the north-west quarter of about 45 x 55 um, where the 32
multipliers sit between the operand registers and the product registers. It routes without overflow
at 90 to 100% of the derated capacity there, so we keep the side at 88.83 um and did not try a smaller
tile. The east half has spare capacity.

.. image:: wga_tile_stages.png

Registers by pipeline stage: operands (green) along the west and north edges, products, exponents and
aligned values in the west half, the tree and rounding in the middle, the adder and the accumulators
(blue) in the south-east by the result pins.

.. image:: wga_tile_congestion.png

What this run does not show: clock tree, hold, detailed routing, IR drop. The operand gate-enable paths
are expected to lose about the clock gate's own insertion delay once the tree exists, since the port
budget counts from the mean flop arrival.
