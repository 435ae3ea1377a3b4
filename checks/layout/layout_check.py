#!/usr/bin/env python3
"""Layout targets that sign-off does not measure: SLVT share, utilization, channels, clock balance."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from checklib import CheckFailed, need_file, need_tool, run_check, run_tool  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
TILES = 12

# The specification's limits (requirements, targets): SLVT at most 25% of cells, and plain channels
# between tiles at most 10 um. The 30 ps balance of the top's registers and memories to the tiles'
# flops, at SS and FF, is the architecture plan's (section 8).
SLVT_LIMIT_PCT = 25.0
CHANNEL_LIMIT_UM = 10.0
BALANCE_PS = 30.0
CORNERS = ("SS", "FF")
FIGURES = ["cells_SL", "cells_L", "cells_R", "cells_other", "cell_area_um2", "tap_area_um2", "core_area_um2",
           "macro_area_um2", "flops", "latency_min_ps", "latency_mean_ps", "latency_max_ps", "sta_setup_skew_ps",
           "sta_hold_skew_ps", "sta_latency_min_ps", "sta_latency_max_ps", "sta_latency_skew_ps"]


def run_level(options, level, corner, out):
    spef = getattr(options, f"{level}_spef")
    libs = []
    if level == "top":
        libs = [options.tile_slow_lib if corner == "SS" else options.tile_fast_lib] + options.memory_libs
    figure_file = out / f"{level}_{corner}.txt"
    if figure_file.exists():
        figure_file.unlink()
    environment = {
        "LAYOUT_ODB": getattr(options, f"{level}_odb"),
        "LAYOUT_SPEF": spef,
        "LAYOUT_SDC": getattr(options, f"{level}_sdc"),
        "LAYOUT_CORNER": corner,
        "LAYOUT_LIBS": " ".join(libs),
        "LAYOUT_OUT": str(figure_file),
    }
    os.environ.update(environment)
    run_tool([options.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "layout_level.tcl")],
             out / f"{level}_{corner}.log", options.timeout, f"openroad ({level}, {corner})")
    text = need_file(figure_file, "figure file").read_text()
    if not text.rstrip().endswith("END"):
        raise CheckFailed(f"{figure_file} is incomplete")
    figures = {}
    for name in FIGURES:
        found = re.search(rf"^FIGURE {name} (\S+)$", text, re.M)
        if not found:
            raise CheckFailed(f"{figure_file}: no figure {name}")
        figures[name] = float(found.group(1))
    boxes = {}
    for kind, name, master, *box in re.findall(
            r"^(MACRO|DIE|CORE) (\S+)(?: (\S+))? ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$", text, re.M):
        boxes[name] = (kind, master, tuple(float(value) for value in box))
    clock_pins = {kind: {name: float(value) for name, value in re.findall(rf"^{kind}_CLOCK (\S+) ([-0-9.]+)$", text, re.M)}
                  for kind in ("TILE", "MEMORY")}
    parasitics = re.search(r"^PARASITICS (.*)$", text, re.M)
    if not parasitics or "die" not in boxes or "core" not in boxes:
        raise CheckFailed(f"{figure_file}: no parasitics, die or core line")
    return figures, boxes, clock_pins, parasitics.group(1)


def report_cells(check, levels):
    check.line("")
    check.line("Cells by threshold voltage (taps, fillers, decaps and macros left out)")
    check.line(f"{'level':<22} {'cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SLVT share':>11}")
    total = {"SL": 0, "L": 0, "R": 0, "other": 0}
    for level, copies in (("tile", 1), ("top", 1), ("chip", None)):
        if copies is None:
            counts = total
            label = f"chip (top + {TILES} tiles)"
        else:
            counts = {vt: levels[level]["SS"][0][f"cells_{vt}"] for vt in total}
            weight = TILES if level == "tile" else 1
            for vt in total:
                total[vt] += weight * counts[vt]
            label = f"wga_{level}"
        cells = sum(counts.values())
        share = 100.0 * counts["SL"] / cells if cells else float("nan")
        check.line(f"{label:<22} {cells:>8.0f} {counts['SL']:>7.0f} {counts['L']:>7.0f} {counts['R']:>7.0f} "
                   f"{share:>10.2f}%")
        if not cells:
            check.fail(f"{label}: no cells")
        elif share > SLVT_LIMIT_PCT:
            check.fail(f"{label}: SLVT share {share:.2f}% over the specification's {SLVT_LIMIT_PCT:.0f}%")
        if counts["other"]:
            check.fail(f"{label}: {counts['other']:.0f} cells of no known threshold voltage")


def report_utilization(check, levels):
    check.line("")
    check.line("Utilization: standard-cell area over core area less macros (taps listed apart)")
    check.line(f"{'level':<10} {'cells um2':>10} {'taps um2':>9} {'core um2':>10} {'macros um2':>11} "
               f"{'utilization':>12}")
    for level in ("tile", "top"):
        figures = levels[level]["SS"][0]
        free = figures["core_area_um2"] - figures["macro_area_um2"]
        if free <= 0:
            check.fail(f"wga_{level}: no core area outside the macros")
            continue
        check.line(f"wga_{level:<6} {figures['cell_area_um2']:>10.1f} {figures['tap_area_um2']:>9.1f} "
                   f"{figures['core_area_um2']:>10.1f} {figures['macro_area_um2']:>11.1f} "
                   f"{100.0 * figures['cell_area_um2'] / free:>11.2f}%")


def gap(first, second, axis):
    """Distance from first to second along axis (0 east, 1 north) when their other spans overlap."""
    other = 1 - axis
    overlap = min(first[other + 2], second[other + 2]) - max(first[other], second[other])
    distance = second[axis] - first[axis + 2]
    return distance if overlap > 0 and distance >= 0 else None


def report_channels(check, boxes):
    check.line("")
    macros = {name: (master, box) for name, (kind, master, box) in boxes.items() if kind == "MACRO"}
    tiles = {name: box for name, (master, box) in macros.items() if master == "wga_tile"}
    memories = {name: box for name, (master, box) in macros.items() if master != "wga_tile"}
    if len(tiles) != TILES:
        check.fail(f"wga_top has {len(tiles)} tile macros, expected {TILES}")
        return
    die = boxes["die"][2]
    check.line("Channels at the top, from the macro placement")
    check.line(f"{'from':<14} {'to':<26} {'side':<6} {'width um':>9}")
    channels = []
    sides = (("east", 0, False), ("north", 1, False), ("west", 0, True), ("south", 1, True))
    for name in sorted(tiles):
        box = tiles[name]
        for side, axis, backwards in sides:
            nearest = None
            for other, (master, other_box) in macros.items():
                if other == name:
                    continue
                width = gap(other_box, box, axis) if backwards else gap(box, other_box, axis)
                if width is not None and (nearest is None or width < nearest[1]):
                    nearest = (other, width)
            if nearest is None:
                edge = box[axis] - die[axis] if backwards else die[axis + 2] - box[axis + 2]
                nearest = ("die edge", edge)
            neighbour, width = nearest
            if neighbour in tiles and side in ("west", "south"):
                continue
            kind = "tile" if neighbour in tiles else ("memory" if neighbour in memories else "edge")
            channels.append((kind, width))
            check.line(f"{name:<14} {neighbour:<26} {side:<6} {width:>9.3f}")
    between = [width for kind, width in channels if kind == "tile"]
    check.line("")
    for kind, label in (("tile", "between tiles"), ("memory", "tile to memory"), ("edge", "tile to die edge")):
        widths = [width for found, width in channels if found == kind]
        if widths:
            check.line(f"{label:<18} {len(widths):>3} channels, {min(widths):.3f} to {max(widths):.3f} um")
    if not between:
        check.fail("no channel between tiles found")
    elif max(between) > CHANNEL_LIMIT_UM:
        check.fail(f"channel between tiles of {max(between):.3f} um, over the specification's {CHANNEL_LIMIT_UM:.0f} um")


def report_clocks(check, levels, balances):
    check.line("")
    check.line("Clock insertion delay and skew (late rising arrival at flop clock pins, SDC derates applied)")
    check.line(f"{'level':<10} {'corner':<6} {'flops':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'skew ps':>8} "
               f"{'STA setup':>10} {'STA hold':>9}")
    for level in ("tile", "top"):
        for corner in CORNERS:
            figures = levels[level][corner][0]
            spread = figures["latency_max_ps"] - figures["latency_min_ps"]
            check.line(f"wga_{level:<6} {corner:<6} {figures['flops']:>6.0f} {figures['latency_min_ps']:>8.1f} "
                       f"{figures['latency_mean_ps']:>8.1f} {figures['latency_max_ps']:>8.1f} {spread:>8.1f} "
                       f"{figures['sta_setup_skew_ps']:>10.1f} {figures['sta_hold_skew_ps']:>9.1f}")
    check.line("STA setup and hold skew are report_clock_skew's, which counts clock gate enables as well.")

    check.line("")
    check.line(f"Top flops and memories against the mean over the tiles' flops, all timed flat (both levels' "
               f"netlists and SPEF, late arrival), {BALANCE_PS:.0f} ps in the plan")
    check.line(f"{'corner':<6} {'tile flops':>10} {'mean ps':>8} {'top flops':>9} {'top min ps':>11} {'top max ps':>11} "
               f"{'memories':>9} {'worst ps':>9} {'within':>7}")
    for corner in CORNERS:
        flat = balances[corner]
        tile_mean = flat["tile_mean"]
        memories = flat["memories"]
        expected = len(levels["top"][corner][2]["MEMORY"])
        if len(memories) != expected or not memories:
            check.fail(f"{corner}: {len(memories)} memory clock pins timed flat, against {expected} in the top's own timing")
        earliest = min([flat["top_min"]] + list(memories.values()))
        latest = max([flat["top_max"]] + list(memories.values()))
        worst = max(abs(earliest - tile_mean), abs(latest - tile_mean))
        check.line(f"{corner:<6} {flat['tile_count']:>10d} {tile_mean:>8.1f} {flat['top_count']:>9d} "
                   f"{earliest - tile_mean:>+11.1f} {latest - tile_mean:>+11.1f} {len(memories):>9d} {worst:>9.1f} "
                   f"{'yes' if worst <= BALANCE_PS else 'no':>7}")
        if worst > BALANCE_PS:
            check.fail(f"{corner}: top flops or memories {worst:.1f} ps from the tiles' flops, over {BALANCE_PS:.0f} ps")
        pins = levels["top"][corner][2]["TILE"]
        if len(pins) == TILES:
            check.line(f"       tile clock pins {min(pins.values()):.1f} to {max(pins.values()):.1f} ps "
                       f"({max(pins.values()) - min(pins.values()):.1f} ps apart) in the top's own timing")


def run_balance(options, corner, out):
    """Start one flat sta session; returns the process and its figure file."""
    figure_file = out / f"flat_balance_{corner}.txt"
    if figure_file.exists():
        figure_file.unlink()
    environment = dict(os.environ, STA_CORNER=corner, BALANCE_OUT=str(figure_file), STA_REPORTS=str(out),
                       TOP_NETLIST=options.top_netlist, TOP_SPEF=options.top_spef,
                       TILE_NETLIST=options.tile_netlist, TILE_SPEF=options.tile_spef, STA_TOP_CLOCK="propagated")
    log = open(out / f"flat_balance_{corner}.log", "w")
    process = subprocess.Popen([options.sta, "-no_init", "-no_splash", "-threads", "4", "-exit",
                                str(HERE / "flat_balance.tcl")], stdout=log, stderr=subprocess.STDOUT, env=environment)
    return process, log, figure_file


def read_balance(corner, process, log, figure_file, timeout):
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        raise CheckFailed(f"flat sta ({corner}) timed out after {timeout} s")
    finally:
        log.close()
    if code != 0:
        raise CheckFailed(f"flat sta ({corner}) exited with {code}, see {log.name}")
    text = need_file(figure_file, "flat balance figures").read_text()
    if not text.rstrip().endswith("END"):
        raise CheckFailed(f"{figure_file} is incomplete")
    problems = re.findall(r"^PROBLEM (.*)$", text, re.M)
    if problems:
        raise CheckFailed(f"flat sta ({corner}): {problems[0]}")
    tiles = re.search(r"^FLAT_TILE_FLOPS (\d+) ([-0-9.]+)$", text, re.M)
    top = re.search(r"^FLAT_TOP_FLOPS (\d+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$", text, re.M)
    if not tiles or not top:
        raise CheckFailed(f"{figure_file}: no flop figures")
    return {"tile_count": int(tiles.group(1)), "tile_mean": float(tiles.group(2)),
            "top_count": int(top.group(1)), "top_min": float(top.group(2)), "top_max": float(top.group(3)),
            "memories": {name: float(value) for name, value in re.findall(r"^FLAT_MEMORY (\S+) ([-0-9.]+)$", text, re.M)}}


def main(check, options):
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    options.openroad = need_tool("openroad")
    for path in [options.tile_odb, options.top_odb, options.tile_sdc, options.top_sdc, options.tile_slow_lib,
                 options.tile_fast_lib] + options.memory_libs:
        need_file(path)
    for spef in (options.tile_spef, options.top_spef):
        if spef != "estimate":
            need_file(spef, "parasitics")

    # The flat sessions run beside the per-level ones
    flat = {}
    if options.top_spef != "estimate":
        options.sta = need_tool("sta")
        for path in (options.top_netlist, options.tile_netlist):
            need_file(path, "netlist")
        flat = {corner: run_balance(options, corner, out) for corner in CORNERS}
    levels = {}
    for level in ("tile", "top"):
        levels[level] = {corner: run_level(options, level, corner, out) for corner in CORNERS}
    if not flat:
        raise CheckFailed("the balance needs extracted parasitics and is not judged on an estimate")
    balances = {corner: read_balance(corner, *flat[corner], options.timeout) for corner in CORNERS}
    check.line("Layout targets of wga_tile and wga_top")
    for level in ("tile", "top"):
        check.line(f"wga_{level}: {getattr(options, f'{level}_odb')}, parasitics "
                   f"{levels[level]['SS'][3]}")
    if "estimate" in (options.tile_spef, options.top_spef):
        check.line("Clock figures from estimated parasitics are estimates only.")

    report_cells(check, levels)
    report_utilization(check, levels)
    if levels["tile"]["SS"][1].keys() - {"die", "core"}:
        check.fail("wga_tile has macros, expected logic only")
    report_channels(check, levels["top"]["SS"][1])
    report_clocks(check, levels, balances)


if __name__ == "__main__":
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-odb", default="build/wga_tile/final.odb")
    parser.add_argument("--tile-spef", default="build/wga_tile/final.spef")
    parser.add_argument("--tile-netlist", default="build/wga_tile/final.v")
    parser.add_argument("--tile-sdc", default="flow/constraints/wga_tile.func.sdc")
    parser.add_argument("--top-odb", default="build/wga_top/final.odb")
    parser.add_argument("--top-spef", default="build/wga_top/final.spef", help="a SPEF file, or 'estimate'")
    parser.add_argument("--top-netlist", default="build/wga_top/final.v")
    parser.add_argument("--top-sdc", default="flow/constraints/wga_top.func.sdc")
    parser.add_argument("--tile-slow-lib", default="build/wga_tile/views/wga_tile_slow.lib")
    parser.add_argument("--tile-fast-lib", default="build/wga_tile/views/wga_tile_fast.lib")
    parser.add_argument("--memory-libs", nargs="+", default=[str(platform / "fakeregfile_64x64.lib"),
                                                            str(platform / "fakeram_256x128.lib")])
    parser.add_argument("--out", default="build/checks/layout")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    run_check("layout", pathlib.Path(options.out) / "layout.txt", lambda check: main(check, options))
