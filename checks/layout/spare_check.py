#!/usr/bin/env python3
"""Spare-cell groups and decaps of one level, against the record written when the groups were inserted."""

import argparse
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from checklib import CheckFailed, need_file, need_tool, run_check, run_tool  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent

# Contents of a group: role, master and the tie net of its inputs (flow/common/spares.tcl)
ROLES = {
    "nand2_0": ("NAND2x1", "hi"), "nand2_1": ("NAND2x1", "hi"),
    "nor2_0": ("NOR2x1", "lo"), "nor2_1": ("NOR2x1", "lo"),
    "inv_0": ("INVx1", "lo"), "inv_1": ("INVx1", "lo"),
    "aoi22": ("AOI22x1", "hi"), "oai22": ("OAI22x1", "lo"),
    "ao22": ("AO22x1", "lo"), "ao22_inv": ("INVx1", "lo"),
    "xor2": ("XOR2x1", "lo"), "buf": ("BUFx4", "lo"),
    "flop_0": ("SDFHx1", "lo"), "flop_1": ("SDFHx1", "lo"),
    "tiehi": ("TIEHIx1", None), "tielo": ("TIELOx1", None),
}
SUFFIX = "_ASAP7_75t_L"
TIE_OUTPUTS = {"tiehi": ("H", "hi"), "tielo": ("L", "lo")}
# odb's FIRM is DEF's FIXED, the status that the insertion leaves
INSERTED_STATUS = "FIRM"
TILE_GROUPS = [f"r{row}c{column}" for row in range(4) for column in range(4)]
SHOWN = 20


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def split_name(name):
    """spare_<group>_<role> to (group, role), or None."""
    for role in sorted(ROLES, key=len, reverse=True):
        if name.startswith("spare_") and name.endswith("_" + role) and len(name) > len("spare__" + role):
            return name[len("spare_"):-len(role) - 1], role
    return None


def read_record(path):
    """name: (master, x, y, orientation) for every line of the record."""
    record = {}
    for number, line in enumerate(need_file(path, "spare record").read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not re.fullmatch(r"-?\d+", fields[2]) or not re.fullmatch(r"-?\d+", fields[3]):
            raise CheckFailed(f"{path} line {number}: cannot read '{line}'")
        if fields[0] in record:
            raise CheckFailed(f"{path} line {number}: {fields[0]} listed twice")
        if split_name(fields[0]) is None:
            raise CheckFailed(f"{path} line {number}: {fields[0]} is no spare_<group>_<role> name")
        record[fields[0]] = (fields[1], int(fields[2]), int(fields[3]), fields[4])
    if not record:
        raise CheckFailed(f"{path} lists no spare cells")
    return record


def read_database(options, out):
    figure_file = out / f"spare_figures_{options.level}.txt"
    if figure_file.exists():
        figure_file.unlink()
    os.environ.update({"SPARE_ODB": options.odb, "SPARE_OUT": str(figure_file)})
    run_tool([need_tool("openroad"), "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "spare_level.tcl")],
             out / f"spare_figures_{options.level}.log", options.timeout, "openroad")
    text = need_file(figure_file, "figure file").read_text()
    if not text.rstrip().endswith("END"):
        raise CheckFailed(f"{figure_file} is incomplete")
    database = {"spares": {}, "pins": {}, "registers": [], "ties": {}}
    for line in text.splitlines():
        kind, *fields = line.split()
        if kind == "LEVEL":
            database["design"], database["dbu"] = fields[0], int(fields[1])
        elif kind == "SPARE":
            name, master, x, y, orientation, status, dont_touch, center_x, center_y = fields
            database["spares"][name] = {"master": master, "x": int(x), "y": int(y), "orientation": orientation,
                                        "status": status, "dont_touch": dont_touch == "1",
                                        "center": (int(center_x), int(center_y))}
        elif kind == "PIN":
            name, pin, direction, net, net_type = fields
            database["pins"].setdefault(name, []).append((pin, direction, net, net_type))
        elif kind == "REGISTER":
            database["registers"].append((fields[0], int(fields[1]), int(fields[2])))
        elif kind == "TIENET":
            name, dont_touch, ports, *members = fields
            database["ties"][name] = {"dont_touch": dont_touch == "1", "ports": int(ports), "members": members}
        elif kind == "DECAPS":
            database["decaps"] = [int(value) for value in fields]
        elif kind != "END":
            raise CheckFailed(f"{figure_file}: cannot read '{line}'")
    if "dbu" not in database or "decaps" not in database:
        raise CheckFailed(f"{figure_file}: no level or decap line")
    return database


def read_netlist(path, design):
    """Masters and names of the instances in the level's module."""
    text = need_file(path, "netlist").read_text()
    if not re.search(rf"^module {re.escape(design)}\b", text, re.M):
        raise CheckFailed(f"{path}: no module {design}")
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)


def judge_record(check, record, spares, required):
    """Every recorded cell unchanged, and no spare cell that the record does not hold."""
    changes = []
    for name, (master, x, y, orientation) in sorted(record.items()):
        cell = spares.get(name)
        if cell is None:
            changes.append(f"{name}: removed")
            continue
        found = []
        if cell["master"] != master:
            found.append(f"master {master} -> {cell['master']}")
        if (cell["x"], cell["y"]) != (x, y):
            found.append(f"place ({x}, {y}) -> ({cell['x']}, {cell['y']}) dbu")
        if cell["orientation"] != orientation:
            found.append(f"orientation {orientation} -> {cell['orientation']}")
        if cell["status"] != INSERTED_STATUS:
            found.append(f"status {INSERTED_STATUS} -> {cell['status']}")
        flop = master.startswith("SDF")
        if not flop and not cell["dont_touch"]:
            found.append("dont-touch cleared")
        if found:
            changes.append(f"{name}: {', '.join(found)}")
    for name in sorted(spares.keys() - record.keys()):
        changes.append(f"{name}: added, not in the record")
    recorded_groups = {split_name(name)[0] for name in record}
    for group in sorted(recorded_groups - set(required)):
        changes.append(f"group {group}: in the record but not expected at this level")
    check.line("")
    check.line(f"Cells changed since insertion: {len(changes)}")
    for change in changes[:SHOWN]:
        check.line(f"  {change}")
    if len(changes) > SHOWN:
        check.line(f"  ... and {len(changes) - SHOWN} more")
    if changes:
        check.fail(f"{plural(len(changes), 'spare cell')} changed, added or removed since insertion, first {changes[0]}")


def judge_groups(check, database, required):
    """Each group whole, with its inputs on its tie nets, flop clocks on a clock net and outputs open."""
    spares = database["spares"]
    groups = {}
    unknown = []
    for name, cell in spares.items():
        parts = split_name(name)
        if parts is None:
            unknown.append(name)
        else:
            groups.setdefault(parts[0], {})[parts[1]] = (name, cell)
    if unknown:
        check.fail(f"{len(unknown)} spare_* cells of no known role, first {sorted(unknown)[0]}")

    problems = []
    for group in required:
        cells = groups.get(group, {})
        if not cells:
            check.fail(f"group {group} is missing")
            continue
        if len(cells) != len(ROLES):
            check.fail(f"group {group} has {len(cells)} of its {len(ROLES)} cells, missing "
                       f"{', '.join(sorted(ROLES.keys() - cells.keys()))}")
        ties = {tie: f"spare_{group}_{tie}" for tie in ("hi", "lo")}
        for role, (name, cell) in sorted(cells.items()):
            base, tie = ROLES[role]
            if cell["master"] != base + SUFFIX:
                problems.append(f"{name} is a {cell['master']}, expected {base + SUFFIX}")
            for pin, direction, net, net_type in database["pins"].get(name, []):
                if role in TIE_OUTPUTS:
                    tie_pin, tie_side = TIE_OUTPUTS[role]
                    if pin == tie_pin and net != ties[tie_side]:
                        problems.append(f"{name}/{pin} drives {net}, expected {ties[tie_side]}")
                    elif pin != tie_pin and net != "-":
                        problems.append(f"{name}/{pin} is on {net}")
                elif direction == "INPUT" and pin == "CLK":
                    if net_type != "CLOCK" or net in ties.values():
                        problems.append(f"{name}/CLK is on {net} ({net_type}), not a clock net")
                elif direction == "INPUT" and net == "-":
                    problems.append(f"{name}/{pin} is open, expected on {ties[tie]}")
                elif direction == "INPUT":
                    if net != ties[tie]:
                        problems.append(f"{name}/{pin} is on {net}, expected {ties[tie]}")
                elif net != "-":
                    problems.append(f"{name}/{pin} ({direction.lower()}) is connected to {net}")
        for tie, net in ties.items():
            found = database["ties"].get(net)
            if found is None:
                problems.append(f"tie net {net} is missing")
                continue
            strangers = [member for member in found["members"] if not member.startswith(f"spare_{group}_")]
            if strangers:
                problems.append(f"tie net {net} also reaches {len(strangers)} other pins, first {strangers[0]}")
            if found["ports"]:
                problems.append(f"tie net {net} reaches a port")
            if not found["dont_touch"]:
                problems.append(f"tie net {net} is no longer dont-touch")
    check.line("")
    check.line(f"Group problems: {len(problems)}")
    for problem in problems[:SHOWN]:
        check.line(f"  {problem}")
    if len(problems) > SHOWN:
        check.line(f"  ... and {len(problems) - SHOWN} more")
    if problems:
        check.fail(f"{plural(len(problems), 'fault')} in the spare groups, first {problems[0]}")
    return groups


def report_distances(check, database, groups):
    """Group centres, and the Manhattan distance from every register to the nearest one."""
    dbu = database["dbu"]
    centres = {}
    for group, cells in groups.items():
        points = [cell["center"] for _, cell in cells.values()]
        centres[group] = (sum(x for x, _ in points) / len(points) / dbu, sum(y for _, y in points) / len(points) / dbu)
    registers = database["registers"]
    if not centres or not registers:
        check.fail(f"no distances: {len(centres)} groups and {len(registers)} registers")
        return
    nearest = {group: [] for group in centres}
    for name, x, y in registers:
        distance, group = min((abs(x / dbu - gx) + abs(y / dbu - gy), group) for group, (gx, gy) in centres.items())
        nearest[group].append((distance, name))
    check.line("")
    check.line("Groups, and the registers (flops and latches, spare flops left out) that each is nearest to")
    check.line(f"{'group':<12} {'cells':>5} {'centre x um':>12} {'centre y um':>12} {'registers':>10} {'farthest um':>12}")
    for group in sorted(centres):
        x, y = centres[group]
        farthest = max(nearest[group])[0] if nearest[group] else 0.0
        check.line(f"{group:<12} {len(groups[group]):>5} {x:>12.2f} {y:>12.2f} {len(nearest[group]):>10} {farthest:>12.2f}")
    distance, name = max(entry for entries in nearest.values() for entry in entries)
    mean = sum(entry[0] for entries in nearest.values() for entry in entries) / len(registers)
    check.line(f"{len(registers)} registers, mean distance {mean:.2f} um, largest {distance:.2f} um ({name})")


def report_decaps(check, database, instances, netlist):
    decaps, decap_area, row_area = database["decaps"]
    area = decap_area / database["dbu"] ** 2
    rows = row_area / database["dbu"] ** 2
    check.line("")
    check.line(f"Decaps: {decaps} cells, {area:.2f} um2, {100 * area / rows if rows else 0:.2f}% of the core rows "
               f"({rows:.2f} um2)")
    if not rows:
        check.fail("the database has no rows")
    listed = [name for master, name in instances if master.startswith("DECAP")]
    spares = [name for master, name in instances if name.startswith("spare_")]
    check.line(f"Netlist {netlist}: {len(instances)} instances, {len(listed)} decaps, {len(spares)} spare cells")
    if listed:
        check.fail(f"{plural(len(listed), 'decap')} in the netlist, first {listed[0]}")
    if len(spares) != len(database["spares"]):
        check.fail(f"the netlist holds {len(spares)} spare cells, the database {len(database['spares'])}")


def main(check, options):
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    need_file(options.odb, "database")
    record = read_record(options.record)
    database = read_database(options, out)
    instances = read_netlist(options.netlist, database["design"])
    required = TILE_GROUPS if options.level == "tile" else sorted({split_name(name)[0] for name in record})

    check.line(f"Spare cells and decaps of {database['design']}")
    check.line(f"database {options.odb}")
    check.line(f"record {options.record}: {len(record)} cells in {len({split_name(name)[0] for name in record})} groups")
    check.line(f"{len(database['spares'])} spare cells in the database, {len(required)} groups required")
    groups = judge_groups(check, database, required)
    judge_record(check, record, database["spares"], required)
    report_distances(check, database, groups)
    report_decaps(check, database, instances, options.netlist)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", default="build/checks/layout")
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    run_check(f"spares_{options.level}", pathlib.Path(options.out) / f"spares_{options.level}.txt",
              lambda check: main(check, options))
