Top clock balance and flat timing: causes and the trim stage
============================================================

The fourth run's final layout (RTL 0249f16, flow eaeed48) passed sign-off but failed two of the
project's own checks: the 30 ps balance of the top's flops and memories to the tiles' flops (73.9 ps
early at SS by the layout check) and flat timing (-35.6 ps setup at SS, -3.4 ps hold at FF). This
record traces both to their causes on that database and describes the fixes that the fifth run
carries (flow of this record's commit). Unless said otherwise, figures come from OpenROAD and sta
sessions on ``build/wga_top/final.odb`` and ``final.spef`` of the fourth run, one corner a session,
with scratch scripts that are not committed; the committed checks that now measure the same things
are named where they are.

Three references for "the tiles' flops"
---------------------------------------

The tree stage, the layout check and flat timing each placed the tiles' flops somewhere else:

.. list-table::
   :header-rows: 1

   * - where
     - tiles' flops at SS
     - how
   * - tree stage (``flow/top/tree.tcl``)
     - tile pin + 317.2 ps, nominal
     - the middle of the timing model's min and max clock tree paths (272.2 and 362.3 ps)
   * - layout check, fourth run
     - 711.5 ps, late
     - tile pin + the tile's own mean insertion, 384.8 ps, timed with the tile's SDC, whose driving
       cell (BUFx4) on ``clk`` adds its delay
   * - flat timing (both netlists, both SPEFs)
     - 682.4 ps, late
     - mean over the 46,332 flops of the twelve copies

Flat timing is the truth, and the other two were off in opposite directions. The timing model is
written at a step on ``clk``; in the top, the trunk's leaf buffers give the tile pins 49 to 81 ps at SS.
Timed alone with the views' SDC, the tile's mean insertion grows with the pin's transition (written
now by ``flow/tile/clock_model.tcl`` into ``views/wga_tile_CORNER.clock``)::

   slew ps      0      20     40     60     80     100    120
   SS mean   323.52 329.44 333.71 337.78 340.65 343.46 346.29
   FF mean   196.38 199.76 202.08 204.21 205.61 206.97 208.33

Tile pin plus this model, with the SDC's 5% late derate, gave each tile's flat mean within 3 ps (tile
0_0: 357.5 ps flat behind its pin against 354.7 ps; tile 2_0: 354.1 ps). So the tree stage aims 21 ps
early at SS and the layout check's reference was 29 ps late. Timed flat, the top's 4,389 flops lie from
-44.8 to +33.2 ps around the tiles' mean at SS and from -12.4 to +29.2 ps at FF: 18 flops more than
30 ps early and 180 more than 30 ps late at SS, none outside at FF.

The layout check now judges the balance on flat timing (``checks/layout/flat_balance.tcl``, one sta
session a corner with both levels' netlists and SPEF). On the fourth run's final it fails, as it must::

   corner tile flops  mean ps top flops  top min ps  top max ps  memories  worst ps  within
   SS          46332    682.4      4389       -44.8       +33.2         7      44.8      no
   FF          46332    412.7      4389       -12.4       +29.2         7      29.2     yes
   CHECK FAIL layout: SS: top flops or memories 44.8 ps from the tiles' flops, over 30 ps

Estimate against extraction
---------------------------

The tree is padded on the placement estimate. The same final database, timed on the estimate and on
the extraction (SS, nominal arrivals at the 486 register leaves and the 12 tile pins):

.. list-table::
   :header-rows: 1

   * - parasitics of the estimate
     - leaves: extracted minus estimate, mean (sd), range
     - tile pins: mean, range
   * - placement, clock wires as M5 (the flow's setting)
     - -46.3 (11.0), -91.8 to -25.7 ps
     - -66.1, -79.8 to -50.1 ps
   * - global route (CUGR, the flow's layer adjustments)
     - -53.5 (12.6), -93.3 to -34.3 ps
     - -67.0, -84.4 to -44.9 ps
   * - placement, clock wires as M6
     - -17.5 (9.3), -55.0 to -5.3 ps
     - -50.4, -61.2 to -32.5 ps
   * - placement, clock wires as M7
     - +8.9 (9.3), -31.5 to +19.9 ps
     - -33.1, -43.5 to -15.0 ps
   * - placement, half the M5 resistance
     - +7.5 (9.9), -35.4 to +20.3 ps
     - -37.3, -47.2 to -18.8 ps

No setting brings the leaf-to-leaf error under a 9 ps standard deviation or a 50 ps range, and the tile
trunk's long wires move otherwise than the leaves. With 22 ps pads on top of that, a tree padded
before routing cannot hold a 60 ps window at SS. So the fifth run keeps the tree stage as it is and
trims the leaves on the extracted routes.

The trim stage
--------------

``flow/top/trim.tcl`` (procedures in ``flow/top/balance.tcl``) runs between detailed routing and the
ECO. It reads the routed database with its extraction at SS and FF, places the tiles' flops at each
tile pin plus the clock model at that pin's transition, and takes every leaf whose earliest or latest
clock pin lies more than 20 ps (nominal) from them. It moves a leaf by Vt swaps, which keep the layout:
first on the cells that clock that leaf alone (LVT to RVT for an early leaf, LVT to SLVT for a late one),
the largest gain first, while they bring it closer; then on up to two cells above them, each only where
every other leaf below comes out within the window or no farther out than it was.

The first version also put BUFx4 delay buffers in front of leaves that swaps could not bring in, and
routed them incrementally (flow d7fd5df). On the fourth run's route it swapped 77 cells and added 5
buffers, predicting every leaf within 23.7 ps, but its detailed route stopped after 80 minutes, in the
third pass at 871 markers, on two pins without access points that lie 45 um and more from any new cell::

   [ERROR DRT-1231] Pin u_collect.gen_tile\[7\].data_q\[16\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_egress.gen_skid\[1\].data_q\[13\]$_DFF_P_/D does not have access point
   Error: trim.tcl, 28 DRT-1231
   elapsed 4816.96 s, peak memory 22904892 kB

An incremental detailed route at the top reroutes the whole die from its guides (its first pass took 35
minutes and left 1,110 markers), so any new cell costs as much as the route stage and risks this stop.
The trim therefore keeps to Vt swaps, and the ECO adds no cell by default (``TOP_ECO_CELLS = 0``).

Flat timing
-----------

- ``scan_in[1]`` reached tile 0_0's ``scan_in[2]`` from its port buffer (BUFx3) through about 250 um at
  332 ps (359 ps at its worst edge). The timing model's constraints are scalar, written at a step input,
  so the top read +34.3 ps there while flat timing, where the tile's first cell took 192 ps, read -35.6
  ps. The same transition breaks the 320 ps limit of that first cell (``u_tile_0_0/hold3191/A``, 359.1
  ps), which no sign-off check sees: a timing model carries no limit at its pins, and the tile is judged
  alone. Flat timing now also fails on any pin over its transition limit, and did so on this final. The
  ECO puts a buffer midway on every tile input over 240 ps at SS: six nets (``scan_in`` into the four
  row-0 tiles, ``rst_n`` into tiles 0_1 and 0_2, 245 to 359 ps).
- Hold -3.4 ps at FF from ``w_type`` into ``u_ingress.blocks_left_q[1]``, which met by 9.8 ps in the
  top's own timing: flat, the port budgets count from the register nearest the mean over all 50,721
  flops (a tile flop, 387.9 ps nominal) instead of over the top's own (400.1 ps).
- Setup -5.2 ps at SS out of tile 0_2's ``scan_out[1]``: the tile's clock-to-output is written at a
  step on ``clk``, and the real pin transition delays its flops by 15.9 ps.

The ECO keeps room for the last two: it computes both shifts from the tile's clock model and the
trimmed tree (the port reference's move, and the tile clock's delay behind its model, each with 5 ps
more, since the models fell 4.2 and 3.4 ps short of what the two timings read on these paths) and adds
them to the margin of the paths they concern: from and to ports, out of tiles at SS, into tiles at FF.
The first needs a new cell on each slow net, which only ``TOP_ECO_CELLS = 1`` allows, so with the
default the transition into tile 0_0 and its setup miss stay.

Fifth run: the trim by Vt swaps
-------------------------------

The fifth run takes the fourth run's routed database (``route.odb``, flow 6f7dddb) through the trim
and the ECO of flow 71457b1 with their defaults, then the final stage. Of 499 leaves, 73 lay more than
20 ps from the tiles' flops. The trim swapped 89 cells (44 to RVT, 45 to SLVT, 12 of them above a
leaf's own chain) and left 7 leaves between 20 and 22.7 ps, all late ones. The ECO's allowances came
out as follows, and it swapped 2 cells for setup, 3 for hold and 4 for slew::

   allowance slow: top flops' mean 645.6 ps, tiles' flops 646.8 ps, flat mean 646.7 ps, budget reference u_amax.gen_amax[2].amax_q[3]$_DFF_P_/CLK 645.1 ps; tile clock 15.9 ps later than its model
   allowance fast: top flops' mean 400.3 ps, tiles' flops 390.8 ps, flat mean 391.6 ps, budget reference u_amax.gen_amax[2].amax_q[3]$_DFF_P_/CLK 400.8 ps; tile clock 7.3 ps later than its model

.. list-table::
   :header-rows: 1

   * - figure
     - fourth run (flow eaeed48)
     - fifth run (flow 71457b1)
   * - top flops and memories from the tiles' flops, flat, SS
     - -44.8 to +33.2 ps
     - -23.6 to +26.0 ps
   * - the same at FF
     - -12.4 to +29.2 ps
     - -9.4 to +26.8 ps
   * - spread of the top's flops, SS / FF
     - 78.0 / 41.7 ps
     - 43.5 / 33.4 ps
   * - setup WNS at SS, one corner a session
     - +9.1 ps
     - +3.0 ps
   * - worst hold, FF / TT / SS
     - +2.2 / +8.4 / +13.1 ps
     - +5.6 / +14.4 / +24.6 ps

``make check-layout`` on the fifth run's final layout (snapshot ``build/top5a``) passes::

   SS          46332    682.4      4389       -23.6       +26.0        13      26.0     yes
   FF          46332    412.7      4389        -9.4       +26.8        13      26.8     yes
   CHECK PASS layout

The full sign-off of that final layout, from a snapshot so that the trial below could use the build
folder, ended in SIGNOFF PASS::

   $ signoff run signoff/wga_top.toml -D top_build=build/top5a --out build/signoff_5a -j 8 --record
   PASS  drc          3 of 3 items passed, 3923 s
   PASS  ir           2 of 2 items passed, 4553 s
   PASS  routing      6 of 6 items passed, 5114 s
   figures: ... power_mw=363.05 period_ns=0.943 setup_slack_ns=0.002976 hold_slack_ns=0.005567 ...
   SIGNOFF PASS wga_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing on it still fails, as expected without new cells::

   CHECK FAIL flat-timing-func-SS: pins over their transition limit: 1; setup WNS -36.1 ps, TNS -37.4 ps
   CHECK FAIL flat-timing-func-FF: hold WNS -1.3 ps, TNS -1.5 ps
   CHECK FAIL flat-timing-shift-SS: pins over their transition limit: 1
   CHECK PASS flat-timing-shift-FF

The setup miss out of tile 0_2 is gone (+14.0 ps), the hold miss shrank from -3.4 to -1.3 ps, and a
new miss of -1.3 ps appeared on ``scan_in[0]`` into tile 0_0. That path met by 25.8 ps in the top's own
timing: the tile's five hold buffers behind the pin and its early first flop (74 ps before the budget
reference) carry the derates that the timing model leaves out, and the ECO keeps no allowance for
paths into tiles at SS. The summed drop is 2.92% (``make check-ir-sum``), and scan shift passes on
both levels.

Trial: new cells with the whole die routed again
------------------------------------------------

With ``TOP_ECO_CELLS=1`` on the same trimmed database, the ECO added six BUFx8 repeaters (``scan_in``
into the four row-0 tiles at 245 to 359 ps, ``rst_n`` into tiles 0_1 and 0_2 at 304 and 307 ps) and two
HB delay cells, destroyed every signal wire and routed the die again from its guides: seven passes
(5,169, 562, 484, 26, 4, 4, 0 markers) in 90 minutes, 22.7 GB, without DRT-1231. The final layout then
read:

.. list-table::
   :header-rows: 1

   * - figure
     - fifth run
     - trial
   * - flat balance at SS / FF
     - -23.6 to +26.0 / -9.4 to +26.8 ps
     - -22.9 to +26.3 / -8.9 to +23.9 ps
   * - flat setup at SS, pins over their transition limit
     - -36.1 ps, 1
     - -1.0 ps, 4
   * - flat hold at FF
     - -1.3 ps
     - -0.8 ps
   * - setup at SS, hold at FF, one corner a session
     - +3.0 / +5.6 ps
     - +3.9 / +5.2 ps

The repeaters fixed the transition into the tiles, but the reroute moved wires under four of the top's
own pins, which now read 323 to 327 ps against 320 ps (``_16571_/C1``, ``_16430_/C1``, ``_16570_/Y``,
``_16428_/Y``); the ECO had checked slew before its route only. The trial was not signed off, and the
build folder was put back to the fifth run's databases. The ECO needs a pass of Vt swaps after its
route, for slew and for setup into the tiles, before new cells can be its default.

A probe for the next step: the tile's slow timing model written again with the SDC's 5% derates and
transitions of 70 ps on ``clk`` and 40 ps on the other inputs (scratch session, not committed) gave
``scan_in[0]`` a setup constraint of -180.3 / -170.9 ps (rise / fall) against -178.9 / -169.3 ps in the
model in use, and clock tree paths of 287.9 and 378.0 ps against 272.2 and 362.3 ps. The model's
constraint moves by 1.6 ps where flat timing reads the path 27 ps worse, so a better-written model does
not close the gap; paths into tiles need an allowance of about 5% of the tile's insertion and internal
path at SS, as the ECO keeps for the other two differences.
