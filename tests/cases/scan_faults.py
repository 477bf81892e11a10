#!/usr/bin/env python3
# ==========================================================================
# scan_faults.py
# Breaks one scan chain of a stitched netlist
# ==========================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^(){}]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan flop cut off its chain.")
    parser.add_argument("--fault", choices=("si", "se"), required=True,
                        help="si: tie the flop's scan input low; se: tie its scan enable low")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("good")
    parser.add_argument("bad")
    args = parser.parse_args()

    with open(args.good) as handle:
        text = handle.read()

    # Output pins of flops and single-input cells, by net
    driven = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: value.strip() for pin, value in PIN.findall(match.group(3))}
        if match.group(1).startswith("SDF") and "QN" in pins:
            driven[pins["QN"]] = (match, pins["SI"])
        elif set(pins) == {"A", "Y"}:
            driven[pins["Y"]] = (None, pins["A"])
    aliases = {left: right for left, right in ASSIGN.findall(text)}

    # Walk the chain back from its scan_out
    net = "scan_out[%d]" % args.chain
    net = aliases.get(net, net)
    flops = []
    while net in driven and len(flops) < 100000:
        match, net = driven[net]
        if match is not None:
            flops.append(match)
    if len(flops) < 3:
        sys.exit("scan_faults: chain %d has %d flops in %s" % (args.chain, len(flops), args.good))

    target = flops[len(flops) // 2]
    pin = args.fault.upper()
    body = target.group(3)
    changed, count = re.subn(r"\.%s\([^()]*\)" % pin, ".%s(1'b0)" % pin, body)
    if count != 1:
        sys.exit("scan_faults: %s has no single %s pin" % (target.group(2), pin))
    start, end = target.span(3)
    with open(args.bad, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print("scan_faults: %s of %s (flop %d of %d counted from scan_out[%d]) tied low" % (
        pin, target.group(2), len(flops) // 2 + 1, len(flops), args.chain))


if __name__ == "__main__":
    main()
