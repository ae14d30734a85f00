#!/usr/bin/env python3
import argparse
import sys


def read_nets(path, wanted):
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and fields[0].startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
                continue
            if fields[0] == "*D_NET":
                section = "net"
                name = names.get(fields[1], fields[1])
                current = {"pins": set(), "edges": []} if name in wanted else None
                if current is not None:
                    nets[name] = current
                part = None
                continue
            if current is None:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                part = fields[0]
            elif fields[0] == "*END":
                current = None
            elif part == "*CONN" and fields[0] in ("*I", "*P"):
                current["pins"].add(fields[1])
            elif part == "*RES" and len(fields) >= 4:
                current["edges"].append((fields[1], fields[2]))
    return nets


def joined(net):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in net["edges"]:
        parent[find(first)] = find(second)
    roots = {find(pin) for pin in net["pins"]}
    return len(roots), len(net["pins"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("nets", nargs="+")
    arguments = parser.parse_args()

    nets = read_nets(arguments.spef, set(arguments.nets))
    failed = 0
    for name in arguments.nets:
        if name not in nets:
            print(f"FAIL {name}: not in {arguments.spef}")
            failed += 1
            continue
        parts, pins = joined(nets[name])
        good = parts == 1 and pins > 1
        print(f"{'PASS' if good else 'FAIL'} {name}: {pins} pins in {parts} connected part{'s' if parts != 1 else ''}, "
              f"{len(nets[name]['edges'])} resistors")
        failed += not good
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
