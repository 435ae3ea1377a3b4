#!/usr/bin/env python3
"""Writes the [power.sources] table of signoff/wga_top.toml: feed points on M9 at one
20 um pitch for each rail over the whole outline, as flow/top/pdn.tcl lays its straps."""
import re
import sys

WIDTH = 450.144
HEIGHT = 345.6
PITCH = 20.0
FIRST = {"VDD": 2.0, "VSS": 4.5}   # strap centres: VDD at 2 + 5k um, VSS 2.5 um further
FIRST_Y = 2.8                     # 2.8 um from the south and north edges


def points(first_x):
    columns = int((WIDTH - first_x) // PITCH) + 1
    rows = int((HEIGHT - FIRST_Y) // PITCH) + 1
    xs = [first_x + PITCH * i for i in range(columns)]
    ys = [FIRST_Y + PITCH * j for j in range(rows)]
    for edge, first, last in (("x", xs[0], WIDTH - xs[-1]), ("y", ys[0], HEIGHT - ys[-1])):
        if max(first, last) > PITCH / 2:
            sys.exit(f"feed points leave {max(first, last):.3f} um to the {edge} edge, over half a pitch")
    return [(x, y) for y in ys for x in xs]


def table():
    lines = ["[power.sources]"]
    for rail, first_x in FIRST.items():
        rows = {}
        for x, y in points(first_x):
            rows.setdefault(y, []).append(f'["M9", {x:.1f}, {y:.1f}]')
        lines.append(f"{rail} = [")
        lines.append(",\n".join("  " + ", ".join(row) for row in rows.values()))
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    path = "signoff/wga_top.toml"
    text = open(path).read()
    block = re.compile(r"\[power\.sources\]\n.*?\n\]\n.*?\n\]\n", re.S)
    if len(block.findall(text)) != 1:
        sys.exit(f"{path}: no single [power.sources] table to replace")
    text = block.sub(lambda match: table(), text)
    open(path, "w").write(text)


if __name__ == "__main__":
    main()
