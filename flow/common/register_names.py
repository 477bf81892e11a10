# ==========================================================================
# register_names.py
# Flops of a register array take the RTL's entry names
# ==========================================================================

# Run as:
#   openroad -python -exit register_names.py TABLE odb DATABASE
#   openroad -python -exit register_names.py TABLE verilog NETLIST OUT
#
# Synthesis maps a register array, such as the word store of the granule
# check (reg [63:0] store_word [0:7]), to a memory whose rows join several
# entries, and names each flop after its row and its bit in the row:
# store_word[1][130] is entry 6, bit 2. The RTL names that flop
# store_word[6][2], and the row name store_word[1][...] is also the RTL's
# name of entry 1, so a check that pairs registers by name pairs them
# wrongly. Each flop named so takes the name of its entry and bit: row r,
# bit b of an array of w-bit entries is entry r * (row width / w) + b / w,
# bit b mod w. TABLE lists each array's instance path and entry width.
#
# The routed database is rewritten in place; no cell, pin or wire changes.
# A netlist is written renamed to OUT. Either fails if a listed array has
# no such flop, if its rows are not whole entries, or if a name is taken.

import re
import sys


def read_table(path):
    arrays = []
    with open(path) as table:
        for line in table:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2 or not fields[1].isdigit() or int(fields[1]) < 1:
                sys.exit(f"register_names: unreadable line in {path}: {line}")
            arrays.append((fields[0], int(fields[1])))
    if not arrays:
        sys.exit(f"register_names: {path} lists no array")
    return arrays


def plan(names, arrays, escaped):
    """Old name to new name for every row-named flop of the listed arrays."""
    moves = {}
    for path, width in arrays:
        if escaped:
            pattern = re.compile("^" + re.escape(path) + r"\\\[(\d+)\\\]\\\[(\d+)\\\](\$.*)$")
        else:
            pattern = re.compile("^" + re.escape(path) + r"\[(\d+)\]\[(\d+)\](\$.*)$")
        found = {}
        for name in names:
            match = pattern.match(name)
            if match:
                found[name] = (int(match.group(1)), int(match.group(2)), match.group(3))
        if not found:
            sys.exit(f"register_names: no flop of {path} is named by row")
        rows = {}
        for row, bit, _ in found.values():
            rows.setdefault(row, set()).add(bit)
        row_width = max(max(bits) for bits in rows.values()) + 1
        if row_width % width:
            sys.exit(f"register_names: rows of {path} hold {row_width} bits, not whole {width}-bit entries")
        per_row = row_width // width
        if per_row == 1:
            print(f"register_names: {path}: {len(found)} flops, already named by entry")
            continue
        for name, (row, bit, suffix) in found.items():
            entry, entry_bit = row * per_row + bit // width, bit % width
            if escaped:
                moves[name] = f"{path}\\[{entry}\\]\\[{entry_bit}\\]{suffix}"
            else:
                moves[name] = f"{path}[{entry}][{entry_bit}]{suffix}"
        print(f"register_names: {path}: {len(found)} flops in {len(rows)} rows of {row_width} bits, "
              f"{per_row} entries of {width} bits a row")
    taken = set(names) - set(moves)
    clashes = sorted(set(moves.values()) & taken)
    if clashes:
        sys.exit(f"register_names: {len(clashes)} new names are taken, {clashes[0]} first")
    return moves


def rename_database(arrays, database):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    insts = {inst.getName(): inst for inst in block.getInsts()}
    moves = plan(list(insts), arrays, escaped=True)
    # Through names of their own first, since an entry's new name can be
    # another flop's old one.
    for number, old in enumerate(sorted(moves)):
        if not insts[old].rename(f"register_names_{number}"):
            sys.exit(f"register_names: {old} could not be renamed")
    for old, new in sorted(moves.items()):
        if not insts[old].rename(new):
            sys.exit(f"register_names: {old} could not take the name {new}")
    odb.write_db(db, database)
    print(f"register_names: {len(moves)} flops renamed in {database}")


def rename_netlist(arrays, netlist, out):
    with open(netlist) as source:
        text = source.read()
    # Instance names of the written netlist are escaped identifiers.
    declared = re.findall(r"\\(\S+) ", text)
    moves = plan(sorted(set(declared)), arrays, escaped=False)
    count = [0]

    def swap(match):
        name = match.group(1)
        if name in moves:
            count[0] += 1
            return "\\" + moves[name] + " "
        return match.group(0)

    text = re.sub(r"\\(\S+) ", swap, text)
    if count[0] != len(moves):
        sys.exit(f"register_names: {count[0]} names replaced in {netlist}, {len(moves)} expected")
    with open(out, "w") as target:
        target.write(text)
    print(f"register_names: {len(moves)} flops renamed from {netlist} into {out}")


def main(argv):
    if len(argv) == 3 and argv[1] == "odb":
        rename_database(read_table(argv[0]), argv[2])
    elif len(argv) == 4 and argv[1] == "verilog":
        rename_netlist(read_table(argv[0]), argv[2], argv[3])
    else:
        sys.exit("usage: register_names.py TABLE odb DATABASE | TABLE verilog NETLIST OUT")


if __name__ == "__main__":
    main(sys.argv[1:])
