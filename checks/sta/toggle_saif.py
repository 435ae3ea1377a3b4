#!/usr/bin/env python3
"""SAIF of one activity window, from the toggle counts of two runs that stop at its two ends.

Verilator cannot trace the top testbench (an internal error in V3Localize), so the activity
comes from its toggle coverage instead. OpenSTA reads SAIF activity onto cell pins, so every
pin of every cell is written with the count of its net. Two limits of the counts are handled:
- A module with several instances keeps one set of counters, so each tile net holds the sum
  over the twelve copies. Every copy gets the average, which gives the right power in total
  and per level because the copies share one netlist and one SPEF.
- Toggle counts give no time spent high, so every net is written with a duty of one half.
- Verilator counts no net that it uses as a clock, such as the leaves of the clock trees.
  Such a net driven by a buffer or an inverter takes the count of that cell's input.
"""

import argparse
import re
import sys
from collections import defaultdict

import liberty
import netlist

POINT = re.compile(r"^C '(.*)' (\d+)$")


def read_counts(path, scope):
    """Toggles per (instance path below the scope, net) and the module of each instance path."""
    counts = defaultdict(int)
    modules = {}
    with open(path, encoding="latin-1") as handle:
        first = handle.readline()
        if not first.startswith("# SystemC::Coverage"):
            raise ValueError(f"{path} is not a Verilator coverage file")
        for number, line in enumerate(handle, 2):
            match = POINT.match(line.rstrip("\n"))
            if not match:
                raise ValueError(f"{path} line {number} cannot be read")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
            if fields.get("t") != "toggle":
                continue
            hierarchy = fields["h"]
            if hierarchy != scope and not hierarchy.startswith(scope + "."):
                continue
            # Verilator writes the characters of escaped names in hex, such as __05b for [
            net, direction = fields["o"].rsplit(":", 1)
            net = re.sub(r"__0([0-9a-f]{2})", lambda code: chr(int(code.group(1), 16)), net)
            if direction not in ("0->1", "1->0"):
                raise ValueError(f"{path} line {number}: toggle point {fields['o']}")
            instance = hierarchy[len(scope) + 1:]
            counts[(instance, net)] += int(match.group(2))
            modules[instance] = fields["page"].split("/", 1)[1]
    if not counts:
        raise ValueError(f"{path} has no toggle point under {scope}")
    return counts, modules


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def fill_clock_nets(module, toggles, cells):
    """Counts for uncounted nets behind buffers and inverters; returns how many were filled."""
    sources = {}
    for instance in module.instances:
        cell = cells.get(instance.cell)
        if cell and cell.buffer_input():
            (output,) = cell.outputs
            sources[instance.pins.get(output)] = instance.pins.get(cell.buffer_input())
    filled = 0
    for instance in module.instances:
        for reference in instance.pins.values():
            for net in netlist.bits(module, reference):
                chain = []
                while net is not None and net not in toggles and net in sources and len(chain) < 100:
                    chain.append(net)
                    net = sources[net]
                if chain and net in toggles:
                    for step in chain:
                        toggles[step] = toggles[net]
                    filled += len(chain)
    return filled


def instance_lines(module, toggles, duration, indent):
    """One SAIF INSTANCE per cell of the module, with every pin at the activity of its net."""
    half = duration // 2
    lines = []
    for instance in module.instances:
        if instance.cell == "wga_tile":
            continue
        pins = []
        for pin, reference in instance.pins.items():
            nets = netlist.bits(module, reference)
            names = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
            for name, net in zip(names, nets):
                count = 0 if net is None else toggles.get(net)
                if count is None:
                    raise ValueError(f"{module.name}: no toggle count for net {net}")
                pins.append(f"{indent}  ({saif_name(name)} (T0 {duration - half}) (T1 {half}) (TC {count}))")
        if pins:
            lines += [f"{indent}(INSTANCE {saif_name(instance.name)}", f"{indent} (NET"] + pins + [f"{indent} )", f"{indent})"]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True, help="toggle counts at the window's start")
    parser.add_argument("--stop", required=True, help="toggle counts at the window's end")
    parser.add_argument("--start-ps", type=int, required=True)
    parser.add_argument("--stop-ps", type=int, required=True)
    parser.add_argument("--scope", required=True, help="hierarchy of the design's top in the simulation")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        top = netlist.read_modules(arguments.top_netlist)["wga_top"]
        tile = netlist.read_modules(arguments.tile_netlist)["wga_tile"]
        copies = [instance.name for instance in top.instances if instance.cell == "wga_tile"]
        if len(copies) != 12:
            raise ValueError(f"{len(copies)} wga_tile instances in the top netlist, 12 expected")
        early, _ = read_counts(arguments.start, arguments.scope)
        late, modules = read_counts(arguments.stop, arguments.scope)
        if set(early) != set(late):
            raise ValueError("the two files count different nets")
        window = arguments.stop_ps - arguments.start_ps
        if window <= 0:
            raise ValueError("the window is empty")

        # Every tile net keeps its sum over the copies, and the duration is scaled by the
        # number of copies, so each copy sees the average and the top's counts are scaled to match
        scale = len(copies)
        duration = scale * window
        toggles = {"wga_top": defaultdict(int), "wga_tile": defaultdict(int)}
        for (instance, net), count in late.items():
            difference = count - early[(instance, net)]
            if difference < 0:
                raise ValueError(f"{instance}/{net} toggles less at the later stop")
            module = modules[instance]
            if module not in toggles:
                raise ValueError(f"toggle points in module {module}, which is not a netlist")
            toggles[module][net] += difference * (scale if module == "wga_top" else 1)
        used = {instance.cell for module in (top, tile) for instance in module.instances}
        cells = liberty.read_cells(liberty.kit_files("TT"), {cell for cell in used if "_ASAP7_" in cell})
        filled = fill_clock_nets(top, toggles["wga_top"], cells) + fill_clock_nets(tile, toggles["wga_tile"], cells)
        tile_instances = {instance for instance in modules if modules[instance] == "wga_tile"}
        if not tile_instances <= set(copies) or modules.get("") != "wga_top" or len(modules) != len(tile_instances) + 1:
            raise ValueError("the toggle counts do not have the shape of wga_top over the tile copies")

        lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")',
                 '(PROGRAM_NAME "checks/sta/toggle_saif.py")', "(DIVIDER / )", "(TIMESCALE 1ps)",
                 f"(DURATION {duration})", "(INSTANCE dut"]
        lines += instance_lines(top, toggles["wga_top"], duration, " ")
        tile_lines = instance_lines(tile, toggles["wga_tile"], duration, "  ")
        for copy in copies:
            lines += [f" (INSTANCE {saif_name(copy)}"] + tile_lines + [" )"]
        lines += [")", ")"]
    except (OSError, ValueError, KeyError, netlist.NetlistError, liberty.LibertyError) as error:
        print(f"toggle saif: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    pins = sum(1 for line in lines if "(TC " in line)
    print(f"toggle saif: {pins} pins over {window} ps written to {arguments.output}, "
          f"{filled} clock nets counted from their buffer's input")
    return 0


if __name__ == "__main__":
    sys.exit(main())
