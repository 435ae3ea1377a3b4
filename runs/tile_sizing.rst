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

LANES = 16 through detailed routing
-----------------------------------

The same flow later took LANES = 16 further, at commit 8889e95 (``make tile-route`` with the build folder
``build/wga_tile_lanes16`` and its copy of the package). The floorplan sized the die at 76.14 um a side
(core 73.98 um) from the cell area, against 88.83 um for LANES = 32.

==========================  =================  ==============================================
stage                       LANES = 16          note
==========================  =================  ==============================================
synthesis                   19,927 cells       2,631.1 um2, 2,834 flops, 57 clock gates
placement                   53% utilization    2,915 um2
clock tree                  59%, setup met     worst +0.77 ps (placement estimate)
route, extracted            setup -25.4 ps     TNS -34.3 ps, three endpoints behind
                                               ``product_bank[0].register[24]``; hold +3.87 ps
                                               after 444 hold buffers; 0 router violations,
                                               0 antenna violations (55 min on 8 threads)
==========================  =================  ==============================================

Its ECO, final stage, views and sign-off were not run. The signed-off LANES = 32 tile left its route
stage at -75.4 ps extracted on the same kind of path (``product_bank`` into ``exponent_bank``), and its
ECO's SLVT swaps closed that.
