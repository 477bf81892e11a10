# ==========================================================================
# port_net_names.py
# Each port's net takes the port's name, on the routed database
# ==========================================================================

# Run as: openroad -python -exit port_net_names.py DATABASE
#
# port_buffers.tcl gives a port that it buffers a new net and leaves the
# port's old net, which carries the port's name, inside the block. The
# written netlist names a net by its name, so that inside net reads as the
# port itself: P14's final netlist then drove scan_in[*] from two sides and
# looped cpl_data[46] and cpl_data[47] through their buffers, though the
# database was connected right. Here each port's net takes the port's name
# and a net that held the name is renamed; no wire or connection changes.
# The database is rewritten in place, and only when every port's net
# carries its port's name.

import sys

import odb


def main(database):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    renamed = 0
    for bterm in block.getBTerms():
        net = bterm.getNet()
        name = bterm.getName()
        if net is None or net.getName() == name:
            continue
        if len(net.getBTerms()) != 1:
            sys.exit(f"port_net_names: net {net.getName()} holds {len(net.getBTerms())} ports")
        holder = block.findNet(name)
        if holder is not None:
            if len(holder.getBTerms()) != 0:
                sys.exit(f"port_net_names: net {name} holds a port but is not the net of port {name}")
            spare = f"{net.getName()}_core"
            if block.findNet(spare) is not None:
                sys.exit(f"port_net_names: a net {spare} exists already")
            holder.rename(spare)
        net.rename(name)
        renamed += 1
    wrong = [bterm.getName() for bterm in block.getBTerms()
             if bterm.getNet() is not None and bterm.getNet().getName() != bterm.getName()]
    if wrong:
        sys.exit(f"port_net_names: {len(wrong)} ports still on nets of other names: {' '.join(wrong[:5])}")
    odb.write_db(db, database)
    print(f"port_net_names: {renamed} port nets renamed, every port's net carries its name")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit port_net_names.py DATABASE")
    main(sys.argv[1])
