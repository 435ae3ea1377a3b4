Tile sizing: LANES = 32 against LANES = 16
==========================================

The plan sets the tile at about 28,000 cells and leaves ``LANES`` at 32 or 16. We synthesized the tile
RTL of commit a10ec17 both ways with the project's flow (``make tile-synth`` and
``make tile-synth-lanes16``, ORFS synthesis at the slow corner, LVT, RVT and SLVT, no stock adder map).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - cell area (um2)
     - flops
     - clock gates
     - SLVT share
   * - 32
     - 26,583
     - 3,617.8
     - 3,861
     - 73
     - 21.5%
   * - 16
     - 19,927
     - 2,631.1
     - 2,834
     - 57
     - 13.5%

LANES = 32 comes within 5% of the planned 28,000 cells, and LANES = 16 is 29% short and halves the
throughput, so the package stays at 32. Both builds elaborate and pass the tile bench's five runs. Only
LANES = 32 was placed.
