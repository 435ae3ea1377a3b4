Runs
====

One row per run that decided something. Times are at the slow corner (SS) in functional mode, with the
flow's estimated parasitics up to global route and extracted ones after detailed routing. Hold is at the
fast corner (FF). A blank cell was not measured in that run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - tile LANES = 32 and 16
     - tile
     - a10ec17
     - synthesis
     -
     -
     -
     -
     -
     - 3,617.8 and 2,631.1
     - *Tile sizing: LANES = 32 against LANES = 16*
   * - tile trial
     - tile
     - a10ec17, flow 512a9a8
     - global route
     - 0 (worst +48.2)
     - 0
     -
     - 0
     -
     - 3,899 with scan
     - *Tile trial placement at 943 ps*
   * - top, first RTL
     - top
     - 0531d2d, flow 8de3bd5
     - placement
     - -338.2
     - -22,220
     -
     -
     -
     - 1,970.9
     - *Top trial placement and the registered crossings*
   * - top, registered crossings
     - top
     - e9b9947, flow 8de3bd5
     - placement
     - -329.1 (-99.0 off scan outputs)
     - -5,354
     -
     -
     -
     - 2,167.6
     - *Top trial placement and the registered crossings*
   * - top global route
     - top
     - e9b9947, flow 41b2c42
     - global route
     - -241.4 (-3.0 off scan outputs)
     - -4,373
     -
     - 0
     -
     - 2,167.6 before repair
     - *Top trial placement and the registered crossings*
   * - tile clock tree and route
     - tile
     - a10ec17, flow of this landing
     - detailed route
     - -40.0 (extracted)
     - -127
     - +3.0
     - 0
     - 0
     - 4,255
     - this table; the ECO stage that follows crashed once and had not finished
   * - top, chains end on flops
     - top
     - e9b9947, flow of this landing
     - placement
     - -99.0
     - -344
     -
     -
     -
     -
     - *Top trial placement and the registered crossings*
   * - top global route, chains end on flops
     - top
     - e9b9947, flow 2f83c8e
     - global route
     - -0.98
     - -0.98
     -
     - 0
     -
     -
     - *Top trial placement and the registered crossings*
   * - tile routed, Vt-swap ECO
     - tile
     - a10ec17, flow 4687015
     - sign-off
     - +3.2 (sign-off)
     - 0
     - +2.5
     - 0
     - 0
     - 4,302
     - *Tile routing, ECO and first sign-off runs*
   * - tile routed, slew margin
     - tile
     - a10ec17, flow b46edf0
     - sign-off
     - +2.4 (sign-off)
     - 0
     - +2.0
     - 0
     - 0
     - 4,347
     - *Tile routing, ECO and first sign-off runs*
   * - top, fenced
     - top
     - e9b9947, flow 6fb9104
     - placement
     - +0.7
     - 0
     - 
     - 
     -
     -
     - *Top fences, clock tree and global route*
   * - top clock tree
     - top
     - e9b9947, flow 6fb9104
     - clock tree
     - +0.7
     - 0
     - +5.9
     - 
     -
     -
     - *Top fences, clock tree and global route*
   * - top route attempt
     - top
     - e9b9947, flow ec3bd6c
     - global route, stopped
     - -130.4 before repair
     - -4,458
     - 
     - 225
     -
     -
     - *Top fences, clock tree and global route*
   * - top, CUGR route and repair
     - top
     - e9b9947, flow f54606c
     - global route and repair
     - 0.0 after repair (-28.4 before)
     - 0
     - -39.7
     - 145 (CUGR)
     -
     -
     - *Top fences, clock tree and global route*
   * - top routed
     - top
     - e9b9947, flow 4bce1cf
     - detailed route, extracted
     - -30.8
     - -496.6
     - -51.6
     - 134 (CUGR)
     - 0
     - 103,432 (design area with tiles and memories)
     - *Top fences, clock tree and global route*
   * - tile slew ECO
     - tile
     - e9b9947, flow eac6798
     - ECO, final, sign-off
     - +2.35 (sign-off)
     - 0
     - +2.03
     - 0
     - 0
     - 4,347.8
     - *Tile routing, ECO and first sign-off runs*
   * - top final before ECO
     - top
     - e9b9947, flow 4bce1cf (final.tcl of c3b06c3)
     - final database and GDS
     - -30.8
     - -474.0
     - -34.5
     -
     - 0 (router)
     -
     - *Top fences, clock tree and global route*
   * - top, third run: signed-off tile's views, two repair passes
     - top
     - e9b9947, flow 257c1cd
     - detailed route, extracted
     - -7.5
     - -17.0
     - -21.3
     - 191 (CUGR)
     - 0 (router)
     - 5,614.9 (standard cells, sign-off)
     - *Top fences, clock tree and global route*
   * - tile rebuilt by make
     - tile
     - e9b9947, flow 257c1cd
     - views, sign-off
     - +2.35 (sign-off)
     - 0
     - +2.03
     - 0
     - 0
     - 4,347.8
     - *Tile routing, ECO and first sign-off runs*
   * - top final and full sign-off
     - top
     - e9b9947, flow 2560199
     - Vt-swap ECO, final, sign-off
     - -25.1 (sign-off; flow +5.8)
     - -332 (sign-off, 21 endpoints)
     - -21.3 (sign-off, FF)
     - 
     - 0 (router), drc passes
     - 5,614.9
     - *Top fences, clock tree and global route*
   * - tile at full-load power
     - tile
     - 32d7806, flow 257c1cd
     - sign-off with the sustained full-load workload
     - +2.35 (sign-off)
     - 0
     - +2.03
     - 0
     - 0
     - 4,347.8
     - *Top IR trials at full load*
   * - top IR trials on the third run's layout
     - top
     - flow 2560199, grids rebuilt by hand
     - drop analysis only
     -
     -
     -
     -
     -
     -
     - *Top IR trials at full load*
   * - top, fourth run, second tree try (leaf pads at SS)
     - top
     - 0249f16, flow 8b76a00
     - second global route and repair (stopped for the review)
     - +6.4
     - 0
     - +8.4
     - 98 (CUGR)
     -
     -
     - *Top fences, clock tree and global route*
   * - top, fourth run, third tree try (leaf pads, SS and FF)
     - top
     - 0249f16, flow 8b76a00 and the review's fixes
     - route stage's global route (stopped: WNS under -20 ps)
     - -34.4
     - -318.2
     - +16.9
     -
     -
     -
     - *Top fences, clock tree and global route*
   * - top, fourth run: pads pushed up the tree
     - top
     - 0249f16, flow 6f7dddb, ECO 8b7f5ef
     - detailed route, Vt-swap ECO, final, per-corner timing
     - +9.1 (SS, one corner a session)
     - 0
     - +2.2 (FF)
     - 80 (CUGR, second repair pass)
     - 0 (router)
     -
     - *Top fences, clock tree and global route*
   * - top, fourth run, first full sign-off
     - top
     - 93695fd, flow 8b7f5ef
     - sign-off (SIGNOFF FAIL: slack, clocks and ir on stale pending rows; electrical open)
     - +9.09 (sign-off)
     - 0
     - +2.15 (sign-off)
     - 80 (CUGR)
     - 0 (router), drc and lvs pass
     - 5,901.6
     - *Top fences, clock tree and global route*
   * - hand-off views and power report on the third run
     - top
     - 6e7835b and f4e08ac, flow 2560199
     - ``make handoff`` (201 s) and ``make power-ratios`` (21 min)
     -
     -
     -
     -
     -
     -
     - *Hand-off views on the third run*, *Flat timing, power ratios and gated-flop share*
   * - top, fourth run, full sign-off after the slew swaps
     - top
     - a6299e3, flow eaeed48
     - sign-off (SIGNOFF PASS wga_top, 29 checks, 3,351 s)
     - +9.09 (sign-off)
     - 0
     - +2.15 (sign-off)
     - 80 (CUGR)
     - 0 (router), drc and lvs pass
     - 5,901.6
     - *Top fences, clock tree and global route*
   * - fourth run's final, balance and flat timing traced
     - top
     - flow eaeed48
     - analysis on the final database (flat arrivals, estimate against extraction)
     -
     -
     - -3.4 (flat, FF)
     -
     -
     -
     - *Top clock balance and flat timing: causes and the trim stage*
   * - tile rebuilt from a clean checkout
     - tile
     - 0e5fa51
     - ``make signoff`` stopped after the tile's sign-off (SIGNOFF PASS wga_tile, 27 checks); netlist, Liberty and LEF identical
     - +2.35 (sign-off)
     - 0
     - +2.03 (sign-off)
     - 0
     - 0, drc and lvs pass
     - 4,347.8
     - *Rebuild from a clean checkout*
   * - top, trim with delay buffers and incremental route
     - top
     - 0249f16, flow d7fd5df
     - trim stage, stopped by DRT-1231 in its third routing pass (871 markers, 80 minutes)
     -
     -
     -
     -
     - stopped
     -
     - *Top clock balance and flat timing: causes and the trim stage*
   * - top, fifth run: trim and ECO by Vt swaps
     - top
     - 0249f16, flow 71457b1
     - trim (89 swaps), ECO, final, full sign-off (SIGNOFF PASS wga_top, 29 checks, 5,114 s)
     - +2.98 (sign-off)
     - 0
     - +5.57 (sign-off)
     - 80 (CUGR)
     - 0 (router), drc and lvs pass
     - 5,901.6
     - *Top clock balance and flat timing: causes and the trim stage*
   * - top, trial: ECO with new cells and the die routed again
     - top
     - 0249f16, flow 71457b1 with ``TOP_ECO_CELLS=1``
     - ECO route (90 minutes), final, own checks; not signed off (four pins 323 to 327 ps)
     - +3.9 (SS, one corner a session)
     - 0
     - +5.2 (FF)
     -
     - 0 (router)
     -
     - *Top clock balance and flat timing: causes and the trim stage*
   * - top, sixth run, first try: own delay cells in the global-route stages (failed)
     - top
     - 0249f16, flow 82882f7 (fourth run's tree)
     - route stage stopped at global route by its -20 ps limit; no detailed route
     - -28.6 (global route)
     - -34.2
     - +11.6 (global route)
     - 175 (CUGR)
     -
     -
     - *Top sixth run: flat allowances before the one detailed route* (section A first try that failed)
   * - top, sixth run: flat allowances before the one detailed route
     - top
     - 0249f16, flow 4c7e899 (fourth run's tree)
     - global-route stages with flat budgets and repeaters, route on 12 threads, trim (61 swaps),
       ECO, final, flat timing and layout check; no sign-off run on this build
     - +3.8 (SS, one corner a session)
     - 0
     - +1.3 (SS), +3.3 (FF)
     - 157 (CUGR, at the route stage)
     - 0 (router)
     -
     - *Top sixth run: flat allowances before the one detailed route*
   * - make signoff from a clean checkout
     - both
     - 0249f16, flow 4c7e899
     - both levels from an empty build folder, both sign-offs and every own check (3 h 51 min);
       SIGNOFF PASS wga_tile and wga_top, flat timing fails by 0.8 ps at FF
     - +2.35 (tile), +3.82 (top)
     - 0
     - +2.03 (tile), +1.31 (top, SS)
     -
     - 0 (router), drc and lvs pass
     - 5,904.2 (top)
     - *Rebuild from a clean checkout*
   * - release runs and hand-off views on the clean build
     - both
     - build of 4c7e899; release runs from the checkout at 88b584e
     - ``make handoff`` in the clean clone (191 s); ``signoff run --release`` SIGNOFF PASS wga_tile (28
       checks) and wga_top (30 checks, 3,151 s)
     - +2.35 (tile), +3.82 (top)
     - 0
     - +2.03 (tile), +1.31 (top, SS)
     -
     - 0 (router), drc and lvs pass
     - 5,904.2 (top)
     - *Rebuild from a clean checkout* (section After the build)
   * - top, trial of the hold trades on the sixth run's final (scratch sessions)
     - top
     - 0249f16, flow 4a37809 before commit (sixth run's routes)
     - single Vt swaps timed flat (none passes both setup and hold), then the ECO stage with hold trades
       on the sixth run's trim database (65 s) and flat timing of its ten swaps on the final netlist
     - +4.6 (flat, SS)
     - 0
     - +2.0 (flat, FF)
     -
     -
     -
     - *Top sixth run: flat allowances before the one detailed route* (section Hold trades)
   * - top, sixth run's routes with the ECO's hold trades
     - top
     - 0249f16, flow 4a37809 (sixth run's routes)
     - ``make top-final`` in the working checkout (global-route stages and route identical, ECO with
       ten more swaps, final); flat timing passes in both modes; ``signoff run --release`` SIGNOFF PASS
       wga_top (30 checks, 3,609 s) and wga_tile (28 checks, 646 s)
     - +4.51 (top, SS)
     - 0
     - +3.25 (top, FF)
     -
     - 0 (router), drc and lvs pass
     - 5,904.2 (top)
     - *Top sixth run: flat allowances before the one detailed route* (section Hold trades)
   * - make signoff from a clean checkout, with the hold trades
     - both
     - 0249f16, flow 4a37809
     - both levels from an empty build folder, both sign-offs and every own check (3 h 37 min);
       SIGNOFF PASS wga_tile and wga_top, every own check passes (``make signoff passed``); then
       ``--release`` at both levels and ``--record`` at the top in the working checkout
     - +2.35 (tile), +4.51 (top)
     - 0
     - +2.03 (tile), +3.25 (top, FF)
     -
     - 0 (router), drc and lvs pass
     - 5,904.2 (top)
     - *Rebuild from a clean checkout* (section Full make signoff from a clean checkout (commit 4a37809))
   * - tile LANES = 16 through detailed routing
     - tile
     - 8889e95
     - synthesis, placement, tree and route of the LANES = 16 copy; no ECO
     - -25.4
     - -34.3
     - +3.87
     -
     - 0 (router)
     - 3,241 (design area after routing)
     - *Tile sizing: LANES = 32 against LANES = 16* (section LANES = 16 through detailed routing)
   * - top drop with the tile's supply pins at the crossings
     - both
     - 4a37809 builds, flow 5490e75
     - ``--only power,ir`` at both levels on release 1.1's databases with the new pins; top VDD
       2.49% to 0.92%, VSS 2.33% to 1.05%; tile VSS 0.43% to 0.49%; summed 2.92% to 1.53%
     -
     -
     -
     -
     -
     -
     - *Room in the top's IR drop*
   * - top global route, routing-side trials
     - top
     - 4a37809 build (regroute database)
     - the route stage's global route alone: region adjustments (no effect, CUGR ignores them), M4
       margin 15% (116), an M4 blockage over columns 0 and 1 (193), padding before legalisation (339)
     - -11.0 (as built)
     -
     - +6.0 (as built)
     - 157 as built
     -
     -
     - *Global-route overflow of the top*
   * - top global route, placement trials
     - top
     - flow 75ea123 (on release 1.1's floorplan and tile views, 4 threads)
     - place to the route stage's global route; east fence to the memories and repeater chains spread
       over the band and channels
     - -6.4
     - -6.6
     - +10.4
     - 3 (193 at the start of release 1.2)
     -
     -
     - *Global-route overflow of the top*
   * - tile ECO by query, trials on release 1.1's route
     - tile
     - flow aa361a3 and its drafts
     - ECO stage only; four trials (neighbours within 2 um, far groups only, hold from the placement
       estimate, hold buffers on flop inputs left on a split driver)
     - -4.16 to +3.76
     -
     - -3.46 to +1.77
     -
     - 0 (router)
     -
     - *Release 1.2: first build with spare cells and decaps*
   * - tile, first release 1.2 build
     - tile
     - flow ebc69dd
     - synthesis to views and sign-off: SIGNOFF FAIL, 26 checks pass, ``ir`` (VSS 0.526%) and
       ``clocks`` (178.7 ps on one detoured leaf) fail
     - +3.18
     - 0
     - +2.12
     - 0
     - 0 (router), drc and lvs pass
     - 4,381.7
     - *Release 1.2: first build with spare cells and decaps*
   * - tile grid trials for the drop
     - tile
     - first release 1.2 tile, regridded copies
     - ``--only power,ir``: as built 0.526%, M4 at 5.4 um 0.522%, M5 at 0.216 um 0.469%
     -
     -
     -
     -
     -
     -
     - *Release 1.2: first build with spare cells and decaps*
   * - top, first release 1.2 build
     - top
     - flow 57886b3, on the first release 1.2 tile's views
     - synthesis to final (route 68 minutes, 154,013 decaps, 23 spare groups); ``--only`` 15 sign-off
       checks pass (frozen, equiv, lvs, ir 1.114%, 364.1 mW); drc, rtl, crossings and the RTL checks
       not run; spare checks pass at both levels
     - +7.71
     - 0
     - +2.11
     - 10
     - 0 (router), lvs passes
     - 5,946.6
     - *Release 1.2: first build with spare cells and decaps*
   * - tile ECO with clock reroute, trial on the first tile's route
     - tile
     - flow 57886b3
     - ECO stage only; the detoured leaf rerouted came back at 210.7 ps at SS, 6 clock pins over 50 ps,
       its endpoints left unbuffered (failed)
     - 0
     - 0
     - -42.69
     -
     - 0 (router)
     -
     - *Release 1.2: first build with spare cells and decaps*
   * - tile, second release 1.2 build (0.216 um M5 straps)
     - tile
     - flow 94aaaec to 57886b3
     - synthesis to detailed route; ECO, final and sign-off not run
     - -60.03
     - -341.1
     - -4.20
     - 0
     - 0 (router)
     -
     - *Release 1.2: first build with spare cells and decaps*
   * - tile ECO with clock buffers, second release 1.2 tile
     - tile
     - flow 7b911dc (``build/wga_tile_r2``)
     - ECO, final, views, sign-off: SIGNOFF FAIL, 25 passed; setup -10.2 ps on ``op_en`` into the far
       clock gates (7 endpoints); ir 0.415% and clock slew 29.8 ps pass; 26.206 mW
     - -10.19
     - -28.6
     - +5.78
     - 0
     - 0 (router), drc passes
     -
     - *Release 1.2: closing the tile*
   * - tile ECO with gate swaps and a re-driving buffer half way
     - tile
     - flow between 7b911dc and cfcaa93 (``build/wga_tile_r3``)
     - ECO, final, views, sign-off: SIGNOFF FAIL, 25 passed; setup -0.8 ps on one gate that the new
       buffer's wire slowed; 26.212 mW
     - -0.79
     - -0.8
     - +2.57
     - 0
     - 0 (router)
     -
     - *Release 1.2: closing the tile*
   * - tile ECO with the buffer beside the tap and a 10 ps window
     - tile
     - flow between 7b911dc and cfcaa93 (``build/wga_tile_r4``)
     - ECO only: setup +3.8 ps in the flow, hold -7.4 ps (a port input re-driven past its hold
       buffers); final, views and sign-off not run
     - +3.82 (flow)
     -
     - -7.44 (flow)
     - 0
     - 0 (router)
     -
     - *Release 1.2: closing the tile*
   * - release 1.2 tile
     - tile
     - flow cfcaa93 (``build/wga_tile``)
     - ECO, final, views, sign-off (``-j 6``, no ``--record``): SIGNOFF PASS wga_tile, 28 checks; drop
       0.414%, clock slew 29.8 ps, 26.211 mW; ``check-spares-tile`` and ``check-scan-tile`` pass
     - +2.31
     - 0
     - +2.91
     - 0
     - 0 (router), drc passes
     - 4,387.6
     - *Release 1.2: closing the tile*
   * - top on the intermediate tile (``build/wga_tile_r2``'s views)
     - top
     - flow 7b911dc
     - synthesis to final; route 0 violations, 10 overflows; ``--only drc,rtl,crossings`` pass (drc
       1,971 s)
     - +8.2 (final stage)
     - 0
     - +1.1 (final stage)
     - 10
     - 0 (router), drc passes
     -
     - *Global-route overflow of the top*
   * - top global route, padding round overflowed gcells
     - top
     - first release 1.2 top's regroute database (flow 57886b3)
     - global route alone after padding: 18 (all over-capacity gcells), 11 (gcells over by 0.9 track)
     - -15.6 (best)
     -
     - +6.3
     - 10 as built
     -
     -
     - *Global-route overflow of the top*
   * - release 1.2 top, on the release 1.2 tile
     - top
     - flow cfcaa93, trim from 325daab (``build/wga_top``)
     - synthesis to final, route 0 violations (58 minutes); trim reaches above the memory clock
       gates (history memory +39.4 to +29.9 ps at FF); sign-off (``-j 8``): SIGNOFF FAIL, 30 passed,
       hold -6.0 ps into the history memory's chip enable; drop 1.138%, 366.1 mW
     - +6.22
     - 0
     - -6.01
     - 18
     - 0 (router), drc and lvs pass
     - 5,963.9
     - *Release 1.2: the top on the signed-off tile*
   * - release 1.2 top before the trim change
     - top
     - flow cfcaa93 (``build/wga_top``, replaced)
     - synthesis to final; ECO hold -14.2 ps into the history memory's chip enable (leaf +39.4 ps
       at FF, trim stopped at its clock gate); its full sign-off was stopped after 3 minutes for
       the trim change
     - +6.2 (final stage)
     - 0
     - -14.16
     - 18
     - 0 (router)
     -
     - *Release 1.2: the top on the signed-off tile*
   * - release 1.2 top, tree with the first correlation offset and a memory hold margin
     - top
     - 371245b (``build/wga_top``, replaced)
     - tree to final; route 0 violations (64 minutes); history memory chip enable +40.5 ps at FF;
       the ECO stopped at an input path it could not mend and left four register paths; trim left
       146 leaves outside 20 ps
     - +11.3 (final stage)
     - 0
     - -4.6 (final stage, FF)
     - 16
     - 0 (router)
     -
     - *Release 1.2: the top's tree correlated with extraction*
   * - clean ``make signoff`` at 371245b
     - both
     - 371245b
     - started in a fresh clone with the locked limits beside it; stopped during the tile's detailed
       route once the working checkout's top of the same commit missed hold at FF; no verdict
     -
     -
     -
     -
     -
     -
     - *Release 1.2: the top's tree correlated with extraction*
   * - release 1.2 top, ECO passes over endpoints it cannot mend
     - top
     - 535d232 (``build/wga_top``)
     - ECO and final on the routes above; sign-off (``-j 8``): SIGNOFF FAIL, 29 passed, ``slack`` only on
       a stale pending row, ``electrical`` on two pins over 320 ps at SS; flat timing and the balance
       fail (setup -9.3 ps, hold -6.1 ps, flops +43.6 ps at SS)
     - +9.02
     - 0
     - +2.83
     - 16
     - 0 (router), drc and lvs pass
     - 5,982.8
     - *Release 1.2: the top's tree correlated with extraction*
   * - release 1.2 top, second balance pass, scan-input repeaters, second slew step
     - top
     - ffe859a (``build/wga_top``)
     - floorplan to final (floorplan and placement byte for byte the earlier ones); route 0 violations
       (65 minutes); trim left 54 leaves outside 20 ps, all early; final stage hold -1.4 ps at FF on
       one scan link; sign-off: SIGNOFF FAIL, 30 passed, ``slack`` on that link (hold -1.43 ps), ``electrical`` passes; drop 1.109%, 366.05 mW
     - +13.2 (final stage)
     - 0
     - -1.4 (final stage, FF)
     - 11
     - 0 (router), drc and lvs pass
     - 6,015.8
     - *Release 1.2: the top's tree correlated with extraction*
   * - own checks on the ffe859a top
     - both
     - ffe859a
     - flat setup passes (+4.6 ps, no pin over its limit); flat hold -1.4 ps at FF in both modes;
       balance -39.9 to +26.7 ps at SS (fails), -9.2 to +23.7 ps at FF; spares, scan (24 chains),
       gated flops (95.7%) pass; tile spares, scan and reset, top reset and mutant 26 pass on the
       same checkout; power ratios pass (idle 4.4%, half 55.0%); summed drop 1.523%
     - +4.6 (flat)
     -
     - -1.4 (flat)
     -
     -
     -
     - *Release 1.2: the top's tree correlated with extraction*
   * - CI, correlated tree
     - both
     - 3cb6905 and f769fc0
     - ``.ci/run`` in fresh clones with an empty HOME: passed at 3cb6905 in 1,146 s beside the top's route
       and at f769fc0 in 958 s
     -
     -
     -
     -
     -
     -
     - *Release 1.2: the top's tree correlated with extraction*
   * - own checks on the release 1.2 build
     - both
     - 325daab
     - spares, scan, reset, mutant 26, gated flops (95.7%) and summed drop (1.553%) pass;
       check-layout first failed on the flat reader (3,010 spare outputs counted as loaded), then
       fails the balance (+55.7 ps at SS); flat timing fails (setup -13.6 ps at SS,
       hold -6.0 ps at FF); a tile SPEF without one net's parasitics fails the flat reader with 12
       loaded drivers
     - -13.6 (flat)
     -
     - -6.0 (flat)
     -
     -
     -
     - *Release 1.2: the top on the signed-off tile*
   * - CI, release 1.2 work
     - both
     - 57886b3 and f7fabdb
     - ``.ci/run`` in fresh clones with an empty HOME; passed at 57886b3 in 2,817 s beside both routes and at f7fabdb in 846 s
     -
     -
     -
     -
     -
     -
     - *Release 1.2: first build with spare cells and decaps*
   * - CI, release 1.2 tile and top
     - both
     - cfcaa93, b5f19fa, cab3670 and e7a9454
     - ``.ci/run`` in fresh clones with an empty HOME: cfcaa93 stopped in 68 s (SIGNOFF ERROR, a
       pending row whose key named wga_top with a check that the configuration does not have);
       b5f19fa passed in 1,054 s beside the top's route; cab3670 passed in 903 s; e7a9454, with
       the pending rows of the top's misses, passed in 811 s
     -
     -
     -
     -
     -
     -
     - *Release 1.2: closing the tile*
   * - ECO with clock trades on the ffe859a trim
     - top
     - e321214 (``build/wga_top``, ECO and final only)
     - ECO: 27 setup swaps, 6 hold swaps, 1 hold trade, 2 clock trades on the mask register's clock
       buffers; the scan link -1.4 to +3.6 ps at FF
     - +14.5 (ECO stage)
     - 0
     - +3.6 (ECO stage, FF)
     - 11
     -
     -
     - *Release 1.2: clock trades for the last hold miss, and a deeper trim*
   * - trim of four levels, ECO with clock trades, on the ffe859a routes
     - top
     - e321214 (``build/wga_top_v``, trim, ECO and final run outside make)
     - trim: 147 swaps, worst leaf 29.3 ps (41.0 ps before); ECO: the same 2 clock trades; sign-off:
       SIGNOFF PASS wga_top, 31 checks (``-j 6``, ``drc`` 3,672 s), drop 1.109%, 366.05 mW; flat
       timing passes in both modes (setup +4.6 ps, hold +2.8 ps func and +2.9 ps shift at FF);
       ``check-layout`` passes, balance -26.1 to +26.7 ps at SS and -7.6 to +23.7 ps at FF; spares, scan,
       summed drop (1.523%) and power ratios (360.26 mW, idle 4.4%, half 55.0%, 95.7% gated) pass
     - +13.05 (sign-off)
     - 0
     - +3.59 (sign-off, FF)
     - 11
     - 0 (router), drc and lvs pass
     - 6,015.8
     - *Release 1.2: clock trades for the last hold miss, and a deeper trim*
   * - clean ``make signoff`` of e321214, stopped
     - both
     - e321214
     - the tile's detailed route was killed by the kernel for want of memory beside the runs above;
       make went on into a second tile route and was stopped; no verdict
     -
     -
     -
     -
     -
     -
     - *Release 1.2: clock trades for the last hold miss, and a deeper trim*
   * - CI, clock trades
     - both
     - b67e7f4, 4f526ef and d8dfa71
     - ``.ci/run`` in fresh clones with an empty HOME: passed at b67e7f4 in 1,117 s beside the tile's
       route of the clean run and the sign-off above, and at 4f526ef (the recorded figures) in 1,006 s;
       at d8dfa71 one run stopped in the tile's placement (a process kill meant for the working
       checkout matched it, rc 2 in 819 s) and the next passed in 1,093 s
     -
     -
     -
     -
     -
     -
     - *Release 1.2: clock trades for the last hold miss, and a deeper trim*
   * - release runs of release 1.2
     - both
     - b67e7f4 (flow e321214), working checkout
     - ``signoff run signoff/wga_tile.toml --release -j 4``: SIGNOFF PASS wga_tile, 28 checks (934 s);
       ``signoff run signoff/wga_top.toml --release -D top_build=build/wga_top_v -j 6``: SIGNOFF PASS
       wga_top, 31 checks (``drc`` 4,056 s)
     - +2.31 (tile), +13.05 (top)
     - 0
     - +2.91 (tile), +3.59 (top)
     - 11 (top)
     - drc and lvs pass
     -
     - *Release 1.2: clock trades for the last hold miss, and a deeper trim*
   * - clean ``make signoff`` of release 1.2
     - both
     - b67e7f4 (fresh clone, empty ``build/`` and HOME, locked limits beside it)
     - ``make signoff passed`` in 6 h 5 min: SIGNOFF PASS wga_tile (28 checks), SIGNOFF PASS wga_top
       (31 checks), every own check passes; tile identical to the working tile, top's netlist, DEF and
       SPEF body identical to ``build/wga_top_v``
     - +2.31 (tile), +13.05 (top)
     - 0
     - +2.91 (tile), +3.59 (top)
     - 11 (top)
     - 0 (router), drc and lvs pass
     - 4,387.6 (tile), 6,015.8 (top)
     - *Release 1.2: clock trades for the last hold miss, and a deeper trim*
   * - ``make signoff`` of the shift constraints
     - both
     - e4f5a46, working checkout on a new machine, empty ``build/``, locked limits beside it
     - ``make signoff passed`` in 4 h 37 min: SIGNOFF PASS wga_tile (28 checks), SIGNOFF PASS wga_top
       (31 checks), both modes; every own check passes; ``make handoff`` passes; ``--release`` passes
       at both levels (28 and 31 checks); ``--record`` at both levels (27 and 30 checks) changed only
       ``timed_endpoints`` in ``runs/signoff.csv``
     - +2.31 (tile), +13.05 (top)
     - 0
     - +2.91 (tile), +3.59 (top)
     - 11 (top)
     - 0 (router), drc and lvs pass
     - 4,387.6 (tile), 6,015.8 (top)
     - *Shift constraints: the scan enable held at the scan flops*
   * - CI at edd1608
     - both
     - edd1608, fresh clone, empty HOME
     - failed in the top's early check: sign-off ``exceptions``, the shift file's case analysis matched no
       pin in the synthesis netlist (858 s)
     -
     -
     -
     -
     -
     -
     - *Shift constraints: the scan enable held at the scan flops*
   * - hand-off read-back on the old shift files
     - both
     - e4f5a46's read-back on the e4f5a46 build, with the shift SDCs of ff23b1d
     - fails as it should: top 12,115 unconstrained endpoints, 129 of 129 clock gates passing no clock;
       tile 5,327 and 73 of 73; the new files pass
     -
     -
     -
     -
     -
     -
     - *Shift constraints: the scan enable held at the scan flops*
