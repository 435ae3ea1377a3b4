Top fences, clock tree and global route
=======================================

These runs took the top from the fenced placement through the clock tree to global route with the
project's own stages (``flow/top/``). The tile views were copies of two routed tile runs, taken so that
a rewrite could not reach a run halfway: the first (views of 06:15 UTC) served synthesis and placement,
the second (views of 09:26 UTC, same LEF) the clock tree and routing. The copied placement was carried
over to the second set, since the LEF and the pin positions are the same. Times are at SS in functional
mode with estimated parasitics, hold at FF. Neither set is the tile run that the default make targets
will read.

Fences
------

The earlier placement had five ``op_valid`` flops pulled into the east strip (-99 ps). Placement now
fences the ingress and the configuration into the west strip, the collection, slots, amax and egress
into the east strip and the status into the east end of the north band. Only flops and clock gates
keep their module's name after synthesis, so the gates between them join the strip of the named cells
around their cone. Of the 14,934 cells, 4,352 went west, 10,179 east, 47 north and 354 stayed free
(reset buffers, tie cells and cones that touch two strips).

Three tool faults shaped the stage. Global placement counts every blockage, soft ones too, into each
fence and then diverges (GPL-0304), so the channels' blockages are lifted for it and put back. The
timing-driven passes stop on a buffer of their own virtual repair (RSZ-2008), so placement is no longer
timing driven. Legalisation over the groups ran for many minutes, so the fences are removed once global
placement has ended, which also lets the repair buffers go anywhere.

Every port now meets a buffer (``buffer_ports``, 1,877 inputs and 95 outputs), and the stages read
``wga_top.flow.sdc``, which frees ``scan_en`` and gives it two cycles.

::

   Fence east: 10179 cells
   Fence free: 354 cells
   Fence north: 47 cells
   Fence west: 4352 cells
   place: WNS 0.7 ps, TNS 0.0 ps
   place: worst setup slack to tile inputs: 68.5 ps

The first tile views had an unbuffered ``scan_en`` (4.6 pF at each tile pin, 11 ns of setup). The
placement above, and the routing below, were therefore timed with a development SDC that also takes
``scan_en`` out of timing. That SDC is not committed. The tile views of 09:26 have 0.6 fF there.

Clock tree
----------

With the tiles on the port's net, the tree builder put the twelve tiles and the 84 clock gates on one
macro tree and padded every branch with delay buffers. The tiles' flops came out at 746 ps and the
registers at 814 ps. The stage now builds the register tree alone, gives the tiles a trunk of their own
(a root buffer at the clk pin, a centre buffer, one buffer for each tile row and two leaves for each
row, every tile pin 49 um from its leaf) and then delays the early side at its root. Each memory gets a
clock buffer of its own beside its pins. Hung straight on a leaf net 100 um away, the memories were
clocked 120 to 190 ps after the registers and hold repair ran out of buffers (RSZ-0060 at 7,958).

The tiles' flops are taken at the tile pin plus the middle of the view's min and max clock tree paths
(316.7 ps at SS, 195.9 ps at FF for the 09:26 views).

.. list-table::
   :header-rows: 1

   * - figure
     - SS (ps)
     - FF (ps)
   * - tile clk pins
     - 315 to 324
     - 196 to 202
   * - tile flops, mean
     - 634.8
     - 393.5
   * - top registers, mean after repair
     - 645.1
     - 403.4
   * - top registers, earliest to latest
     - 596 to 718
     - 367 to 460
   * - memory clock pins
     - 612 to 654
     - 378 to 415

So the registers' mean is 10 ps after the tiles' flops, but single registers spread over 122 ps, and one
memory (``u_result_mem_0``) is 33 ps early, outside the 30 ps window. The tree is about 400 ps deep at
FF, and the derates on both branches cost up to 40 ps of hold where branches part near the root, so
hold repair added 6,938 buffers.

::

   cts: WNS 0.7 ps, TNS 0.0 ps
   cts: worst setup slack to memory inputs: 293.9 ps
   cts: worst hold slack 5.9 ps

Global route
------------

The global-route stage with resistance-aware layer assignment ran its 20 extra iterations (28 minutes
on two threads) and left overflow. A plain global route of the same placement showed where: 850 gcells,
755 of them at the top of row 0 over columns 0 and 1, where the activation wires run down to the north
edges on M7 and through the channel between the columns. The route stage therefore leaves 10% of M6 and
M7 instead of 25% and routes without the resistance-aware assignment, which took two minutes an
iteration. It still leaves an overflow.

::

   M6             2160328        431068           19.95%             1 /  0 / 80
   M7             3328632        476403           14.31%             1 /  2 / 35
   Total         12090797       2192493           18.13%             4 /  6 / 225
   route_grt_before_repair: WNS -130.4 ps, TNS -4458.1 ps
   route_grt_before_repair: worst setup slack to top registers: -101.5 ps

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
   * - unfenced, chains on flops
     - placement
     - -99.0
     - -344
     -
     -
   * - fenced
     - placement
     - +0.7
     - 0
     -
     -
   * - fenced
     - clock tree
     - +0.7
     - 0
     - +5.9
     -
   * - fenced, plain route, 10% on M6 and M7
     - global route, before repair
     - -130.4
     - -4,458
     -
     - 225

The route stage then repaired on these wires, and its incremental global route after the repair stopped
on the overflow (``GRT-0232 Routing congestion too high``, route.tcl line 39, after 50 minutes), so no
detailed route was started.

What is not done
----------------

Detailed routing, the final stage (fill, netlist, SPEF, merged GDS, the flow's own drop analysis) and
sign-off were not reached on these copies, and the default make targets were not run against the tile
run that follows. The overflow above has to be cleared before detailed routing as the flow intends:
the resistance-aware route with the lower M6 and M7 margin was not run to its end. The register spread
and the memory outside the window are not yet fixed.

Second route: CUGR, delay cells and a repair stage
--------------------------------------------------

These runs (flow commits a6a0098 to c3b06c3, tile views of flow b46edf0 in ``build/wga_tile/views``)
start again from synthesis with the default make targets. Placement and the tree came out as before
(placement +1.8 ps, registers 645.1 ps against the tiles' flops at 635.5 ps at SS).

Hold repair after the tree now may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the
platform's ``*xp*`` pattern bars. The 2,567 hold endpoints before repair were nearly all the 1,910 west
inputs, whose budget starts at the registers' mean arrival, so each needed 50 to 130 ps at FF. With delay
cells the repair took TNS from -99,017 ps to -93 ps for +0.4% of cell area, where the run before added
6,938 buffers. It stopped (RSZ-0064) at -19.4 ps on a few ingress control registers.

The route before had read -130 ps at global route against +0.9 ps after the tree. We routed the tree's
database globally four ways and read the layers of the worst nets (``report_wire_length -global_route``).
The stock router puts long nets on the lowest layers with room: a 307 um net of the ``scan_en`` tree
had 301 um on M2 and M3 (46 and 36 ohm/um, against 12 on M6).

.. list-table::
   :header-rows: 1

   * - global route of the tree
     - run time
     - WNS (ps)
     - worst slack into the tiles (ps)
   * - stock, 25% of M2 to M5 and 10% of M6 and M7 kept free
     - 656 s
     - -311.9
     - -192.2
   * - stock, resistance-aware
     - 676 s
     - -307.3
     -
   * - stock, 60% of M2 and M3 kept free
     - 527 s
     - -320.7
     -
   * - CUGR
     - 45 s
     - -299.3
     - +46.8

The remaining misses were all on the ``scan_en`` tree, which the flow SDC timed in two cycles. That signal
changes only with the scan clock and sign-off holds it constant in both modes, so the flow SDC now cuts its
paths as the tile's does, and the flat timing check's shift run times them against the scan clock with
the case analysis lifted. With that, CUGR's route of the tree read -28.4 ps before repair.

A second CUGR run in the same session counts the first one's wires again (49,000 overflows, then
``GRT-0076``), so global route and repair are now a stage of their own (``groute``), and the route stage
routes the repaired placement afresh.

::

   groute: WNS 0.0 ps, TNS 0.0 ps
   groute: worst hold slack -39.7 ps
   route_grt: WNS -14.5 ps, TNS -41.5 ps
   route_grt: worst hold slack -42.6 ps
   Total wire overflow:   134

The hold misses left are inputs from ``w_type`` and ``w_valid`` into the ingress control registers
(``first_q``, ``op_valid``, ``w_ready``, ``blocks_left_q``), which the tree clocks about 100 ps after the
port budget's reference at FF while their setup from the same ports has about 45 ps. The ECO stage puts
delay cells in front of them where setup allows. The better fix is in the tree: those registers want an
earlier tap.

Detailed route
--------------

The route stage routed the repaired placement with CUGR (134 overflows left, ``-14.5 ps`` at global route),
then detailed-routed M2 to M7 on eight threads. The router needed three passes: 6,231 markers after the
first, 1,017 after the second, 3 after the third and none after the fourth. The stage took 8,348 s and
17.6 GB, most of it in the first two passes.

::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1028009 um.
   route: WNS -30.8 ps, TNS -496.6 ps
   route: worst setup slack to top registers: -30.8 ps
   route: worst setup slack to tile inputs: -11.6 ps
   route: worst hold slack -51.6 ps

Setup misses start at ``w_valid``, which fans out to the ingress control registers with a 425 ps input
budget. The extracted hold misses are the bottom row's ``res_data`` outputs into the collection registers
(``u_tile_2_2`` and ``u_tile_2_3``, down to -51.6 ps). Most of the wire runs on M6 and M7.

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - wire (um)
     - 7,722
     - 111,895
     - 125,947
     - 39,440
     - 495,816
     - 247,187

The ECO stage on the routed top swapped 19 cells to SLVT on the ``w_valid`` paths and put 404 delay cells in
front of the hold misses, with no hold endpoint left on the routed parasitics of the old nets, and then
routed the new nets incrementally.

Final stage on the routed top
-----------------------------

The ECO stage's detailed route was still in its second pass (1,030 markers after 1,069) when the session
had to end, so the final stage (``flow/top/final.tcl``, flow commit c3b06c3 onwards) was run once by hand
on the route stage's database in place of ``eco.odb`` (``build/top_noeco``). It filled the rows, renamed
17 tree nets that shared their buffer's name, wrote the database, netlist and SPEF, and streamed a merged
GDS with the tiles of flow b46edf0 in 527 s (8.7 GB)::

   final: WNS -30.8 ps, TNS -474.0 ps
   final: worst setup slack to tile inputs: 59.1 ps
   final: worst hold slack -34.5 ps
   Percentage drop  : 2.62 %     (VDD)
   Percentage drop  : 3.11 %     (VSS)

The drop is the flow's own analysis at SS with 50 um bumps of 2 um, over the top's 2.5% share. Sign-off's
``ir`` check, fed at the M9 points of ``signoff/wga_top.toml`` at the typical corner, has not run, so the
grid is not yet judged. No ``signoff run`` of the top was made on this database, and none of the own checks.

Sign-off checks on the route-stage top
--------------------------------------

Before the third run below was ready, the sign-off command ran its layout, logic and supply checks on
``build/top_noeco`` (tile views of flow b46edf0, ``-D`` paths to them) as a preview, with ``--only``, so
it is no sign-off. lock, size, structure, equiv, rtl, placement, gatesim (24 runs), crossings, lvs
(7 items, 750 s), power (3 items, 1,083 s) and grid (7 items) passed; antenna is N/A (the kit has no
antenna rules). The run was stopped during its timing and routing checks when the machine ran short of
memory with two detailed routes beside it, so those were not judged there.

``ir`` alone, run again (``build/so/top_noeco_ir``), fails on both rails::

   fail drop/VDD: 5.69 % (at most 2.5), 39.9 mV at u_result_mem_4.u_macro (445.964, 41.952)
   fail drop/VSS: 5.9463 % (at most 2.5), 41.6 mV at u_result_mem_4.u_macro (445.964, 41.952)
   note: static, with ideal supplies: VDD at the 63 points of power.sources; VSS at the 63 points of power.sources

The six result memories on the east edge are worst (4.7 to 5.7% at their pins on VDD), then the standard
cells beside them (3.9%). The feed points of ``signoff/wga_top.toml`` stop at x = 405 (VDD) and 410 um
(VSS), so the east strip's last 40 to 45 um, where the collection, amax and egress logic and the memories
sit, are fed only through M9 from one column of points. The flow's own analysis (2.62% at SS) feeds 2 um
bumps and misses this. The grid and the feed-point model are open.

``drc`` was started on the same GDS and stopped after 14 of its 322 windows (about 2.3 minutes a window
on one thread), to leave the cores to the routes. Every rule that those windows broke is in the list of
rules that stock blocks break (``V5.M6.AUX.2``, ``V7.M8.AUX.2``, ``M4.S.5`` and the rest), apart from a
few markers of kinds that the tile's passing run also had in its window files. That is a partial look,
not a judgement.

The route stage's extracted figures of the second run (``-30.8 ps`` setup, ``-51.6 ps`` hold) are wrong in
part: 17 nets of the tree were named after the buffers that drive them (``clk_trunk_row0_east``,
``clk_memory_2``), and the SPEF reader took their internal nodes (``clk_memory_2:12``) for pins of those
instances (STA-1652), so the tile trunk's and the memory clocks' wires read 0 ps. The final stage renamed
them, which is why it read -34.5 ps hold on the same routes. The tree stage now renames them.

Third run: the signed-off tile's views, a second repair pass
------------------------------------------------------------

The top was built again from synthesis (flow 257c1cd) on the views of the signed-off tile (the slew ECO of
flow eac6798). Three changes went in, each from a report of the second run:

- The tree stage renames the 17 nets that share a buffer's name (above), so the route and ECO stages'
  SPEF keeps the trunk's and the memory clocks' wires.
- Global route and repair run twice, each pass in a session of its own (``groute`` on the tree's
  database, ``regroute`` on the first pass's result), since a single pass judged hold on routes that it
  had estimated after its own edits. A fresh CUGR route of the second run's repaired database read
  -42.6 ps hold and 30 endpoints below -20 ps where the pass had read them as met.
- Setup and hold repair keep 15 ps in hand at global route, and hold repair leaves setup its 15 ps.

::

   place: WNS 1.8 ps, TNS 0.0 ps
   cts: WNS 0.0 ps, worst hold slack -19.4 ps
   groute: WNS -7.0 ps, TNS -11.2 ps, worst hold slack -39.7 ps     (893 hold endpoints found)
   regroute: WNS 15.1 ps, TNS 0.0 ps, worst hold slack -42.5 ps     (162 hold endpoints found)
   route_grt: WNS -0.2 ps, worst hold slack -38.9 ps                (CUGR, 191 wire overflows)
   [INFO DRT-0199]   Number of violations = 0.                      (6,042, 1,012, 818, 34, 12, 7, 7, 0)
   route: WNS -7.5 ps, TNS -17.0 ps
   route: worst setup slack to tile inputs: 53.4 ps
   route: worst hold slack -21.3 ps

The detailed route took 5,372 s on eight threads with 18.5 GB at its peak; its first two passes took
36 and 37 minutes. Wire: 1,030,488 um (M2 7,741, M3 110,972, M4 125,560, M5 39,346, M6 496,642,
M7 250,154), 348,220 vias. Three setup endpoints miss on extracted parasitics, all from ``w_valid`` into
the ingress control registers (-7.46, -4.81 and -4.69 ps). Hold misses: one scan link
(``tile_reset[2]`` to ``tile_reset[1]``, -21.25 ps), ``w_type`` into ``u_ingress.first_q`` (-11.62 ps),
``w_valid`` into ``u_ingress.w_ready`` (-3.90 ps) and a few scan links and one memory write enable
within 6 ps.

The hold repair at global route stops on ``w_type`` and ``w_valid`` into the ingress control registers
in both passes: their paths cannot take a delay cell without missing setup. The layout check on the
route-stage top (below) shows why: the top's flops arrive from 88.6 ps before to 68.2 ps after the
tiles' flops at SS, against the plan's 30 ps, and the ingress control registers lie at the early end at
SS and the late end at FF (``op_valid[0]``: 6 ps before the budget's reference at SS, 110 ps after it at
FF, on the second run's global route), since their branch has long wires and few buffers. Hold repair
cannot mend that; the tree can.

Congestion at the west cut
--------------------------

``make top-grt`` routed the third run's placement with the stock global router (flow 306e1c9, 1,938 s,
before the tree), which is the stage that reports use at the cuts (``reports/grt_cuts.rpt``). It ended
with 687 overflows (M6 360, M7 159, M5 120) at -213.3 ps, since that router puts the long nets on M2 and
M3; the route stages use CUGR instead. Use of the free tracks across the west edge, 20 um into the core:

.. list-table::
   :header-rows: 1

   * - band
     - M2
     - M4
     - M6
   * - north
     - 19.4%
     - 24.5%
     - 22.0%
   * - row 0
     - 4.9%
     - 6.5%
     - 9.6%
   * - row 1
     - 4.8%
     - 7.1%
     - 15.2%
   * - row 2
     - 4.6%
     - 5.7%
     - 12.1%
   * - south
     - 65.5%
     - 53.6%
     - 72.8%

Over the row bands and the north band M6 stays at or under 22.4% at every cut of the report (west edge,
channels and over each column), under the plan's 40%. The south band is 104 M6 tracks tall and carries
the south pins' wires (67 on M6). ``runs/wga_top_grt_congestion.png`` is the router's congestion map of
that run; it sums all layers, so the tiles, where M2 to M5 are blocked, read about 80%, and the two
channels between tile rows read close to 100%. The map script draws the same all-layer map for M6 and
M7, so there is no map of one layer.

ECO, final stage and the full sign-off run
------------------------------------------

The ECO stage on the third run's routes first ran with delay cells (flow 257c1cd): it swapped 7 of the
repair's ``HB4xp67`` hold cells on the ``w_valid`` paths to SLVT and put 17 delay cells in front of the
hold misses. Its incremental detailed route took 30 minutes for the first pass (854 markers) and 31 for
the second (763), and stopped in the third with DRT-1231 on ``u_egress.acc_q[0]/SE``, a pin that no
edit had touched. The stage now adds delay cells only with ``TOP_ECO_HOLD=1`` (flow 2560199), and by
default makes the swaps alone, which move no wire::

   setup: hold13673 HB4xp67_ASAP7_75t_R to SL, 120.7 ps on a path of -7.5 ps
   (six more on the paths of -4.8 to +2.5 ps)
   hold: no delay cells, since TOP_ECO_HOLD is not 1
   eco: WNS 5.8 ps, TNS 0.0 ps
   eco: worst hold slack -21.3 ps
   final: WNS 5.8 ps, TNS 0.0 ps
   final: worst hold slack -21.3 ps

The final stage (577 s, 8.7 GB) wrote ``final.odb``, the netlist, the SPEF and a 222 MB GDS merged with
the tile of ``build/wga_tile``. Then ``signoff run signoff/wga_top.toml -j 10 --record`` ran every check
(3,934 s, routing the longest, drc on 322 windows 3,181 s)::

   FAIL  ir           0 of 2 items passed, 2289 s
           fail drop/VDD: 5.6943 % (at most 2.5), 39.9 mV at u_result_mem_4.u_macro (445.964, 41.952)
           fail drop/VSS: 5.9467 % (at most 2.5), 41.6 mV at u_result_mem_4.u_macro (445.964, 41.952)
   FAIL  electrical   11 of 13 items passed, 2478 s
           fail slew/func/SS: 1 pins over; worst _16166_/B2 0.328 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed, 2479 s
           fail setup/func/SS: -0.025118 ns (at least 0), w_valid to u_ingress.gen_bank[6].gen_group[1].open_q$_DFF_P_/D; 21 of 15971 endpoints miss, by 0.332 ns in all
           fail hold/func/FF: -0.021253 ns (at least 0), tile_reset[2]$_DFF_P_/QN to tile_reset[1]$_DFF_P_/SI; 4 of 15971 endpoints miss, by 0.03023 ns in all
   PASS  drc          3 of 3 items passed, 3181 s
   FAIL  clocks       8 of 10 items passed, 3728 s
           fail slew/func/TT: 115.94 ps (at most 60), u_amax.read_valid_q$_DFFE_PP_/CLK; 4 of 4376 pins over
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=5614.9 wire_length_um=1.0297e+06 power_mw=187.15 setup_slack_ns=-0.025118 hold_slack_ns=-0.021253 ...
   SIGNOFF FAIL wga_top (not signed off): 25 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Hold also misses at SS (-5.6 ps) and TT (-7.7 ps) on scan links, in both modes. Sign-off reads setup
30.9 ps worse than the flow on the same ``w_valid`` paths; the two count the port budget from different
references, which was not traced further in this run. The ir figures are those of the preview on the
route-stage top, to within 0.001%, since the grid and the feed points did not change.

Own checks on the final top (same flow, ``build/checks``): four-state reset of both levels, scan shift
through the tile's 4 and the top's 24 chains, and the layout targets pass; the layout check puts the
top's flops from 90.3 ps before to 64.7 ps after the tiles' flops at SS (plan: 30 ps) and the SLVT share
at 8.26% (top) and 15.11% (chip). ``make check-ir-sum`` fails at 6.12%. ``make flat-timing``: func SS
-31.3 ps (w_valid into the ingress: flat, the port budget counts from the mean of all 50,708 flops, and
the top's registers sit 33 ps before the tiles'), func FF and shift FF -21.3 ps (the sign-off hold
misses), shift SS passes; every path from ``scan_en`` meets the scan clock (+2,481.4 ps setup at SS,
+35.3 ps hold at FF). ``make power-ratios``: idle 4.1%, half 59.3% of full load (over 58%; 54.8% in
standard cells alone), 95.7% of flops gated.

Fourth run: gated memories, new grid and feed, padded register tree
--------------------------------------------------------------------

The fourth run (RTL 0249f16 with the memories' gated clocks; flow 3c7e031 for the grid, 6f7dddb for
the tree) carries every fix that the third run's reports justified:

- the grid of *Top IR trials at full load*: M8/M9 1.5 um straps on a 5 um pitch, M6/M7 at 5.4 um over the
  tiles, feed points on a 20 um pitch over the whole outline;
- a register tree evened out to the tiles' flops: tree cells swapped to LVT (22 repeaters), registers
  moved off six nets that also fed tree cells (``u_amax.read_valid_q`` among them), a BUFx12 behind the
  history memory's clock gate, which drove its 25 fF pin itself (256 ps of slew at SS), two delay
  buffers at the tile trunk's root, and pads in front of the cells whose whole branch was early;
- the ECO reading the route SPEF before the SDC, its delay cells on by default, with the wires of every
  net within 2 um of a new cell cleared against DRT-1231; a hold margin of 25 ps at the second repair
  pass; slew and capacitance margins of 10% in repair.

The tree took four tries at the tree stage, each from the same placement:

.. list-table::
   :header-rows: 1

   * - padding
     - pads
     - registers against the tiles' flops, SS
     - same, FF
     - after the tree: WNS, hold
     - second repair pass: WNS, hold
   * - in front of each leaf, registers left on tree nets (the split missed them)
     - 2,004
     - -9.2 to +222.1 ps (leaves padded twice over through a repeater)
     -
     - -56.7 ps, -141.8 ps
     - stopped
   * - in front of each leaf, registers split off, SS only
     - 1,906
     - -10.9 to +19.2 ps
     - -18.5 to +29.1 ps
     - -3.5 ps, +3.2 ps
     - +6.4 ps, +8.4 ps (stopped for the review's findings R17 to R19)
   * - in front of each leaf, SS and FF traded, memories 10 ps early behind a buffer
     - 1,903
     - -14.7 to +19.2 ps
     - -13.3 to +19.6 ps
     - -4.3 ps, +5.6 ps
     - -18.5 ps, +23.6 ps (route stage's global route -34.4 ps: no detailed route)
   * - pushed up to the highest cell whose whole branch needs them, SS and FF traded
     - 191
     - -13.6 to +18.2 ps
     - -14.5 to +18.4 ps
     - -4.6 ps, +3.9 ps
     - +15.9 ps, +1.9 ps

In the third try the worst paths at global route were ``w_valid`` into
the enables of the W0 banks' clock gates: the pads (about 100 ps) sat below the gates, so a gate's clock
arrived that much earlier against its registers' and its enable check lost that time. Pushed up the tree, the pads
move a gate with its registers. On global-route parasitics the leaves then read -27.4 to +35.8 ps
around the tiles' flops at SS, against -13.6 to +18.2 ps on the placement estimate; the tree is not
padded again there, because in the third run the long tree wires read faster extracted than routed.
The second repair pass ended at +15.9 ps and +1.9 ps of hold with 80 wire overflows, and the route
stage's own global route read +19.1 ps and -10.1 ps.

The route stage (78 minutes on eight threads, 21.9 GB) cleared the router's markers in seven passes
(5,282, 555, 453, 26, 4, 4, 0) and left 356,276 vias. Its own report, in a session with both corners
and the SDC read before the SPEF, read +14.9 ps and -1.3 ps of hold. ``flow/top/corner_timing.tcl`` on
the route database, one corner a session as sign-off times it, read +9.1 ps setup and +8.9 ps hold at
SS, -1.3 ps of hold at FF (a scan link from ``u_collect.gen_write[4].write_q`` into
``u_egress.read_enable[5]``) and +122.7 ps and +4.6 ps at TT.

The ECO's first start put one delay cell in front of that scan input; its incremental detailed route
had 493 markers at 40% of its first pass after 12 minutes and was stopped. The stage now swaps a cell
on each hold miss to its slower twin first. One swap (``write_q`` to ``SDFHx1_ASAP7_75t_R``) took the
miss from -1.3 ps to +9.2 ps, so no delay cell and no route was needed (71 s)::

   hold: u_collect.gen_write[4].write_q$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, -1.3 ps to 9.2 ps at u_egress.read_enable[5]$_SDFF_PN0_/SI
   eco: 1 Vt swaps for hold, worst hold slack 2.2 ps
   eco: 0 delay cells, 0 hold endpoints left

The final stage (550 s, 9.2 GB) then gave, one corner a session:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - worst hold
   * - SS
     - +9.1 ps
     - +13.1 ps
   * - FF
     - +158.9 ps
     - +2.2 ps
   * - TT
     - +122.7 ps
     - +8.4 ps

The layout check on the same routes (one run before the swap, ``build/top_eco0``) puts the top's flops
and memories from 73.9 ps before to 4.1 ps after the tiles' flops at SS and from 21.6 ps before to 20.1 ps
after at FF: the extracted tree spreads 78 ps at SS against 32 ps on the placement estimate that the
padding used, so the plan's 30 ps is missed at SS.

The first full sign-off of the fourth run (flow 8b7f5ef, 56 minutes) passed 25 checks; slack, clocks
and ir failed only because the third run's pending rows had nothing left under them, and electrical
stayed open on six data pins at 322 to 339 ps (SS). The ECO then swapped four RVT drivers to LVT
(flow eaeed48), the rows were removed, and the second full run ended in SIGNOFF PASS wga_top::

   PASS  electrical   13 of 13 items passed, 1920 s
   PASS  slack        36 of 36 items passed, 1920 s
   PASS  ir           2 of 2 items passed, 2144 s
   PASS  clocks       10 of 10 items passed, 3233 s
   PASS  routing      6 of 6 items passed, 3351 s
   figures: ... power_mw=363.04 setup_slack_ns=0.00909 hold_slack_ns=0.002152 ...
   SIGNOFF PASS wga_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks on the same final still fail in two places (``signoff/pending``): flat timing and the
30 ps balance. No ``make signoff`` from a clean checkout was run.
