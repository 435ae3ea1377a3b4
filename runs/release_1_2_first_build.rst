Release 1.2: first build with spare cells and decaps
=====================================================

This is the first build of both levels with the release 1.2 changes: spare groups at both levels,
decaps before detailed routing, the tile's slew ECO by query, the tile's supply pins at the crossings
of the top's M6 straps (*Room in the top's IR drop*) and the top's placement against the
global-route overflow (*Global-route overflow of the top*). It ran in the working checkout. The tile
went from synthesis to its views and its sign-off. The top ran on those views from synthesis; its
results are in the section Top below.

Tile
----

The place stage adds 16 spare groups (256 cells) at the middles of the core's 22 um squares, and the
early sign-off of the placed tile passes `constrained` with the 32 spare flops on `clk`
(``signoff run signoff/wga_tile.toml --early``, 5 checks pass). The tile's targets pass once the
spare flops are left out of the chain count (commit b19afe6).

The route stage puts decaps into every free site after its last placement change. They take 35% of
the rows, and the detailed route converged as before (0 violations, 71 minutes against 98 for
release 1.1 on 8 threads).

::

   decap_cells 16819
   decap_area_um2 2645.19
   row_area_um2 7511.69
   decap_share_of_rows_pct 35.21

Extracted, the route read -80.6 ps of setup (release 1.1: -75.4 ps) and -34.2 ps of hold (release
1.1: +2.0 ps). The hold misses sit behind one clock leaf, ``clknet_3_7_0_product_bank[0]``, whose
six sinks spread over 40 um. The same net carried 13.6 fF in release 1.1 and 28.0 fF here, because
the detailed router took a detour, so its far clock pins saw 58.6 ps of wire delay at FF.

ECO by query
------------

The ECO no longer names nets or places. Four trials on release 1.1's routed tile came first:

.. list-table::
   :header-rows: 1

   * - trial
     - buffers
     - nets routed again
     - pins over 320 ps
     - setup (ps)
     - hold (ps)
     - minutes
   * - every far group buffered, neighbours within 2 um
     - 5
     - 1,072
     - 1 (334.2 ps, a rerouted neighbour)
     - -4.16
     - +1.77
     - 34
   * - groups within 8 um of the driver stay on it, neighbours within 1 um
     - 3
     - 208
     - 0
     - +3.76
     - -3.46 (the scan input beside the driver of ``_00189_``)
     - 23
   * - hold predicted from the placement estimate
     - 3
     - 208
     - not reached
     -
     -
     -

The estimate cannot see the detour that a split driver carried, so the third trial found no hold
endpoint to protect. The ECO now gives a hold buffer to each flop data or scan input left on a split
driver with less than 30 ps over the 6 ps hold margin. Two crashes of the timer were worked round:
``find_timing_paths -through`` and reading a path end after a setup query both ended in signal 11,
so path ends are read out first.

On the release 1.2 tile the ECO split 7 far groups on 5 nets (``_00189_``, ``_03172_``,
``_03246_``, ``net709`` and ``_00042_``), buffered 2 scan inputs left on split drivers and 8 hold
endpoints behind the late leaf (27 buffers), removed 482 decaps for the 35 new cells, and routed
1,027 nets again. The detailed route ended with 0 violations, 0 pins over 320 ps, hold +2.12 ps and
setup -1.78 ps, since the rerouted neighbours cost the worst path 7 ps. The final stage now makes
setup Vt swaps on the ECO's extracted wires before fill (``flow/tile/setup_swaps.tcl``): two swaps
took setup to +3.2 ps with hold at +2.1 ps.

Tile sign-off
-------------

``signoff run signoff/wga_tile.toml -j 8`` on this build: SIGNOFF FAIL, 26 checks pass, two fail.

::

   FAIL  clocks  fail slew/func/TT: 178.74 ps (at most 60), product_bank[0].register[3]$_DFF_P_/CLK; 4 of 3897 pins over
   FAIL  ir      fail drop/VSS: 0.52614 % (at most 0.5), 3.68 mV at operand_bank[3].grad_register[227]$_DFF_P_ (1.863, 79.38)
   figures: power_mw=26.059 setup_slack_ns=0.003178 hold_slack_ns=0.002121 cell_area_um2=4381.7

The clock slew is the detoured leaf above. The ECO was then made to reroute every clock net with a
sink over 50 ps at SS and to give that net's endpoints no hold buffers (commit 5452687). A trial of
that ECO on this tile's route (scratch folder, 6 threads) failed: the rerouted leaf came back with
210.7 ps at its far clock pins at SS, six clock pins stayed over 50 ps, and hold fell to -42.7 ps
because those endpoints got no buffers (setup met, 0 pins over 320 ps, 0 router violations). A
reroute does not cure this leaf. It needs a clock buffer near its far sinks, or a tree that does not
leave six sinks 40 um apart on one net. Until then the ECO's clock reroute is a known weakness.
The ECO now buffers such sinks instead (*Release 1.2: closing the tile*).

The drop is the cost of the supply pins at the crossings. The tile's own analysis now counts its M5
straps from each crossing inward, which on release 1.1's tile read 0.486% on VSS. This build draws
26.06 mW against 25.97 mW, and the worst point lies in the tile's north band near its west edge, where
the route stage's hold buffers cluster (``hold2272`` and ``hold2314`` beside the worst flop). Binned
by 11 um, the north band reads 2.0 to 3.7 mV and the rest of the tile mostly 0.7 to 1.8 mV. The top's
share fell from 2.49% to about 1.05% (measured on release 1.1's top), so the chip's summed drop has
room, but the tile's own 0.5% does not. The fix belongs to the tile's grid, and needs the tile to be built
again. To choose it, copies of this tile's final database were given another grid (``pdngen -ripup``,
the floorplan's grid with one change, the supply pins at the crossings again) and judged by
``signoff run signoff/wga_tile.toml --only power,ir`` alone. The signal wires were left as they were,
so these copies serve the drop analysis only.

.. list-table::
   :header-rows: 1

   * - grid
     - VSS drop
     - power (mW)
   * - as built, regridded (control)
     - 0.526% (3.68 mV)
     - 26.059
   * - M4 straps at 5.4 um instead of 10.8 um
     - 0.522% (3.65 mV)
     - 26.046
   * - M5 straps 0.216 um wide instead of 0.12 um
     - 0.469% (3.28 mV)
     - 26.067

The control reproduces the sign-off figure exactly. The M5 straps carry the current from the stacks
above each rail to the crossings, so their width is what counts. The floorplan now draws them
0.216 um wide (commit 94aaaec), which costs each strap pair 0.19 um of the 5.4 um pitch on M5. The
tile was built again from its floorplan with that grid, through detailed routing (0 violations,
extracted setup -60.0 ps and hold -4.2 ps before the ECO, against -80.6 and -34.2 ps for the first
tile). Its ECO, final stage and sign-off were not run.

Top
---

The top ran from synthesis on these views (``make top-route``, then ``make top-final``). The place
stage put 23 spare groups (368 cells) along the west strip, the north band over columns 2 and 3 and
the east strip, and the route stage 154,013 decaps (45,648 um2, 87% of the top's rows, which lie only
in the strips and channels). The detailed route converged to 0 violations in 68 minutes on 12 threads
(62 minutes for release 1.1) while the tile's second route ran beside it.

::

   Total wire overflow:   10
   route_grt: WNS -10.6 ps, TNS -21.8 ps
   route: WNS -0.7 ps, TNS -0.8 ps
   route: worst hold slack -11.1 ps
   trim: 182 Vt swaps, 88 leaves left outside 20 ps, worst 32.4 ps
   eco: 6 Vt swaps in hold trades, worst hold slack 2.1 ps, worst setup slack 10.2 ps
   eco: 3 Vt swaps for slew, 0 pins over the slew limit left
   final: WNS 2.7 ps, TNS 0.0 ps
   final: worst hold slack 2.1 ps

The global route ended with 10 wire overflows (157 in release 1.1, 3 in the placement trials on
release 1.1's floorplan at 4 threads), so the goal of 0 is not met. ``make check-spares-top`` and
``make check-spares-tile`` pass on both final databases: every group is whole, no spare cell was
moved, resized or swapped by any stage, and neither netlist holds a decap. The farthest top register
from a top group is ``tile_reset[1]`` in the north band over column 1 (102.9 um, x + y), since that
area gets no group; the tile's farthest register is 23.1 um from its group.

``signoff run signoff/wga_top.toml --only gatesim,equiv,frozen,placement,macros,grid,routing,power,ir,lvs,parasitics,slack,clocks,electrical,constrained -j 6``
on this top: all 15 checks pass (SIGNOFF PARTIAL, since the rest were left out; `drc`, `rtl`,
`crossings` and the RTL checks were not run on this build). `frozen` holds pins, pin order and
outline to release 1.1's start DEF, `equiv` passes with the spare flops in the final netlist, and
`lvs` with the decaps in the layout.

::

   PASS  frozen       3 of 3 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  lvs          7 of 7 items passed, 374 s
   PASS  ir           2 of 2 items passed, 705 s
   figures: power_mw=364.13 setup_slack_ns=0.007714 hold_slack_ns=0.00211 ir_drop_pct=1.114

The top's drop is 1.114% (7.80 mV) against 2.49% in release 1.1, with each tile drawing this tile's
26.06 mW at its pins under the top's M6 straps.

``runs/wga_top_release_1_2_spares.png`` is this top's final layout with the groups labelled, drawn by
its final stage. ``runs/wga_tile_release_1_2_spares.png`` is the first tile's final layout with its 16
groups labelled, drawn by ``flow/tile/images.tcl`` from its final database. The summed drop of the
two sign-off reports (``checks/layout/ir_sum.py``) is 1.640% against 3%, with the tile's 0.526%
failing its own share.

CI
--

``.ci/run`` passed in a fresh clone of commit 57886b3 with an empty HOME (2,817 s at the lowest
priority beside both routes; earlier landings took about 830 s on an idle machine).
