# ==========================================================================
# chains.py
# Scan chain tracing through a gate-level netlist
# ==========================================================================

import re

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = 0
        self.inversions = 0
        self.domains = set()
        self.elements = []
        self.closed = False

    @property
    def parity(self):
        return self.inversions % 2


class Segment:
    """One partition chain seen from the level above."""

    def __init__(self, flops, inversions):
        self.flops = flops
        self.inversions = inversions


def port_name(bit):
    match = PORT_BIT.match(bit)
    return match.group(1) if match else bit


def port_index(bit, name):
    match = PORT_BIT.match(bit)
    if match and match.group(1) == name:
        return int(match.group(2))
    return None


class Tracer:
    """Traces every chain of one level.

    gates maps a buffer or inverter cell to (input pin, output pin, inverts).
    clock_gates is the set of integrated clock gate cells. partitions maps a
    hardened module name to {chain: Segment} for the chains inside it.
    """

    def __init__(self, connectivity, gates, clock_gates, partitions=None):
        self.connectivity = connectivity
        self.gates = gates
        self.clock_gates = clock_gates
        self.partitions = partitions or {}
        self.errors = []
        self.chains = []
        self.owner = {}
        self.plain_registers = []
        self.unchained = []
        self.clockless = []

    def error(self, text):
        self.errors.append(text)

    # ----------------------------------------------------------------------
    # Clock roots
    # ----------------------------------------------------------------------

    def clock_root(self, net):
        for _ in range(64):
            driver = self.connectivity.driver(net)
            if driver is None or driver[0] in ("const", "multiple"):
                return None
            if driver[0] == "port":
                return port_name(driver[1])
            inst, _pin = driver
            if inst.cell in self.gates:
                net = self.connectivity.net(inst, self.gates[inst.cell][0])
            elif inst.cell in self.clock_gates:
                net = self.connectivity.net(inst, "CLK")
            else:
                return None
        return None

    # ----------------------------------------------------------------------
    # One chain, from scan_out back to scan_in
    # ----------------------------------------------------------------------

    def trace(self, number):
        chain = Chain(number)
        conn = self.connectivity
        net = conn.find("scan_out[%d]" % number)
        load = "scan_out[%d]" % number
        seen = set()

        while True:
            driver = conn.driver(net)
            if driver is None:
                self.error("chain %d does not close: %s is undriven" % (number, load))
                break
            if driver[0] == "const":
                self.error("chain %d does not close: %s is tied to %s" % (number, load, driver[1][1]))
                break
            if driver[0] == "multiple":
                self.error("chain %d does not close: %s has %d drivers" % (number, load, len(driver[1])))
                break
            if driver[0] == "port":
                index = port_index(driver[1], "scan_in")
                if index == number:
                    chain.closed = True
                else:
                    self.error("chain %d does not close: %s is driven by input %s" % (number, load, driver[1]))
                break

            inst, pin = driver
            if inst.name in seen:
                self.error("chain %d does not close: it loops at %s" % (number, inst.name))
                break
            seen.add(inst.name)

            if inst.cell in self.gates:
                input_pin, _output, inverts = self.gates[inst.cell]
                chain.inversions += int(inverts)
                net = conn.net(inst, input_pin)
                load = "%s.%s" % (inst.name, input_pin)
                continue

            if SCAN_FLOP.match(inst.cell) and pin == "QN":
                if not self.claim(inst.name, number):
                    break
                chain.flops += 1
                chain.inversions += 1
                chain.elements.append(inst.name)
                domain = self.clock_root(conn.net(inst, "CLK"))
                if domain is None:
                    self.clockless.append(inst.name)
                chain.domains.add(domain)
                net = conn.net(inst, "SI")
                load = "%s.SI" % inst.name
                continue

            if inst.cell in self.partitions and port_index(pin, "scan_out") is not None:
                index = port_index(pin, "scan_out")
                segments = self.partitions[inst.cell]
                if index != number:
                    self.error("chain %d does not close: it enters chain %d of %s" % (number, index, inst.name))
                    break
                if index not in segments:
                    self.error("chain %d: %s has no chain %d of its own" % (number, inst.name, index))
                    break
                if not self.claim("%s/%d" % (inst.name, index), number):
                    break
                segment = segments[index]
                chain.flops += segment.flops
                chain.inversions += segment.inversions
                chain.elements.append("%s (%d flops)" % (inst.name, segment.flops))
                domain = self.clock_root(conn.net(inst, "clk"))
                if domain is None:
                    self.clockless.append(inst.name)
                chain.domains.add(domain)
                net = conn.net_of_bus_pin(inst, "scan_in", index, len(inst.pins.get("scan_in", [])))
                load = "%s.scan_in[%d]" % (inst.name, index)
                continue

            self.error("chain %d does not close: %s is driven by %s %s.%s" % (number, load, inst.cell, inst.name, pin))
            break

        chain.elements.reverse()
        if chain.closed and chain.flops == 0:
            self.error("chain %d holds no flop" % number)
        if len(chain.domains) > 1:
            names = sorted(str(domain) for domain in chain.domains)
            self.error("chain %d mixes clock domains %s" % (number, ", ".join(names)))
        return chain

    def claim(self, element, number):
        if element in self.owner:
            self.error("%s lies on chains %d and %d" % (element, self.owner[element], number))
            return False
        self.owner[element] = number
        return True

    # ----------------------------------------------------------------------
    # Whole level
    # ----------------------------------------------------------------------

    def run(self):
        module = self.connectivity.module
        count = module.width("scan_out")
        if module.directions.get("scan_out") != "output" or module.directions.get("scan_in") != "input":
            self.error("%s has no scan_in input or scan_out output" % module.name)
            return
        if module.width("scan_in") != count:
            self.error("scan_in has %d bits and scan_out %d" % (module.width("scan_in"), count))
            return

        for number in range(count):
            self.chains.append(self.trace(number))

        # Scan flops and partition chains left off
        for inst in module.instances:
            if SCAN_FLOP.match(inst.cell):
                if inst.name not in self.owner:
                    self.unchained.append(inst.name)
            elif REGISTER.match(inst.cell):
                self.plain_registers.append(inst.name)
            elif inst.cell in self.partitions:
                for index in self.partitions[inst.cell]:
                    if "%s/%d" % (inst.name, index) not in self.owner:
                        self.unchained.append("%s chain %d" % (inst.name, index))
        if self.clockless:
            self.error("%d flops or partitions on chains have a clock that reaches no port, %s the first" % (
                len(self.clockless), self.clockless[0]))
        if self.unchained:
            self.error("%d scan flops or partition chains lie on no chain, %s the first" % (
                len(self.unchained), self.unchained[0]))
