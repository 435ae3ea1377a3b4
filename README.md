# Orangelotus-WGA

Orangelotus-WGA is the MXFP8 weight-gradient accumulator of an FP8 training accelerator. Each cycle it
takes one 1,848-bit beat of three E5M2 gradient blocks and four E4M3 activation blocks, and twelve
hardened tiles each add a 32-element block dot product into one of sixteen FP32 accumulators, which is
384 MACs per cycle. At the end of a pass the 192 accumulators drain through six result memories, the top
updates the sub-block's amax history in a seventh memory, and the results, the amax and the next E8M0
scale leave on a 64-bit stream. The target is ASAP7 at 943 ps (1.06 GHz): `wga_tile` is hardened once
and placed twelve times under `wga_top`.

<img src="runs/wga_top_grt.png" width="460" alt="wga_top after global route">

*`wga_top` after global route (run `runs/top_trial_placement.rst`): twelve tiles, ingress and west pins
on the left, the seven memories down the east edge, status on the north edge.*

**Status: not signed off.** The RTL, reference model and testbenches are complete and pass at both
levels. The tile is routed with no DRC marker but misses 943 ps by 40 ps at the slow corner. The top is
placed and globally routed with no overflow, at -1 ps of setup slack at the slow corner with an ideal
clock. No level has been through a full sign-off run yet.

## Targets and measured results

Each figure names its run; `runs/runs.rst` lists the runs with their commits and records.

| target | limit | tile | top | run |
|---|---|---|---|---|
| function, bit-exact against the model | every bench run | 5 of 5 runs pass | 12 of 12 runs pass | `signoff --only bench`, commit cceaedf |
| throughput | 384 MACs per cycle | | 384 | bench run `workload`, commit cceaedf |
| latency at the pins | at most 22 cycles | | 17 in every run with `e_ready` high | bench runs, commit cceaedf |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | 27 of 30, 19 of 20 | `runs/mutants_first.rst` |
| coverage, lines and branches | 90% | passes | passes | `signoff --only coverage` |
| cells after synthesis | planned 28,000 (tile), 17,000 (top) | 26,583 | 14,934 and 19 macros | `runs/tile_sizing.rst`, `runs/top_trial_placement.rst` |
| `LANES` | 16 to 32 | 32 (16 gives 19,927 cells) | | `runs/tile_sizing.rst` |
| setup WNS / TNS at SS, placement | within 5% of the period (47 ps) for the trial | 0 / 0 (worst +63.5 ps) | -99.0 ps / -344 ps (flow of this landing) | `runs/tile_trial_placement.rst`, `runs/top_trial_placement.rst` |
| setup WNS / TNS at SS, after routing | 0 | -40.0 ps / -127 ps (extracted) | not routed | tile route run, flow `flow/tile/route.tcl` |
| hold at FF | 0 | +3.0 ps after routing | not run | tile route run |
| setup WNS / TNS at SS, global route | 0 | 0 / 0 (worst +48.2 ps) | -0.98 ps / -0.98 ps | top global route, flow 2f83c8e |
| global-route overflow | 0 | 0 | 0 (M6 at most 29.1% of the free tracks at any cut) | tile and top global route |
| detailed-route DRC | 0 | 0 | not routed | tile route run |
| clock tree (tile) | slew at most 60 ps | 42.4 ps at SS, insertion 374 ps (SS) and 215 ps (FF), skew 99 ps | not built | tile clock-tree run |
| SLVT share of cells | at most 25% | 21.5% (synthesis), 16.2% after the tree | 16.6% (synthesis) | |
| tile outline | square, 52% starting utilization | 88.83 x 88.83 um, 51.8% | | `runs/tile_trial_placement.rst` |
| top outline | 1.3:1, channels at most 10 um | | 450.1 x 345.6 um (1.302), channels 9.7 and 8.4 um | top floorplan log |
| static IR drop | 3% (top 2.5%, tile 0.5%) | not run | not run | |
| idle / half power, gated flops | 15%, 58%, 90% | 96% of flops gated in the RTL | 92% in the RTL | power not run |
| DRC, LVS, antenna at sign-off | clean | not run | not run | |

Figures for the top's placement and global route come from its RTL of commit e9b9947 with the flow of
commit 2f83c8e. The tile's clock-tree and route figures come from one run of `flow/tile/cts.tcl` and
`flow/tile/route.tcl` on the RTL of commit a10ec17, before the ECO stage was added.

## What is closed and what is open

Closed:

- Specification, interface specification, design review and integration notes (`doc/`).
- Reference model with its unit tests, and the vector generator with a check of the committed vectors
  (`model/`, `tests/`).
- RTL of both levels at full size (`rtl/`), with clock gating, operand isolation and the fixes of the
  design review, including the first two cases of the second review (R11, R12) and two findings of
  our own runs (R14, R15). R13, the tiles' current in the top's IR analysis, waits for the IR run.
- Both testbenches (`tb/`) pass every run under `signoff run --only lock,design,bench`, and coverage and
  mutants pass at both levels.
- Constraints for both modes at both levels (`flow/constraints/`). `signoff run --early` passes on the
  placed tile and on the synthesized top with the tile's placed views.
- Tile flow through detailed routing with no DRC marker, and the tile's floorplan and scan targets
  (`flow/tile/targets.tcl`, seen to fail on a damaged copy).
- Top flow through global route with no overflow.

Open:

- Tile setup after routing: -40 ps at SS on the operand-to-product and product-to-exponent paths in the
  congested north-west quarter. The ECO stage on the routed database has not run to completion.
- Top setup: -99 ps at placement on five `w_valid` to `op_valid` flops that the placer puts in the
  east strip, since the modules are not yet fenced into their strips; repair before global route brings
  the top to -0.98 ps (one `op_act` path into tile (0,3)). Clocks are still ideal at the top.
- Top IR drop: a first estimate with an assumed 15 mW per tile gave about 6% at the result memories
  against the 2.5% share; the grid is not yet sized for it.
- Not yet run at either level: the full sign-off, the top's clock tree and routing, the tile's final
  database, GDS and timing views, gate-level simulation, equivalence, IR drop, power from the three
  bench runs, scan shift simulation, the four-state reset simulation, flat timing across the hierarchy
  and LANES = 16 beyond synthesis and lint.
- Mutant survivors that need better tests: two in the top (`runs/mutants_first.rst`).
- RTL freeze is not declared.

## Test command

```
make ci
```

`.ci/run` installs pytest and runs it. It runs the model's tests and the vector check, the sign-off
command's function checks (lock, design, bench, coverage, mutants) at both levels, the tile's flow
through global placement with its floorplan and scan targets, and `signoff run --early` on the placed
tile and the synthesized top. It took about 30 minutes in a clean clone on this machine's 15 cores.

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
