#!/usr/bin/env python3
"""Summed static IR drop of the tile and the top, from each level's sign-off report."""

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from checklib import CheckFailed, need_file, run_check  # noqa: E402

# The specification's limit: static IR drop within 3% per rail, shared between the levels since
# their drops add. The plan gives the top 2.5% and the tile 0.5%, which each level's own sign-off holds.
LIMIT_PCT = 3.0


def read_level(path, design):
    try:
        report = json.loads(need_file(path, "sign-off report").read_text())
    except json.JSONDecodeError as problem:
        raise CheckFailed(f"{path}: not JSON ({problem})")
    if report.get("name") != design:
        raise CheckFailed(f"{path}: report of {report.get('name')}, expected {design}")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        raise CheckFailed(f"{path}: no ir check")
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        raise CheckFailed(f"{path}: no ir_drop_pct figure")
    rails = {}
    for item in ir.get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if found and value:
            rails[found.group(1)] = float(value.group(1))
    if not rails:
        raise CheckFailed(f"{path}: no drop per rail")
    return float(figure), rails, ir.get("status"), report.get("verdict")


def main(check, options):
    tile = read_level(options.tile_report, "wga_tile")
    top = read_level(options.top_report, "wga_top")
    check.line("Static IR drop of both levels, from their sign-off reports")
    check.line(f"wga_tile: {options.tile_report} (ir {tile[2]}, verdict {tile[3]})")
    check.line(f"wga_top: {options.top_report} (ir {top[2]}, verdict {top[3]})")
    check.line("")
    check.line(f"{'rail':<6} {'top %':>7} {'tile %':>7} {'sum %':>7}")
    for rail in sorted(set(tile[1]) | set(top[1])):
        if rail not in tile[1] or rail not in top[1]:
            check.fail(f"rail {rail} is in one level's report only")
            continue
        check.line(f"{rail:<6} {top[1][rail]:>7.3f} {tile[1][rail]:>7.3f} {top[1][rail] + tile[1][rail]:>7.3f}")
    total = tile[0] + top[0]
    check.line(f"{'worst':<6} {top[0]:>7.3f} {tile[0]:>7.3f} {total:>7.3f}   (ir_drop_pct, limit {LIMIT_PCT:.1f})")
    if total > LIMIT_PCT:
        check.fail(f"summed IR drop {total:.3f}% over the specification's {LIMIT_PCT:.1f}%")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-report", default="build/signoff/wga_tile/report.json")
    parser.add_argument("--top-report", default="build/signoff/wga_top/report.json")
    parser.add_argument("--out", default="build/checks/layout")
    options = parser.parse_args()
    run_check("ir_sum", pathlib.Path(options.out) / "ir_sum.txt", lambda check: main(check, options))
