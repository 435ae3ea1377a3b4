Top IR trials at full load
==========================

The third top run (flow 2560199) failed the sign-off ``ir`` check at 5.69% (VDD) and 5.95% (VSS)
against the top's 2.5%, with each tile copy drawing 8.90 mW, the power of the tile's old power
workload (``tile_random``, with random gaps). The tile's sustained full-load run (``workload``, added
in 9df6da4) reads 25.97 mW over its load window (``signoff run signoff/wga_tile.toml --only power,ir``,
tile flow 257c1cd), which agrees within 4% with a twelfth of the tiles' share of the top's own
full-load run (299 to 304 mW for twelve). At that current the tile's own drop is 0.36% (VDD) and 0.43%
(VSS) against its 0.5%.

We repeated the sign-off's drop analysis by hand on the third run's final layout: the same solver,
resistances and per-instance power as the sign-off script, with each tile at 25.3 mW and each result
memory at 1.7 mW (1.2 mW set for the analysis plus an estimate of its gated clock pins), the history
memory at 3.3 mW, and the power grid rebuilt on the routed database (``pdngen -ripup``) for each
variant. The scripts and outputs lie outside the repository, in the build folder; only the figures
below landed. Every row is VDD.

.. list-table::
   :header-rows: 1

   * - grid
     - feed pitch
     - worst drop
     - at
   * - as built (M8/M9 1.6 um at 10 um, M6/M7 at 10.8 um)
     - 50 um, stopping 40 um short of the east edge
     - 32.5 mV (4.64%)
     - tile pins
   * - as built, M8, M9 and V7 to V9 without resistance
     - same
     - 24.8 mV (3.54%)
     - tile pins
   * - as built, M5 to M9 and V5 to V9 without resistance
     - same
     - 4.3 mV (0.62%)
     - top cells
   * - as built
     - 40 um over the whole outline
     - 32.8 mV (4.68%)
     - tile pins
   * - M8/M9 1.5 um at 5 um
     - 40 um
     - 28.6 mV (4.09%)
     - tile pins
   * - M8/M9 1.5 um at 5 um
     - 20 um
     - 25.1 mV (3.59%)
     - tile pins
   * - M8/M9 1.5 um at 5 um, M6/M7 at 5.4 um over the tiles
     - 40 um
     - 20.5 mV (2.93%)
     - tile pins
   * - M8/M9 1.5 um at 5 um, M6/M7 at 5.4 um over the tiles
     - 20 um
     - 16.7 mV (2.39%)
     - tile pins

The current file of the first row shows where the drop builds. The solver draws a hardened block's
current from the middle of each of its pin straps: all of a tile's VDD current enters its 17 M5 straps
on one row (y = 249.622 um for row 0), 26 mA of the 36 mA then runs 2.4 um up each 0.12 um strap to the
next M6 strap and 10 mA 8.4 um down. Those short pieces of M5 hold 16.3 mV, half of the worst drop,
which is why the run without resistance from M6 up still read 2.33%. In the tile's own analysis the
same current is spread over the whole area and reaches the M5 straps at every M6 crossing, so this half
of the top's figure stands for a drop that the tile does not have. The grid cannot remove it; denser
M6 straps over the tiles shorten the M5 pieces and split the current over more V5 vias.

The fourth run (this commit's flow) carries the last row: M8/M9 1.5 um straps on a 5 um pitch, M6 and
M7 at 5.4 um over the tiles and 10.8 um elsewhere, feed points on a 20 um pitch from 2 um (VDD) and
4.5 um (VSS) in x and 2.8 um in y. Across the west cut M6 use stayed under 23% in the third run, so the
extra straps over the tiles take tracks that the broadcast did not use, and the channels keep their
old straps. The 20 um feed pitch is a requirement on the chip's grid, stated in the integration notes.
