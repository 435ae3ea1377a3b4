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

**Status: not signed off.** The tile is routed to GDS and its full sign-off run fails on one check
only, slew at a few pins (`signoff/pending`). The top is fenced, placed and has a clock tree, but its
global route still overflows (225 gcells at the top of tile row 0), so it has no detailed route, GDS or
sign-off run. Figures below are from the commits named in each row; `runs/runs.rst` lists the runs.

## Targets and measured results

| target | limit | tile | top | run |
|---|---|---|---|---|
| function, bit-exact against the model | every bench run | 5 of 5 runs pass, also on the routed netlist (`gatesim`) | 12 of 12 runs pass on the RTL | `signoff` bench and gatesim, commits de6ed64 and b46edf0 |
| throughput | 384 MACs per cycle | | 384 | bench run `workload`, commit de6ed64 |
| latency at the pins | at most 22 cycles | | 17 in every run with `e_ready` high | bench runs, commit de6ed64 |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | 28 of 30, 19 of 20 | `runs/mutants_second.rst` |
| coverage, lines and branches | 90% | 100%, 100% | 99.6%, 99.1% | `signoff --only coverage`, `runs/mutants_second.rst` |
| cells after synthesis | planned 28,000 (tile), 17,000 (top) | 26,583 | 14,934 and 19 macros | `runs/tile_sizing.rst`, `runs/top_trial_placement.rst` |
| setup WNS at SS, after routing | 0 | +2.4 ps (sign-off, extracted) | not routed | tile sign-off, flow b46edf0 |
| hold at FF | 0 | +2.0 ps (sign-off) | +5.9 ps after the tree, estimated | tile sign-off; `runs/top_route.rst` |
| global-route overflow | 0 | 0 | 225 gcells | `runs/tile_route_signoff.rst`, `runs/top_route.rst` |
| detailed-route DRC and sign-off DRC, LVS trace | clean | 0 markers, drc and lvs pass | not routed | tile sign-off, flow b46edf0 |
| slew | Liberty limit, 320 ps | 21 pins over at SS, worst 555.5 ps (16 pins, 339 ps with flow 4687015) | not routed | tile sign-off, `signoff/pending` |
| clock tree | port registers within 47 ps of the mean | passes | top registers' mean 10 ps after the tiles' flops, spread 122 ps | tile sign-off; `runs/top_route.rst` |
| SLVT share of cells | at most 25% | 15.7% (routed) | 6.8% (clock tree), chip 15.6% | tile ECO report; `runs/checks_layout.rst` |
| tile outline | square, 52% starting utilization | die 88.83 x 88.83 um (7,890.8 um2), core 7,511.7 um2, 51.8% at the start, 57.9% routed | | tile sign-off, flow b46edf0 |
| top outline | 1.3:1, channels at most 10 um | | die 450.144 x 345.6 um (1.3025), channels 9.67 and 8.37 um | `runs/checks_layout.rst` |
| static IR drop | 3% (top 2.5%, tile 0.5%) | 0.176% | not run | tile sign-off, flow 4687015 |
| power, routed tile, workload | | 8.90 mW | | tile sign-off, flow b46edf0 |
| idle / half power, gated flops | 15%, 58%, 90% | | stand-in only: 4.5%, 59.2% (over), 95.7% gated | `runs/checks_sta.rst`, placed top |

## RTL freeze

The RTL is frozen at commit e9b9947 (the last change to `rtl/`). From here an RTL change needs a reason
from a report, a review or a failing test, written in its commit. Die and core areas: tile 7,890.8 and
7,511.7 um2 (sign-off, flow b46edf0); top die 450.144 x 345.6 um (155,570 um2), core as placed by
`flow/top/floorplan.tcl`.

## What is closed and what is open

Closed:

- Specification, interface specification, design review and integration notes (`doc/`); review rows
  R1 to R10 name what covers them.
- Reference model, vector generator and the check of the committed vectors (`model/`, `tests/`).
- RTL of both levels at full size with clock gating and operand isolation; both testbenches pass every
  run, and coverage and mutants pass at both levels (in CI).
- Tile flow from synthesis to GDS and hand-off views (`make tile-views`), with scan chains, lockup
  latches on the mean clock arrival, port buffers and a Vt-swap ECO that keeps every wire. Its full
  sign-off passes 26 checks, among them slack in both modes at every corner, equivalence, RTL match,
  routing, LVS trace, DRC, IR drop, clocks and structure.
- Own checks (`make own-checks`, `checks/`): scan shift through every chain, four-state reset
  simulations at the minimum reset length, SLVT share, utilization, channel widths, clock insertion and
  skew, and the summed IR drop; flat timing and power ratios (`checks/sta.mk`). Each was seen to fail on
  a bad input (`runs/checks_layout.rst`, `runs/checks_sta.rst`).
- `make signoff` builds both levels and runs the sign-off command and the own checks, and fails where any
  of them fails.

Open (each in `signoff/pending`):

- Tile slew: 21 pins over 320 ps at SS after the flow of b46edf0, on routed nets of x1 scan flops that
  the ECO's Vt swaps cannot mend. The next fix is an ECO that buffers or upsizes those drivers with an
  incremental route.
- Top: global route overflows at the top of tile row 0 over columns 0 and 1, where the activation
  wires come down on M7 (225 gcells with 10% of M6 and M7 left free), and setup reads -130 ps there
  before repair. No detailed route, GDS, IR analysis or sign-off run of the top exists yet. The top's
  flow SDC gives `scan_en` a two-cycle multicycle with no proof or bench assertion yet.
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
