Own checks on the routed tile and the globally routed top
=========================================================

The project's own checks (``checks/``, run by ``make own-checks`` from ``checks/checks.mk``) cover what
sign-off does not: scan shift through every chain, a four-state reset simulation, and the layout targets
(SLVT share, utilization, channels, clock insertion delay and skew, summed IR drop). This record is their
first run, with commit 6f5af0a of the scripts.

The tile was checked on its routed results (``final.v``, ``final.odb``, ``final.spef``, the chain report
and the SS and FF views), copied to ``build/checks/tile_copy`` before the next tile run overwrote them.
The routed top did not exist yet, so the top was checked on its global-route database
(``build/wga_top/grt.odb``) as a stand-in. We wrote its netlist with ``write_verilog`` and linked both into
``build/checks/top_standin`` as ``final.v`` and ``final.odb``. Every top figure below comes from that
stand-in. The top has no clock tree at this stage, so its clock figures and parasitics are estimates that
say nothing about the routed top yet.

.. code-block:: sh

   make -f checks/checks.mk own-checks CHECK_TILE_BUILD=build/checks/tile_copy \
       CHECK_TOP_BUILD=build/checks/top_standin CHECK_TOP_SPEF=estimate CHECKS_OUT=build/checks/standin

The whole run took 5 min 11 s. Five checks passed and ``ir_sum`` failed, because neither level has a
sign-off report with an IR figure at ``build/signoff/*/report.json`` yet.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what was judged
   * - ``reset_tile``
     - pass
     - ``res_valid`` known in all 100 cycles after a 6-edge reset
   * - ``reset_top``
     - pass
     - seven control outputs known in all 100 cycles after an 8-edge reset
   * - ``scan_tile``
     - pass
     - 4 chains, every bit at the reported length and polarity
   * - ``scan_top``
     - pass (stand-in)
     - 24 chains through the tiles' chains, every bit at the reported length and polarity
   * - ``layout``
     - pass (top on the stand-in)
     - SLVT share and channels between tiles
   * - ``ir_sum``
     - fail
     - no sign-off report with ``ir_drop_pct`` for either level

Scan shift
----------

The bench drives every ``scan_in`` at once with ``scan_en`` high and a 10 ns clock. Each chain gets a
walking one and an alternating run, each 16 bits longer than the longest chain, then random bits and a
flush as long as the longest chain. The one enters at a different cycle on each chain and the random bits
differ between chains, so two crossed chains would fail. The script compares every bit that comes out
against the bit sent exactly one chain length earlier, inverted when the length is odd, because each
SDFH flop has only QN. It also finds where the last 64 output bits sit in the input, which gives the
measured length when a chain is wrong.

Combinational cells use the kit's Verilog models, renamed for the L and SL threshold voltages. The flops,
latches and clock gates use the project's models in ``checks/scan/scan_cells.v``, which update on
non-blocking assignments. The kit's own sequential models update in the active region, and in a zero-delay
simulation a flop one clock-tree buffer deeper than its neighbour would capture the neighbour's new value.

Top chain i (2t + h) runs through chains 2h and 2h + 1 of tile t and then through the top's own flops.
The script takes its expected length from both chain reports and checks the report's start lines against
that rule.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - lengths (flops)
     - bits checked per chain
     - wrong bits
     - compile, simulation
   * - tile (Verilator)
     - 4
     - 965, 965, 965, 966
     - 2,220 to 2,221
     - 0
     - 23 s, under 1 s
   * - tile (Icarus, four-state)
     - 4
     - 965, 965, 965, 966
     - 2,220 to 2,221
     - 0
     - 2 s, 64 s
   * - top stand-in (Verilator)
     - 24
     - 2,112 to 2,114
     - 4,516 to 4,518
     - 0
     - 223 s, 1 s

Verilator is the default, with three build jobs and one simulation thread. The Icarus run on the tile gave
the same samples once each chain had filled, and is kept as an option (``--simulator icarus``). An Icarus
run of the top would take about 40 minutes by the tile's rate, so it was not run.

To see the check fail, we bypassed one flop of tile chain 2 in a copy of the netlist: the ``SI`` of
``exponent_bank[6].register[410]`` was moved from the ``QN`` of ``register[411]`` to that flop's own
``SI`` net (``_01014_`` to ``_01012_``).

.. code-block:: text

   $ python3 checks/scan/scan_check.py --level tile --tile-netlist build/checks/bad/tile_skip.v \
         --tile-chains build/checks/tile_copy/reports/scan_chains.txt --out build/checks/bad/scan
   port  report  measured  inverts  bits checked  wrong
      0     965       965      yes          2221      0
      1     965       965      yes          2221      0
      2     965       964       no          2221   1115
   FAIL: scan_out[2]: 1115 wrong bits, first at cycle 965, report length 965, measured length 964
      3     966       966       no          2220      0
   CHECK FAIL scan_tile: scan_out[2]: 1115 wrong bits, first at cycle 965, report length 965, measured length 964

The default run of ``check-scan-top`` also fails for now, because ``build/wga_top/final.v`` does not
exist.

Four-state reset
----------------

Icarus 13 compiles the whole RTL with ``-g2012``, packages included, so the check runs on the RTL and not
on a synthesized netlist. Icarus notes 540 constant selects inside ``always_*`` processes (for example
``wga_tile_adder.sv`` line 25) and makes those processes sensitive to the whole vector. This changes no
result. Every flop and memory word starts at X. ``rst_n`` is low from power-up for exactly the minimum
number of rising edges in the interface specification (8 at the top, 6 at the tile), with the other
inputs quiet (no valid, ``e_ready`` high, ``scan_en`` low). The outputs are then sampled at every falling
edge for 100 cycles.

The control outputs are ``w_ready``, ``e_valid``, ``e_last`` and the four ``st_*`` outputs at the top,
and ``res_valid`` at the tile. ``e_data``, ``res_acc``, ``res_data`` and ``scan_out`` have no defined
value after reset, so they are reported and not judged. After the minimum reset, no control output was X
or Z in any cycle. ``w_ready`` was high from the first cycle, and ``e_data`` and ``res_data`` stayed X,
as the specification allows.

.. list-table::
   :header-rows: 1

   * - reset edges
     - top
     - tile
   * - minimum (8 and 6)
     - pass
     - pass
   * - one short (7 and 5)
     - pass, no X remains
     - pass, no X remains
   * - shortest without X
     - 3
     - 2
   * - 2 at the top, 1 at the tile
     - fail
     - fail

A reset one edge short leaves no X, so it does not serve as the bad input. In this idle simulation, the
RTL clears its control state in 3 edges at the top and 2 at the tile. The specified minimums are longer
because they must also clear beats in flight, and the benches test that. We used a 2-edge reset at the
top as the bad input:

.. code-block:: text

   $ python3 checks/reset/reset_check.py --level top --reset-edges 2 --out build/checks/bad/reset
   output        X or Z cycles  first known  last
   w_ready                   0            0     1
   e_valid                   0            0     0
   e_last                    1            1     0
   st_busy                   1            1     0
   st_done                   1            1     0
   st_error                 95            1     x
   st_special                1            1     0
     UNKNOWN st_error cycle 6 value x
   CHECK FAIL reset_top: e_last is X or Z in 1 of 100 cycles after reset (and 4 more)

``st_error`` becomes known for a few cycles and then turns X again and stays X. Note that an RTL
simulation is optimistic where an ``if`` reads an X condition, so this check cannot see every X that a
netlist would carry.

As a one-off cross-check, we ran the same reset on the netlists in Icarus, with the kit's own sequential
models (four-state UDPs) in place of the project's. The tile's routed netlist and the top stand-in with
twelve tile netlists inside showed no X on any control output in 40 cycles after resets of 8, 7 and 3
edges at the top and 6 down to 2 edges at the tile. With 2 edges at the top, five control outputs were X
in the first cycle only, and with 1 edge at the tile ``res_valid`` was X in the first cycle only. The
netlist therefore agrees with the RTL on the minimum lengths. It carries the 2-edge ``st_error`` X for
one cycle, not 95. This bench is not part of ``checks/`` and was not committed.

Layout targets
--------------

``checks/layout/layout_level.tcl`` reads one level's database in OpenROAD, once at SS and once at FF, and
``layout_check.py`` puts the four runs together. SLVT counts the cells whose master ends in ``_SL``, over
all standard cells except taps, fillers, decaps and macros. The chip total counts the top once and the
tile twelve times. Utilization is the standard-cell area without taps over the core area less the macros.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top (stand-in)
     - chip
     - limit
   * - cells
     - 29,609
     - 25,217
     - 380,525
     -
   * - SLVT cells
     - 4,782
     - 2,506
     - 59,890
     -
   * - SLVT share
     - 16.15%
     - 9.94%
     - 15.74%
     - at most 25%
   * - utilization
     - 56.21%
     - 8.59%
     -
     -

The channels come from the macro placement. For each tile the script finds the nearest macro on each side
whose span overlaps the tile's, and otherwise the die edge. The 17 channels between tiles are 9.666 um
between columns and 8.370 um between rows, within the specification's 10 um. Tiles are 29.234 to 37.594 um
from the east memories, and 10.800 um (south), 19.872 um (west) and 51.570 um (north) from the die edge.

Clock figures are the late rising arrival at every flop's clock pin, with the SDC's 5% derate, and
OpenSTA's ``report_clock_skew`` and ``report_clock_latency`` are kept whole in the ``.sta`` file beside
each figure file.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - insertion min (ps)
     - mean (ps)
     - max (ps)
     - max less min (ps)
     - STA setup skew (ps)
     - STA hold skew (ps)
   * - tile
     - SS
     - 364.8
     - 380.7
     - 413.0
     - 48.2
     - 276.5
     - 176.6
   * - tile
     - FF
     - 209.6
     - 220.9
     - 243.7
     - 34.1
     - 173.9
     - 101.5
   * - top (stand-in)
     - SS
     - 1,344.2
     - 1,570.2
     - 1,658.8
     - 314.6
     - 617.5
     - -855.4
   * - top (stand-in)
     - FF
     - 602.7
     - 688.2
     - 730.3
     - 127.6
     - 272.1
     - -311.7

The tile's STA skews are set by the root clock gate's enable check (``root_gate.kit_gate/CLK`` as target),
not by flop pairs. The balance of the top's flops and memories to the tiles' flops (tile clock pin plus
the tile's mean insertion delay) is reported against the plan's 30 ps and not judged. On the stand-in it
is -380.7 to -66.0 ps at SS, because the top has no clock tree yet.

To see the check fail, we moved ``u_tile_1_2`` 5 um east in a copy of the stand-in database:

.. code-block:: text

   $ python3 checks/layout/layout_check.py --tile-odb build/checks/tile_copy/final.odb \
         --tile-spef build/checks/tile_copy/final.spef --top-odb build/checks/bad/top_tile_moved.odb \
         --top-spef estimate --tile-slow-lib build/checks/tile_copy/views/wga_tile_slow.lib \
         --tile-fast-lib build/checks/tile_copy/views/wga_tile_fast.lib --out build/checks/bad/layout
   u_tile_1_1     u_tile_1_2                 east      14.666
   u_tile_1_2     u_tile_1_3                 east       4.666
   between tiles       17 channels, 4.666 to 14.666 um
   FAIL: channel between tiles of 14.666 um, over the specification's 10 um
   CHECK FAIL layout: channel between tiles of 14.666 um, over the specification's 10 um

Summed IR drop
--------------

``ir_sum.py`` reads ``ir_drop_pct`` and the drop of each rail from the ``ir`` check of both levels'
sign-off reports and judges the sum of the two worst figures against the specification's 3%. It fails
now because neither default report exists. We tried it with the tile's full sign-off run from earlier
(0.153%) and two top reports made for the purpose from that file, with the top's figure set by hand.

.. code-block:: text

   $ python3 checks/layout/ir_sum.py --tile-report build/so/tile_full/report.json \
         --top-report build/checks/bad/top_ir_high.json --out build/checks/bad/ir_top_ir_high
   rail     top %  tile %   sum %
   VDD      2.900   0.151   3.051
   VSS      2.900   0.153   3.053
   worst    2.900   0.153   3.053   (ir_drop_pct, limit 3.0)
   CHECK FAIL ir_sum: summed IR drop 3.053% over the specification's 3.0%

With the top's figure at its 2.5% share, the sum is 2.653% and the check passes. These two top figures are
not measurements.

Tile rerun
----------

The tile flow was rerun with ``scan_en`` and every port buffered and the ECO done by Vt swaps alone. We
copied its new routed results to ``build/checks/tile_second`` and ran the scan and layout checks again,
with the same top stand-in:

.. code-block:: sh

   make -f checks/checks.mk check-scan-tile check-scan-top check-layout -k \
       CHECK_TILE_BUILD=build/checks/tile_second CHECK_TOP_BUILD=build/checks/top_standin \
       CHECK_TOP_SPEF=estimate CHECKS_OUT=build/checks/second

All three passed in 4 min 36 s. The chains kept their lengths (965, 965, 965 and 966), and every bit came
out right at both levels.

.. list-table::
   :header-rows: 1

   * - tile figure
     - first routed tile
     - rerun
   * - cells
     - 29,609
     - 30,186
   * - SLVT share (tile)
     - 16.15%
     - 15.93%
   * - SLVT share (chip)
     - 15.74%
     - 15.54%
   * - utilization
     - 56.21%
     - 57.28%
   * - insertion delay at SS, min, mean and max (ps)
     - 364.8, 380.7, 413.0
     - 365.7, 383.7, 425.4
   * - insertion delay at FF, min, mean and max (ps)
     - 209.6, 220.9, 243.7
     - 211.6, 222.6, 250.1
   * - STA setup and hold skew at SS (ps)
     - 276.5, 176.6
     - 300.9, 198.9

A further pass of the tile's ECO changed only threshold voltages. On those results (copied to
``build/checks/tile_third``, the set in place when the tile's sign-off report was written), the same three
checks passed again. The tile has 4,832 SLVT cells of 30,186 (16.01%), the chip 15.61%, and the clock
figures did not change.

That sign-off report gives the tile an ``ir_drop_pct`` of 0.176% (VDD 0.176%, VSS 0.165%), inside its 0.5%
share. ``ir_sum`` on the default paths still fails, now only on the missing top report:

.. code-block:: text

   $ python3 checks/layout/ir_sum.py
   CHECK FAIL ir_sum: sign-off report build/signoff/wga_top/report.json missing or empty

Top with a clock tree
---------------------

A clock-tree database of the top from its flow under development (``build/top_back/r2/cts.odb``, built
against the same tile views) gave the layout check its first look at a top clock tree. We copied it to
``build/checks/top_cts`` and ran the layout check on it with the tile above, again with estimated
parasitics. It passed.

.. list-table::
   :header-rows: 1

   * - top figure
     - global-route stand-in
     - with clock tree
   * - cells
     - 25,217
     - 37,170
   * - SLVT share (top, chip)
     - 9.94%, 15.61%
     - 6.84%, 15.15%
   * - utilization
     - 8.59%
     - 10.27%
   * - flop insertion delay at SS, min, mean and max (ps)
     - 1,337.9, 1,563.6, 1,652.2
     - 396.7, 440.8, 520.4
   * - tile clock pins at SS (ps)
     - 1,337.9
     - 146.9 to 172.3
   * - top flops and memories less the tiles' flops, SS (ps)
     - -383.7 to -69.4
     - -142.4 to -18.7
   * - the same at FF (ps)
     - -222.6 to -95.0
     - -78.7 to -4.4

On this database, the top's registers arrive up to 142 ps before the tiles' flops at SS, outside the
plan's 30 ps. The tiles' flop arrival here is the tile clock pin's arrival plus the tile's own mean
insertion delay at the same corner (383.7 ps at SS, 222.6 ps at FF). OpenSTA's path report agrees with
the pin figure, with ``u_tile_0_0/clk`` at 128.6 ps on the early capture path. These figures are
estimates on an unrouted tree.

Not run
-------

- The routed top (``build/wga_top/final.*``) did not exist, so ``scan_top`` and the top's layout figures
  ran on the global-route stand-in, and its clock figures rest on estimated parasitics with no clock tree.
- ``ir_sum`` has no real top figure yet.
- The reset check judges the RTL only. The netlist reset simulation above was run once by hand and is not
  a make target.
- The scan check does not simulate the kit's sequential models, for the reason given above.

Spare cells and decaps
----------------------

Release 1.2 adds spare groups and decaps at both levels, and ``checks/layout/spare_check.py``
(``make check-spares-tile`` and ``check-spares-top``, both in ``own-checks``) judges them on a level's
``final.odb`` and ``final.v`` against the record ``reports/spares.txt`` that the flow writes when it
inserts the groups. ``spare_level.tcl`` lists the spare cells with their pins, the tie nets, the registers
and the decaps, and the script judges the list. It fails when:

- a required group is missing (at the tile r0c0 to r3c3, at the top every group of the record) or lacks
  one of its 16 cells, or a cell has another master than its role's;
- a recorded cell was removed, or its master, place, orientation or placement status (FIRM, which is DEF's
  FIXED) differs from the record, or a cell other than a flop lost its dont-touch, or a ``spare_*`` cell is
  not in the record;
- an input is not on its group's tie net of the right polarity, a flop's ``CLK`` is not on a clock net, an
  output other than a tie cell's is connected, or a tie net reaches another cell or a port;
- the netlist holds a decap, or another number of spare cells than the database;
- the record or the database is missing, or OpenROAD does not finish.

It also reports each group's centre (the mean of its cells' centres), the Manhattan distance from every
flop and latch of the level (spare flops left out) to the nearest group, and the decap count, area and
share of the core rows. None of these figures has a limit.

The trial tile placement with spares was not written in time, so we inserted the groups with
``insert_spare_groups`` into a copy of the signed-off tile's ``place.odb`` (commit 4a37809), with the
points of ``flow/tile/place.tcl``, and wrote its netlist. The check passed in under a second:

.. list-table::
   :header-rows: 1

   * - figure
     - tile trial
   * - groups, cells
     - 16, 256
   * - group centres
     - 14.1 to 79.2 um in x, 12.0 to 77.3 um in y, about 21.7 um apart
   * - registers nearest to one group
     - 52 (r2c0) to 386 (r0c2)
   * - register distance to the nearest group
     - mean 11.07 um, largest 23.05 um
   * - decaps after ``insert_decaps`` on the same copy
     - 19,050 cells, 3,142.60 um2, 41.84% of 7,511.69 um2 of rows

The decap figures agree with ``decap_report``. On the release 1.1 databases, which have no spares, both
targets fail as they should:

.. code-block:: text

   CHECK FAIL spares_tile: spare record /var/cache/wga/r11/wga_tile/reports/spares.txt missing or empty
   CHECK FAIL spares_top: spare record /var/cache/wga/r11/wga_top/reports/spares.txt missing or empty

To see it fail on bad input, we changed copies of the trial database. A dont-touch cell cannot be
resized, moved or removed in odb, so each change clears the flag first and sets it again after.

.. code-block:: text

   one NAND2 resized to x2 and one XOR2 moved a site east
   Cells changed since insertion: 2
     spare_r1c2_nand2_0: master NAND2x1_ASAP7_75t_L -> NAND2x2_ASAP7_75t_L
     spare_r3c0_xor2: place (15228, 76140) -> (15444, 76140) dbu
   CHECK FAIL spares_tile: 1 fault in the spare groups, first spare_r1c2_nand2_0 is a NAND2x2_ASAP7_75t_L,
   expected NAND2x1_ASAP7_75t_L (and 1 more)

   group r2c1 and its tie nets removed
   CHECK FAIL spares_tile: group r2c1 is missing (and 1 more)

   an inverter's output on the tie net, a NOR2 input opened, a flop's clock on the tie net
   CHECK FAIL spares_tile: 3 faults in the spare groups, first spare_r0c1_flop_1/CLK is on spare_r0c1_lo
   (SIGNAL), not a clock net

   the netlist written without removing the decaps
   CHECK FAIL spares_tile: 19050 decaps in the netlist, first DECAP_0_1007

A clock net is one that odb types CLOCK or that reaches the clock pin of a cell other than a spare. The
second case is needed because the top's ``clk`` net is still typed SIGNAL before its tree is built, and a first
version that asked for the type alone failed the top's placement on every spare flop.

At the top we inserted four groups (``w0`` to ``w2`` by the west edge, ``e0`` by the east edge) into a copy
of the release 1.1 top's ``place.odb`` at points picked by hand. The check passed there in about a second
(64 cells, 4,389 registers, largest distance 316.28 um, which says only that four groups are too few).
No routed database with spares existed, so the check has not yet seen the stages after placement.

Spare flops in the scan check
-----------------------------

The stitch runs before the spares are inserted, so the spare flops are in no chain. ``scan_check.py`` now
counts the scan flops of the level's own netlist and fails unless they equal the flops of its chain
report, with the ``spare_*`` flops left out by name and their count reported. A spare flop named in a
chain report also fails. The tile trial's netlist shifted through all four chains in Icarus (3,861 flops
chained, 32 spare flops left out, no wrong bit). On the release 1.1 top the count is 4,389 against 4,389.
A copy of that netlist with one more scan flop failed (``4390 scan flops in the netlist, 4389 in its
chains``), as did a chain report with a spare flop added.
