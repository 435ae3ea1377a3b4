"""Cell functions from the ASAP7 Liberty files, for the power and gated-flop checks."""

import gzip
import os
import re
from pathlib import Path

RELEASES = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
            "SEQ": "220123.lib", "SIMPLE": "211120.lib.gz"}


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.ff = None
        self.latch = None
        self.clock_gate = None

    @property
    def is_flop(self):
        return self.ff is not None

    def buffer_input(self):
        """The input of a buffer or inverter, else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.ff or self.latch or self.clock_gate:
            return None
        function = next(iter(self.outputs.values())).replace(" ", "").strip("()")
        pin = self.inputs[0]
        return pin if function in (pin, "!" + pin, "!(" + pin + ")") else None


def kit_files(corner):
    library = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in ("L", "R", "SL"):
        for group, release in RELEASES.items():
            files.append(library / f"asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_{release}")
    return files


def read_text(path):
    if not path.is_file():
        raise LibertyError(f"{path} is missing")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise LibertyError("unbalanced braces")


def top_groups(body, kind):
    """(name, text) of every group of this kind directly inside body."""
    groups = []
    position = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    while True:
        match = pattern.search(body, position)
        if not match:
            return groups
        end = block_end(body, match.end() - 1)
        groups.append((match.group(1).strip(), body[match.end():end - 1]))
        position = end


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def parse_cell(name, body):
    cell = Cell(name)
    gating = attribute(body, "clock_gating_integrated_cell")
    if gating:
        cell.clock_gate = gating
    for pin, pin_body in top_groups(body, "pin"):
        inner = re.sub(r"\{[^{}]*\}", "", pin_body)
        while re.search(r"\{[^{}]*\}", inner):
            inner = re.sub(r"\{[^{}]*\}", "", inner)
        direction = attribute(inner, "direction")
        if direction == "input":
            cell.inputs.append(pin)
        elif direction == "output":
            function = attribute(inner, "function") or attribute(inner, "state_function")
            cell.outputs[pin] = function
        elif direction != "internal":
            raise LibertyError(f"{name}/{pin}: direction {direction}")
    for kind in ("ff", "latch"):
        groups = top_groups(body, kind)
        if groups:
            states, group_body = groups[0]
            state = [word.strip() for word in states.split(",")]
            found = {key: attribute(group_body, key)
                     for key in ("clocked_on", "next_state", "data_in", "enable", "clear", "preset")}
            found["states"] = state
            setattr(cell, kind, found)
    return cell


def read_cells(files, wanted=None):
    """Cells by name from the Liberty files, only the wanted ones when a set is given."""
    cells = {}
    for path in files:
        text = read_text(Path(path))
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if wanted is not None and name not in wanted:
                continue
            end = block_end(text, match.end() - 1)
            cells[name] = parse_cell(name, text[match.end():end - 1])
    if wanted is not None:
        missing = sorted(set(wanted) - set(cells))
        if missing:
            raise LibertyError(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


def verilog_expression(function):
    """A Liberty function as a SystemVerilog expression."""
    if function is None:
        raise LibertyError("output without a function")
    if function.strip() in ("0", "1"):
        return "1'b" + function.strip()
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_&|^~() ]", expression) or re.search(r"\b[0-9]", expression):
        raise LibertyError(f"cannot translate function {function}")
    return expression
