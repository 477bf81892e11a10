#!/usr/bin/env python3
# ==========================================================================
# reset_sim.py
# Runs a four-state reset bench in Icarus
# ==========================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys

BENCH = "tb/reset_tb.v"
CLOCK_GATE = "checks/reset_sim/clock_gate_cell.v"
MACROS = ["macros/fakeram7_128x64.v", "macros/fakeregfile_64x64.v"]
LIBRARIES = "platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
COMPILE_SECONDS = 600
RUN_SECONDS = 1800


class CannotRun(Exception):
    pass


def finish(name, out, verdict, text, code):
    line = f"CHECK {name} {verdict} {text}"
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "result.txt"), "w") as result:
        result.write(line + "\n")
    print(line)
    sys.exit(code)


def run_logged(command, log, seconds, what):
    try:
        with open(log, "w") as output:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{what} timed out after {seconds} s (see {log})")
    if done.returncode != 0:
        with open(log) as output:
            lines = [line.strip() for line in output if line.strip()]
        first = next((line for line in lines if "error" in line.lower()), lines[-1] if lines else "no output")
        raise CannotRun(f"{what} exited with {done.returncode}: {first}")


# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

def rtl_sources(design, replacements):
    try:
        with open(design) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun(f"cannot read the file list of {design}: {error}")
    for original, copy in replacements.items():
        if original not in files:
            raise CannotRun(f"{original} is not a source of {design}")
        if not os.path.isfile(copy):
            raise CannotRun(f"replacement {copy} does not exist")
        files = [copy if path == original else path for path in files]
    return files


# Cell models come from the installed Liberty. Yosys skips the clock gate,
# which has no function, and clock_gate_cell.v stands in for it.
def cell_models(out):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    libraries = []
    for group in GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(os.path.join(flow_home, LIBRARIES.format(group=group, vt=threshold))))
            if not found:
                raise CannotRun(f"no TT Liberty for {group} {threshold} under {flow_home}")
            libraries += found
    models = os.path.join(out, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"write_verilog -noattr {models}\n"
    with open(os.path.join(out, "cells.ys"), "w") as handle:
        handle.write(script)
    run_logged(["yosys", "-q", "-s", os.path.join(out, "cells.ys")], os.path.join(out, "cells.log"),
               COMPILE_SECONDS, "yosys")
    with open(models) as handle:
        if "module ICGx1_ASAP7_75t_R(" in handle.read():
            raise CannotRun("Liberty gave a model of ICGx1_ASAP7_75t_R, which would clash with the bench's own")
    return [models]


# Tap, filler and decap cells have no Liberty model. A cell type is given an
# empty module only when every instance of it in the netlist has no pins.
def physical_cells(netlist, models, out):
    with open(models) as handle:
        modelled = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    empty = set()
    used = set()
    instance = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((\s*\))?")
    with open(netlist) as handle:
        for line in handle:
            found = instance.match(line)
            if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            (empty if found.group(2) else used).add(found.group(1))
    stubs = sorted(empty - used - modelled)
    path = os.path.join(out, "cells_physical.v")
    with open(path, "w") as handle:
        handle.writelines(f"module {name};\nendmodule\n" for name in stubs)
    return [path]


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

def simulate(bench, sources, out):
    for path in sources:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} does not exist")
    image = os.path.join(out, "sim.vvp")
    run_logged(["iverilog", "-g2005", "-s", bench, "-o", image, BENCH, CLOCK_GATE] + MACROS + sources,
               os.path.join(out, "compile.log"), COMPILE_SECONDS, "iverilog")

    log = os.path.join(out, "sim.log")
    run_logged(["vvp", "-n", image], log, RUN_SECONDS, "vvp")

    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    results = [line for line in lines if line.startswith("RESET_TB RESULT ")]
    if len(results) != 1:
        raise CannotRun(f"{len(results)} result lines in {log}, expected one")
    words = results[0].split(" ", 3)
    if len(words) < 4 or words[2] not in ("PASS", "FAIL"):
        raise CannotRun(f"unparsed result line in {log}: {results[0]}")
    if words[2] == "PASS":
        return "PASS", words[3]
    errors = [line[len("RESET_TB ERROR "):] for line in lines if line.startswith("RESET_TB ERROR ")]
    first = errors[0] if errors else "no error line"
    return "FAIL", f"{words[3]}; first: {first}"


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation")
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--design", help="design description whose RTL is simulated")
    parser.add_argument("--netlist", help="gate-level netlist simulated with Liberty cell models")
    parser.add_argument("--replace", action="append", default=[], metavar="ORIGINAL=COPY")
    parser.add_argument("--fault-of", metavar="CHECK", help="pass only when CHECK reports FAIL on this input")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    work = os.path.join(args.out, "run") if args.fault_of else args.out
    os.makedirs(work, exist_ok=True)
    inner = args.fault_of or args.name

    try:
        if bool(args.design) == bool(args.netlist):
            raise CannotRun("give exactly one of --design and --netlist")
        if args.design:
            if any("=" not in item for item in args.replace):
                raise CannotRun("--replace takes ORIGINAL=COPY")
            replacements = dict(item.split("=", 1) for item in args.replace)
            sources = rtl_sources(args.design, replacements)
        else:
            if not os.path.isfile(args.netlist):
                raise CannotRun(f"{args.netlist} does not exist yet")
            models = cell_models(work)
            sources = models + physical_cells(args.netlist, models[0], work) + [args.netlist]
        verdict, text = simulate(args.bench, sources, work)
    except CannotRun as error:
        finish(args.name, args.out, "FAIL", f"cannot run: {error}", 2)
    except Exception as error:
        finish(args.name, args.out, "FAIL", f"cannot run: {type(error).__name__}: {error}", 2)

    if not args.fault_of:
        finish(args.name, args.out, verdict, text, 0 if verdict == "PASS" else 1)

    print(f"CHECK {inner} {verdict} {text}")
    if verdict == "FAIL":
        finish(args.name, args.out, "PASS", f"{inner} reported FAIL on the bad input: {text}", 0)
    finish(args.name, args.out, "FAIL", f"{inner} passed the bad input: {text}", 1)


if __name__ == "__main__":
    main()
