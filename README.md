# Orangelotus-WGA

Orangelotus-WGA is the MXFP8 weight-gradient accumulator of an FP8 training accelerator. Each cycle it
takes one 1,848-bit beat of three E5M2 gradient blocks and four E4M3 activation blocks, and twelve
hardened tiles each add a 32-element block dot product into one of sixteen FP32 accumulators, which is
384 MACs per cycle. At the end of a pass the 192 accumulators drain through six result memories, the top
updates the sub-block's amax history in a seventh memory, and the results, the amax and the next E8M0
scale leave on a 64-bit stream. The target is ASAP7 at 943 ps (1.06 GHz): `wga_tile` is hardened once
and placed twelve times under `wga_top`.

<img src="runs/wga_top_floorplan.png" width="460" alt="wga_top floorplan">

*`wga_top` final layout without wires (drawn by `flow/top/floorplan_picture.tcl` from the fourth run,
flow eaeed48; drawn again from the sixth run, flow 4c7e899, the picture came out byte for byte the same):
the twelve tiles in three rows of four, the west strip with the ingress and the west pins on the left,
the north band above row 0, and the east strip with the history memory in the north-east corner and the
six result memories in two stacks of three around the egress window. `runs/wga_top_final.png` shows the
sixth run with its wires (flow 4c7e899, drawn by its final stage; the clean build of 4a37809 drew it
byte for byte the same).*

**Status: release 1.2 is signed off with its shift constraints of commit e4f5a46, which hold
`scan_en` at 1 on the scan flops' SE pins instead of the port, so that OpenSTA clocks every flop
behind a clock gate in `shift`. One `make signoff` of e4f5a46 from an empty `build/` (locked limits
beside it, 4 h 37 min) gives SIGNOFF PASS wga_tile (28 checks) and SIGNOFF PASS wga_top (31 checks),
both modes timed, and every own check passes; `make handoff` passes with its new constraint checks,
and the `--release` runs pass at both levels (section Release 1.2). The top's global route still ends with
11 overflows, a listed miss after three attempts. Release 1.1 (commit 4a37809) stays signed off and
buildable.** One
`make signoff` from a clean checkout of commit 4a37809 (empty `build/`, empty HOME, 3 h 37 min) gives
SIGNOFF PASS wga_tile and SIGNOFF PASS wga_top, and every own check passes (*Rebuild from a clean
checkout*). Release 1.2 adds spare cells for metal-only changes and decaps at both levels, finds the
tile's ECO nets by query, moves the tile's supply pins to the crossings of the top's M6 straps, and
works the top's global-route overflow down at placement (157 to 11 in the flow, which stays open after
three attempts). The release 1.2 tile (flow cfcaa93) gives SIGNOFF PASS wga_tile with 28 checks
(*Release 1.2: closing the tile*). The top on it aims its clock tree by the measured error of the
placement estimate against extraction (flow ffe859a, *Release 1.2: the top's tree correlated with
extraction*); its ECO now also swaps the clock cells that a failing hold path's two registers do not
share, and its trim reaches four levels above a leaf (commit e321214, *Release 1.2: clock trades for
the last hold miss, and a deeper trim*). On flow ffe859a's routes that gives SIGNOFF PASS wga_top
(setup +13.05 ps, hold +3.59 ps), flat timing passing in both modes and the 30 ps balance passing at
SS (-26.1 to +26.7 ps) and FF. The target table gives release 1.2's figures where its rows name e4f5a46.

## Targets and measured results

Rows that name e4f5a46 are release 1.2's `make signoff` of that commit from an empty `build/` (section Release 1.2): its layout stages run the scripts of b67e7f4 (the tile of flow cfcaa93, the top's routes of flow ffe859a with the trim and ECO of e321214), whose SDCs differ from e4f5a46's only in comments and in the shift files, which no layout stage reads, and its layout and func-mode figures are those of b67e7f4's clean run. The other rows (function, throughput, latency, mutants, coverage, cell counts, outlines) are release 1.1's clean `make signoff` of commit 4a37809 (*Rebuild from a clean checkout*) or the run they name; release 1.2 leaves the RTL, outline and pins as they were, and its sign-off passed the same checks.

| target | limit | tile | top | run |
|---|---|---|---|---|
| function, bit-exact against the model | every bench run | 6 of 6 runs pass, also on the routed netlist (`gatesim`) | 15 bench items and 24 gatesim items pass, also on the final netlist | tile and top sign-off |
| throughput | 384 MACs per cycle | | 384 | top sign-off (`bench_macs_per_cycle`) |
| latency at the pins | at most 22 cycles | | 17 | top sign-off |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20; survivor 26 proved harmless by k-induction (`make check-mutant-26`) | `mutants` in the tile sign-off (d146bef) and the top sign-off |
| coverage, lines and branches | 90% | 100%, 100% | 99.6%, 99.2% | `coverage` in the same two runs |
| cells after synthesis | planned 26,583 (tile) and 14,869 (top) from synthesis at `LANES` = 32; the budgets were set from estimates of 28,000 and 17,000 | 26,583, and 256 spare cells added after synthesis (release 1.2) | 14,869 and 19 macros, and 368 spare cells (release 1.2) | sign-off `size` |
| setup at SS | 0 | +2.31 ps (func); +4,692.6 ps (shift) | +13.05 ps (func); +2,545.4 ps (shift) | release 1.2: tile and top sign-off in the `make signoff` of e4f5a46 |
| hold at FF, TT and SS | 0 | +2.91 ps, both modes | +3.59 ps (worst corner, FF), both modes | same runs |
| flat timing, top with 12 tile copies | 0; no pin over its transition limit | | func: setup +4.6 ps at SS, hold +2.8 ps at FF; shift: setup +2,545.4 ps, hold +2.8 ps; no pin over its limit, no unconstrained endpoint, no clock gate stopped | `make flat-timing` in the build of e4f5a46 |
| global-route overflow | 0 | 0 | 11 wire overflows left by CUGR at the route stage (a listed miss), cleared by the detailed router | route stage of the build of e4f5a46 (routes of flow ffe859a) |
| router markers, DRC, LVS | clean | 0, drc and lvs pass | 0 router markers, drc and lvs pass | tile and top sign-off of e4f5a46 |
| slew | Liberty limit 320 ps; clock pins 60 ps at TT | passes; clock pins 29.8 ps | passes; clock pins 39.4 ps | tile and top sign-off of e4f5a46 |
| clock tree | port registers near the mean; top flops and memories within 30 ps of the tiles' flops (plan) | passes; port skew 43.7 ps | sign-off `clocks` passes (port skew 23.7 ps); timed flat, top flops and memories from -26.1 to +26.7 ps around the tiles' flops at SS and from -7.6 to +23.7 ps at FF | top sign-off; `make check-layout` in the build of e4f5a46 |
| SLVT share of cells | at most 25% | 15.49% | 6.84%, chip 14.76% | `make check-layout` in the build of e4f5a46 |
| tile outline | square, 52% starting utilization | die 88.83 x 88.83 um (7,890.8 um2), 57.9% routed | | tile sign-off |
| top outline | 1.3:1, channels at most 10 um | | die 450.144 x 345.6 um (1.3025), channels 9.67 and 8.37 um | top sign-off `goals`; `make check-layout` |
| static IR drop at full load | 3% (top 2.5%, tile 0.5%) | 0.414% (VDD and VSS) | 1.084% (VDD), 1.109% (VSS); summed 1.523% | sign-off `ir`; `make check-ir-sum` in the build of e4f5a46 |
| power, full load | | 26.21 mW | 366.05 mW (sign-off, TT); 360.26 mW in the own gate-level run | sign-off `power`; `make power-ratios` in the build of e4f5a46 |
| idle / half power, gated flops | 15%, 58%, 90% | | 4.4% (16.28 mW), 55.0% (198.08 mW), 95.7% gated; memories estimated | `make power-ratios` in the build of e4f5a46 |
| scan shift, four-state reset | every chain; no X after reset | 4 chains pass; passes | 24 chains pass; passes | scan on the build's netlists; four-state reset on the RTL (`make signoff` of e4f5a46) |

Release 1.2's runs: the first build (tile: flow ebc69dd, `signoff run signoff/wga_tile.toml -j 8`; top:
flow 57886b3 on that tile's views, `signoff run signoff/wga_top.toml --only` 15 checks; *Release 1.2:
first build with spare cells and decaps*), the release 1.2 tile (flow cfcaa93, `signoff run
signoff/wga_tile.toml -j 6`; *Release 1.2: closing the tile*) and the top on it (flow 325daab,
`signoff run signoff/wga_top.toml -j 8`; *Release 1.2: the top on the signed-off tile*), and the top
with the correlated tree on the same tile (flow ffe859a, `signoff run signoff/wga_top.toml -j 8`, own
checks by make; *Release 1.2: the top's tree correlated with extraction*), and the same routes through
the trim of four levels and the ECO with clock trades (commit e321214, in `build/wga_top_v`: `signoff
run signoff/wga_top.toml -D top_build=build/wga_top_v -j 6`, flat timing and the layout check by make;
*Release 1.2: clock trades for the last hold miss, and a deeper trim*). The release 1.2 tile and that
last top are signed off, and the clean `make signoff` of b67e7f4 rebuilt and passed both (section Release 1.2).

| target | limit | first tile | release 1.2 tile | first top | top on that tile (325daab) | top, correlated tree (ffe859a) | top, clock trades (e321214) |
|---|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | fails `ir` and `clocks` (26 of 28 pass) | SIGNOFF PASS, 28 checks | 15 checks run with `--only`, all pass | fails `slack` (30 of 31 pass) | fails `slack` only (30 of 31 pass), on one scan link | SIGNOFF PASS, 31 checks |
| setup at SS / hold at FF | 0 | +3.18 ps / +2.12 ps | +2.31 ps / +2.91 ps | +7.71 ps / +2.11 ps | +6.22 ps / -6.01 ps (one memory pin; +8.6 ps at TT) | +13.22 ps / -1.43 ps (one scan link; the final stage reads +10.3 ps of hold at TT) | +13.05 ps / +3.59 ps |
| flat timing, 30 ps balance | 0; 30 ps | | | not run | fail: setup -13.6 ps at SS, hold -6.0 ps at FF; flops -16.4 to +55.7 ps at SS | flat setup +4.6 ps at SS, hold -1.4 ps at FF (one scan link); flops -39.9 to +26.7 ps at SS (fails), -9.2 to +23.7 ps at FF | flat setup +4.6 ps at SS, hold +2.8 ps (func) and +2.9 ps (shift) at FF; flops -26.1 to +26.7 ps at SS, -7.6 to +23.7 ps at FF (`make check-layout` passes) |
| clock pin slew | 60 ps at TT | fails: 178.7 ps on 4 of 3,897 clock pins (one detoured leaf) | 29.8 ps | passes | 38.5 ps | 39.4 ps | 39.4 ps; port skew 23.7 ps |
| static IR drop | tile 0.5%, top 2.5%, summed 3% | fails: 0.404% (VDD), 0.526% (VSS) | 0.414% (VDD), 0.414% (VSS) | 1.107% (VDD), 1.114% (VSS) | 1.138% (VDD), 1.125% (VSS); summed 1.553% (`make check-ir-sum`) | 1.084% (VDD), 1.109% (VSS); summed 1.523% (`make check-ir-sum`) | 1.109% (sign-off `ir`) |
| power, full load | | 26.06 mW | 26.21 mW | 364.1 mW | 366.1 mW | 366.05 mW | 366.05 mW |
| global-route overflow | 0 | 0 | 0 | 10 at the route stage | 18 at the route stage | 11 at the route stage (18 and 16 at the two repair passes) | 11 (the same routes) |
| router markers, DRC, LVS | clean | 0, lvs passes | 0, drc and lvs pass | 0, lvs passes | 0, drc and lvs pass | 0, drc and lvs pass | 0, drc and lvs pass |
| pins, pin order, outline | release 1.1's | | | `frozen` passes | `frozen` passes | `frozen` passes | `frozen` passes |
| spare cells | groups kept by every stage | 16 groups, 256 cells, farthest register 23.1 um | 16 groups, 256 cells, farthest register 23.1 um | 23 groups, 368 cells, farthest register 102.9 um (x + y) | the same; `make check-spares-top` passes | the same; `make check-spares-top` passes | the same routes |
| decaps | free sites before detailed routing | 16,819, 2,645 um2, 35.2% of the rows | 17,088, 2,705 um2, 36.0% of the rows | 154,013, 45,648 um2, 87.1% of the rows | 153,975, 45,631 um2, 87.0% of the rows | 153,803, 45,573 um2, 86.9% of the rows | the same routes |
| utilization (routed) | | | 58.8% | | 67.1% | 67% (the route stage's figure) | 67% |
| idle / half power, gated flops | 15%, 58%, 90% | | | | 4.4% (16.2 mW), 55.0% (198.1 mW), 95.7% (`make power-ratios`; memories estimated) | 4.4%, 55.0%, 95.7% (`make power-ratios`; memories estimated) | 4.4% (16.28 mW), 55.0% (198.08 mW), 95.7%; full load 360.26 mW (`make power-ratios`; memories estimated) |

## RTL freeze

The RTL was frozen at commit e9b9947. Since then one change landed, with its reason in the commit: the
memories' clock gates (0249f16), for the power report. Any further RTL change needs a reason from a
report, a review or a failing test, written in its commit. Die and core areas: tile 7,890.8 and
7,511.7 um2 (sign-off, flow 257c1cd); top die 450.144 x 345.6 um (155,570 um2), core 449.28 x 344.52 um
(154,786 um2) from (0.432, 0.54) um (top sign-off, flow eaeed48; unchanged since flow 2560199).

## What is closed and what is open

Closed:

- Specification, interface specification, integration notes, implementation notes and design review
  (`doc/`); review rows R1 to R26 name what covers them. The reset section now counts the top's reset
  copies beside the tiles and in the strips (R23): 7 edges are needed at the top's pin and 8 specified.
- Reference model, vector generator and the check of the committed vectors (`model/`, `tests/`).
- RTL of both levels at full size with clock gating and operand isolation; since 0249f16 each memory's
  clocks run only for its accesses (the reason was the power report). Both testbenches pass every run,
  coverage and mutants pass at both levels (in CI), extra benches count the edges behind every clock
  gate, and the top's one surviving mutant (26) is proved harmless by k-induction under the
  specification's pass order (`make check-mutant-26`, which fails with trailers in any order).
- Tile flow from synthesis to GDS and hand-off views, now with the tile's clock insertion against its
  clk pin's transition (`make tile-views`); SIGNOFF PASS (27 checks, commit d146bef, flow 257c1cd),
  repeated exactly from a clean checkout of 0e5fa51 (*Rebuild from a clean checkout*).
- Top flow from synthesis to GDS (`make top-final`): power grid and feed, register tree padded on the
  placement estimate, two CUGR repair passes that work to the flat-timing allowances and put repeaters on
  long tile inputs, one detailed route, then a clock trim on the extracted routes (Vt swaps on the
  leaves' own cells and the cells above them) and an ECO of Vt swaps that keeps room for the differences
  between the top's timing and flat timing, with hold trades where a hold path shares cells with a
  setup path. The sixth run ends in SIGNOFF PASS wga_top (29 checks), passes the 30 ps balance and flat
  setup, and missed flat hold by 0.8 ps until the hold trades of commit 4a37809 (*Top sixth run: flat
  allowances before the one detailed route*).
- Flat timing: the ECO's hold trades (commit 4a37809, ten Vt swaps, no new wire) take the last miss,
  `u_ingress.blocks_left_q[1]` from `w_type`, from -0.8 ps to above the worst flat hold of +2.0 ps, with
  flat setup at +4.6 ps and both shift runs passing.
- Hand-off views by make (`make handoff`); the power report for the three loads (`make power-ratios`).
- Own checks (`make own-checks`, `make flat-timing`, `checks/`): scan shift, four-state reset, layout
  targets with the balance timed flat, summed IR, flat timing with every pin's transition limit, power
  ratios and the proof of mutant 26. Each was seen to fail on a bad input.
- One `make signoff` from a clean checkout of commit 4a37809 (empty `build/`, empty HOME): 3 h 37 min,
  SIGNOFF PASS wga_tile and SIGNOFF PASS wga_top, and every own check passes (*Rebuild from a clean
  checkout*). The tile's sign-off runs beside the top's flow, the own checks beside the top's sign-off,
  and each stage's thread count is pinned; the clean build repeated the tile, and the top's databases,
  DEF and netlist of the working checkout's build of the same commit, exactly.

- Release 1.2 (commit b67e7f4), section Release 1.2: one clean `make signoff` passed (6 h 5 min),
  and `--release` runs in the working checkout give SIGNOFF PASS wga_tile (28 checks) and SIGNOFF
  PASS wga_top (31 checks); the top's last hold miss closed by
  the ECO's clock trades and the SS balance by the trim of four levels (commit e321214), and every own
  check passes on that build: flat timing in both modes, the 30 ps balance (-26.1 to +26.7 ps at SS),
  summed drop 1.523% (top 1.109%, tile 0.414%), power ratios, gated flops 95.7%, spares, scan; SLVT
  6.84% at the top and 14.76% for the chip.
- Shift constraints (commit e4f5a46): both levels' shift SDCs hold `scan_en` at 1 on the scan flops'
  SE pins and leave the port and the clock gates' SE pins free, so that OpenSTA with the kit's Liberty
  clocks every gated flop in `shift` and times every scan link. The hand-off read-back of each mode
  SDC fails when `check_setup` prints anything or a clock gate passes no clock; it fails on the old
  shift files (top 12,115 unconstrained endpoints and 129 of 129 gates stopped; tile 5,327 and 73 of
  73) and passes on the new ones. `make signoff` of e4f5a46 from an empty `build/` passes at both
  levels in both modes, with the same layout figures as b67e7f4 (*Shift constraints: the scan enable
  held at the scan flops*).

Open, in the order in which they are to be worked:

1. The release 1.2 tile's margins are thin: setup +2.3 ps, hold +2.9 ps, port skew 43.7 ps against
   47.15 ps (flow cfcaa93, *Release 1.2: closing the tile*). Release 1.2 is otherwise signed off
   (section Release 1.2); the overflow below is its one listed miss.
2. The top's global route still ends with overflow: 11 wire overflows in the flow's route stage on the
   routes of release 1.2 (16 on the two builds before them, 10 and 18 before those; 157 in release 1.1), 3 in the placement trials (*Global-route overflow of the top*). Routing-side trials
   (region adjustments, layer margins, a blockage) and padding round the overflowed gcells (10 to 11)
   did not help. After these three attempts it stands in `signoff/pending` as the project's own row;
   every detailed route so far has cleared it.
3. The tile's timing models carry scalar constraints and no transition limits (R25); the top's flow
   keeps allowances for the derates that the model leaves out (27 ps on paths into a tile at SS) and
   puts repeaters on tile inputs over 240 ps, which flat timing then confirmed.
4. `LANES = 16` is built only through detailed routing (setup -25.4 ps extracted before the ECO, where the LANES = 32 tile read -75.4 ps and its ECO closed it; *Tile sizing: LANES = 32 against LANES = 16*).
5. The farthest top register from a top spare group is `tile_reset[1]` in the north band over column 1,
   102.9 um away (x + y), since that area gets no group; the mean over the top's 4,389 registers is
   15.8 um (`make check-spares-top` on the release 1.2 top).
6. Repeated code, as the `duplicates` command lists it: the loading of a routed top in
   `flow/top/tree_correlation.tcl` repeats that of `flow/top/trim.tcl` (and, by shape,
   `flow/top/eco.tcl`), and the endpoint loop of `clock_hold_trades` in `flow/top/clock_trades.tcl`
   repeats that of `flat_hold_trades` in `flow/top/flatfix.tcl` for 16 lines. Merging either into
   shared code changes the inputs of the global-route stages and rebuilds the top from there, so it
   waits for the next top build.
7. The layout stages of both levels hash every mode SDC into their stamps, the shift files too, which
   none of them reads, so a change to a shift file alone rebuilds the tile from placement and the top
   from synthesis. Leaving the spare flops out of the shift files' SE constant (the STA-1521 warnings
   under Known limitations) waits for the next build for that reason.

## Release 1.2

Release 1.2 is signed off at commit e4f5a46. Its RTL and layout scripts are those of b67e7f4 (the
flow of e321214; the tile's unchanged since cfcaa93). e4f5a46 changes the shift SDCs of both levels,
comments of the flow SDCs, the flat timing check and the hand-off read-back (`flow/handoff.mk`,
`flow/handoff/`; *Shift constraints: the scan enable held at the scan flops*). The new constraints asked for no repair, so no
ECO or metal change was made, and no script or patch became unneeded. Later commits change only
documents, run records and the README.

- `make signoff` of e4f5a46 in the working checkout on a new machine, with an empty `build/` and the
  locked limits beside it: 4 h 37 min (15:57 to 20:34 UTC), `make signoff passed`. SIGNOFF PASS
  wga_tile (28 checks: setup +2.31 ps, hold +2.91 ps, 26.211 mW) and SIGNOFF PASS wga_top (31 checks:
  setup +13.05 ps, hold +3.59 ps at FF in both modes, drop 1.109%, 366.05 mW, `drc` 2,147 s), and every
  own check passes, flat timing in both modes with no unconstrained endpoint and no stopped clock gate
  among them. The layout and func-mode figures are those of b67e7f4's clean run, and the top's final
  picture is byte for byte `runs/wga_top_release_1_2_clock_trades.png`; the earlier builds were not on
  this machine, so the files themselves were not compared. Timed endpoints: tile 15,753 (15,680 with
  the old files), top 32,339 (32,198), the added ones being the SE pins of the clock gates and the
  tiles' `scan_en` pins, which the shift files now time from `scan_en`.
- `make handoff` on that build: every view built and read back, the new constraint checks passing in
  both modes at both levels.
- `signoff run signoff/wga_tile.toml --release -j 4`: SIGNOFF PASS wga_tile, 28 checks with `lock`.
  `--record` at both levels (SIGNOFF PASS, 27 and 30 checks) changed only `timed_endpoints` in
  `runs/signoff.csv` (tile 15,680 to 15,753, top 32,198 to 32,339).
- `signoff run signoff/wga_top.toml --release -j 8` on the same build: SIGNOFF PASS wga_top, 31 checks
  with `lock` and `levels` (`drc` 2,235 s): setup +13.05 ps, hold +3.59 ps.
- CI (`.ci/run`) in fresh clones with an empty HOME passed at e4f5a46 in 892 s, at 7c568da in 854 s
  at a4624a7 (with the new `runs/signoff.csv`) in 1,115 s and at c46f1c2 (the pending row's new text)
  in 1,062 s.

The runs below are of b67e7f4, on the previous machine.

- `signoff run signoff/wga_tile.toml --release -j 4`: SIGNOFF PASS wga_tile, 28 checks with `lock`
  (934 s), in the working checkout on the tile of flow cfcaa93: setup +2.31 ps, hold +2.91 ps, drop
  0.414%, 26.211 mW.
- `signoff run signoff/wga_top.toml --release -D top_build=build/wga_top_v -j 6`: SIGNOFF PASS wga_top,
  31 checks with `lock` and `levels` (`drc` 4,056 s), in the working checkout on the top of commit
  e321214 built on flow ffe859a's routes, its trim, ECO and final stages run outside make with the
  make target's environment and thread counts (*Release 1.2: clock trades for the last hold miss, and
  a deeper trim*): setup +13.05 ps at SS, hold +3.59 ps at FF, drop 1.109%, 366.05 mW.
- `signoff run signoff/wga_top.toml -D top_build=build/wga_top_v --record -j 6` (SIGNOFF PASS wga_top,
  30 checks) and `signoff run signoff/wga_tile.toml --record -j 4` (SIGNOFF PASS wga_tile, 27 checks)
  wrote both levels' figures to `runs/signoff.csv`, in place of release 1.1's.
- Own checks on that top and tile pass: flat timing in both modes, the layout check with the 30 ps
  balance, spares at both levels, scan shift, summed drop (1.523%), power ratios (360.26 mW at full
  load, idle 4.4%, half 55.0%, 95.7% of flops gated); four-state reset and the proof of mutant 26 read
  the RTL, which release 1.2 leaves as it was.
- One `make signoff` from a clean clone of b67e7f4 with an empty `build/`, an empty HOME and the
  locked limits beside it: 6 h 5 min (03:37 to 09:42 UTC), `make signoff passed`. SIGNOFF PASS
  wga_tile (28 checks) and SIGNOFF PASS wga_top (31 checks: setup +13.05 ps, hold +3.59 ps, drop
  1.109%, 366.05 mW, `drc` 2,888 s), and every own check passes: flat timing in both modes, the
  layout check with the 30 ps balance, spares, scan and reset at both levels, the proof of mutant 26,
  gated flops, power ratios (idle 4.4%, half 55.0%, 95.7% gated) and the summed drop (1.523%). Its
  tile is the working tile (netlist, views, LEF, DEF and SPEF body the same byte for byte, GDS equal
  in KLayout's comparison; 2 h 39 min of detailed routing), and its top's final netlist, DEF and
  SPEF body are byte for byte those of the top that the `--release` runs judged.
- Spare cells: 16 groups of 16 cells in the tile (256 cells, farthest register 23.1 um) and 23 groups
  at the top (368 cells, farthest register 102.9 um, x + y). Decaps: 17,088 in the tile (2,705 um2,
  36.0% of the rows) and 153,803 at the top (45,573 um2, 86.9% of the rows), physical-only.

Known limitations:

- The top's global route ends with 11 wire overflows at the route stage, against 0 (`signoff/pending`,
  three attempts, 3 at best in placement trials); the detailed router clears them.
- The tile's timing models carry scalar constraints and no transition limits (R25); the top's flow
  keeps allowances for them and flat timing confirms the result.
- The memories' power comes from a typical-only macro model and is an estimate.
- The sign-off drop analysis draws each tile's current at its supply pin shapes rather than along
  the tile's M5 (R21); release 1.2 puts those shapes where the top's M6 straps cross, which took the
  top's figure from 2.49% to 1.109%.
- `LANES = 16` is built only through detailed routing, without its ECO or sign-off.
- The tile's margins are thin: setup +2.3 ps, hold +2.9 ps, port skew 43.7 ps against 47.15 ps.
- `tile_reset[1]` in the north band over column 1 is 102.9 um from the nearest top spare group.
- Repeated code listed by the `duplicates` command (open item 6).
- The shift SDCs hold every `SDF*` cell's SE pin, the spare flops' too, whose SE is tied low, so
  OpenSTA warns (STA-1521) once for each spare flop: 32 in the tile, 46 at the top. The spare flops have
  no timed path either way (open item 7).

Release 1.1 stays buildable: a fresh clone at commit 4a37809, with the locked limits beside it, builds
and signs off both levels with `make signoff` (section Release 1.1).

## Release 1.2: changes and runs

Release 1.2 keeps release 1.1's outline, pins, RTL and limits. The changes so far, each with the run
that judged it:

| change | where | result so far | record |
|---|---|---|---|
| spare groups: 16 in the tile (256 cells), 23 at the top (368 cells), flops on the clock tree, fixed and dont-touch | `flow/common/spares.tcl`, both place stages | early sign-off of the placed tile passes `constrained`; `make check-spares-tile/top` compares each group with its insertion record | *Release 1.2: first build with spare cells and decaps* |
| decaps in the free sites before detailed routing, physical-only | both route stages | tile: 16,819 decaps, 2,645 um2, 35.2% of the rows; detailed route converged | same |
| tile's slew ECO by query, with hold buffers and decap removal | `flow/tile/eco.tcl` | 7 far groups split on 5 nets, 0 pins over 320 ps, 0 router violations | same |
| tile ECO: clock buffers at the far sinks of a slow clock leaf; setup swaps in slack order, a clock gate first at its own enable; endpoints behind a detoured buffer chain re-driven | `flow/tile/eco.tcl`, `flow/tile/setup_swaps.tcl` | clock pins 174.5 ps at SS to under 50 ps; `op_en` into the far gates -10.2 ps to +2.3 ps at sign-off; SIGNOFF PASS wga_tile | *Release 1.2: closing the tile* |
| setup Vt swaps on the ECO's extracted wires | `flow/tile/final.tcl` | -1.78 ps to +3.2 ps in two swaps | same |
| tile supply pins at the crossings of the top's M6 straps | `flow/tile/supply_pins.tcl` | top drop 2.49% to 1.05% (VSS) on release 1.1's build; the tile's own VSS drop 0.49% there, 0.526% on the first 1.2 tile | *Room in the top's IR drop* |
| wider tile M5 straps (0.216 um) | `flow/tile/floorplan.tcl` | 0.469% on a regridded copy of the first 1.2 tile; 0.414% on the release 1.2 tile | *Release 1.2: first build*, *Release 1.2: closing the tile* |
| top placement against the global-route overflow | `flow/top/place.tcl` | 10 overflows in the flow (157 before); a listed miss after three attempts | *Global-route overflow of the top* |
| the top's pins, pin order and outline held to release 1.1 | `[frozen]` in `signoff/wga_top.toml`, start `signoff/wga_top.start.def` | `frozen` passes on release 1.1's build | |
| top tree aimed by the measured error of the placement estimate against extraction, balanced a second time when padding leaves the latest leaf late | `flow/top/tree.tcl`, `flow/top/cts.tcl`, `flow/top/tree_correlation.tcl` | flat setup -13.6 to +4.6 ps; balance at SS +55.7 ps (late end) to -39.9 ps (early end), FF passes (flows 325daab to ffe859a) | *Release 1.2: the top's tree correlated with extraction* |
| 40 ps more hold at the memory clock pins in the global-route repair | `flow/top/groute.tcl` | history memory hold at FF -6.0 to +40.5 ps (flow 371245b) | same |
| ECO sets aside an endpoint it cannot mend and goes on; a second Vt step for slew | `flow/top/flatfix.tcl` | final hold at FF -4.6 to +2.8 ps (flow 535d232); no pin over 320 ps (flow ffe859a) | same |
| repeaters on tile scan inputs over 100 ps | `flow/top/flatfix.tcl` | worst flat setup into a tile -9.3 ps (flow 535d232, a scan input) to +25.1 ps (flow ffe859a) | same |
| ECO hold trades on the clock cells that the two registers of a hold miss do not share | `flow/top/clock_trades.tcl`, `flow/top/eco.tcl` | the scan link `u_collect.mask_q[0]` into `u_collect.gen_tile[2].data_q[0]/SI` -1.4 to +3.6 ps at FF; top sign-off hold +3.59 ps (commit e321214 on flow ffe859a's routes) | *Release 1.2: clock trades for the last hold miss, and a deeper trim* |
| the trim reaches four levels above a leaf's own chain | `flow/top/balance.tcl` | leaves 50 and 51 -41.0 to -24 ps at SS; flat balance at SS -39.9 to -26.1 ps on its early end | same |
| checks: spare groups, read-backs on loaded drivers, spares out of scan and gated counts | `checks/`, `flow/handoff/` | each seen to fail on a bad input | *Own checks on the routed tile and the globally routed top*, *Hand-off views on the third run* |
| shift SDCs hold `scan_en` at the scan flops' SE pins, not the port; the hand-off read-back judges `check_setup` and stopped clock gates in each mode at both levels | `flow/constraints/*.shift.sdc`, `flow/handoff/constraints.tcl` | read-back fails on the old files, passes on the new; `make signoff` of e4f5a46 passes at both levels in both modes | *Shift constraints: the scan enable held at the scan flops* |

Spare cells are added after synthesis, so the synthesized counts (26,583 per tile, 14,869 at the top)
are unchanged; the specification now carries them as the planned size.

The first top of release 1.2, built on that tile's views, routed to 0 violations with 10 global-route
overflows left, and its final stage reads setup +2.7 ps and hold +2.1 ps. Fifteen of the top's sign-off
checks pass on it (`--only`, without `drc`, `rtl`, `crossings` and the RTL checks): setup +7.7 ps,
hold +2.1 ps, drop 1.114% (2.49% in release 1.1), 364.1 mW, and `frozen` holds pins, pin order and
outline to release 1.1. `make check-spares-tile` and
`make check-spares-top` pass on both final databases. CI (`.ci/run`) passed in fresh clones with an empty HOME
at commit 57886b3 and at f7fabdb (846 s, with the pending rows).

The first tile of release 1.2 signed off 26 of 28 checks (`signoff run signoff/wga_tile.toml -j 8`):
setup +3.18 ps, hold +2.12 ps, 26.06 mW, failing `ir` and `clocks`. The release 1.2 tile, built with
0.216 um M5 straps and closed by the ECO above, gives SIGNOFF PASS wga_tile (flow cfcaa93): setup
+2.31 ps, hold +2.91 ps, drop 0.414%, clock slew 29.8 ps at TT, 26.211 mW. The top's assumed tile
power (`TOP_TILE_POWER_MW`) is 26.21 mW, that tile's figure.

The top built on that tile (flow 325daab) routed to 0 violations with 18 global-route overflows left,
and its sign-off passes 30 of 31 checks, `frozen`, `drc`, `lvs`, `equiv`, `ir` (1.138%) and `power`
(366.1 mW) among them; it fails `slack` on one hold path into the history memory (-6.0 ps at FF). The
own checks pass except the 30 ps balance and flat timing (*Release 1.2: the top on the signed-off
tile*). `make power-ratios` passes: 360.3 mW at full load, idle 4.4% of the standard cells' full-load power (16.2 mW), half load 55.0% (198.1 mW), 95.7% of flops gated.
That build's pending rows were later replaced by those of the build below. Layout pictures: `runs/wga_tile_release_1_2_signed_off.png`
(tile) and `runs/wga_top_release_1_2_second.png` (top). CI (`.ci/run`) passed in fresh clones with an
empty HOME at b5f19fa (1,054 s), cab3670 (903 s) and e7a9454 (811 s, with the pending rows); later
commits change only documents.

The placement estimate put the tiles' flops 61.5 ps (SS) later than extraction did, and the register
leaves less late, so every leaf came out of routing late against the tiles; `make top-tree-correlation`
(`flow/top/tree_correlation.tcl`) measures that error on a routed top. Three builds followed, each
recorded in *Release 1.2: the top's tree correlated with extraction* with its own row in `runs/runs.rst`:

- flow 371245b: the tree aims by the measured offset, and the global-route repair keeps 40 ps more
  hold at the memories' clock pins. The history memory's chip enable went from -6.0 to +40.5 ps at
  FF; the ECO stopped at an input path it could not mend and left -4.6 ps at FF on four register paths.
- flow 535d232: the ECO sets such an endpoint aside and goes on. Its sign-off (`-j 8`) passed every
  timing item (setup +9.02 ps, hold +2.83 ps) and failed `electrical` on two pins at 331.7 and 324.1 ps
  against 320 ps at SS; flat timing missed setup by 9.3 ps and the balance reached +43.6 ps.
- flow ffe859a: a second balance and padding pass, repeaters on tile scan inputs over 100 ps, a second
  Vt step for slew, and the offset from its second measurement. Flat setup passes at +4.6 ps with no
  pin over its transition limit, and the final stage reads setup +13.2 ps at SS and hold -1.4 ps at FF
  on one scan link (open item 1). The balance passes at FF and misses at SS on its early end (-39.9 ps).
  Its sign-off (`signoff run signoff/wga_top.toml -j 8`, 2,607 s for `drc`) passes 30 of 31 checks,
  `electrical`, `clocks` (clock pin slew 39.4 ps at TT, port skew 23.5 ps at SS), `ir` (1.109%),
  `power` (366.05 mW), `drc`, `lvs`, `equiv` and `frozen` among them, and fails `slack` only on that
  scan link (hold -1.43 ps at FF; setup +13.22 ps). `make power-ratios` passes (idle 4.4%, half 55.0%,
  95.7% of flops gated) and so does `make check-ir-sum` (1.523%).

`signoff/pending` lists the hold miss, the balance, flat timing and the global-route overflow of the
ffe859a build, each with its figure; with them the top's `slack` reads OPEN. Its layout picture is `runs/wga_top_release_1_2_correlated.png`. `make check-spares-top`,
`make check-spares-tile`, the scan checks at both levels, the reset checks and the proof of mutant 26
pass on the same checkout. CI (`.ci/run`) passed in a fresh clone with an empty HOME at
3cb6905 in 1,146 s and at f769fc0 (the last pending list) in 958 s; later commits change only
documents. A clean `make signoff` of flow 371245b with the locked limits beside it was
stopped during the tile's route, once the working top of the same commit had missed hold; no clean
run of release 1.2 has finished.

The ffe859a routes, taken again through the trim of four levels and the ECO with clock trades
(commit e321214, in `build/wga_top_v`, since under make a change to `flow/top/balance.tcl` reruns
the top from global route), give SIGNOFF PASS wga_top with 31 checks (`drc` 3,672 s): setup
+13.05 ps at SS, hold +3.59 ps at FF, clock pin slew 39.4 ps, port skew 23.7 ps, drop 1.109%,
366.05 mW. Flat timing passes in both modes (setup +4.6 ps at SS; hold +2.8 ps func and +2.9 ps
shift at FF) and so does `make check-layout` (balance -26.1 to +26.7 ps at SS, -7.6 to +23.7 ps at
FF; SLVT 6.84% at the top, 14.76% for the chip), and so do `check-spares-top`, `check-scan-top`,
`check-ir-sum` (1.523%) and `make power-ratios` (360.26 mW at full load, idle 4.4%, half 55.0%,
95.7% of flops gated). `signoff/pending` now holds only the global-route
overflow. A clean `make signoff` of e321214 was stopped when the kernel killed the tile's router for
want of memory beside these runs; the clean run was started again from b67e7f4, which changes only
the pending list and documents. CI (`.ci/run`) passed in fresh clones with an empty HOME at
b67e7f4 in 1,117 s, at 4f526ef (with the new `runs/signoff.csv`) in 1,006 s and at d8dfa71 in
1,093 s; a run at d8dfa71 before that stopped in its tile placement when a process kill meant for
the working checkout matched it. Later commits change only documents. The layout picture is `runs/wga_top_release_1_2_clock_trades.png`.

## Release 1.1

Release 1.1 is built from commit 4a37809 and is signed off. Later commits change only documents, run
records and the README; the sources, constraints, flow scripts and makefiles are those of 4a37809.

- `make signoff` in a fresh clone of 4a37809 with an empty `build/` and an empty HOME: 3 h 37 min,
  SIGNOFF PASS wga_tile (27 checks) and SIGNOFF PASS wga_top (29 checks), and every own check passes
  (*Rebuild from a clean checkout*).
- `make handoff` in the same clone: every view built and read by the tool that would consume it (167 s).
- `signoff run signoff/wga_tile.toml --release`: SIGNOFF PASS wga_tile, 28 checks with `lock` (646 s),
  in the working checkout on a tile build identical to the clean one.
- `signoff run signoff/wga_top.toml --release`: SIGNOFF PASS wga_top, 30 checks with `lock` and `levels`
  (3,609 s), in the working checkout on a top build whose databases, DEF and netlist are identical to
  the clean build's; the same figures as the clean build's sign-off (setup +4.51 ps, hold +3.25 ps,
  363 mW).

Known limitations:

- The tile's timing models carry scalar constraints and no transition limits; the top's flow keeps
  allowances for what they leave out (R25), and flat timing confirms the result.
- The memories' power comes from a typical-only macro model and is an estimate.
- The top's drop analysis draws each tile's current at the middle of its pin straps (R21).
- `LANES = 16` is built only through detailed routing, without its ECO or sign-off.
- In the clean clone the sign-off command's `lock` check had no locked copy to compare and reported N/A;
  `signoff lock` in the working checkout passes.

Release 1.0 (commit 4c7e899) went out before the hold trades. Its clean `make signoff` gave SIGNOFF PASS
at both levels, but flat timing missed hold at FF by 0.8 ps, so it was not signed off as a whole.

## Test command

```
make ci
```

`.ci/run` installs pytest and runs it. It runs the model's tests and the vector check, the sign-off
command's function checks (lock, design, bench, coverage, mutants) at both levels, the tile's flow
through global placement with its floorplan and scan targets, and `signoff run --early` on the placed
tile and the synthesized top. In a clean clone with an empty HOME it passed in 831 s (14 minutes) on
this machine, at commit b9540d3 (later commits change only documents and run records), in 891 s at
4a37809, in 1,146 s at 3cb6905 and in 958 s at f769fc0 (release 1.2 work), and in 892 s at e4f5a46 on
the present machine.

## Tools

The project needs the `signoff` command, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, platform
asap7), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `signoff`
is the project's sign-off: only its SIGNOFF PASS at every level counts as signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | simulation models of the two memory macros and of the clock-gate cell |
| `model/` | reference model and the vector generator |
| `tests/` | model tests, generated vectors in `tests/cases/` |
| `tb/` | testbenches of the top and of the tile |
| `flow/` | constraints and the implementation scripts of both levels |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | run table, run records and layout pictures |

`build/` is not committed. Make it a link to a folder outside the checkout before a long run.
