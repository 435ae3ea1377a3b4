"""Report file and verdict line shared by the project's own checks."""

import pathlib
import shutil
import subprocess
import sys


class CheckFailed(Exception):
    pass


class Check:
    def __init__(self, name, report_path):
        self.name = name
        self.report_path = pathlib.Path(report_path)
        self.lines = []
        self.failures = []

    def line(self, text=""):
        self.lines.append(text)
        print(text, flush=True)

    def fail(self, reason):
        self.failures.append(reason)
        self.line(f"FAIL: {reason}")

    def finish(self, error=None):
        if error:
            self.failures.insert(0, error)
        verdict = f"CHECK PASS {self.name}"
        if self.failures:
            extra = f" (and {len(self.failures) - 1} more)" if len(self.failures) > 1 else ""
            verdict = f"CHECK FAIL {self.name}: {self.failures[0]}{extra}"
        try:
            self.report_path.parent.mkdir(parents=True, exist_ok=True)
            self.report_path.write_text("\n".join(self.lines + [verdict]) + "\n")
        except OSError as problem:
            if not self.failures:
                verdict = f"CHECK FAIL {self.name}: cannot write {self.report_path}: {problem}"
        print(verdict, flush=True)
        return 1 if verdict.startswith("CHECK FAIL") else 0


def run_check(name, report_path, body):
    """Run body(check) and turn every exception into a failed verdict."""
    check = Check(name, report_path)
    try:
        body(check)
        error = None
    except CheckFailed as problem:
        error = str(problem)
    except Exception as problem:  # a crash of the check itself must fail, never pass
        error = f"{type(problem).__name__}: {problem}"
    sys.exit(check.finish(error))


def need_tool(name):
    path = shutil.which(name)
    if not path:
        raise CheckFailed(f"tool {name} not found")
    return path


def need_file(path, what="file"):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckFailed(f"{what} {path} missing or empty")
    return path


def run_tool(command, log_path, timeout, what):
    """Run a tool with its output in log_path; fail on a non-zero exit or a time-out."""
    log_path = pathlib.Path(log_path)
    log_path.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{what} timed out after {timeout} s (log {log_path})")
    if result.returncode != 0:
        tail = log_path.read_text(errors="replace").strip().splitlines()[-1:] or ["no output"]
        raise CheckFailed(f"{what} exited with {result.returncode} (log {log_path}): {tail[0]}")
    return log_path.read_text(errors="replace")
