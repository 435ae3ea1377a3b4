# Orangelotus-WGA

Orangelotus-WGA is the MXFP8 weight-gradient accumulator of an FP8 training accelerator. Each cycle it
takes one 1,848-bit beat of three E5M2 gradient blocks and four E4M3 activation blocks, and twelve
hardened tiles each add a 32-element block dot product into one of sixteen FP32 accumulators, which is
384 MACs per cycle. At the end of a pass the 192 accumulators drain through six result memories, the top
updates the sub-block's amax history in a seventh memory, and the results, the amax and the next E8M0
scale leave on a 64-bit stream. The target is ASAP7 at 943 ps (1.06 GHz): `wga_tile` is hardened once
and placed twelve times under `wga_top`.

<img src="runs/wga_top_floorplan.png" width="460" alt="wga_top floorplan">

*`wga_top` final layout without wires (fourth run, flow eaeed48, drawn by `flow/top/floorplan_picture.tcl`;
the fifth run changed only threshold voltages):
the twelve tiles in three rows of four, the west strip with the ingress and the west pins on the left,
the north band above row 0, and the east strip with the history memory in the north-east corner and the
six result memories in two stacks of three around the egress window. `runs/wga_top_final.png` shows the
fifth run with its wires (flow 71457b1, drawn by its final stage).*

**Status: both levels pass the sign-off command, and one of the project's own checks still fails,
so the design is not signed off as a whole.** The tile's full sign-off run ends in SIGNOFF PASS
wga_tile (27 checks) at its sustained full-load power (commit d146bef, flow 257c1cd), and a clean
checkout of commit 0e5fa51 rebuilt it with an identical netlist, Liberty and LEF and the same verdict.
The top's fifth run (RTL 0249f16; the fourth run's routes through the trim and ECO stages of flow
71457b1) ends in
SIGNOFF PASS wga_top (29 checks, `signoff run signoff/wga_top.toml -D top_build=build/top5a -j 8
--record`, 5,114 s). The clock trim brings the top's flops and memories within 26.8 ps of the tiles'
flops, timed flat, so the 30 ps balance now passes. Flat timing still fails: tile 0_0's scan input
arrives at 359 ps of transition through a wire that only a new repeater can fix (-36.1 ps), and two
misses of 1.3 ps remain (setup into the same tile, hold at FF). New cells need a route, and the first
incremental route at the top stopped on DRT-1231 in this session. No
`make signoff` has run the top from a clean checkout. Each miss is a row in `signoff/pending`, and
*Runs* lists the runs.

## Targets and measured results

"Sign-off" is the top's passing full run of the fifth run (flow and commit 71457b1, snapshot `build/top5a`) unless another run is named. The tile's figures are from its sign-off (commit d146bef, flow 257c1cd), which the clean rebuild of commit 0e5fa51 repeated exactly.

| target | limit | tile | top | run |
|---|---|---|---|---|
| function, bit-exact against the model | every bench run | 6 of 6 runs pass, also on the routed netlist (`gatesim`) | 15 bench items and 24 gatesim items pass, also on the final netlist | tile and top sign-off |
| throughput | 384 MACs per cycle | | 384 | top sign-off (`bench_macs_per_cycle`) |
| latency at the pins | at most 22 cycles | | 17 | top sign-off |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20; survivor 26 proved harmless by k-induction (`make check-mutant-26`) | `mutants` in the tile sign-off (d146bef) and the top sign-off |
| coverage, lines and branches | 90% | 100%, 100% | 99.6%, 99.2% | `coverage` in the same two runs |
| cells after synthesis | planned 28,000 (tile), 17,000 (top) | 26,583 | 14,869 and 19 macros | sign-off `size` |
| setup at SS | 0 | +2.35 ps | +2.98 ps | tile sign-off (flow 257c1cd), top sign-off |
| hold at FF, TT and SS | 0 | +2.03 ps | +5.57 ps (worst corner) | same runs |
| flat timing, top with 12 tile copies | 0; no pin over its transition limit | | setup -36.1 ps at SS (scan_in into tile 0_0 at 359 ps of transition, one pin over its limit), hold -1.3 ps at FF; shift passes but for the same pin | `make flat-timing` on the fifth run |
| global-route overflow | 0 | 0 | 80 wire overflows left by CUGR, cleared by the detailed router | fourth run (*Top fences, clock tree and global route*) |
| router markers, DRC, LVS | clean | 0, drc and lvs pass | 0 router markers, drc and lvs pass | tile and top sign-off |
| slew | Liberty limit 320 ps; clock pins 60 ps at TT | passes | passes | top sign-off |
| clock tree | port registers near the mean; top flops and memories within 30 ps of the tiles' flops (plan) | passes | sign-off `clocks` passes; timed flat, top flops and memories from -23.6 to +26.0 ps around the tiles' flops at SS and from -9.4 to +26.8 ps at FF | top sign-off; `make check-layout` on the fifth run |
| SLVT share of cells | at most 25% | 15.68% | 7.03%, chip 14.96% | `make check-layout` on the fifth run |
| tile outline | square, 52% starting utilization | die 88.83 x 88.83 um (7,890.8 um2), 57.9% routed | | tile sign-off |
| top outline | 1.3:1, channels at most 10 um | | die 450.144 x 345.6 um (1.3025), channels 9.67 and 8.37 um | top sign-off `goals`; `make check-layout` |
| static IR drop at full load | 3% (top 2.5%, tile 0.5%) | 0.36% (VDD), 0.43% (VSS) | 2.49% (worst rail); summed 2.92% | sign-off `ir`; `make check-ir-sum` on the fifth run |
| power, full load | | 25.97 mW | 363.0 mW (sign-off, TT); 357.4 mW in the own gate-level run | sign-off `power`; `make power-ratios` on the fifth run |
| idle / half power, gated flops | 15%, 58%, 90% | | 4.2% (15.4 mW), 54.9% (196.1 mW), 95.7% gated; memories estimated | `make power-ratios` on the fifth run's final netlists (the fourth run's figures to the 0.1 mW) |
| scan shift, four-state reset | every chain; no X after reset | 4 chains pass; passes | 24 chains pass; passes | scan on the fifth run; four-state reset on the RTL (`make own-checks`) |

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
  placement estimate, two CUGR repair passes, detailed route, then a clock trim on the extracted routes
  (Vt swaps on the leaves' own cells and the cells above them) and an ECO of Vt swaps that keeps room for
  the differences between the top's timing and flat timing. The fifth run ends in SIGNOFF PASS wga_top
  (29 checks) and passes the 30 ps balance timed flat (*Top clock balance and flat timing: causes and
  the trim stage*).
- Hand-off views by make (`make handoff`); the power report for the three loads (`make power-ratios`).
- Own checks (`make own-checks`, `make flat-timing`, `checks/`): scan shift, four-state reset, layout
  targets with the balance timed flat, summed IR, flat timing with every pin's transition limit, power
  ratios and the proof of mutant 26. Each was seen to fail on a bad input.
- `make signoff` runs the tile's sign-off beside the top's flow once the tile's views are built, and
  each top stage's thread count is pinned.

Open, in the order in which they are to be worked:

1. Flat timing on the fifth run: scan_in[1] reaches tile 0_0 at 359 ps of transition (over the 320 ps
   limit of the tile's first cell, which no sign-off check sees) and misses setup by 36.1 ps, scan_in[0]
   into the same tile misses by 1.3 ps, and hold from w_type into `u_ingress.blocks_left_q[1]` misses by
   1.3 ps at FF. A repeater and two delay cells fix them, but new cells need an incremental route, and
   the first one at the top stopped on DRT-1231 (router pins without access points) after 80 minutes.
   A trial with `TOP_ECO_CELLS=1` (six repeaters, two delay cells, the whole die routed again from its
   guides in 90 minutes, 0 markers) took flat timing to -1.0 ps setup and -0.8 ps hold and kept the
   balance, but the reroute left four top pins at 323 to 327 ps against the 320 ps limit, which the ECO
   had checked before routing only; it was not signed off. The next ECO needs a Vt pass after its route.
2. One `make signoff` from a clean checkout, then release 1.0 (hand-off views, power report and
   integration notes are in place; the release section is not written). From the stage times we
   estimate a clean build at about 6 hours with the default flow (one detailed route at the top) and
   7.5 hours with the ECO's new cells (a second full route), more than a working session allows, so the
   routes need more threads or the new cells must go in before the first route.
3. The tile's timing models carry scalar constraints and no transition limits (R25), and a model
   written with the derates and the top's transitions moved the worst constraint by 1.6 ps where flat
   timing reads 27 ps more, so the ECO must keep an allowance for paths into the tiles at SS as well
   (about 5% of the tile's insertion and internal path).
4. The top's drop analysis draws each tile's current from the middle of each of its M5 pin straps, which
   puts about half of the top's figure in the tile's own straps (*Top IR trials at full load*); the 20 um
   feed pitch is stated as a requirement on the chip's grid.
5. `LANES = 16` is built only through synthesis.

## Test command

```
make ci
```

`.ci/run` installs pytest and runs it. It runs the model's tests and the vector check, the sign-off
command's function checks (lock, design, bench, coverage, mutants) at both levels, the tile's flow
through global placement with its floorplan and scan targets, and `signoff run --early` on the placed
tile and the synthesized top. In a clean clone with an empty HOME it passed in 963 s (16 minutes) on
this machine, at commit 93d6eb0 (later commits change only documents).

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
