Release 1.2: the top on the signed-off tile
===========================================

The top was built from synthesis with ``make top-final`` on the views of the release 1.2 tile
(*Release 1.2: closing the tile*), in the working checkout (flow cfcaa93 for synthesis to the ECO,
then the trim change of commit 325daab from the trim stage on). ``TOP_TILE_POWER_MW`` was 26.21,
the tile's sign-off figure.

Route
-----

=====================================  ===========================================================
stage                                  result
=====================================  ===========================================================
groute, regroute                       11 and 19 wire overflows in their own global routes
route stage's global route             18 wire overflows; setup -9.0 ps, hold -1.7 ps (estimated)
route stage, detailed route            0 violations after 55.9 minutes on 12 threads (58.4 minutes
                                       for the stage); 153,975 decaps, 87.0% of the rows
route stage, extracted                 setup -2.1 ps (``w_valid`` into the ingress)
=====================================  ===========================================================

The overflow is the listed miss of *Global-route overflow of the top*; it moved from 10 to 18 with
the new tile views alone, and the detailed route cleared it.

Hold into the history memory
----------------------------

The trim stage and the ECO (Vt swaps only, ``TOP_ECO_CELLS = 0``) left one hold miss at FF, the
history memory's chip enable, -14.2 ps after the ECO. The path, at FF with the final SPEF:

::

   u_amax.history_enable$_SDFF_PN0_/CLK    389.4 ps   launch clock
   hold13680 (HB4xp67, RVT)                +49.4 ps
   _11772_ (INVx1, RVT)                    +26.2 ps
   u_history_mem.u_macro/ce_in             501.7 ps   data arrival
   u_history_mem.u_macro/clk               462.8 ps   capture clock, behind four padding buffers,
                                                      the memory's clock gate and its leaf buffer
   library hold time                       +50.0 ps   (the memory model's, at every corner)

The tree stage had padded the memory's clock on the placement estimate to 10 ps ahead of the tiles'
flops; extracted, its leaf lay 39.4 ps behind them at FF and 44.9 ps at SS. The trim could not
reach the padding: a leaf's chain stopped at the memory's clock gate. The chain now passes through
a memory clock gate that has one sink (commit 325daab), so the trim swapped the gate, its four
padding buffers and two cells above them to SLVT (401 swaps in all, against 394). The leaf came to
+29.9 ps at FF and +10.3 ps at SS, and the ECO's swap of the launching flop to RVT left -6.0 ps.

Hold delay cells at the top need ``TOP_ECO_CELLS = 1``, which routes the whole die again from its
guides (the reason is in the ECO stage's comments), so this build keeps the miss. The fix to try
next is an extra hold margin at the memories' clock pins for the repair stages before routing, so
that the delay cells go in while the die is still globally routed.

Final stage
-----------

===========  ========  ========
corner       setup     hold
===========  ========  ========
SS           +6.2 ps   +10.8 ps
TT           +112.3    +8.6 ps
FF           +154.7    -6.0 ps
===========  ========  ========

Sign-off
--------

``signoff run signoff/wga_top.toml -j 8`` on this build (about 36 minutes; ``drc`` 2,118 s), without
``--record``::

   SIGNOFF FAIL wga_top (not signed off): 30 passed; failed: slack; not applicable: antenna, rebuilt, faults
   fail hold/func/FF: -0.00601 ns (at least 0), u_amax.history_enable$_SDFF_PN0_/QN to u_history_mem.u_macro/ce_in; 1 of 16004 endpoints miss
   fail hold/shift/FF: the same path
   figures: setup_slack_ns=0.006223 hold_slack_func_TT_ns=0.008615 hold_slack_func_SS_ns=0.010765
            power_mw=366.09 ir_drop_pct=1.1384 (VDD; VSS 1.1246) clock_slew_ps=38.5 port_skew_ns=0.0303
            placed_cells=34101 utilisation_pct=67.1 router_violations=0 drc_violations=0

`frozen` (pins, pin order and outline against release 1.1's start), `equiv`, `lvs`, `drc`, `rtl`,
`crossings`, `gatesim`, `levels`, `ir`, `power` and `clocks` pass; the project's pending row for the
global-route overflow is not a sign-off check and does not enter the verdict.

Own checks
----------

Run in the working checkout on this build:

=====================  ======  ==============================================================
check                  result  figures
=====================  ======  ==============================================================
check-spares-top       pass    23 groups, 368 cells, none changed; registers 15.8 um from
                               their group on average, at most 102.9 um (``tile_reset[1]``);
                               153,975 decaps, 87.0% of the rows
check-spares-tile      pass    16 groups, 256 cells; at most 23.1 um; 17,088 decaps, 36.0%
check-scan-tile/top    pass    4 tile chains, 24 top chains
check-reset-tile/top   pass    no X after reset on the judged outputs
check-mutant-26        pass    the k-induction proof
gated-flops            pass    95.7% of 50,721 flops gated
power-ratios           pass    full 360.3 mW, idle 16.2 mW (4.4% of the standard cells'),
                               half 198.1 mW (55.0%); memories estimated
check-ir-sum           pass    summed 1.553% (VDD: top 1.138%, tile 0.414%) against 3%
check-layout           fail    top flops -16.4 to +55.7 ps around the tiles' flops at SS and
                               +0.2 to +36.2 ps at FF, timed flat, against 30 ps
flat-timing            fail    func SS setup -13.6 ps (``scan_in[5]`` into a tile's
                               ``tree_beat[1]``); func FF hold -6.0 ps (the memory pin
                               above); shift SS passes; shift FF hold -6.0 ps
=====================  ======  ==============================================================

``check-layout`` had first failed on reading the design: the flat reader (``checks/sta/flat_design.tcl``,
shared by the balance, flat timing and the power runs) counted the spare cells' open outputs, which
have no net at all, as loaded drivers without parasitics (3,010 of them). It now counts an output
with no net as driving no load, as the hand-off read-backs do. On a bad input, the tile SPEF with the
parasitics of one loaded net (``place1053``) taken out, ``flat-timing-func-FF`` fails with "12
loaded drivers have no parasitics", one for each tile copy, while the 3,042 open outputs pass.

The balance miss and the flat setup miss come from the same place: the tree stage aims the top's
registers at 738.4 ps for the tiles' flops at SS (the tile's clock model at its pin's transition),
and flat timing puts the tiles' flops at 714.1 ps, so the top's registers run about 20 ps late on
average (mean 734.2 ps) and a port path into a tile loses that much. We have not traced why the
model and flat timing differ by 24 ps on this tile.

``runs/wga_top_release_1_2_second.png`` is this top's final layout with its spare groups labelled,
drawn by its final stage (``flow/top/picture.tcl``).
