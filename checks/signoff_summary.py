#!/usr/bin/env python3
# ==========================================================================
# signoff_summary.py
# Verdicts of both levels and the own checks
# ==========================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def level_verdict(report):
    if not report.is_file():
        return "MISSING", "no report.json"
    try:
        data = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        return "UNREADABLE", str(error)
    failed = sorted(name for name, check in data.get("checks", {}).items() if check.get("status") == "fail")
    return data.get("verdict", "NONE"), ", ".join(failed) or "-"


def check_result(result, name):
    if not result.is_file():
        return "MISSING", "no result.txt"
    lines = result.read_text().strip().splitlines()
    match = re.match(r"CHECK (\S+) (PASS|FAIL)\s*(.*)", lines[-1] if lines else "")
    if not match or match.group(1) != name:
        return "UNREADABLE", lines[-1] if lines else "empty"
    return match.group(2), match.group(3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--signoff", nargs="+", default=[], help="LEVEL=report.json")
    parser.add_argument("--check", nargs="+", default=[], help="NAME=result.txt")
    args = parser.parse_args()

    pending = pending_keys(args.pending)
    problems = []
    rows = []

    for entry in args.signoff:
        level, report = entry.split("=", 1)
        verdict, detail = level_verdict(Path(report))
        rows.append((level, verdict, detail))
        if verdict not in ("PASS", "OPEN"):
            problems.append(f"{level}: sign-off verdict {verdict}")

    for entry in args.check:
        name, result = entry.split("=", 1)
        status, detail = check_result(Path(result), name)
        key = name.replace("-", "_")
        rows.append((name, status, detail))
        if status == "FAIL" and key not in pending:
            problems.append(f"{name}: failed and not listed as {key} in {args.pending}")
        elif status == "PASS" and key in pending:
            problems.append(f"{name}: passes but is still listed as {key} in {args.pending}")
        elif status not in ("PASS", "FAIL"):
            problems.append(f"{name}: {status.lower()} result ({detail})")

    width = max((len(row[0]) for row in rows), default=10)
    for name, status, detail in rows:
        print(f"{name:<{width}}  {status:<10}  {detail}")
    for problem in problems:
        print(f"SUMMARY: {problem}")
    print("SUMMARY " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
