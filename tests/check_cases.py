#!/usr/bin/env python3
"""Check that tests/cases matches a fresh run of model/gen_cases.py."""

import os
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
COMMITTED = os.path.join(ROOT, "tests", "cases")
HAND_WRITTEN = {"README.rst"}

sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402


def listing(folder):
    files = set()
    for directory, subdirectories, names in os.walk(folder):
        subdirectories[:] = [name for name in subdirectories if name != "__pycache__"]
        for name in names:
            path = os.path.relpath(os.path.join(directory, name), folder)
            if path not in HAND_WRITTEN:
                files.add(path)
    return files


def first_difference(path_a, path_b):
    with open(path_a, "rb") as handle:
        lines_a = handle.read().split(b"\n")
    with open(path_b, "rb") as handle:
        lines_b = handle.read().split(b"\n")
    for number, (line_a, line_b) in enumerate(zip(lines_a, lines_b)):
        if line_a != line_b:
            return number
    return min(len(lines_a), len(lines_b))


def main():
    if not os.path.isdir(COMMITTED):
        print("FAIL: %s is missing" % COMMITTED)
        return 1

    problems = []
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.generate(scratch)
        fresh = listing(scratch)
        committed = listing(COMMITTED)
        if not fresh:
            problems.append("the generator wrote no file")
        for path in sorted(fresh - committed):
            problems.append("%s: generated but not committed" % path)
        for path in sorted(committed - fresh):
            problems.append("%s: committed but no longer generated" % path)
        matched = 0
        for path in sorted(fresh & committed):
            new = os.path.join(scratch, path)
            old = os.path.join(COMMITTED, path)
            with open(new, "rb") as handle_new, open(old, "rb") as handle_old:
                same = handle_new.read() == handle_old.read()
            if same:
                matched += 1
            else:
                problems.append("%s: differs from the generator from line %d on (line 0 is the count)"
                                % (path, first_difference(new, old)))

    for problem in problems:
        print("FAIL: " + problem)
    print("cases: %d passed, %d failed" % (matched, len(problems)))
    if problems:
        print("Regenerate with: python3 model/gen_cases.py")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
