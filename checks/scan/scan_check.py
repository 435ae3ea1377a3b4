#!/usr/bin/env python3
"""Scan shift simulation through every chain of the tile or of the top, on the final netlists."""

import argparse
import os
import pathlib
import random
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from checklib import CheckFailed, need_file, need_tool, run_check, run_tool  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
TILE_CHAINS = 4
TOP_CHAINS = 24
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
SPARE_PREFIX = "spare_"
SUMMARY = re.compile(r"^chain (\d+): (\d+) flops, scan_in\[(\d+)\] to scan_out\[(\d+)\] through (\S+),")


def read_chains(path, chains):
    """Flop count of each chain by port index, checked against the report's own member lists."""
    text = need_file(path, "chain report").read_text()
    lengths = {}
    for line in text.splitlines():
        found = SUMMARY.match(line)
        if found:
            chain, count, port_in, port_out = (int(found.group(k)) for k in range(1, 5))
            if port_in != port_out:
                raise CheckFailed(f"{path}: chain {chain} runs from scan_in[{port_in}] to scan_out[{port_out}]")
            if port_in in lengths:
                raise CheckFailed(f"{path}: scan_in[{port_in}] starts two chains")
            lengths[port_in] = count
    for block in re.split(r"\n(?=chain \d+, from )", text)[1:]:
        header, *members = [line for line in block.splitlines() if line.strip()]
        found = re.match(r"chain \d+, from scan_in\[(\d+)\]$", header)
        if not found:
            raise CheckFailed(f"{path}: cannot read '{header}'")
        port = int(found.group(1))
        members = [name for name in members if not name.startswith(("top chain", "chain starts"))]
        if lengths.get(port) != len(members):
            raise CheckFailed(f"{path}: scan_in[{port}] lists {len(members)} flops against {lengths.get(port)}")
    missing = [port for port in range(chains) if port not in lengths]
    if missing:
        raise CheckFailed(f"{path}: no chain at scan_in{missing}")
    if len(lengths) != chains:
        raise CheckFailed(f"{path}: {len(lengths)} chains, expected {chains}")
    return lengths, text


def top_lengths(check, top_report, tile_report):
    """Top chain p = 2t + h runs through tile t's chains 2h and 2h + 1, then the top's own flops."""
    tile, _ = read_chains(tile_report, TILE_CHAINS)
    top, text = read_chains(top_report, TOP_CHAINS)
    starts = dict((int(p), (int(r), int(c), int(k))) for r, c, k, p in re.findall(
        r"^top chain \d+: from u_tile_(\d+)_(\d+)/scan_out\[(\d+)\] to scan_out\[(\d+)\]$", text, re.M))
    lengths = {}
    for port in range(TOP_CHAINS):
        if port not in starts:
            raise CheckFailed(f"{top_report}: no start line for scan_out[{port}]")
        row, column, tile_pin = starts[port]
        half = port % 2
        if 4 * row + column != port // 2 or tile_pin != 2 * half + 1:
            raise CheckFailed(f"{top_report}: scan_out[{port}] starts at u_tile_{row}_{column}/scan_out[{tile_pin}]")
        lengths[port] = tile[2 * half] + tile[2 * half + 1] + top[port]
        check.line(f"top chain {port}: tile {port // 2} chains {2 * half} and {2 * half + 1} "
                   f"({tile[2 * half]} + {tile[2 * half + 1]}) then {top[port]} top flops")
    return lengths, sum(top.values()), text


def judge_members(check, netlist, chained, chain_text, level):
    """Every scan flop of the level's own netlist in a chain. Spare flops are inserted after the
    stitch and belong to no chain, so they are left out by name."""
    names = re.findall(r"^\s*SDFH\w+\s+\\?(\S+)\s*\(", netlist.read_text(), re.M)
    spares = [name for name in names if name.startswith(SPARE_PREFIX)]
    stitched = [line for line in chain_text.splitlines() if line.startswith(SPARE_PREFIX)]
    check.line(f"wga_{level}: {len(names) - len(spares)} scan flops in the netlist and {chained} in its chains, "
               f"{len(spares)} spare flops ({SPARE_PREFIX}*) left out")
    if stitched:
        check.fail(f"wga_{level}: spare flop {stitched[0]} is in a chain")
    if len(names) - len(spares) != chained:
        check.fail(f"wga_{level}: {len(names) - len(spares)} scan flops in the netlist, {chained} in its chains")


def cell_library(out, netlists, kit):
    """The kit's combinational and physical-only models, renamed for each threshold voltage used."""
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*\w+_ASAP7_75t_(\w+)\s", netlist.read_text(), re.M))
    if not used:
        raise CheckFailed("no ASAP7 cells in the netlists")
    sources = [need_file(kit / name, "kit model") for name in KIT_MODELS]
    files = []
    for vt in sorted(used):
        path = out / f"kit_cells_{vt}.v"
        with open(path, "w") as library:
            library.write(f"// Generated by checks/scan/scan_check.py: kit combinational models as _{vt}\n")
            for source in sources:
                library.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", source.read_text()))
        files.append(path)
    return files, sorted(used)


def make_pattern(lengths, chains):
    """Per chain: a walking one and an alternating run, each longer than any chain, then random bits.

    The one walks in at a different cycle on each chain, and the random bits differ between chains,
    so two crossed chains cannot pass. The random run ends with a chain's length to flush the rest.
    """
    longest = max(lengths.values())
    width = longest + 16
    generator = random.Random(7)
    bits = []
    for chain in range(chains):
        walking = [1 if cycle == chain else 0 for cycle in range(width)]
        alternating = [(cycle + chain) % 2 for cycle in range(width)]
        noise = [generator.getrandbits(1) for _ in range(256 + longest)]
        bits.append(walking + alternating + noise)
    return bits, 2 * width + 256 + longest


def judge(check, lengths, bits, samples, chains):
    check.line("")
    check.line(f"{'port':>4} {'report':>7} {'measured':>9} {'inverts':>8} {'bits checked':>13} {'wrong':>6}")
    cycles = len(samples)
    for port in range(chains):
        expected = lengths[port]
        inverts = expected % 2
        seen = "".join(line[chains - 1 - port] for line in samples)
        sent = "".join(str(bit) for bit in bits[port])
        wrong = [cycle for cycle in range(expected, cycles)
                 if seen[cycle] != str(int(sent[cycle - expected]) ^ inverts)]
        measured, polarity = measure(seen, sent)
        checked = cycles - expected
        check.line(f"{port:>4} {expected:>7} {measured if measured is not None else '-':>9} "
                   f"{('yes' if polarity else 'no') if polarity is not None else '-':>8} {checked:>13} {len(wrong):>6}")
        if checked <= 0:
            check.fail(f"scan_out[{port}]: pattern shorter than the chain")
        elif wrong:
            where = f"measured length {measured}" if measured is not None else "no length matches"
            check.fail(f"scan_out[{port}]: {len(wrong)} wrong bits, first at cycle {wrong[0]}, "
                       f"report length {expected}, {where}")


def measure(seen, sent):
    """Chain length and inversion from where the last 64 output bits sit in the input."""
    window = seen[-64:]
    if set(window) - {"0", "1"}:
        return None, None
    inverted = window.translate(str.maketrans("01", "10"))
    for polarity, text in ((0, window), (1, inverted)):
        position = sent.find(text)
        if position >= 0 and sent.find(text, position + 1) < 0:
            return len(seen) - 64 - position, polarity
    return None, None


def main(check, options):
    out = pathlib.Path(options.out) / options.level
    out.mkdir(parents=True, exist_ok=True)
    kit = pathlib.Path(options.kit_models)
    chains = TOP_CHAINS if options.level == "top" else TILE_CHAINS

    check.line(f"Scan shift simulation of wga_{options.level} ({options.simulator}, zero delay, shift at 10 ns)")
    netlists = [need_file(options.tile_netlist, "tile netlist")]
    check.line(f"tile netlist: {options.tile_netlist}")
    if options.level == "top":
        netlists.append(need_file(options.top_netlist, "top netlist"))
        check.line(f"top netlist: {options.top_netlist}")
        lengths, chained, text = top_lengths(check, options.top_chains, options.tile_chains)
    else:
        lengths, text = read_chains(options.tile_chains, TILE_CHAINS)
        chained = sum(lengths.values())
    check.line(f"chain reports: {options.tile_chains}" + (f", {options.top_chains}" if options.level == "top" else ""))
    judge_members(check, netlists[-1], chained, text, options.level)

    libraries, vts = cell_library(out, netlists, kit)
    check.line(f"cells: kit combinational models ({', '.join(vts)}), project sequential models")
    models = []
    if options.level == "top":
        models = [need_file(pathlib.Path(options.sim) / name) for name in ("fakeram_256x128.sv", "fakeregfile_64x64.sv")]

    bits, cycles = make_pattern(lengths, chains)
    pattern = out / "pattern.mem"
    pattern.write_text("".join("".join(str(bits[chain][cycle]) for chain in reversed(range(chains))) + "\n"
                               for cycle in range(cycles)))
    check.line(f"pattern: walking one, alternating and random runs, {cycles} cycles on {chains} chains")

    defines = [f"-DSCAN_CYCLES={cycles}"] + (["-DSCAN_TOP"] if options.level == "top" else [])
    sources = libraries + [need_file(HERE / "scan_cells.v")] + models + netlists + [need_file(HERE / "scan_bench.sv")]
    sources = [str(source) for source in sources]
    samples_path = out / "samples.txt"
    plusargs = [f"+pattern={pattern}", f"+samples={samples_path}"]
    if samples_path.exists():
        samples_path.unlink()
    started = time.time()
    if options.simulator == "icarus":
        iverilog = need_tool("iverilog")
        vvp = need_tool("vvp")
        image = out / "scan.vvp"
        run_tool([iverilog, "-g2012", "-o", str(image), "-s", "scan_bench"] + defines + sources,
                 out / "compile.log", options.timeout, "iverilog")
        run = [vvp, "-n", str(image)] + plusargs
    else:
        # Three build jobs and one simulation thread, so that runs repeat exactly
        verilator = need_tool("verilator")
        build = out / "verilator"
        executable = build / "Vscan_bench"
        if executable.exists():
            executable.unlink()
        run_tool([verilator, "--binary", "--timing", "-j", "3", "--threads", "1", "-Wno-fatal", "-Wno-lint",
                  "-Wno-style", "-Wno-SPECIFYIGN", "--top-module", "scan_bench", "-Mdir", str(build)]
                 + defines + sources, out / "compile.log", options.timeout, "verilator")
        run = [str(need_file(executable, "simulator"))] + plusargs
    compiled = time.time()
    output = run_tool(run, out / "run.log", options.timeout, "simulation")
    check.line(f"run time: compile {compiled - started:.0f} s, simulation {time.time() - compiled:.0f} s")
    if f"DONE {cycles} cycles, {chains} chains" not in output:
        raise CheckFailed("simulation ended without its DONE line")
    samples = need_file(samples_path, "sample file").read_text().split()
    if len(samples) != cycles or any(len(line) != chains for line in samples):
        raise CheckFailed(f"{samples_path}: {len(samples)} lines, expected {cycles} of {chains} bits")
    judge(check, lengths, bits, samples, chains)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--tile-netlist", default="build/wga_tile/final.v")
    parser.add_argument("--tile-chains", default="build/wga_tile/reports/scan_chains.txt")
    parser.add_argument("--top-netlist", default="build/wga_top/final.v")
    parser.add_argument("--top-chains", default="build/wga_top/reports/scan_chains.txt")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--sim", default="sim")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    run_check(f"scan_{options.level}", pathlib.Path(options.out) / f"scan_{options.level}.txt",
              lambda check: main(check, options))
