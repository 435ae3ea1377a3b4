# Orangelotus-WGA

Orangelotus-WGA is the MXFP8 weight-gradient accumulator of an FP8 training accelerator. Each cycle it
takes one 1,848-bit beat of three E5M2 gradient blocks and four E4M3 activation blocks, and twelve
hardened tiles each add a 32-element block dot product into one of sixteen FP32 accumulators, which is
384 MACs per cycle. At the end of a pass the 192 accumulators drain through six result memories, the top
updates the sub-block's amax history in a seventh memory, and the results, the amax and the next E8M0
scale leave on a 64-bit stream. The target is ASAP7 at 943 ps (1.06 GHz): `wga_tile` is hardened once
and placed twelve times under `wga_top`.

<img src="runs/wga_top_route.png" width="460" alt="wga_top after detailed route">

*`wga_top` after detailed route (flow 4bce1cf, record `runs/top_route.rst`): twelve tiles under the
activation wires on M7 (pink) and the gradient and drain wires on M6 (blue), ingress and west pins on the
left, the seven memories down the east edge.*

**Status: the tile is signed off, the top is not.** The tile's full sign-off run ends in SIGNOFF PASS
(27 checks, flow eac6798, run in `build/tile_slew`). The top is now detail-routed with no
router marker (flow 4bce1cf), at -30.8 ps setup and -51.6 ps hold on extracted parasitics before its ECO
stage. Its ECO stage did not finish in the session, so the final stage was run once on the route
stage's database (`build/top_noeco`, `runs/top_route.rst`): it wrote a merged GDS and read -30.8 ps setup,
-34.5 ps hold and an own drop of 2.62% (VDD) and 3.11% (VSS) at SS. No sign-off run of the top exists
yet. Figures below are from the
commits named in each row; `runs/runs.rst` lists the runs.

## Targets and measured results

| target | limit | tile | top | run |
|---|---|---|---|---|
| function, bit-exact against the model | every bench run | 5 of 5 runs pass, also on the routed netlist (`gatesim`) | 12 of 12 runs pass on the RTL | `signoff` bench and gatesim, commits de6ed64 and b46edf0 |
| throughput | 384 MACs per cycle | | 384 | bench run `workload`, commit de6ed64 |
| latency at the pins | at most 22 cycles | | 17 in every run with `e_ready` high | bench runs, commit de6ed64 |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | 28 of 30, 19 of 20 | `runs/mutants_second.rst` |
| coverage, lines and branches | 90% | 100%, 100% | 99.6%, 99.1% | `signoff --only coverage`, `runs/mutants_second.rst` |
| cells after synthesis | planned 28,000 (tile), 17,000 (top) | 26,583 | 14,934 and 19 macros | `runs/tile_sizing.rst`, `runs/top_trial_placement.rst` |
| setup WNS at SS, after routing | 0 | +2.35 ps (sign-off, extracted) | -30.8 ps (extracted, before the ECO stage) | tile sign-off, flow eac6798; top route stage, flow 4bce1cf |
| hold at FF | 0 | +2.03 ps (sign-off) | -51.6 ps (extracted, before the ECO stage) | tile sign-off; top route stage, flow 4bce1cf |
| global-route overflow | 0 | 0 | 134 wire overflows left by CUGR, cleared by the detailed router | `runs/tile_route_signoff.rst`, `runs/top_route.rst`, flow 4bce1cf |
| detailed-route DRC and sign-off DRC, LVS trace | clean | 0 markers, drc and lvs pass | 0 router markers; sign-off not run | tile sign-off, flow b46edf0; top route stage, flow 4bce1cf |
| slew | Liberty limit, 320 ps | 0 pins over (21 before the slew ECO, worst 555.5 ps) | not judged yet | tile sign-off, flow eac6798 |
| clock tree | port registers within 47 ps of the mean | passes | top registers' mean 645.1 ps, 9.6 ps after the tiles' flops, spread 595.7 to 717.8 ps at SS | tile sign-off; top clock-tree stage, flow a6a0098 |
| SLVT share of cells | at most 25% | 15.7% (routed) | 6.8% (clock tree), chip 15.6% | tile ECO report; `runs/checks_layout.rst` |
| tile outline | square, 52% starting utilization | die 88.83 x 88.83 um (7,890.8 um2), core 7,511.7 um2, 51.8% at the start, 57.9% routed | | tile sign-off, flow b46edf0 |
| top outline | 1.3:1, channels at most 10 um | | die 450.144 x 345.6 um (1.3025), channels 9.67 and 8.37 um | `runs/checks_layout.rst` |
| static IR drop | 3% (top 2.5%, tile 0.5%) | 0.174% | not run on the routed top; the flow's own analysis of the unrouted top read 2.62% (VDD) and 3.11% (VSS) at SS with 50 um bumps, over the 2.5% share | tile sign-off, flow eac6798; top final stage tried on the clock-tree database |
| power, routed tile, workload | | 8.90 mW | | tile sign-off, flow eac6798 |
| idle / half power, gated flops | 15%, 58%, 90% | | stand-in only: 4.5%, 59.2% (over), 95.7% gated | `runs/checks_sta.rst`, placed top |

## RTL freeze

The RTL is frozen at commit e9b9947 (the last change to `rtl/`). From here an RTL change needs a reason
from a report, a review or a failing test, written in its commit. Die and core areas: tile 7,890.8 and
7,511.7 um2 (sign-off, flow eac6798); top die 450.144 x 345.6 um (155,570 um2), core 449.28 x 344.52 um
(154,786 um2) from (0.432, 0.54) um (`flow/top/floorplan.tcl`).

## What is closed and what is open

Closed:

- Specification, interface specification, design review and integration notes (`doc/`); review rows
  R1 to R10 name what covers them.
- Reference model, vector generator and the check of the committed vectors (`model/`, `tests/`).
- RTL of both levels at full size with clock gating and operand isolation; both testbenches pass every
  run, and coverage and mutants pass at both levels (in CI).
- Tile flow from synthesis to GDS and hand-off views (`make tile-views`), with scan chains, lockup
  latches on the mean clock arrival, port buffers and an ECO of Vt swaps and buffers on the two nets
  that broke the slew limit. Its full sign-off ends in SIGNOFF PASS (27 checks, `runs/tile_route_signoff.rst`).
  The slew ECO names its two nets, so a new synthesis stops it until its plan is updated. The top of
  this commit was built on the tile views of flow b46edf0, before the slew ECO.
- Own checks (`make own-checks`, `checks/`): scan shift through every chain, four-state reset
  simulations at the minimum reset length, SLVT share, utilization, channel widths, clock insertion and
  skew, and the summed IR drop; flat timing and power ratios (`checks/sta.mk`). Each was seen to fail on
  a bad input (`runs/checks_layout.rst`, `runs/checks_sta.rst`).
- `make signoff` builds both levels and runs the sign-off command and the own checks, and fails where any
  of them fails.
- Top flow from synthesis to detailed route: fences, port buffers, own tile trunk, hold repair with the
  kit's delay cells, CUGR global routes (the stock router put the long nets on M2 and M3 and read
  -192 ps into the tiles against +47 ps), repair in a stage of its own, detailed route with 0 markers.

Open (each in `signoff/pending`):

- Top: routed with no router marker, but setup (-30.8 ps from `w_valid` into the ingress control
  registers) and hold (-51.6 ps on the bottom row's `res_data` into the collection registers) miss on
  extracted parasitics before the ECO stage. The ECO stage (19 SLVT swaps, 404 delay cells, incremental
  route) did not finish its detailed route in the session. The final database and GDS exist only from
  the route stage's database, made by hand, and the top's full sign-off has not run. The top's
  registers spread over 122 ps at SS, so the ingress control registers are clocked about 100 ps after the
  port budget's reference at FF; they want an earlier tap in the tree.
- Top drop: the flow's own analysis of the unrouted top read 2.62% (VDD) and 3.11% (VSS) at SS with
  50 um bumps, over the 2.5% share; sign-off's figure on the routed top is not known yet and the grid may
  need wider or denser M8/M9 straps.
- `scan_en` is cut in both levels' flow SDCs. The flat timing check's shift run takes the constants off
  the SE pins and the cut to the clock gates and times every path from `scan_en` against the scan clock,
  which is to prove that exception. It is written but has not run on the routed top, so the exception
  has no proof yet.
- Own checks on the routed top: flat timing, power ratios and the top scan shift ran only on the placed
  or globally routed top as a stand-in. On it half load is 59.2% of full load, over the 58% limit; the
  routed figure is not known. The summed IR drop fails until the top has a sign-off report.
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
tile and the synthesized top. It took about 20 minutes on this machine for the landing before this one.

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
