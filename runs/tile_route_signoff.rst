Tile routing, ECO and first sign-off runs
=========================================

Three runs of the tile from placement to GDS, each followed by a full ``signoff run
signoff/wga_tile.toml``. The RTL is that of commit a10ec17 in all three. Detailed routing takes
about 70 minutes on 8 threads and 13 GB.

First sign-off, flow of session start
-------------------------------------

The earlier routed tile failed ``structure`` (four lockup latches not listed), ``routing``, ``lvs``
and ``parasitics`` (43 open nets left by the ECO's partial reroute), ``clocks`` (port skew 56 ps at
``scan_lockup_1``, limit 47 ps) and ``electrical``::

    fail slew/func/SS: 4002 pins over; worst grad_scale[0]$_DFF_P_/SE 37.57 ns (at most 0.32)
    fail port_buffers: 7 ports meet logic with no buffer or pad between: op_en, op_valid, rst_n, ...

``scan_en`` was held at 0 by case analysis in the flow too, so repair never buffered it. Flow
4687015 reads a flow SDC with ``scan_en`` free and its paths cut, buffers every port, moves each
lockup latch to the tree net whose arrival is nearest the mean (30 to 37 ps earlier), and replaces
the ECO's resize and reroute by Vt swaps with ``replace_cell``, which keep every wire.

Flow 4687015 and flow b46edf0
-----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - flow 4687015
     - flow b46edf0
   * - global route, after repair (WNS / TNS)
     - -12.1 / -22.7 ps
     - -18.8 ps (worst)
   * - detailed route, extracted (WNS / TNS)
     - -77.4 / -390.9 ps
     - -75.4 / -415.5 ps
   * - ECO Vt swaps for setup
     - 21
     - 22
   * - after ECO, setup / hold (flow's own report)
     - +5.9 / +2.5 ps
     - 0 / +2.0 ps
   * - sign-off setup / hold
     - +3.2 / +2.5 ps
     - +2.4 / +2.0 ps
   * - sign-off slew misses (SS)
     - 112 pins, then 16 after the slew swaps (worst 339 ps)
     - 21 pins (worst 555.5 ps)
   * - DRC markers after detailed route
     - 0
     - 0
   * - SLVT share
     - 16.0%
     - 15.7%
   * - sign-off verdict
     - FAIL, electrical only
     - FAIL, electrical only

The second run repairs slew to 80% of the limit and hold with 10 ps before detailed routing. It added
589 hold buffers, and extracted hold still came out at +2.0 ps, on scan paths into the operand
registers. Its slew is worse: a few routed nets of x1 flops now reach 555 ps at SS, and their drivers
are already SLVT, so the ECO cannot mend them without new cells and an incremental route. That stays
open in ``signoff/pending``. Every other check passes: placement, structure, equivalence, RTL match,
crossings, LVS trace, routing (0 markers, no open), parasitics, slack at all corners in both modes,
clocks, SDC, power (8.90 mW), IR drop (0.176% on the first run) and DRC.

Slew ECO and a passing sign-off
-------------------------------

The 21 pins over the limit lay on two nets of x1 scan flops, ``_00189_`` (10 loads, 172.6 um, 33.3 fF)
and ``_03172_`` (9 loads, 147.7 um, 29.0 fF). Their global route detours round the congested north-west
operand banks, and the detailed route only followed it. An x4 flop would still leave 340 ps at the far
loads, and a reroute of the two nets inside their own boxes did not converge (837 markers after five
router passes). About 720 of those markers were M1 and M2 spacing between clock nets and the rails,
which the router reports as soon as it runs on the routed tile and sign-off's DRC does not see.

The ECO stage (flow eac6798) now keeps every route and splits the two nets instead. Three BUFx4f SLVT
buffers go about half way to the far load groups, and a hold buffer goes on the scan input beside the
first driver, whose path got faster. Only the new cells are legalised, only the split nets lose their
wires, and the detailed router runs with the clock nets' spacing rule off (put back before the database
is written), which cleared the clock markers. The router needed seven passes (187, 69, 56, 13, 9, 9, 0
markers) and 10.7 minutes, the stage 901 s on six threads. The buffer plan names the two nets and their
loads, so a new synthesis stops the stage with an error until the plan is updated.

The full sign-off of that tile (``signoff run signoff/wga_tile.toml -D tile_build=build/tile_slew``,
with ``--record``) ends ``SIGNOFF PASS wga_tile: 27 passed``::

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: ... cell_area_um2=4347.8 wire_length_um=2.0258e+05 power_mw=8.8993 setup_slack_ns=0.002345 hold_slack_ns=0.002027

.. list-table::
   :header-rows: 1

   * - figure
     - before the slew ECO
     - after
   * - pins over 320 ps at SS
     - 21 (worst 555.5 ps)
     - 0 (the split nets 124 ps)
   * - setup at SS (sign-off)
     - +2.39 ps
     - +2.35 ps
   * - hold at FF (sign-off)
     - +2.00 ps
     - +2.03 ps
   * - IR drop (sign-off)
     - 0.176%
     - 0.174%

Two nets stay just under the limit, ``_08064_`` at 305.6 ps and ``_21088_`` at 309.1 ps. The top was
not yet built on these views: its run of flow 4bce1cf uses the views of flow b46edf0.

Rebuilt by make
---------------

The signed-off tile had been built in a folder of its own, partly by hand. ``make tile-views`` then
rebuilt it from synthesis in an empty folder from the committed flow (flow 257c1cd, which changed only
how the stamps hash their inputs): synthesis, floorplan, placement and tree databases came out
byte-identical, the route stage's SPEF equal but for its date line, and the ECO, final and view stages
gave the same LEF, the same three Liberty views, the same netlist and DEF, and a GDS that differs only
in its 906 bytes of record dates. Route 80 minutes on eight threads, ECO 819 s on six.

That build is now ``build/wga_tile``, and ``signoff run signoff/wga_tile.toml -j 6 --record`` on it
ended in SIGNOFF PASS wga_tile (27 passed), with the same figures as before, so ``runs/signoff.csv``
did not change: setup +2.345 ps, hold +2.027 ps, power 8.8993 mW, cell area 4,347.8 um2.

Sign-off at full-load power
---------------------------

The tile bench gained a sustained full-load run (``workload``: 20 back-to-back passes of n = 7 to 10,
a beat every cycle, random operands on every lane), which the sign-off command takes as the tile's power
workload, measured over the run's load window (``from_ns`` and ``to_ns`` in ``signoff/wga_tile.toml``),
and an extra bench that counts the edges behind every clock gate. ``signoff run signoff/wga_tile.toml
-j 4 --record`` on the unchanged tile (flow 257c1cd, commit d146bef) ended in SIGNOFF PASS wga_tile,
27 checks:

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile_random`` workload
     - ``workload`` over its load window
   * - power
     - 8.90 mW
     - 25.97 mW
   * - static drop, VDD / VSS
     - 0.174% (worst rail)
     - 0.36% / 0.43%

A twelfth of the tiles' share of the top's own full-load run is 25.0 to 25.4 mW, within 4% of the
tile's figure; the tile bench's operands toggle on every lane at random, while the top workload's
vectors come from the model's sub-block sweep.
