Room in the top's IR drop
=========================

Release 1.1 signed off the top's ``ir`` check at 2.4921% (VDD) against its 2.5%, so a tile closed again
at 26.05 mW instead of 25.97 mW would fail it. We found the cause in the way the drop analysis
connects a hardened block, and moved the tile's supply pins to where the top's grid actually meets
them.

Cause
-----

The sign-off ``ir`` check solves the top's final database with ``analyze_power_grid``. A tile is one
current source, joined to one node at the middle of each of its supply pin shapes. In release 1.1
each tile's VDD and VSS pins were its 16 M5 straps, 86.7 um long, so all of a tile's 37.1 mA entered
on one row (44.422 um up the tile) and ran along the 0.12 um straps to the nearest M6 via, 2.4 um up or
3.0 um down. The current file of the signed-off run shows this on the first VDD strap of
``u_tile_1_1``, with the middle node at y = 152.422 um::

    M5,120.9900,149.4240,M5,120.9900,152.4220,7.124e-04
    M5,120.9900,152.4220,M5,120.9900,154.8240,7.935e-04

The tile's own node read 17.4 mV (VDD), which was also the worst point of the top. In the tile itself
the current reaches these straps over their whole length, so most of that figure was a drop that the
tile does not have.

Fix
---

The final stage of the tile now replaces each supply pin's strap boxes by one box under every M6
strap of the top's tile grid (5.4 um pitch, 0.288 um wide, VSS centred 8.64 um and VDD 9.024 um above
the tile's origin). That gives 15 boxes on each strap and 240 for each net, each 0.12 x 0.288 um. The
straps stay as special wiring, and the abstract written by the views stage is unchanged apart from
the two supply pins (size, signal pins and obstructions compare equal).

All twelve tiles are placed unflipped, and the top's tile grid is laid out from each tile's origin.
In the 1.1 top database the 480 V5 vias of every tile sit at the same 480 places in the tile's
frame, which are exactly the new pin boxes. ``pdngen`` with the top's tile grid over one tile makes
the same 480 vias with the new abstract as with the old one.

Measurement
-----------

Both levels were measured on copies of the 1.1 builds. The tile copy (``build/ir_room/wga_tile``) got
the new step on its final database, its DEF, GDS and abstract written again. The top's ``ir`` check
reads the tile abstract stored in the top's database when it was floorplanned, so pointing
``tile_lef`` at another LEF changes nothing there. So the top's 1.1 DEF was read back with the new
abstract (``build/ir_room/wga_top``) and, as a control, with the old one (``build/ir_room/wga_top_control``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 sign-off
     - control
     - new supply pins
   * - top VDD drop
     - 2.4921% (17.4 mV at ``u_tile_1_1``)
     - 2.4921% (17.4 mV at ``u_tile_1_1``)
     - 0.91771% (6.42 mV at a channel cell)
   * - top VSS drop
     - 2.3284%
     - 2.3284%
     - 1.045%
   * - worst tile node in the top (VDD / VSS)
     - 17.4 / 16.3 mV
     -
     - 1.15 / 0.95 mV
   * - tile VDD drop
     - 0.35857%
     -
     - 0.41314%
   * - tile VSS drop
     - 0.42814%
     -
     - 0.48586%
   * - summed drop (``ir_sum.py``, limit 3.0%)
     - 2.920%
     -
     - 1.531%
   * - tile power at full load
     - 25.97 mW
     -
     - 25.97 mW

The runs were ``signoff run ... --only power,ir`` with ``-j 2``, in ``build/ir_room/top_ir``,
``build/ir_room/top_ir_control`` and ``build/ir_room/tile_ir`` (930, 897 and 228 s). The 1.1
figures are those of ``runs/signoff.csv``. The same V5 current enters each tile in the signed-off run and the new one
(37.10 and 37.12 mA for ``u_tile_1_1``), now spread over all 240 vias. The control reproduces the
signed-off figures exactly, so reading the DEF back changes nothing that the analysis sees.

The tile's own analysis is fed at its block pins, so it now counts the straps between crossings, and
its VSS drop rose by 0.058 points to 0.486% of its 0.5%. This is now the tightest margin, and a tile at
26.05 mW would read about 0.487%. The top keeps 1.45 points.

The tile copy also passed ``grid``, ``routing``, ``drc`` and ``lvs`` (``build/ir_room/tile_layout``). The
top's ``macros``, ``grid``, ``routing``, ``drc`` and ``lvs`` were not run with the new abstract. The
1.2 top must be built with it, because its database keeps the abstract that it was floorplanned with.
The power that the top's own flow assumes for each tile is 26.0 mW, against 25.97 mW measured.
