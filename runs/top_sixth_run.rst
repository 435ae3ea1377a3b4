Top sixth run: flat allowances before the one detailed route
=============================================================

The fifth run (flow 71457b1) passed sign-off but failed the project's flat timing by -36.1 ps at SS
(``scan_in[1]`` into tile 0_0 at 359 ps of transition), -1.3 ps at SS (``scan_in[0]`` into the same tile)
and -1.3 ps at FF (``w_type`` into ``u_ingress.blocks_left_q[1]``). New cells after the detailed route
cost a second route of the whole die (about 90 minutes), which a clean ``make signoff`` cannot afford.
This run moves those fixes before the one detailed route (flow 4c7e899):

- The global-route stages repair to port budgets that carry the flat allowances, in the session only:
  each input's hold budget lowered by the budget reference's offset from the flat mean at FF plus
  5 ps (9.6 ps), and the scan inputs' setup budget raised by the allowance of a path into a tile
  (546.8 ps in place of the specification's 500 ps). A path into a tile now has its own allowance for the
  derates that the tile's model leaves out, 27 ps at SS (*Flat-timing allowances* in the implementation
  notes).
- Both global-route stages put a BUFx8 midway on each tile input over 240 ps at SS: 5 in the first
  pass (``op_act`` of tiles 0_0 and 2_3, ``rst_n`` of tile 0_2) and 3 in the second.
- The route stage runs on 12 threads (8 before).
- The ECO keeps to Vt swaps, on the extracted routes.

It starts from the fourth run's tree (``build/wga_top/cts.odb``, whose stamp matches the committed
flow) and the tile views of the clean rebuild (identical to the signed-off tile's).

A first try that failed
-----------------------

The first try (flow 82882f7) also put the project's own delay cells on the hold misses that the stock
repair leaves in the global-route stages. Seven went on one ``w_type`` path into the ingress control
registers, and the route stage read -28.6 ps of setup at global route and stopped, as its -20 ps limit
demands. A net that a new cell splits loses its global-route parasitics in that session, so each next
cell's slack was read on a bare wire. Those cells were taken out of the global-route stages (flow
4c7e899); they stay available to the ECO with ``TOP_ECO_CELLS=1``.

Stage by stage
--------------

Figures from the stage logs and reports in ``build/wga_top`` (setup at SS, hold at FF; the repair
stages report against their own budgets, the route stage and after against the specification's).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup
     - hold
     - notes
   * - groute
     - 111 s
     - -1.8 ps (flat budgets)
     - -5.9 ps (flat budgets)
     - 40 buffers for slew, 5 repeaters
   * - regroute
     - 253 s
     - +0.6 ps (flat budgets)
     - -13.6 ps (flat budgets)
     - 3 repeaters; hold stops at the ingress control registers
   * - route, global route
     - 
     - -11.0 ps
     - +6.0 ps
     - w_valid into ``u_ingress.blocks_left_q[3]``
   * - route, extracted
     - 3,749 s
     - -15.6 ps
     - +1.0 ps
     - 0 router markers; 12 threads beside the tile's route of the clean build
   * - trim
     - 117 s
     - 
     - 
     - 61 Vt swaps, 2 leaves left outside 20 ps, worst 20.8 ps
   * - ECO
     - 65 s
     - +3.9 ps
     - +1.3 ps
     - 7 Vt swaps for setup, 2 for hold, 3 for slew; no pin over its limit
   * - final, one corner a session
     - 506 s + 3 x 32 s
     - SS +3.8 ps, FF +161.9 ps, TT +127.0 ps
     - SS +1.3 ps, FF +3.3 ps, TT +4.4 ps
     - 

The route stage took 62 minutes on 12 threads (the fourth run's, 78 minutes on 8), while the clean
build's tile route ran beside it on 8 threads. Its first pass left 5,118 markers (5,282 in the
fourth run), and the passes converged to 0 as before.

The setup miss after routing came from the repair's hold cells: on the path from ``w_valid`` into
``u_ingress.blocks_left_q[3]`` an HB4xp67 RVT cell took 142 ps at SS behind a branch of fanout 4. The
ingress control registers are clocked 58 ps after the budget reference at FF (global-route estimate)
and 82 ps before it at SS (extracted), both derated, so their input paths need delay at FF and have
little room at SS, and the lower hold budget asked the repair for about 10 ps more at FF. The ECO's SLVT swaps of seven HB4 cells took setup back to
+3.9 ps at the cost of hold room that the ECO's floor kept.

Project checks
--------------

``make flat-timing`` and ``make check-layout`` on this run's final (``build/checks_6``):

.. list-table::
   :header-rows: 1

   * - check
     - fifth run
     - sixth run
   * - flat timing, func, SS (setup, transition limits)
     - -36.1 ps, one pin at 359 ps
     - +4.6 ps, no pin over its limit (pass)
   * - flat timing, func, FF (hold)
     - -1.3 ps
     - -0.8 ps at ``u_ingress.blocks_left_q[1]`` from ``w_type`` (fail)
   * - flat timing, shift, SS / FF
     - transition miss / pass
     - pass / +2.0 ps (pass)
   * - flat balance, SS / FF
     - -23.6 to +26.0 / -9.4 to +26.8 ps
     - -17.3 to +28.9 / -6.3 to +24.7 ps (pass)

Each flat timing session took 290 to 334 s and 6.7 to 7.1 GB.

The one miss left is the hold from ``w_type``: the ECO's hold swaps took ``input1876`` to RVT and
``_11768_`` from SLVT to LVT and then found no cell left, at -0.5 ps after the path's allowance of
13.8 ps; flat timing read 0.3 ps more than the allowance's model. A further step of ``_11768_`` to RVT
breaks the allowance of the setup-critical ``w_type`` paths that share it (tried in a scratch session:
with the setup floor counted after the allowances, the ECO keeps ``_11768_`` at SLVT and ends at
-2.4 ps), and taking the register's clock leaf (``clkbuf_leaf_5_clk_regs``, BUFx8 LVT) to SLVT in another scratch
session raised the miss to +1.4 ps after its allowance but took the w_valid paths into the same
registers to -2.3 ps after theirs at SS (their flat slack in that state was not read), so neither
scratch change was kept. The cure is a delay cell on the load pin of ``_19363_`` alone, which needs a
route.

Not run on this build: the sign-off command, the power ratios and the other own checks. The clean
``make signoff`` of flow 4c7e899 builds the same stages from synthesis and runs them (*Rebuild from a
clean checkout*).

Hold trades
-----------

Three scratch sessions of flat timing on this run's final (the netlist with single cells swapped, the
same SPEF, since a Vt swap moves no wire) read the choices for the -0.8 ps miss:

===============================================  ===================  ===================
change                                           flat hold at FF      flat setup at SS
===============================================  ===================  ===================
the register ``u_ingress.blocks_left_q[1]`` to   -0.39 ps / -0.22 ps  +4.59 ps
RVT / SLVT
``_11769_`` (BUFx2, fanout 7) SLVT to LVT        +1.41 ps             -0.08 ps
``_11768_`` LVT to RVT                           +2.03 ps             -7.42 ps
===============================================  ===================  ===================

So no single swap passes both, but the worst setup path through the shared cells
(``w_type`` to ``u_ingress.unready_q[3]``) runs through an OR3, an HB4 hold buffer and two more cells
that the hold path does not use. The ECO's hold trade (flow commit 4a37809) moves the capturing register
to SLVT, then ``_11768_`` to RVT with seven recovery swaps off the hold path (six HB4 hold buffers and
one OA222 to SLVT), then ``u_config.first_q[2]`` to RVT for its scan-input hold. Its stage run on this
run's ``trim.odb`` (65 s) ended at setup +4.6 ps and hold +3.3 ps in its own session.

Timed on this run's final with those ten swaps applied, in scratch sessions outside the flow:

=================================  ==============================
check                              result
=================================  ==============================
flat timing, func, SS              setup +4.6 ps, no pin over its transition limit (pass)
flat timing, func, FF              hold +2.0 ps, worst at a tile's scan input (pass)
flat timing, shift, SS / FF        pass / +2.0 ps (pass)
sign-off's way, one corner a       SS setup +4.5 ps, FF hold +3.3 ps
session (``corner_timing.tcl``)
=================================  ==============================

These are trial figures; the clean ``make signoff`` of commit 4a37809 builds the flow with the trade
from synthesis (*Rebuild from a clean checkout*).

The flow then did the same: ``make top-final`` in the working checkout at commit 4a37809 re-ran the two
global-route stages (their databases came out identical, so the route and trim stages did not run
again), the ECO (the same ten trade swaps, its database identical to the trial's) and the final stage.
On that build:

- ``make flat-timing``: setup +4.6 ps at SS with no pin over its transition limit, hold +2.0 ps at FF,
  both shift runs pass.
- ``signoff run signoff/wga_top.toml --release -j 6`` (commit 83d9f96, whose sources and flow equal
  4a37809's): SIGNOFF PASS wga_top, 30 checks, 3,609 s. Setup +4.514 ps at SS (``w_type`` to
  ``u_ingress.descriptor_open[2]``), hold +3.253 ps at FF (``u_amax.gen_level3[1].pair_q[11]`` to
  ``u_amax.level4[11]``), +8.6 ps at SS; drop 2.4921% VDD and 2.3284% VSS, 363 mW, worst slew
  316.8 ps against 320 ps, as before the trades.
- ``signoff run signoff/wga_tile.toml --release -j 4``: SIGNOFF PASS wga_tile, 28 checks, 646 s, the
  signed-off tile's figures.
