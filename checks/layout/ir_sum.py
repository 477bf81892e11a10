# ==========================================================================
# ir_sum.py
# Static IR drop of both levels added per rail
# ==========================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_result import CannotRun, Check, table

RAILS = ("VDD", "VSS")
DROP_SUM_MAX_PCT = 2.0

# Item text of the ir check, e.g. "0.1234 % (at most 0.3), 0.864 mV at u_x/y (12.3, 45.6)"
DROP_TEXT = re.compile(r"^\s*([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\), ([-+0-9.eE]+) mV")


def level_drops(path):
    """Drop per rail of one level, in % of the supply and in mV, from sign-off's report"""
    if not os.path.isfile(path):
        raise CannotRun(f"no sign-off report at {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        listed = " (listed as not run)" if "ir" in report.get("not_run", []) else ""
        raise CannotRun(f"{path} has no ir check{listed}")
    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name.split("/", 1)[1]
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or match is None:
            raise CannotRun(f"{path}: {name} has no drop ({item.get('status')}: {item.get('text')})")
        drops[rail] = {"pct": float(match.group(1)), "limit_pct": float(match.group(2)),
                       "mv": float(match.group(3)), "status": item.get("status")}
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CannotRun(f"{path}: the ir check gives no drop for {', '.join(missing)}")
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="ir-sum")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", action="append", required=True, help="report.json of one level")
    arguments = parser.parse_args()
    check = Check(arguments.name, arguments.out)

    try:
        levels = [level_drops(path) for path in arguments.report]
    except CannotRun as error:
        check.cannot_run(str(error))

    rows = []
    for name, drops in levels:
        for rail in RAILS:
            drop = drops[rail]
            rows.append([name, rail, drop["pct"], drop["mv"], drop["limit_pct"], drop["status"]])
    print(table(["level", "rail", "drop (%)", "drop (mV)", "level limit (%)", "sign-off"], rows))

    print()
    sums = []
    failed = []
    for rail in RAILS:
        total = sum(drops[rail]["pct"] for _, drops in levels)
        millivolts = sum(drops[rail]["mv"] for _, drops in levels)
        sums.append(f"{rail} {total:.3f}% ({millivolts:.3g} mV)")
        print(f"{rail}: {total:.4f}% of the supply, {millivolts:.3g} mV, limit {DROP_SUM_MAX_PCT:g}%")
        if total > DROP_SUM_MAX_PCT:
            failed.append(rail)
    figures = f"{' and '.join(sums)} over {len(levels)} levels, limit {DROP_SUM_MAX_PCT:g}% per rail"
    if failed:
        check.finish(False, f"{', '.join(failed)} over the limit: {figures}")
    check.finish(True, figures)


main()
