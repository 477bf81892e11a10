#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py
# Scan chain trace and shift simulation of a netlist
# ==========================================================================

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chains import Segment, Tracer  # noqa: E402
from netlist import Connectivity, NetlistError, read_model_pins, read_modules  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "shift_bench.v")
LIBERTY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
CLOCK_PORTS = ("clk", "pclk")
RESET_PORTS = ("rst_n", "presetn")
TEST_PORTS = ("scan_en", "test_mode")
SEQUENCE_MARGIN = 64
SIMULATION_TIMEOUT = 3 * 3600


class CannotRun(Exception):
    pass


def log(text):
    print(text, flush=True)


# --------------------------------------------------------------------------
# Cell models from the installed Liberty
# --------------------------------------------------------------------------

def liberty_files():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in LIBERTY_GROUPS:
        found = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_%s_*_TT_nldm_*.lib*" % group)))
        if not found:
            raise CannotRun("no %s Liberty at TT in %s" % (group, directory))
        files.extend(found)
    return files


def read_liberty_cells(paths):
    """Pins, directions and functions of every cell, and the clock gates."""
    cells = {}
    clock_gates = set()
    cell_pattern = re.compile(r'cell\s*\(\s*"?([\w]+)"?\s*\)')
    pin_pattern = re.compile(r'pin\s*\(\s*"?([\w]+)"?\s*\)')
    direction_pattern = re.compile(r'direction\s*:\s*"?(\w+)"?')
    function_pattern = re.compile(r'function\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                line = line.strip()
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {}
                    pin = None
                    continue
                if cell is None:
                    continue
                if line.startswith("clock_gating_integrated_cell"):
                    clock_gates.add(cell)
                    continue
                if line.startswith("pg_pin"):
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    cells[cell][pin] = {}
                    continue
                if pin is None:
                    continue
                match = direction_pattern.match(line)
                if match:
                    cells[cell][pin]["direction"] = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match:
                    cells[cell][pin]["function"] = match.group(1).replace(" ", "")
    return cells, clock_gates


def buffers_and_inverters(cells):
    gates = {}
    for cell, pins in cells.items():
        inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
        outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        function = pins[outputs[0]].get("function", "").strip("()")
        if function == inputs[0]:
            gates[cell] = (inputs[0], outputs[0], False)
        elif function in ("!" + inputs[0], inputs[0] + "'"):
            gates[cell] = (inputs[0], outputs[0], True)
    return gates


def write_liberty_models(libraries, out):
    path = os.path.join(out, "cells_liberty.v")
    script = "".join("read_liberty -ignore_miss_func %s\n" % library for library in libraries)
    script += "write_verilog -noattr %s\n" % path
    with open(os.path.join(out, "cells.ys"), "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(out, "cells.log"), "-s", os.path.join(out, "cells.ys")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        raise CannotRun("yosys could not model the Liberty cells (see %s/cells.log)" % out)
    return path


def write_clock_gate_models(cells, clock_gates, out):
    path = os.path.join(out, "cells_clock_gate.v")
    with open(path, "w") as handle:
        for cell in sorted(clock_gates):
            pins = sorted(pin for pin, data in cells[cell].items() if data.get("direction") in ("input", "output"))
            if pins != ["CLK", "ENA", "GCLK", "SE"]:
                raise CannotRun("clock gate %s has pins %s" % (cell, ", ".join(pins)))
            handle.write(
                "module %s (CLK, ENA, SE, GCLK);\n"
                "    input  CLK;\n"
                "    input  ENA;\n"
                "    input  SE;\n"
                "    output GCLK;\n"
                "    reg    enable_latch;\n"
                "    always @(CLK or ENA or SE)\n"
                "        if (!CLK)\n"
                "            enable_latch = ENA | SE;\n"
                "    assign GCLK = CLK & enable_latch;\n"
                "endmodule\n\n" % cell)
    return path


def write_physical_stubs(modules, cell_pins, out):
    """Empty modules for cells with no Liberty view (taps, fillers, decaps)."""
    stubs = set()
    for module in modules:
        for inst in module.instances:
            if inst.cell not in cell_pins and inst.cell not in (m.name for m in modules) and not any(inst.pins.values()):
                stubs.add(inst.cell)
    path = os.path.join(out, "cells_physical.v")
    with open(path, "w") as handle:
        for cell in sorted(stubs):
            handle.write("module %s;\nendmodule\n\n" % cell)
    return path


# --------------------------------------------------------------------------
# Netlists and chains
# --------------------------------------------------------------------------

def load_module(path, name):
    if not os.path.exists(path):
        raise CannotRun("no netlist %s" % path)
    try:
        modules = read_modules(path)
    except NetlistError as error:
        raise CannotRun("netlist not read: %s" % error)
    if name not in modules:
        raise CannotRun("%s holds no module %s" % (path, name))
    return modules[name]


def module_pins(module):
    return {name: (direction, module.width(name)) for name, direction in module.directions.items()}


def trace_level(module, cell_pins, gates, clock_gates, partitions, expected):
    try:
        connectivity = Connectivity(module, cell_pins)
    except NetlistError as error:
        raise CannotRun("netlist %s not connected: %s" % (module.name, error))
    if connectivity.unknown_cells:
        raise CannotRun("no model for cells %s" % ", ".join(sorted(connectivity.unknown_cells)))
    tracer = Tracer(connectivity, gates, clock_gates, partitions)
    tracer.run()
    if len(tracer.chains) != expected:
        tracer.error("%s has %d chains, %d expected" % (module.name, len(tracer.chains), expected))
    return tracer


def write_chain_report(path, tracers):
    with open(path, "w") as handle:
        for tracer in tracers:
            module = tracer.connectivity.module.name
            handle.write("%s\n" % module)
            handle.write("  %-6s %-7s %-11s %-7s %-8s %s\n" % ("chain", "flops", "inversions", "parity", "closed", "clock"))
            for chain in tracer.chains:
                handle.write("  %-6d %-7d %-11d %-7s %-8s %s\n" % (
                    chain.number, chain.flops, chain.inversions, "odd" if chain.parity else "even",
                    "yes" if chain.closed else "no", ",".join(sorted(str(d) for d in chain.domains))))
            handle.write("  plain registers off the chains: %d\n" % len(tracer.plain_registers))
            for name in tracer.plain_registers:
                handle.write("    %s\n" % name)
            handle.write("  scan flops or partition chains on no chain: %d\n" % len(tracer.unchained))
            for name in tracer.unchained:
                handle.write("    %s\n" % name)
            for error in tracer.errors:
                handle.write("  error: %s\n" % error)
            handle.write("\n")
        for tracer in tracers:
            module = tracer.connectivity.module.name
            for chain in tracer.chains:
                handle.write("%s chain %d, scan_in to scan_out\n" % (module, chain.number))
                for element in chain.elements:
                    handle.write("    %s\n" % element)


# --------------------------------------------------------------------------
# Shift simulation
# --------------------------------------------------------------------------

def write_dut(module, path):
    lines = ["%s u_dut (" % module.name]
    connections = []
    for name in module.port_order:
        direction = module.directions.get(name)
        width = module.width(name)
        if name in ("scan_in", "scan_out"):
            connections.append(".%s(%s)" % (name, name))
        elif direction == "output":
            connections.append(".%s()" % name)
        elif name in CLOCK_PORTS:
            connections.append(".%s(shift_clk)" % name)
        elif name in RESET_PORTS or name in TEST_PORTS:
            connections.append(".%s(1'b1)" % name)
        else:
            connections.append(".%s(%d'd0)" % (name, width))
    lines.append(",\n".join("    " + text for text in connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_stimulus(path, chains, cycles, seed):
    generator = random.Random(seed)
    sequences = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sequences[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    return sequences


def run_logged(command, log_path, timeout=SIMULATION_TIMEOUT):
    with open(log_path, "a") as handle:
        handle.write("$ %s\n" % " ".join(command))
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun("%s timed out after %d s" % (command[0], timeout))
    return result.returncode


def simulate(args, out, sources, hierarchy, chains, cycles):
    log_path = os.path.join(out, "simulation.log")
    open(log_path, "w").close()
    response = os.path.join(out, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    defines = ["SHIFT_CHAINS=%d" % chains, "SHIFT_CYCLES=%d" % cycles,
               'SHIFT_STIMULUS="%s"' % os.path.join(out, "stimulus.txt"),
               'SHIFT_RESPONSE="%s"' % response]

    if args.simulator == "verilator":
        for tool in ("verilator", "make"):
            if not shutil.which(tool):
                raise CannotRun("%s is not on PATH" % tool)
        build = os.path.join(out, "verilator")
        shutil.rmtree(build, ignore_errors=True)
        command = ["verilator", "--cc", "--exe", "--main", "--timing", "--top-module", "shift_bench",
                   "--Mdir", build, "-j", "1", "--threads", "1",
                   "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
                   "+incdir+%s" % out]
        command += ["-D%s" % define for define in defines]
        makefile, goal = "Vshift_bench.mk", "default"

        # Each hardened block is verilated once on its own. Flattened, the
        # top takes half an hour to verilate and over 6 GB.
        if hierarchy:
            config = os.path.join(out, "hierarchy.vlt")
            with open(config, "w") as handle:
                handle.write("`verilator_config\n")
                for name in hierarchy:
                    handle.write('hier_block -module "%s"\n' % name)
            command += ["--hierarchical", config]
            makefile, goal = "Vshift_bench_hier.mk", "hier_build"
        command += [BENCH] + sources

        # Verilate with one job, then build. Under make -j the generated
        # hierarchical makefile verilates a block twice at once and the two
        # runs corrupt each other's output.
        started = time.time()
        if run_logged(command, log_path) != 0:
            raise CannotRun("verilator failed (see %s)" % log_path)
        # Gate-level models gain nothing from optimisation beyond -O1
        make = ["make", "-C", build, "-f", makefile, "-j", str(args.jobs), goal,
                "OPT_FAST=-O1", "OPT_SLOW=-O0", "OPT_GLOBAL=-O1"]
        if run_logged(make, log_path) != 0:
            raise CannotRun("the simulator build failed (see %s)" % log_path)
        built = time.time() - started
        if run_logged([os.path.join(build, "Vshift_bench")], log_path) != 0:
            raise CannotRun("simulation failed (see %s)" % log_path)
    else:
        for tool in ("iverilog", "vvp"):
            if not shutil.which(tool):
                raise CannotRun("%s is not on PATH" % tool)
        image = os.path.join(out, "shift_bench.vvp")
        command = ["iverilog", "-g2005", "-s", "shift_bench", "-o", image, "-I", out]
        command += ["-D%s" % define for define in defines]
        command += [BENCH] + sources
        started = time.time()
        if run_logged(command, log_path) != 0:
            raise CannotRun("iverilog failed (see %s)" % log_path)
        built = time.time() - started
        if run_logged(["vvp", "-n", image], log_path) != 0:
            raise CannotRun("simulation failed (see %s)" % log_path)

    if not os.path.exists(response):
        raise CannotRun("the simulation wrote no response")
    with open(response) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles or any(len(sample) != chains for sample in samples):
        raise CannotRun("the response has %d samples, %d expected" % (len(samples), cycles))
    return samples, built, time.time() - started - built


def pack(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return value


def measured_lag(sent, seen, known, cycles, window):
    """Latency and inversion at which a scan_out returns its sequence, or None."""
    for lag in range(0, cycles - window + 1):
        mask = (1 << (cycles - lag)) - 1
        if (known >> lag) & mask != mask:
            continue
        difference = ((seen >> lag) ^ sent) & mask
        if difference == 0:
            return lag, 0
        if difference == mask:
            return lag, 1
    return None


def compare(chains, sequences, samples, cycles, window):
    results = []
    count = len(sequences)
    for chain in chains:
        number = chain.number
        column = count - 1 - number
        text = [sample[column] for sample in samples]
        seen = pack([int(bit == "1") for bit in text])
        known = pack([int(bit in "01") for bit in text])
        sent = pack(sequences[number])
        problem = None
        if not chain.closed:
            problem = "chain not traced"
        else:
            length = chain.flops
            span = cycles - length
            mask = (1 << span) - 1
            wanted = (sent ^ mask if chain.parity else sent) & mask
            unknown = mask & ~(known >> length)
            differ = bin((((seen >> length) ^ wanted) & mask) | unknown).count("1")
            if differ:
                problem = "%d of %d samples differ at latency %d, %d of them X or Z" % (
                    differ, span, length, bin(unknown).count("1"))
        found = measured_lag(sent, seen, known, cycles, window)
        results.append((chain, problem, found))
    return results


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def run(args, out):
    if not shutil.which("yosys"):
        raise CannotRun("yosys is not on PATH")

    libraries = liberty_files()
    cells_liberty = write_liberty_models(libraries, out)
    liberty_cells, clock_gates = read_liberty_cells([path for path in libraries if "_INVBUF_" in path or "_SEQ_" in path])
    gates = buffers_and_inverters(liberty_cells)
    if not gates or not clock_gates:
        raise CannotRun("no buffers, inverters or clock gates found in the Liberty")
    cells_clock_gate = write_clock_gate_models(liberty_cells, clock_gates, out)
    for path in args.macro:
        if not os.path.exists(path):
            raise CannotRun("no macro model %s" % path)
    cell_pins = read_model_pins([cells_liberty, cells_clock_gate] + args.macro)

    tracers = []
    modules = []
    partitions = {}
    netlists = []
    for entry in args.partition:
        name, path = entry.split("=", 1)
        partition = load_module(path, name)
        tracer = trace_level(partition, cell_pins, gates, clock_gates, {}, partition.width("scan_out"))
        tracers.append(tracer)
        modules.append(partition)
        netlists.append(path)
        partitions[name] = {chain.number: Segment(chain.flops, chain.inversions)
                            for chain in tracer.chains if chain.closed}
        cell_pins[name] = module_pins(partition)

    top = load_module(args.netlist, args.top)
    tracer = trace_level(top, cell_pins, gates, clock_gates, partitions, args.chains)
    tracers.append(tracer)
    modules.append(top)
    netlists.append(args.netlist)
    write_chain_report(os.path.join(out, "chains.txt"), tracers)

    errors = [error for each in tracers for error in each.errors]
    chains = tracer.chains
    for each in tracers:
        for chain in each.chains:
            log("%-16s chain %2d: %5d flops, %5d inversions, %s" % (
                each.connectivity.module.name, chain.number, chain.flops, chain.inversions,
                "closed" if chain.closed else "open"))
    for error in errors[:40]:
        log("error: %s" % error)
    if len(errors) > 40:
        log("error: %d more, listed in %s" % (len(errors) - 40, os.path.join(out, "chains.txt")))

    if not chains:
        return False, "no chain traced; %s" % errors[0]

    # Simulate whatever was traced, so that a broken chain also shows in shift
    stubs = write_physical_stubs(modules, cell_pins, out)
    longest = max(chain.flops for chain in chains)
    window = longest + SEQUENCE_MARGIN
    cycles = window + longest
    count = top.width("scan_out")
    sequences = write_stimulus(os.path.join(out, "stimulus.txt"), count, cycles, args.seed)
    write_dut(top, os.path.join(out, "shift_dut.vh"))
    sources = [cells_liberty, cells_clock_gate, stubs] + args.macro + netlists
    log("simulating %d shift cycles with %s" % (cycles, args.simulator))
    samples, built, ran = simulate(args, out, sources, list(partitions), count, cycles)
    log("build %.0f s, run %.0f s" % (built, ran))

    for chain, problem, found in compare(chains, sequences, samples, cycles, window):
        seen = "no latency matches" if found is None else "returns after %d cycles, %s" % (
            found[0], "inverted" if found[1] else "true")
        if problem:
            errors.append("chain %d: %s; %s" % (chain.number, problem, seen))
            log("chain %2d: %s; %s" % (chain.number, problem, seen))
        else:
            log("chain %2d: %s as traced" % (chain.number, seen))

    closed = [chain.flops for chain in chains if chain.closed]
    flops = sum(chain.flops for chain in chains)
    figures = "%s: %d chains, %d flops on them, longest %d, shortest %d, %d cycles simulated" % (
        args.netlist, len(chains), flops, max(closed) if closed else 0, min(closed) if closed else 0, cycles)
    if errors:
        return False, "%s; faults: %d, the first: %s" % (figures, len(errors), errors[0])
    return True, figures + ", every scan_out returned its sequence at the chain length"


def finish(name, out, verdict, text, code):
    line = "CHECK %s %s %s" % (name, verdict, text)
    if out is not None:
        os.makedirs(out, exist_ok=True)
        with open(os.path.join(out, "result.txt"), "w") as handle:
            handle.write(line + "\n")
    print(line, flush=True)
    sys.exit(code)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and simulate shift through them.")
    parser.add_argument("--name", required=True, help="check name")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", type=int, required=True, help="chains expected at the level")
    parser.add_argument("--partition", action="append", default=[], help="MODULE=NETLIST of a hardened block")
    parser.add_argument("--macro", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", help="output folder (default build/checks/NAME)")
    args = parser.parse_args()

    out = os.path.abspath(args.out or os.path.join("build", "checks", args.name))
    os.makedirs(out, exist_ok=True)
    result = os.path.join(out, "result.txt")
    if os.path.exists(result):
        os.remove(result)

    try:
        passed, text = run(args, out)
    except CannotRun as error:
        finish(args.name, out, "FAIL", "cannot run: %s" % error, 2)
    except Exception:
        with open(os.path.join(out, "crash.log"), "w") as handle:
            traceback.print_exc(file=handle)
        traceback.print_exc()
        finish(args.name, out, "FAIL", "cannot run: crashed (see %s)" % os.path.join(out, "crash.log"), 2)
    finish(args.name, out, "PASS" if passed else "FAIL", text, 0 if passed else 1)


if __name__ == "__main__":
    main()
