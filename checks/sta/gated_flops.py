#!/usr/bin/env python3
"""Share of flops whose clock comes through an integrated clock gate, in the final netlists of both levels."""

import argparse
import sys
from pathlib import Path

import liberty
import netlist

NAME = "gated-flops"
LIMIT = 0.90
# Spare flops sit on the ungated clock until a metal change uses them, so they are left out by name
SPARE_PREFIX = "spare_"


class CheckError(Exception):
    pass


def drivers(module, cells):
    """Net to its driver: ('cell', instance), ('port', name) or ('assign', source)."""
    found = {}

    def add(net, driver):
        if not isinstance(net, str):
            return
        if net in found:
            raise CheckError(f"{module.name}: net {net} has two drivers")
        found[net] = driver

    for port, (direction, _) in module.ports.items():
        if direction == "input":
            add(port, ("port", port))
    for target, source in module.assigns:
        add(target, ("assign", source))
    for instance in module.instances:
        if instance.cell in cells:
            for pin in cells[instance.cell].outputs:
                add(instance.pins.get(pin), ("cell", instance))
    return found


def trace(net, module, cells, driver_map, memo):
    """Where the clock at this net comes from: 'gate', 'logic', 'constant', 'open' or ('port', name)."""
    path = []
    result = None
    while result is None:
        if net in memo:
            result = memo[net]
            break
        path.append(net)
        if not isinstance(net, str):
            result = "constant" if isinstance(net, tuple) and net[0] == "constant" else "open"
            break
        driver = driver_map.get(net)
        if driver is None:
            result = "open"
        elif driver[0] == "port":
            result = ("port", driver[1])
        elif driver[0] == "assign":
            net = driver[1]
        else:
            instance = driver[1]
            cell = cells[instance.cell]
            if cell.clock_gate:
                result = "gate"
            elif cell.buffer_input():
                net = instance.pins.get(cell.buffer_input())
            else:
                result = "logic"
        if len(path) > 10000:
            raise CheckError(f"{module.name}: loop in the clock path at {net}")
    for step in path:
        if isinstance(step, str):
            memo[step] = result
    return result


def classify(module, modules, cells):
    """For every flop of the module, and of the modules below it, where its clock comes from."""
    driver_map = drivers(module, cells)
    memo = {}
    sources = {}
    for instance in module.instances:
        if instance.cell in modules:
            below = classify(modules[instance.cell], modules, cells)
            for source, count in below.items():
                if isinstance(source, tuple):
                    source = trace(instance.pins.get(source[1]), module, cells, driver_map, memo)
                sources[source] = sources.get(source, 0) + count
            continue
        if instance.cell not in cells:
            continue
        cell = cells[instance.cell]
        if not cell.is_flop or instance.name.startswith(SPARE_PREFIX):
            continue
        clock_pin = cell.ff["clocked_on"].replace(" ", "").lstrip("!")
        source = trace(instance.pins.get(clock_pin), module, cells, driver_map, memo)
        sources[source] = sources.get(source, 0) + 1
    return sources


def own_counts(module, modules, cells):
    """The same, for the module's own flops only, with the port as the source of ungated ones."""
    own = netlist.Module(module.name)
    own.ports = module.ports
    own.assigns = module.assigns
    own.instances = [instance for instance in module.instances if instance.cell not in modules]
    return classify(own, {}, cells)


def spare_flops(module, cells):
    return sum(1 for instance in module.instances
               if instance.name.startswith(SPARE_PREFIX) and instance.cell in cells and cells[instance.cell].is_flop)


def share(sources):
    total = sum(sources.values())
    gated = sources.get("gate", 0)
    return gated, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        modules = netlist.read_modules(arguments.tile_netlist)
        modules.update(netlist.read_modules(arguments.top_netlist))
        for name in ("wga_top", "wga_tile"):
            if name not in modules:
                raise CheckError(f"no module {name} in the netlists")
        tiles = [instance for instance in modules["wga_top"].instances if instance.cell == "wga_tile"]
        if len(tiles) != 12:
            raise CheckError(f"{len(tiles)} wga_tile instances, 12 expected")
        used = {instance.cell for module in modules.values() for instance in module.instances}
        standard = {cell for cell in used if "_ASAP7_" in cell}
        cells = liberty.read_cells(liberty.kit_files("TT"), standard)
        others = sorted(used - standard - set(modules))

        tile = own_counts(modules["wga_tile"], modules, cells)
        top = own_counts(modules["wga_top"], modules, cells)
        whole = classify(modules["wga_top"], modules, cells)
        tile_spares = spare_flops(modules["wga_tile"], cells)
        top_spares = spare_flops(modules["wga_top"], cells)
    except (CheckError, liberty.LibertyError, netlist.NetlistError, OSError) as error:
        return finish(arguments.report, [], f"CHECK FAIL {NAME}: {error}")

    rows = [("wga_tile, one copy", tile), ("wga_top, own flops", top), ("wga_top with 12 tiles", whole)]
    lines = ["flops behind clock gates in the final netlists",
             f"top netlist {arguments.top_netlist}",
             f"tile netlist {arguments.tile_netlist}",
             f"cells without Liberty, not counted: {', '.join(others) or 'none'}",
             "",
             f"{'level':24} {'flops':>7} {'gated':>7} {'share':>7}  other clock sources"]
    for label, sources in rows:
        gated, total = share(sources)
        rest = ", ".join(f"{source if isinstance(source, str) else 'ungated from port ' + source[1]} {count}"
                         for source, count in sorted(sources.items(), key=str) if source != "gate")
        ratio = gated / total if total else 0.0
        lines.append(f"{label:24} {total:7d} {gated:7d} {100 * ratio:6.1f}%  {rest or 'none'}")
    lines.append(f"spare flops ({SPARE_PREFIX}*) left out: {tile_spares} per tile, {top_spares} in the top, "
                 f"{top_spares + 12 * tile_spares} in all")
    gated, total = share(whole)
    tile_gated, tile_total = share(tile)
    top_gated, top_total = share(top)
    lines += ["", f"the specification's limit: at least {100 * LIMIT:.0f}% of all flops"]

    # Verdict, also written to the report for the power report to quote
    if total == 0 or tile_total == 0 or top_total == 0:
        verdict = f"CHECK FAIL {NAME}: a level has no flops"
    elif total != top_total + 12 * tile_total or gated < top_gated + 12 * tile_gated:
        verdict = f"CHECK FAIL {NAME}: the flat count disagrees with the levels"
    elif gated < LIMIT * total:
        verdict = f"CHECK FAIL {NAME}: {100 * gated / total:.1f}% of {total} flops gated, at least {100 * LIMIT:.0f}% required"
    else:
        lines.append(f"{100 * gated / total:.1f}% of {total} flops gated")
        verdict = f"CHECK PASS {NAME}"
    return finish(arguments.report, lines, verdict)


def finish(path, lines, verdict):
    report = Path(path)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines + [verdict]) + "\n")
    print("\n".join(lines[4:] + [verdict]))
    return 0 if verdict.startswith("CHECK PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
