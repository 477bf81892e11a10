# ==========================================================================
# check_result.py
# Result lines, sessions and tables of the layout checks
# ==========================================================================

import json
import os
import subprocess
import sys

SESSION_SECONDS = 3600


class CannotRun(Exception):
    pass


class Check:
    """Output folder and verdict of one check"""

    def __init__(self, name, folder):
        self.name = name
        self.folder = folder
        os.makedirs(folder, exist_ok=True)
        result = os.path.join(folder, "result.txt")
        if os.path.exists(result):
            os.remove(result)

    def path(self, name):
        return os.path.join(self.folder, name)

    def finish(self, passed, figures):
        self._line("PASS" if passed else "FAIL", figures)
        sys.exit(0 if passed else 1)

    def cannot_run(self, reason):
        self._line("FAIL", f"cannot run: {reason}")
        sys.exit(2)

    def _line(self, verdict, text):
        line = f"CHECK {self.name} {verdict} {text}"
        with open(self.path("result.txt"), "w") as stream:
            stream.write(line + "\n")
        sys.stdout.flush()
        print(line)


def session(check, script, arguments, stem):
    """Runs a script in `openroad -python` and returns the JSON it wrote."""
    out = check.path(f"{stem}.json")
    if os.path.exists(out):
        os.remove(out)
    command = ["openroad", "-python", "-no_init", "-threads", "1", "-exit", script, *arguments, "--out", out]
    log = check.path(f"{stem}.log")
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS).returncode
    except FileNotFoundError:
        raise CannotRun("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{stem} took over {SESSION_SECONDS} s, see {log}")
    if status != 0 or not os.path.exists(out):
        raise CannotRun(f"{stem} ended with status {status}: {last_line(log)} (see {log})")
    with open(out) as stream:
        return json.load(stream)


def last_line(path):
    with open(path, errors="replace") as stream:
        lines = [line.strip() for line in stream if line.strip()]
    return lines[-1] if lines else "no output"


def require_file(path, what):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"no {what} at {path}")


def table(header, rows):
    """Columns aligned, numbers to the right"""
    cells = [[str(value) for value in header]] + [[format_value(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    numeric = [all(isinstance(row[column], (int, float)) for row in rows) for column in range(len(header))]
    lines = []
    for row in cells:
        lines.append("  ".join(value.rjust(width) if right else value.ljust(width)
                               for value, width, right in zip(row, widths, numeric)).rstrip())
    return "\n".join(lines)


def format_value(value):
    if isinstance(value, bool):
        return str(value)
    if isinstance(value, int):
        return f"{value:,}"
    if isinstance(value, float):
        return f"{value:,.3f}"
    return str(value)
