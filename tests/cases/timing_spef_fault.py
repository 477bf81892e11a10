#!/usr/bin/env python3
# ==========================================================================
# timing_spef_fault.py
# Partition parasitics with one highly resistive net
# ==========================================================================

# A net at a partition port stands for a boundary net. A net that reaches a
# macro's clock pin (clk) is a leaf net of the clock tree.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    selector = parser.add_mutually_exclusive_group(required=True)
    selector.add_argument("--port")
    selector.add_argument("--pin")
    parser.add_argument("--scale", type=float, default=10000.0)
    args = parser.parse_args()

    with open(args.source) as stream:
        lines = stream.readlines()

    # Names may be written through the name map
    names = {}
    in_map = False
    for line in lines:
        mapped = re.match(r"^(\*\d+)\s+(\S+)", line)
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and mapped:
            names[mapped.group(1)] = mapped.group(2)
        elif in_map and line.startswith("*"):
            break

    def resolve(token):
        return names.get(token, token).replace("\\", "")

    # First net that matches
    chosen = None
    start = None
    for index, line in enumerate(lines):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*D_NET":
            start = index
        elif start is not None and chosen is None:
            if args.port and fields[0] == "*P" and resolve(fields[1]) == args.port:
                chosen = start
            elif args.pin and fields[0] == "*I" and fields[2] == "I":
                instance, _, pin = fields[1].rpartition(":")
                if pin == args.pin:
                    chosen = start
        if fields[0] == "*END":
            start = None
        if chosen is not None and start is None:
            break
    if chosen is None:
        print(f"timing_spef_fault: no net found at {args.port or args.pin}", file=sys.stderr)
        sys.exit(2)

    # Resistances between *RES and *END of that net
    net = resolve(lines[chosen].split()[1])
    changed = 0
    section = ""
    for index in range(chosen, len(lines)):
        fields = lines[index].split()
        if not fields:
            continue
        if fields[0] == "*END":
            break
        if fields[0].startswith("*"):
            section = fields[0]
            continue
        if section == "*RES" and len(fields) == 4:
            fields[3] = f"{float(fields[3]) * args.scale:g}"
            lines[index] = " ".join(fields) + "\n"
            changed += 1
    if changed == 0:
        print(f"timing_spef_fault: net {net} has no resistance to change", file=sys.stderr)
        sys.exit(2)

    with open(args.target, "w") as stream:
        stream.writelines(lines)
    print(f"timing_spef_fault: {changed} resistances of net {net} multiplied by {args.scale:g}")


if __name__ == "__main__":
    main()
