#!/usr/bin/env python3
"""Four-state reset simulation of the RTL in Icarus: no control output is X or Z after reset."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from checklib import CheckFailed, need_file, need_tool, run_check, run_tool  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent

# Minimum reset lengths in rising edges, from the Reset and Tile ports sections of doc/interface.rst.
# Control outputs are those with a defined value after reset. e_data, res_acc, res_data and
# scan_out hold no defined value then, so they are reported but not judged.
LEVELS = {
    "top": {
        "bench": "wga_top_reset_bench",
        "minimum_edges": 8,
        "controls": ["w_ready", "e_valid", "e_last", "st_busy", "st_done", "st_error", "st_special"],
    },
    "tile": {
        "bench": "wga_tile_reset_bench",
        "minimum_edges": 6,
        "controls": ["res_valid"],
    },
}


def source_files(level, rtl, sim):
    package = need_file(rtl / "wga_pkg.sv", "package")
    if level == "top":
        design = sorted(path for path in rtl.glob("*.sv") if path != package)
        models = sorted(sim.glob("*.sv"))
    else:
        design = sorted(rtl.glob("wga_tile*.sv")) + [rtl / "wga_clock_gate.sv"]
        models = [sim / "ICGx1_ASAP7_75t_L.sv"]
    files = [package] + design + models + [HERE / f"{LEVELS[level]['bench']}.sv"]
    for path in files:
        need_file(path)
    return files


def main(check, options):
    level = LEVELS[options.level]
    edges = options.reset_edges if options.reset_edges is not None else level["minimum_edges"]
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    iverilog = need_tool("iverilog")
    vvp = need_tool("vvp")
    files = source_files(options.level, pathlib.Path(options.rtl), pathlib.Path(options.sim))

    check.line(f"Four-state reset simulation of wga_{options.level} (RTL, Icarus)")
    check.line(f"reset: rst_n low for {edges} rising edges (minimum {level['minimum_edges']}), "
               f"then {options.cycles} cycles checked")
    check.line(f"sources: {len(files)} files from {options.rtl} and {options.sim}")

    image = out / f"{options.level}_{edges}.vvp"
    compile_log = run_tool([iverilog, "-g2012", "-o", str(image), "-s", level["bench"]] + [str(f) for f in files],
                           out / f"{options.level}_{edges}_compile.log", options.timeout, "iverilog")
    limitations = len(re.findall(r"sorry: constant selects in always_\*", compile_log))
    check.line(f"compile: iverilog -g2012, {limitations} notes on constant selects in always_* "
               "(coarser sensitivity only)")
    other = [text for text in compile_log.splitlines()
             if re.search(r"(^|: )(error|sorry):", text, re.I) and "constant selects in always_*" not in text]
    if other:
        raise CheckFailed(f"iverilog: {other[0]}")

    output = run_tool([vvp, "-n", str(image), f"+reset_edges={edges}", f"+cycles={options.cycles}"],
                      out / f"{options.level}_{edges}_run.log", options.timeout, "vvp")
    if not re.search(rf"^DONE level wga_{options.level} reset_edges {edges} cycles {options.cycles}$",
                     output, re.M):
        raise CheckFailed("simulation ended without its DONE line")

    check.line("")
    check.line(f"{'output':<12} {'X or Z cycles':>14} {'first known':>12} {'last':>5}")
    for name in level["controls"]:
        found = re.search(rf"^OUTPUT {name} unknown_cycles (\d+) first_known (-?\d+) last (\S+)$", output, re.M)
        if not found:
            raise CheckFailed(f"no result line for {name}")
        unknown, first, last = int(found.group(1)), int(found.group(2)), found.group(3)
        check.line(f"{name:<12} {unknown:>14} {first:>12} {last:>5}")
        if unknown:
            check.fail(f"{name} is X or Z in {unknown} of {options.cycles} cycles after reset")
    for text in re.findall(r"^UNKNOWN .*$", output, re.M):
        check.line(f"  {text}")
    data = re.search(r"^DATA (.*)$", output, re.M)
    if not data:
        raise CheckFailed("no DATA line")
    check.line(f"not judged, no defined value after reset: {data.group(1)}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--reset-edges", type=int, help="default: the specification's minimum")
    parser.add_argument("--cycles", type=int, default=100)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--sim", default="sim")
    parser.add_argument("--out", default="build/checks/reset")
    parser.add_argument("--timeout", type=int, default=300)
    options = parser.parse_args()
    edges = options.reset_edges if options.reset_edges is not None else LEVELS[options.level]["minimum_edges"]
    run_check(f"reset_{options.level}", pathlib.Path(options.out) / f"{options.level}_{edges}.txt",
              lambda check: main(check, options))
