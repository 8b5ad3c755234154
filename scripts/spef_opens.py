#!/usr/bin/env python3
"""Find open nets in an extracted SPEF.

Usage: spef_opens.py SPEF OPEN_NETS

A net is open when the resistors of its *D_NET section do not join every pin of its *CONN section
into one network, or when the section names no pin. The names of the open nets go to OPEN_NETS, one a line. The script exits 1 when a
net is open, and 2 when the file has no net section or a section does not end.
"""

import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    spef_path, open_path = sys.argv[1], sys.argv[2]
    names = {}
    opens = []
    nets = 0
    section = None
    net = None
    pins = []
    parent = {}
    with open(spef_path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("*NAME_MAP", "*PORTS", "*D_NET", "*CONN", "*CAP", "*RES", "*END"):
                section = key
            if key == "*D_NET":
                if net is not None:
                    print(f"spef_opens: {spef_path}:{number}: net {net} has no *END")
                    return 2
                net = words[1]
                pins = []
                parent = {}
                continue
            if key == "*END":
                if net is None:
                    print(f"spef_opens: {spef_path}:{number}: *END outside a net")
                    return 2
                nets += 1
                if not pins or len({find(parent, pin) for pin in pins}) > 1:
                    opens.append(names.get(net, net))
                net = None
                continue
            if section == "*NAME_MAP" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif section == "*CONN" and key in ("*I", "*P"):
                pins.append(words[1])
            elif section == "*RES" and len(words) == 4:
                parent[find(parent, words[1])] = find(parent, words[2])
    if net is not None:
        print(f"spef_opens: {spef_path}: net {net} has no *END")
        return 2
    if nets == 0:
        print(f"spef_opens: {spef_path}: no net section")
        return 2
    with open(open_path, "w") as out:
        for name in opens:
            out.write(name + "\n")
    print(f"spef_opens: {len(opens)} of {nets} nets open in {spef_path}")
    for name in opens[:10]:
        print(f"spef_opens: open {name}")
    return 1 if opens else 0


if __name__ == "__main__":
    sys.exit(main())
