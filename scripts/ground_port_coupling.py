#!/usr/bin/env python3
"""Writes a copy of a block's SPEF with every coupling capacitor on a port node grounded on that node."""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ground_port_coupling.py IN.spef OUT.spef")
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().splitlines(keepends=True)

    # PORT NAMES
    ports = set()
    in_ports = False
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*PORTS":
            in_ports = True
            continue
        if in_ports:
            if fields[0].startswith("*") and fields[0] in ("*D_NET", "*R_NET", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                break
            if len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                ports.add(fields[0])
    if not ports:
        sys.exit(f"ground_port_coupling: {source} lists no ports")

    # COUPLING ON PORT NODES
    # A capacitor between a port node and another net's node goes to ground
    # on this net's node: OpenSTA grounds coupling in any case, but a
    # hierarchical read (read_spef -path) drops it on the port node.
    moved = 0
    total = 0.0
    net = None
    net_ports = set()
    section = None
    out = []
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "*D_NET":
            net, net_ports, section = fields[1], set(), None
        elif fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
        elif section == "*CONN" and len(fields) >= 2 and fields[0] == "*P":
            net_ports.add(fields[1])
        elif section == "*CAP" and len(fields) == 4 and (fields[1] in ports or fields[2] in ports):
            own = [node for node in fields[1:3] if node in net_ports or node.startswith(net + ":")]
            if len(own) == 1:
                line = f"{fields[0]} {own[0]} {fields[3]}\n"
                moved += 1
                total += float(fields[3])
        out.append(line)
    open(target, "w").writelines(out)
    print(f"ground_port_coupling: {moved} coupling capacitors on port nodes grounded, {total:.6g} in the SPEF's capacitance unit")


if __name__ == "__main__":
    main()
