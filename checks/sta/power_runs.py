#!/usr/bin/env python3
"""Runs the workload, idle and half benches on the gate-level netlists and writes each run's SAIF."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

NAME = "power-ratios"
PERIOD_NS = 0.943
TIME_LIMIT_S = 1800

# Steady-state windows in clock edges. The load runs take a beat every cycle from edge 15
# and the egress is busy from about edge 130, so their windows hold whole passes of 112
# cycles: six for the workload, four for the half load. Each window must see a beat at
# every edge (the load runs) or at none (idle).
RUNS = {
    "workload": {"plusargs": ["+test=workload", "+case=top_workload", "+eready=high"],
                 "window": (200, 872), "beats": "all"},
    "idle": {"plusargs": ["+test=idle", "+case=top_idle", "+eready=high"],
             "window": (1000, 3000), "beats": "none"},
    "half": {"plusargs": ["+test=half", "+case=top_half", "+eready=high"],
             "window": (200, 648), "beats": "all"},
}


class RunError(Exception):
    pass


def simulate(binary, arguments, log):
    command = [str(binary), *arguments, f"+period_ns={PERIOD_NS}"]
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise RunError(f"{' '.join(arguments)} ran past {TIME_LIMIT_S} s")
    seconds = time.monotonic() - started
    log.write(f"$ {' '.join(command)}\n{result.stdout}{result.stderr}exit {result.returncode}, {seconds:.1f} s\n\n")
    log.flush()
    if result.returncode != 0:
        raise RunError(f"{' '.join(arguments)} exited with {result.returncode}")
    return result.stdout, seconds


def toggles_at(binary, plusargs, start, stop, path, log):
    """Time of the stop in ps and the operand beats taken at edges start + 1 to stop."""
    output, _ = simulate(binary, [*plusargs, f"+window_start={start}", f"+window_stop={stop}", f"+toggles={path}"], log)
    written = re.search(r"^POWER TOGGLES \S+ at (\d+)$", output, re.M)
    window = re.search(r"^POWER WINDOW edges \d+ to (\d+), (\d+) operand beats", output, re.M)
    if not written or not window or int(window.group(1)) != stop:
        raise RunError(f"the run to edge {stop} wrote no toggle counts")
    return int(written.group(1)), int(window.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    binary = Path(arguments.binary).resolve()
    summary = []
    try:
        if not binary.is_file():
            raise RunError(f"{binary} is missing")
        with open(output / "runs.log", "w") as log:
            for run, settings in RUNS.items():
                plusargs = settings["plusargs"]
                start, stop = settings["window"]

                # The whole bench first, which must pass on the netlists
                text, seconds = simulate(binary, plusargs, log)
                if not re.search(r"^BENCH PASS$", text, re.M):
                    raise RunError(f"the {run} bench does not pass on the netlists")
                edges = re.search(r"^POWER BEATS \d+, first at edge \d+, last at edge \d+, (\d+) edges$", text, re.M)
                if not edges:
                    raise RunError(f"the {run} bench printed no beat count")
                summary.append(f"{run}: bench passes on the netlists, {edges.group(1)} edges in {seconds:.1f} s")

                # Then the two ends of the window
                start_ps, _ = toggles_at(binary, plusargs, 0, start, output / f"{run}_start.dat", log)
                stop_ps, beats = toggles_at(binary, plusargs, start, stop, output / f"{run}_stop.dat", log)
                expected = stop - start if settings["beats"] == "all" else 0
                if beats != expected:
                    raise RunError(f"the {run} window, edges {start} to {stop}, takes {beats} operand beats, "
                                   f"not {expected}")
                summary.append(f"{run}: window edges {start} to {stop}, {stop_ps - start_ps} ps, {beats} operand beats")

                result = subprocess.run(
                    [sys.executable, str(Path(__file__).with_name("toggle_saif.py")),
                     "--start", str(output / f"{run}_start.dat"), "--stop", str(output / f"{run}_stop.dat"),
                     "--start-ps", str(start_ps), "--stop-ps", str(stop_ps),
                     "--scope", "TOP.wga_power_bench.bench.dut",
                     "--top-netlist", arguments.top_netlist, "--tile-netlist", arguments.tile_netlist,
                     "--output", str(output / f"{run}.saif")],
                    capture_output=True, text=True)
                log.write(result.stdout + result.stderr)
                if result.returncode != 0:
                    raise RunError(result.stderr.strip() or f"no SAIF for {run}")
                summary.append(result.stdout.strip())
    except (RunError, OSError) as error:
        print("\n".join(summary))
        print(f"CHECK FAIL {NAME}: {error}")
        return 1
    (output / "runs.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
