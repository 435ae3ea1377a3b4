Release 1.2: clock trades for the last hold miss, and a deeper trim
=====================================================================

The top of flow ffe859a (*Release 1.2: the top's tree correlated with extraction*) passed 30 of 31
sign-off checks and failed ``slack`` on one scan link: hold -1.43 ps at FF from
``u_collect.mask_q[0]/QN`` straight into ``u_collect.gen_tile[2].data_q[0]/SI``. The own 30 ps
balance failed at SS on its early end (-39.9 ps). This record gives the cause of each, the two flow
changes of commit e321214, and the runs that judged them on the same routes.

The hold miss
-------------

Read from the sign-off's timing at FF (one corner in the session, functional SDC, final SPEF) on the
ffe859a final: the launching flop's clock arrives at 396.1 ps through the mask register's clock gate
and its two buffers, the capturing flop's at 458.8 ps through the tile-data gate of column 2, and
the data goes from ``QN`` to ``SI`` on one wire in 6.3 ps. Both flops had already taken their RVT
twins in the ECO (-15.0 to -4.8 ps, then -4.8 to -1.4 ps as a hold trade), and no cell lies between
them, so the ECO's data-path swaps had nothing left.

The ECO now tries, for each hold miss left after its data-path swaps and hold trades, the clock
cells that the two registers do not share (``flow/top/clock_trades.tcl``): a cell of the launching
register's clock path to its slower twin, or one of the capturing register's path to its faster
twin, from the register upwards while the cell clocks at most 64 register and memory pins. A swap
stands only where the endpoint gains, no other hold path after its allowance falls below the smaller
of the target and the endpoint's slack before, every leaf below the cell stays within the trim's
window or no farther out than before, and setup after its allowance comes back to its floor. A Vt
twin has the same layout, so no wire moves.

The early end of the balance
----------------------------

The trim (``flow/top/balance.tcl``) had left leaves 50 and 51 at -41 ps at SS: they clock the east
strip's ``tile_reset[10]`` and ``tile_reset[11]`` and the spare group ``e0`` near the die's south-east
corner, through ``clkbuf_2_0_1_clk_regs``, ``max_length9573``, ``wire9571`` and ``wire9570``, some
300 um of clock wire that the placement estimate reads slow, so they came out of routing 76 ps
early. The trim had swapped the two leaf buffers and the two cells above them to RVT and stopped at
its limit of two levels, with ``max_length9573``, which clocks those two leaves alone, still at LVT.
The limit is now four levels (``trim_levels``).

Runs on the ffe859a routes
--------------------------

Both runs start from the ffe859a build's ``route.odb`` and ``route.spef`` on the release 1.2 tile's
views.

=====================================  ===========================================================
run                                    result
=====================================  ===========================================================
ECO with clock trades, on ffe859a's    ``make top-final`` in ``build/wga_top`` (ECO and final
trim (commit e321214 without the       only): 27 setup swaps, 6 hold swaps, 1 hold trade, then
trim change)                           2 clock trades, ``clkbuf_1_1__f_u_collect.mask_clk`` and
                                       ``clkbuf_0_u_collect.mask_clk`` LVT to RVT: the scan link
                                       -1.4 to +1.3 to +3.6 ps at FF; setup +14.5 ps
trim of four levels, ECO and final     ``flow/top/trim.tcl``, ``eco.tcl`` and ``final.tcl`` run with
(commit e321214), outside make in      the make target's environment and thread counts
``build/wga_top_v``                    (12, 12, 4), since a change to ``balance.tcl`` reruns the top
                                       from global route under make: 147 trim swaps (145 before),
                                       leaves 50 and 51 -41.0 to -24.2 and -23.7 ps at SS with
                                       ``max_length9573`` and ``clkbuf_2_0_1_clk_regs`` at RVT,
                                       worst leaf 29.3 ps (41.0 ps before), 54 leaves left outside
                                       20 ps; the ECO made the same two clock trades (hold +3.6 ps);
                                       the final stage reads setup +10.6 ps and hold +3.6 ps
flat timing of that build              ``make -f checks/sta.mk flat-timing`` on its netlist and
                                       SPEF: func SS setup +4.6 ps, func FF hold +2.8 ps, shift SS
                                       passes, shift FF hold +2.9 ps; every run CHECK PASS
layout check of that build             ``make -f checks/checks.mk check-layout``: CHECK PASS; top
                                       flops and memories -26.1 to +26.7 ps around the tiles' flops
                                       at SS and -7.6 to +23.7 ps at FF (30 ps); SLVT 6.84% at the
                                       top, 14.76% for the chip
sign-off of that build                 ``signoff run signoff/wga_top.toml -D
                                       top_build=build/wga_top_v -j 6``: SIGNOFF PASS wga_top, 31 checks
                                       (``drc`` 3,672 s): setup +13.05 ps at SS, hold +3.59 ps at
                                       FF, clock pin slew 39.4 ps at TT, port skew 23.7 ps, drop
                                       1.109%, 366.05 mW; ``frozen``, ``lvs``, ``equiv`` and
                                       ``electrical`` pass
own checks of that build               ``make -f checks/checks.mk`` with ``CHECK_TOP_BUILD`` on
                                       that build: ``check-spares-top`` (23 groups, 368 cells),
                                       ``check-scan-top`` (24 chains) and ``check-ir-sum`` (1.523%,
                                       top 1.109% and tile 0.414% at VSS) pass;
                                       ``make -f checks/sta.mk power-ratios``: full load 360.26 mW,
                                       idle 16.28 mW (4.4% of the standard cells' full load), half
                                       load 198.08 mW (55.0%), 95.7% of flops gated; memories
                                       estimated
=====================================  ===========================================================

A clean ``make signoff`` of commit e321214 was started beside these runs and stopped in the tile's
detailed route: the kernel killed the router (13.0 GB resident) for want of memory while the
sign-off and the two flat-timing sessions above ran. Its make went on into a second tile route from
the sign-off target and was stopped. The clean run was started again from commit b67e7f4,
which changes only ``signoff/pending`` and documents, with the side runs kept under the memory that
the top's route needs. CI (``.ci/run``) passed at b67e7f4 in a fresh clone with an empty HOME in
1,117 s.

Release runs
------------

In the working checkout, after commit b67e7f4 (whose sources and flow are those of e321214):

- ``signoff run signoff/wga_tile.toml --release -j 4`` on the tile of flow cfcaa93 (the tile's flow
  is unchanged since): SIGNOFF PASS wga_tile, 28 checks, 934 s, setup +2.31 ps, hold +2.91 ps.
- ``signoff run signoff/wga_top.toml --release -D top_build=build/wga_top_v -j 6``: SIGNOFF PASS
  wga_top, 31 checks, ``drc`` 4,056 s, with the same figures as the sign-off above.
- ``signoff run signoff/wga_top.toml -D top_build=build/wga_top_v --record -j 6``: SIGNOFF PASS
  wga_top, 30 checks; ``signoff run signoff/wga_tile.toml --record -j 4``: SIGNOFF PASS wga_tile,
  27 checks. They wrote ``runs/signoff.csv``.

The clean ``make signoff`` of b67e7f4 (fresh clone, empty ``build/`` and HOME, locked limits beside
it) started at 03:37 UTC. Its tile is the working tile: the netlist, the timing views, the LEF, the
DEF and the SPEF's body are byte for byte the same, and KLayout's layout comparison finds the GDS
files equal (the GDS and SPEF headers carry dates; the two databases differ in 754 bytes); its
tile sign-off gave SIGNOFF PASS wga_tile, 28 checks. Its top's global route read 11 wire overflows,
its detailed route took the working route's violation counts, its trim made the same 147 swaps and
its ECO the same two clock trades, and its final netlist, DEF and SPEF body are byte for byte those
of ``build/wga_top_v``, the top that the release runs above judged (the top GDS files were not
compared).

The clean run ended at 09:42 UTC after 6 h 5 min with ``make signoff passed``: SIGNOFF PASS wga_tile
(28 checks), SIGNOFF PASS wga_top (31 checks, ``drc`` 2,888 s; setup +13.05 ps, hold +3.59 ps, drop
1.109%, 366.05 mW), and every own check passed: reset, scan and spares at both levels, the layout
check, the proof of mutant 26, gated flops, the four flat-timing runs, power ratios (idle 4.4%, half
55.0%, 95.7% gated) and the summed drop (1.523%).
