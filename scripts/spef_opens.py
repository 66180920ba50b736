#!/usr/bin/env python3
"""Open nets in an extracted SPEF file.

Every pin and port of a net (its *CONN section) must lie in one piece of the net's
resistor network (its *RES section). A net whose pins fall into several pieces was
left open by the router. The nets are printed one to a line, with the number of
pieces, and the exit status is 1 when any net is open, 2 when the file can't be read.

    spef_opens.py FILE.spef [NETS.txt]

NETS.txt, when given, receives the open nets' names, one to a line.
"""
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def check(lines):
    names = {}
    opens = []
    nets = 0
    section = None
    net = None
    pins = []
    parent = {}

    def close():
        if net is None:
            return
        if len(pins) < 2:
            return
        pieces = {find(parent, pin) for pin in pins}
        if len(pieces) > 1:
            opens.append((names.get(net, net), len(pieces)))

    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        head = fields[0]
        if head == "*NAME_MAP":
            section = "map"
            continue
        if section == "map" and head.startswith("*") and head[1:].isdigit():
            names[head] = fields[1].replace("\\", "")
            continue
        if head == "*D_NET":
            close()
            net = fields[1]
            pins = []
            parent = {}
            nets += 1
            section = "net"
            continue
        if head in ("*CONN", "*CAP", "*RES"):
            section = head
            continue
        if head == "*END":
            close()
            net = None
            section = None
            continue
        if section == "*CONN" and head in ("*I", "*P"):
            pins.append(fields[1])
        elif section == "*RES":
            if len(fields) < 4:
                raise ValueError(f"line {number}: unparsed resistor: {line.strip()}")
            a = find(parent, fields[1])
            b = find(parent, fields[2])
            parent[a] = b
    close()
    return nets, opens


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__.strip().splitlines()[-3], file=sys.stderr)
        return 2
    try:
        with open(sys.argv[1]) as spef:
            nets, opens = check(spef)
    except (OSError, ValueError) as error:
        print(f"spef opens: FAIL, {error}")
        return 2
    if nets == 0:
        print(f"spef opens: FAIL, no net in {sys.argv[1]}")
        return 2
    for name, pieces in opens:
        print(f"open: {name} in {pieces} pieces")
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as out:
            out.writelines(f"{name}\n" for name, _ in opens)
    verdict = "FAIL" if opens else "pass"
    print(f"spef opens: {verdict}, {len(opens)} of {nets} nets open")
    return 1 if opens else 0


if __name__ == "__main__":
    sys.exit(main())
