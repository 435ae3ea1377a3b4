# Orangelotus-WGA

Orangelotus-WGA is the MXFP8 weight-gradient accumulator of an FP8 training accelerator. Each cycle it
takes one 1,848-bit beat of three E5M2 gradient blocks and four E4M3 activation blocks, and twelve
hardened tiles each add a 32-element block dot product into one of sixteen FP32 accumulators, which is
384 MACs per cycle. At the end of a pass the 192 accumulators drain through six result memories, the top
updates the sub-block's amax history in a seventh memory, and the results, the amax and the next E8M0
scale leave on a 64-bit stream. The target is ASAP7 at 943 ps (1.06 GHz): `wga_tile` is hardened once
and placed twelve times under `wga_top`.

<img src="runs/wga_top_floorplan.png" width="460" alt="wga_top floorplan">

*`wga_top` final layout without wires (fourth run, flow eaeed48, drawn by `flow/top/floorplan_picture.tcl`):
the twelve tiles in three rows of four, the west strip with the ingress and the west pins on the left,
the north band above row 0, and the east strip with the history memory in the north-east corner and the
six result memories in two stacks of three around the egress window. `runs/wga_top_final.png` shows the
same run with its wires.*

**Status: both levels pass the sign-off command; the design is not yet signed off as a whole.** The
tile's full sign-off run ends in SIGNOFF PASS wga_tile (27 checks) at its sustained full-load power
(commit d146bef, flow 257c1cd). The top's fourth run (RTL 0249f16, flow 6f7dddb, ECO eaeed48) is routed
with 0 router markers, and its full sign-off run (`signoff run signoff/wga_top.toml -j 12 --record`,
3,351 s, at commit a6299e3) ends in SIGNOFF PASS wga_top (29 checks). Two of the project's own checks
still fail, so the design is not signed off by the requirements' rule (one `make signoff` with every
own script passing): flat timing (-35.6 ps setup, -3.4 ps hold) and the 30 ps balance of the top's
flops to the tiles' flops (73.9 ps at SS). No `make signoff` from a clean checkout has been run. Each
miss is a row in `signoff/pending`; `runs/runs.rst` lists the runs.

## Targets and measured results

"Sign-off" is the top's passing full run (flow eaeed48, commit a6299e3) unless another run is named; its figures equal those of the run before the ECO's slew swaps (flow 8b7f5ef) except electrical.

| target | limit | tile | top | run |
|---|---|---|---|---|
| function, bit-exact against the model | every bench run | 6 of 6 runs pass, also on the routed netlist (`gatesim`) | 15 bench items and 24 gatesim items pass, also on the final netlist | tile and top sign-off |
| throughput | 384 MACs per cycle | | 384 | top sign-off (`bench_macs_per_cycle`) |
| latency at the pins | at most 22 cycles | | 17 | top sign-off |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | 29 of 30 (survivor 26), 20 of 20 | `mutants` in the tile sign-off (d146bef) and the top sign-off |
| coverage, lines and branches | 90% | 100%, 100% | 99.6%, 99.2% | `coverage` in the same two runs |
| cells after synthesis | planned 28,000 (tile), 17,000 (top) | 26,583 | 14,869 and 19 macros | sign-off `size` |
| setup at SS | 0 | +2.35 ps | +9.09 ps | tile sign-off (flow 257c1cd), top sign-off |
| hold at FF, TT and SS | 0 | +2.03 ps | +2.15 ps (worst corner) | same runs |
| flat timing, top with 12 tile copies | 0 | | setup -35.6 ps at SS (scan_in into tile 0_0's first scan flops), hold -3.4 ps at FF; shift mode passes | `make flat-timing`, flows 8b7f5ef and eaeed48 (same figures) |
| global-route overflow | 0 | 0 | 80 wire overflows left by CUGR, cleared by the detailed router | `runs/top_route.rst` fourth run |
| router markers, DRC, LVS | clean | 0, drc and lvs pass | 0 router markers, drc and lvs pass | tile and top sign-off |
| slew | Liberty limit 320 ps; clock pins 60 ps at TT | passes | passes (the ECO swapped four drivers to LVT; the run before read six pins at 322 to 339 ps) | top sign-off |
| clock tree | port registers near the mean; top registers within 30 ps of the tiles' flops (plan) | passes | sign-off `clocks` passes; top flops and memories from 73.9 ps before to 4.1 ps after the tiles' flops at SS, within 21.6 ps at FF | top sign-off; `make check-layout`, flow eaeed48 |
| SLVT share of cells | at most 25% | 15.68% | 6.90%, chip 14.95% | `make check-layout`, flow 8b7f5ef |
| tile outline | square, 52% starting utilization | die 88.83 x 88.83 um (7,890.8 um2), 57.9% routed | | tile sign-off |
| top outline | 1.3:1, channels at most 10 um | | die 450.144 x 345.6 um (1.3025), channels 9.67 and 8.37 um | top sign-off `goals`; `make check-layout` |
| static IR drop at full load | 3% (top 2.5%, tile 0.5%) | 0.36% (VDD), 0.43% (VSS) | 2.49% (VDD), 2.33% (VSS); summed 2.92% | sign-off `ir`; `make check-ir-sum` |
| power, full load | | 25.97 mW | 363.0 mW (sign-off, TT); 357.4 mW in the own gate-level run | sign-off `power`; `make power-ratios` |
| idle / half power, gated flops | 15%, 58%, 90% | | 4.2%, 54.9%, 95.7% gated | `make power-ratios` on the final netlists, flow 8b7f5ef |
| scan shift, four-state reset | every chain; no X after reset | 4 chains pass; passes | 24 chains pass; passes | `make own-checks`, flow 8b7f5ef (not run again on eaeed48, whose ECO only swapped the Vt of four cells) |

## RTL freeze

The RTL was frozen at commit e9b9947. Since then one change landed, with its reason in the commit: the
memories' clock gates (0249f16), for the power report. Any further RTL change needs a reason from a
report, a review or a failing test, written in its commit. Die and core areas: tile 7,890.8 and
7,511.7 um2 (sign-off, flow 257c1cd); top die 450.144 x 345.6 um (155,570 um2), core 449.28 x 344.52 um
(154,786 um2) from (0.432, 0.54) um (top sign-off, flow eaeed48; unchanged since flow 2560199).

## What is closed and what is open

Closed:

- Specification, interface specification, design review and integration notes (`doc/`); review rows
  R1 to R22 name what covers them (R16 to R22 from the closure work: gated memory clocks, the padded
  register tree, the new grid and feed).
- Reference model, vector generator and the check of the committed vectors (`model/`, `tests/`).
- RTL of both levels at full size with clock gating and operand isolation; since 0249f16 each memory's
  clocks run only for its accesses (the reason was the power report: 38 mW of clock-pin power in every
  run). Both testbenches pass every run, coverage and mutants pass at both levels (in CI), and extra
  benches count the edges behind every clock gate in idle and disabled windows, which catches the
  mutants that hold a gate open.
- Tile flow from synthesis to GDS and hand-off views (`make tile-views`); its full sign-off ends in
  SIGNOFF PASS (27 checks) with the power of its sustained full-load run, 25.97 mW, and 0.36% / 0.43%
  drop (commit d146bef, flow 257c1cd).
- Top flow from synthesis to GDS (`make top-final`) with the new power grid (M8/M9 1.5 um straps on
  5 um, M6/M7 doubled over the tiles), a register tree evened out to the tiles' flops by pads pushed up
  the tree, two CUGR repair passes, detailed route, an ECO with Vt swaps and delay cells, and final
  timing written per corner as sign-off times it (`flow/top/corner_timing.tcl`, which on the third
  run's database gives sign-off's -25.1 ps and -21.3 ps exactly).
- Hand-off views by make (`make handoff`), each read once by its consumer; the power report for the
  three loads (`make power-ratios`).
- Own checks (`make own-checks`, `checks/`): scan shift, four-state reset, layout targets (now judging
  the 30 ps balance of the top's registers and memories to the tiles' flops), summed IR, flat timing,
  power ratios. Each was seen to fail on a bad input.

Open, in the order in which they are to be worked:

1. Top flops and memories against the tiles' flops: 73.9 ps early at SS against the plan's 30 ps (own
   layout check, flow eaeed48; within 21.6 ps at FF). The tree is padded on the placement estimate, where
   it spreads over 32 ps; extracted it spreads over 78 ps, so the padding needs parasitics closer to the
   extracted ones.
2. Flat timing (flows 8b7f5ef and eaeed48): setup -35.6 ps at SS from `scan_in` into tile 0_0's first
   scan flops, whose port budget counts from the mean of all 50,721 flops when the tiles are timed flat,
   and hold -3.4 ps at FF into `u_ingress.blocks_left_q[1]`. Sign-off, which times the tiles by their
   views, passes both.
3. One `make signoff` from a clean checkout, then release 1.0 (hand-off views, power report and
   integration notes are in place; the release section is not written).
4. The specification's reset table counts the tiles one edge behind the top, while the RTL registers the
   reset twice (the top's reset register and a copy beside each tile); the benches reset at the specified
   8 edges and pass, and the table is still to be corrected.
5. The top's drop analysis draws each tile's current from the middle of each of its M5 pin straps, which
   puts about half of the top's figure in 2.4 um of the tile's own straps (`runs/top_ir_trials.rst`);
   the 20 um feed pitch that the grid needs at full-load tile current is stated as a requirement on the
   chip's grid.
6. Mutant survivor: top 26 (`u_ingress.pass_slot[0]` stuck at 1 in the latency rule's older-pass term),
   which the pins do not show.
7. `LANES = 16` is built only through synthesis.

## Test command

```
make ci
```

`.ci/run` installs pytest and runs it. It runs the model's tests and the vector check, the sign-off
command's function checks (lock, design, bench, coverage, mutants) at both levels, the tile's flow
through global placement with its floorplan and scan targets, and `signoff run --early` on the placed
tile and the synthesized top. In a clean clone with an empty HOME it passed in 923 s (15 minutes) on
this machine, at commit 66927a8 (later commits change only the README and run records).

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
