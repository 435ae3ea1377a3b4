# Orangelotus-WGA

Orangelotus-WGA is the MXFP8 weight-gradient accumulator of an FP8 training accelerator. Each cycle it
takes one 1,848-bit beat of three E5M2 gradient blocks and four E4M3 activation blocks, and twelve
hardened tiles each add a 32-element block dot product into one of sixteen FP32 accumulators, which is
384 MACs per cycle. At the end of a pass the 192 accumulators drain through six result memories, the top
updates the sub-block's amax history in a seventh memory, and the results, the amax and the next E8M0
scale leave on a 64-bit stream. The target is ASAP7 at 943 ps (1.06 GHz): `wga_tile` is hardened once
and placed twelve times under `wga_top`.

<img src="runs/wga_top_final.png" width="460" alt="wga_top final layout">

*`wga_top` final layout (flow 2560199, third run in `runs/top_route.rst`): twelve tiles under the
activation wires on M7 (pink) and the gradient and drain wires on M6 (blue), ingress and west pins on the
left, the seven memories down the east edge.*

**Status: the tile is signed off, the top is not.** The tile's full sign-off run ends in SIGNOFF PASS
(27 checks) on `build/wga_tile` as `make tile-views` builds it from the committed flow (flow 257c1cd; the
same views as the first passing run of flow eac6798). The top is built by `make top-final` on those
views to a final database, netlist, SPEF and merged GDS (flow 2560199): 0 router markers, +5.8 ps setup
and -21.3 ps hold on the flow's extracted parasitics. Its full sign-off run
(`signoff run signoff/wga_top.toml -j 10 --record`) ends in SIGNOFF FAIL: 25 checks pass, drc, lvs,
routing, grid, power and levels among them, and four fail: ir (5.69% and 5.95% against 2.5%), slack
(setup -25.1 ps, hold -21.3 ps), clocks (clock slew at TT) and electrical (one pin at 328 ps).
Each miss is a row in `signoff/pending`. Figures below name their run and commit; `runs/runs.rst` lists
the runs.

## Targets and measured results

"Sign-off" is the full run named in the last column; "flow" is the flow's own extracted timing.

| target | limit | tile | top | run |
|---|---|---|---|---|
| function, bit-exact against the model | every bench run | 5 of 5 runs pass, also on the routed netlist (`gatesim`) | 15 bench items and 24 gatesim items pass, also on the final netlist | tile and top sign-off runs below |
| throughput | 384 MACs per cycle | | 384 | top sign-off, flow 2560199 (`bench_macs_per_cycle`) |
| latency at the pins | at most 22 cycles | | 17 | top sign-off, flow 2560199 |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | 28 of 30, 19 of 20 | `runs/mutants_second.rst`; `mutants` passes in both sign-off runs |
| coverage, lines and branches | 90% | 100%, 100% | 99.6%, 99.1% | `runs/mutants_second.rst`; `coverage` passes in both sign-off runs |
| cells after synthesis | planned 28,000 (tile), 17,000 (top) | 26,583 | 14,934 and 19 macros | sign-off `size` |
| setup at SS | 0 | +2.35 ps | -25.1 ps, 21 endpoints from `w_valid` (flow: +5.8 ps) | tile sign-off, flow 257c1cd; top sign-off, flow 2560199 |
| hold at FF (and TT, SS) | 0 | +2.03 ps | -21.3 ps at FF on 4 endpoints, -7.7 ps at TT, -5.6 ps at SS | same runs |
| flat timing, top with 12 tile copies | 0 | | setup -31.3 ps at SS, hold -21.3 ps at FF; `scan_en` paths at the scan clock +2,481 ps and +35.3 ps | `make flat-timing` on the final netlists of flow 2560199, `runs/top_route.rst` |
| global-route overflow | 0 | 0 | 191 wire overflows left by CUGR, cleared by the detailed router | `runs/tile_route_signoff.rst`, `runs/top_route.rst` third run |
| router markers, DRC, LVS | clean | 0, drc and lvs pass | 0 router markers, drc (322 windows) and lvs pass | tile and top sign-off runs |
| slew | Liberty limit 320 ps; clock pins 60 ps at TT | passes | one pin at 328 ps at SS; 4 of 4,376 register clock pins over 60 ps at TT (worst 115.9 ps) | top sign-off, flow 2560199 |
| clock tree | port registers near the mean; top registers within 30 ps of the tiles' flops (plan) | passes | sign-off's port-register check passes; top flops from 90.3 ps before to 64.7 ps after the tiles' flops at SS | top sign-off; `make check-layout`, flow 2560199 |
| SLVT share of cells | at most 25% | 15.68% | 8.26%, chip 15.11% | `make check-layout`, flow 2560199 |
| tile outline | square, 52% starting utilization | die 88.83 x 88.83 um (7,890.8 um2), core 7,511.7 um2, 51.8% at the start, 57.9% routed | | tile sign-off |
| top outline | 1.3:1, channels at most 10 um | | die 450.144 x 345.6 um (1.3025), channels 9.67 and 8.37 um | top sign-off; `make check-layout` |
| static IR drop | 3% (top 2.5%, tile 0.5%) | 0.174% | 5.69% (VDD), 5.95% (VSS); summed 6.12% | sign-off `ir`; `make check-ir-sum` |
| power, workload | | 8.90 mW | 187.2 mW (sign-off, TT); 383.7 mW in the own gate-level run | top sign-off; `make power-ratios` |
| idle / half power, gated flops | 15%, 58%, 90% | | 4.1%, 59.3% (over; 54.8% in standard cells alone), 95.7% gated | `make power-ratios` on the final netlists of flow 2560199 |
| scan shift, four-state reset | every chain; no X after reset | 4 chains pass; passes | 24 chains pass; passes | `make own-checks`, flow 2560199 |

## RTL freeze

The RTL is frozen at commit e9b9947 (the last change to `rtl/`). From here an RTL change needs a reason
from a report, a review or a failing test, written in its commit. Die and core areas: tile 7,890.8 and
7,511.7 um2 (sign-off, flow 257c1cd); top die 450.144 x 345.6 um (155,570 um2), core 449.28 x 344.52 um
(154,786 um2) from (0.432, 0.54) um (top sign-off, flow 2560199).

## What is closed and what is open

Closed:

- Specification, interface specification, design review and integration notes (`doc/`); review rows
  R1 to R10 name what covers them.
- Reference model, vector generator and the check of the committed vectors (`model/`, `tests/`).
- RTL of both levels at full size with clock gating and operand isolation; both testbenches pass every
  run, and coverage and mutants pass at both levels (in CI).
- Tile flow from synthesis to GDS and hand-off views (`make tile-views`), with scan chains, lockup
  latches on the mean clock arrival, port buffers and an ECO of Vt swaps and buffers on the two nets
  that broke the slew limit. Built by make from an empty folder it gives the signed-off views again, and
  its full sign-off ends in SIGNOFF PASS (27 checks, `runs/tile_route_signoff.rst`).
- Top flow from synthesis to GDS (`make top-final`): fences, port buffers, own tile trunk, hold repair
  with the kit's delay cells, two CUGR global-route and repair passes, detailed route with 0 markers, an
  ECO of Vt swaps, fill and a merged GDS. Its full sign-off run passes drc, lvs, routing, grid, power,
  levels, equivalence, gate-level simulation, crossings and the constraint checks.
- Own checks (`make own-checks`, `checks/`) on the final layouts: scan shift through all 24 top chains
  and the tile's 4, four-state reset simulations at the minimum reset length, SLVT share, utilization,
  channel widths, clock insertion and skew. Each was seen to fail on a bad input (`runs/checks_layout.rst`,
  `runs/checks_sta.rst`).
- `scan_en` is cut in both levels' flow SDCs; the flat timing check's shift run takes the constants off
  the SE pins and the cut to the clock gates and times every path from `scan_en` at the scan clock on
  the final netlists: +2,481 ps setup at SS and +35.3 ps hold at FF. With `scan_en` arriving 9.9 ns into
  the cycle it fails on that path alone (`runs/checks_sta.rst`).
- `make signoff` builds both levels and runs the sign-off command and the own checks, and fails where any
  of them fails.

Open (each in `signoff/pending`):

- Top timing: setup -25.1 ps in sign-off on 21 endpoints from `w_valid` into the ingress control
  registers, and hold -21.3 ps at FF on 4 endpoints (a scan link between the tile reset registers, scan
  links into the collection registers, `w_type` into `u_ingress.first_q`). The ingress control registers
  sit at the early end of the top's tree at SS and the late end at FF, so hold and setup meet on the same
  paths; their tree branch needs rebuilding. The ECO stage can add delay cells (`TOP_ECO_HOLD=1`), but
  their incremental route stopped with DRT-1231 on a pin that no edit touched, so by default it only
  swaps threshold voltages.
- Top flops spread from 90.3 ps before to 64.7 ps after the tiles' flops at SS, against the plan's 30 ps;
  flat timing reads -31.3 ps setup at SS, since the port budget then counts from the mean of all flops.
- Clock slew: 4 top register clock pins over 60 ps at TT (115.9 ps at `u_amax.read_valid_q`); one data pin
  at 328 ps against 320 ps at SS.
- IR drop: 5.69% (VDD) and 5.95% (VSS) against the top's 2.5%, summed with the tile 6.12% against 3%. The
  worst is at the result memories on the east edge, 40 to 45 um past the last column of feed points; the
  M8/M9 grid and the east strip's feed need work, which means a new floorplan stage for the top.
- Half-load power 59.3% of full load against 58% on the final netlists; the memories' stand-in Liberty
  adds a fixed 38 mW to every run, and standard cells alone read 54.8%.
- Mutant survivors that no pins-only test can catch are listed with their reasons in
  `runs/mutants_second.rst`. The specification's test list asks for cases the benches do not have yet:
  `half` entered from full load and left on consecutive passes, `HIST_CLR` and `ERR_CLR` in one packet
  with a new error, and the tile reset with `op_en` low.
- `LANES = 16` is built only through synthesis.

## Test command

```
make ci
```

`.ci/run` installs pytest and runs it. It runs the model's tests and the vector check, the sign-off
command's function checks (lock, design, bench, coverage, mutants) at both levels, the tile's flow
through global placement with its floorplan and scan targets, and `signoff run --early` on the placed
tile and the synthesized top. In a clean clone with an empty HOME it passed in 1,209 s (20 minutes) on
this machine, at commit f5c6da1.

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
