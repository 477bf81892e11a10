#!/usr/bin/env python3
# ==========================================================================
# flat_check.py
# Flat timing and clock tree checks over both levels
# ==========================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
TOP = "tag_checker"
PARTITION = "stream_checker"
INSTANCES = [f"u_port{k}" for k in range(8)]
CORNERS = ("SS", "TT", "FF")

# Kit Liberty by family, as the platform names its files
KIT_FAMILIES = (("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
                ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib"))
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACROS = ("fakeram7_128x64", "fakeregfile_64x64")


class CannotRun(Exception):
    pass


def finish(name, out, status, text):
    verdict = "PASS" if status == 0 else "FAIL"
    line = f"CHECK {name} {verdict} {text}"
    print(line)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "result.txt"), "w") as stream:
        stream.write(line + "\n")
    sys.exit(status)


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_netlist(path):
    if not os.path.isfile(path):
        raise CannotRun(f"netlist {path} is missing")
    with open(path) as stream:
        return stream.read()


def thresholds_of(text, path):
    """Vt tags of the kit's cells instantiated in a netlist."""
    tags = set(re.findall(r"^\s*\w+_ASAP7_75t_(\w+)\s", text, re.MULTILINE))
    unknown = tags - THRESHOLDS.keys()
    if unknown:
        raise CannotRun(f"{path} uses cells of the unknown threshold {', '.join(sorted(unknown))}")
    if not tags:
        raise CannotRun(f"{path} instantiates no cell of the kit")
    return tags


# The kit's clock gates carry a falling-only arc with a condition. Where a
# gate is held open (SE at 1 in shift), OpenSTA takes the condition as true
# and drops the default arc, so no rising edge passes and the registers
# behind the gate go untimed. A copy of the file without the condition is
# read instead.
GATE_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def mended(path, folder):
    if not path.endswith(".lib"):
        return path
    with open(path, errors="replace") as stream:
        text, count = GATE_CONDITION.subn(r"\1", stream.read())
    if not count:
        return path
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as stream:
        stream.write(text)
    return copy


def liberty_files(tags, corner, out):
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for tag in sorted(tags):
        for family, date, suffix in KIT_FAMILIES:
            files.append(os.path.join(folder, f"asap7sc7p5t_{family}_{THRESHOLDS[tag]}_{corner}_nldm_{date}{suffix}"))
    files += [os.path.join(folder, f"{macro}.lib") for macro in MACROS]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CannotRun(f"Liberty {missing[0]} is missing")
    return [mended(path, os.path.join(out, "liberty")) for path in files]


def design(args):
    """Netlists, top module, SPEF by instance and Vt tags of the level under test."""
    partition_text = read_netlist(args.partition)
    if not re.search(rf"^module {PARTITION}\b", partition_text, re.MULTILINE):
        raise CannotRun(f"{args.partition} defines no module {PARTITION}")
    for path in [args.partition_spef] + ([args.top_spef] if args.top else []):
        if not os.path.isfile(path):
            raise CannotRun(f"parasitics {path} are missing")
    tags = thresholds_of(partition_text, args.partition)
    if not args.top:
        return [args.partition], PARTITION, [("", args.partition_spef)], tags

    top_text = read_netlist(args.top)
    if not re.search(rf"^module {TOP}\b", top_text, re.MULTILINE):
        raise CannotRun(f"{args.top} defines no module {TOP}")
    found = sorted(re.findall(rf"^\s*{PARTITION}\s+(\S+)\s*\(", top_text, re.MULTILINE))
    if found != sorted(INSTANCES):
        raise CannotRun(f"{args.top} instantiates {PARTITION} as {', '.join(found) or 'nothing'}, "
                        f"not as {INSTANCES[0]} to {INSTANCES[-1]}")
    tags |= thresholds_of(top_text, args.top)
    spefs = [("", args.top_spef)] + [(instance, args.partition_spef) for instance in INSTANCES]
    return [args.partition, args.top], TOP, spefs, tags


# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------

def braced(value):
    return "{" + value + "}"


def run_session(args, netlists, top, spefs, libraries, mode, corner):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    script = "path_figures.tcl" if args.job == "paths" else "clock_figures.tcl"
    spef_pairs = [braced(braced(instance) + " " + braced(os.path.abspath(path))) for instance, path in spefs]
    lines = [
        "set timing_liberty " + braced(" ".join(map(braced, libraries[corner]))),
        "set timing_netlists " + braced(" ".join(braced(os.path.abspath(path)) for path in netlists)),
        f"set timing_top {top}",
        "set timing_spefs " + braced(" ".join(spef_pairs)),
        "set timing_sdc " + braced(args.sdc[mode]),
        f"set timing_mode {mode}",
        "set timing_out " + braced(os.path.abspath(folder)),
        "source " + braced(os.path.join(HERE, "flat_design.tcl")),
        "source " + braced(os.path.join(HERE, script)),
    ]
    session = os.path.join(folder, "session.tcl")
    with open(session, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    results = os.path.join(folder, "results.txt")
    if os.path.exists(results):
        os.remove(results)

    started = time.time()
    with open(os.path.join(folder, "session.log"), "w") as log:
        try:
            process = subprocess.run(["sta", "-threads", str(args.threads), "-no_init", "-exit", session], cwd=ROOT,
                                     stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"session {mode} {corner} timed out after {args.timeout} s")
        except FileNotFoundError:
            raise CannotRun("sta is not on PATH")
    seconds = time.time() - started
    rows = read_results(results, mode, corner)
    if process.returncode != 0 or "done" not in rows:
        raise CannotRun(f"session {mode} {corner} ended with status {process.returncode} before its last figure, "
                        f"see {os.path.join(folder, 'session.log')}: {last_error(folder)}")
    return {"mode": mode, "corner": corner, "seconds": seconds, "rows": rows, "folder": folder}


def last_error(folder):
    with open(os.path.join(folder, "session.log"), errors="replace") as stream:
        errors = [line.strip() for line in stream if line.startswith("Error")]
    return errors[-1] if errors else "no error message"


KEYS = {"cells", "seconds", "annotation", "boundary", "slack", "route", "path", "sinks", "arrival", "done"}


def read_results(path, mode, corner):
    """Rows of a session's results by key; an unknown row cannot be judged."""
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in KEYS:
                raise CannotRun(f"session {mode} {corner} wrote the unknown line '{line.strip()}'")
            rows.setdefault(fields[0], []).append(fields[1:])
    return rows


def run_all(args, sessions):
    netlists, top, spefs, tags = design(args)
    libraries = {corner: liberty_files(tags, corner, args.out) for corner in args.corners}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)
    futures = [pool.submit(run_session, args, netlists, top, spefs, libraries, mode, corner)
               for mode, corner in sessions]
    try:
        results = [future.result() for future in futures]
    finally:
        pool.shutdown(cancel_futures=True)
    for result in results:
        unannotated, partial, names = result["rows"]["annotation"][0]
        if int(unannotated) or int(partial):
            raise CannotRun(f"session {result['mode']} {result['corner']}: {unannotated} loaded nets without "
                            f"parasitics and {partial} partly without, first {names}")
    return results, sorted(tags)


# --------------------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------------------

def judge_paths(args, results, tags):
    lines = [f"Flat timing of {'the top and eight partitions' if args.top else 'the partition'}, "
             f"Vt {' '.join(THRESHOLDS[tag] for tag in tags)}, clocks propagated", ""]
    lines.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'TNS':>10} {'fail':>6} {'hold WNS':>10} {'TNS':>10} "
                 f"{'fail':>6} {'cross setup':>12} {'cross hold':>11} {'seconds':>8}")
    failures = []
    worst = {}
    for result in results:
        slack = {row[0]: row[1:] for row in result["rows"]["slack"]}
        paths = {(row[0], row[1]): row[2:] for row in result["rows"]["path"]}
        lines.append(f"{result['mode']:6} {result['corner']:6} {slack['setup'][0]:>10} {slack['setup'][1]:>10} "
                     f"{slack['setup'][2]:>6} {slack['hold'][0]:>10} {slack['hold'][1]:>10} {slack['hold'][2]:>6} "
                     f"{paths[('setup', 'crossing')][0]:>12} {paths[('hold', 'crossing')][0]:>11} "
                     f"{result['seconds']:>8.0f}")
        for check in ("setup", "hold"):
            value = float(slack[check][0])
            label = f"{result['mode']} {result['corner']}"
            if check not in worst or value < worst[check][0]:
                worst[check] = (value, label)
            if value < 0:
                slack_ps, route, start, end = paths[(check, "worst")]
                failures.append((check, f"{check} {value:.1f} ps in {label} ({slack[check][2]} endpoints), "
                                         f"worst {start} to {end}"))
            crossing = float(paths[(check, "crossing")][0])
            key = f"{check} crossing"
            if key not in worst or crossing < worst[key][0]:
                worst[key] = (crossing, label)

    for result in results:
        lines += ["", f"{result['mode']} {result['corner']}: worst paths and routes (start level > end level)"]
        for (check, kind), (slack_ps, route, start, end) in sorted(
                ((row[0], row[1]), row[2:]) for row in result["rows"]["path"]):
            lines.append(f"  {check:5} {kind:8} {slack_ps:>9} ps  {route:22} {start} -> {end}")
        for check, route, least, count in sorted(result["rows"]["route"], key=lambda row: (row[0], float(row[2]))):
            lines.append(f"  {check:5} route    {least:>9} ps  {route:22} {count} of the worst endpoints")
        if "boundary" in result["rows"]:
            pins, loads = result["rows"]["boundary"][0]
            lines.append(f"  boundary: {pins} partition pins, {loads} loads across them")
        times = ", ".join(f"{row[0]} {row[1]} s" for row in result["rows"]["seconds"])
        lines.append(f"  session {result['seconds']:.0f} s ({times}), {result['rows']['cells'][0][0]} cells, "
                     f"reports in {result['folder']}")

    figures = (f"setup WNS {worst['setup'][0]:.1f} ps ({worst['setup'][1]}), "
               f"hold WNS {worst['hold'][0]:.1f} ps ({worst['hold'][1]}), "
               f"boundary setup {worst['setup crossing'][0]:.1f} ps, hold {worst['hold crossing'][0]:.1f} ps, "
               f"{len(results)} sessions")
    return lines, failures, figures


# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

def judge_clocks(args, results, tags):
    lines = [f"Clock arrival at registers and macro clock pins, late arrival with the SDC's derates, "
             f"insertion limit {args.insertion_limit_ps:g} ps, skew limit {args.skew_limit_ps:g} ps", ""]
    lines.append("Skew is the spread of late arrivals. The column with OCV takes the earliest early arrival instead.")
    lines.append("")
    lines.append(f"{'corner':6} {'clock':5} {'group':10} {'sinks':>6} {'latest':>8} {'earliest':>8} {'skew':>7} "
                 f"{'with OCV':>8}  latest pin / earliest pin")
    failures = []
    worst_insertion = (None, "")
    worst_skew = (None, "")
    for result in results:
        label = result["corner"]
        count, macros, unclocked, ideal, unclocked_names, ideal_names = result["rows"]["sinks"][0]
        if int(unclocked):
            failures.append(("unclocked", f"{unclocked} clock pins without a clock at {label}, first {unclocked_names}"))
        if int(ideal):
            failures.append(("ideal", f"{ideal} clock pins on an ideal clock at {label}, first {ideal_names}"))
        for clock, group, sinks, latest, latest_pin, earliest, earliest_pin, early in result["rows"]["arrival"]:
            latest, earliest = float(latest), float(earliest)
            skew = latest - earliest
            lines.append(f"{label:6} {clock:5} {group:10} {sinks:>6} {latest:>8.1f} {earliest:>8.1f} {skew:>7.1f} "
                         f"{latest - float(early):>8.1f}  {latest_pin} / {earliest_pin}")
            if group != "all":
                continue
            if worst_insertion[0] is None or latest > worst_insertion[0]:
                worst_insertion = (latest, f"{clock} {label}")
            if worst_skew[0] is None or skew > worst_skew[0]:
                worst_skew = (skew, f"{clock} {label}")
            if latest > args.insertion_limit_ps:
                failures.append(("insertion", f"insertion of {clock} {latest:.1f} ps at {label} at {latest_pin}, "
                                              f"over {args.insertion_limit_ps:g} ps"))
            if skew > args.skew_limit_ps:
                failures.append(("skew", f"skew of {clock} {skew:.1f} ps at {label}, {latest_pin} against "
                                         f"{earliest_pin}, over {args.skew_limit_ps:g} ps"))
    lines.append("")
    for result in results:
        sinks = result["rows"]["sinks"][0]
        lines.append(f"session {result['corner']} {result['seconds']:.0f} s, {sinks[0]} clock pins "
                     f"({sinks[1]} of macros), {result['rows']['cells'][0][0]} cells, in {result['folder']}")
    if worst_insertion[0] is None:
        raise CannotRun("no clock reaches a register")
    figures = (f"insertion {worst_insertion[0]:.1f} ps ({worst_insertion[1]}, limit {args.insertion_limit_ps:g}), "
               f"skew {worst_skew[0]:.1f} ps ({worst_skew[1]}, limit {args.skew_limit_ps:g}), "
               f"{len(results)} corners")
    return lines, failures, figures


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Flat timing and clock tree checks")
    parser.add_argument("job", choices=("paths", "clocks"))
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--partition", required=True, help="the partition's final netlist")
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--top", help="the top's final netlist; without it the partition is timed alone")
    parser.add_argument("--top-spef")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, required=True)
    parser.add_argument("--insertion-limit-ps", type=float)
    parser.add_argument("--skew-limit-ps", type=float)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds per session")
    args = parser.parse_args()

    try:
        args.sdc = dict(entry.split("=", 1) for entry in args.sdc)
        if not args.sdc:
            raise CannotRun("no mode is given")
        for mode, path in args.sdc.items():
            if not os.path.isfile(path):
                raise CannotRun(f"SDC {path} of mode {mode} is missing")
        if args.top and not args.top_spef:
            raise CannotRun("the top's netlist is given without its parasitics")
        if args.job == "clocks" and (args.insertion_limit_ps is None or args.skew_limit_ps is None):
            raise CannotRun("the clock limits are not given")
        os.makedirs(args.out, exist_ok=True)

        sessions = [(mode, corner) for mode in args.sdc for corner in args.corners]
        results, tags = run_all(args, sessions)
        judge = judge_paths if args.job == "paths" else judge_clocks
        lines, failures, figures = judge(args, results, tags)
    except CannotRun as error:
        finish(args.name, args.out, 2, f"cannot run: {error}")
    except Exception as error:
        finish(args.name, args.out, 2, f"cannot run: {type(error).__name__} {error}")

    texts = [text for kind, text in failures]
    with open(os.path.join(args.out, "report.txt"), "w") as stream:
        stream.write("\n".join(lines + [""] + [f"FAIL {text}" for text in texts]) + "\n")
    print("\n".join(lines))
    for text in texts:
        print(f"FAIL {text}")
    if not failures:
        finish(args.name, args.out, 0, figures)

    # The first failure of each kind goes on the check's line
    first = {}
    for kind, text in failures:
        first.setdefault(kind, text)
    summary = "; ".join(first.values())
    if len(failures) > len(first):
        summary += f" ({len(failures)} failures in all)"
    finish(args.name, args.out, 1, f"{figures}; {summary}")


if __name__ == "__main__":
    main()
