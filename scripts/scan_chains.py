#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.DOTALL)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# NETLIST
def read_netlist(path):
    cells = {}
    loads = {}
    drivers = {}
    with open(path) as netlist:
        text = netlist.read()
    for master, name, body in INSTANCE.findall(text):
        name = net_name(name)
        pins = {}
        for pin, net in CONNECTION.findall(body.strip()):
            if not net:
                continue
            net = net_name(net)
            pins[pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
        cells[name] = (master, pins)
    return cells, loads, drivers


# TRACING
# A chain runs from scan_in[i] through the scan input of each flop, lockup latches, and any buffers or
# inverters that placement put in between, to the cell that drives scan_out[i].
def next_stages(net, cells, loads, tail, inverted, seen):
    stages = []
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if name == tail:
            stages.append(("end", name, None, inverted))
        elif pin == "SCD" and master.startswith("sg13g2_sdf"):
            stages.append(("flop", name, pins.get("Q"), inverted))
        elif pin == "D" and master.startswith("sg13g2_dl"):
            stages.append(("latch", name, pins.get("Q"), inverted))
        elif pin == "A" and (master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate")):
            if name not in seen:
                seen.add(name)
                stages += next_stages(pins.get("X"), cells, loads, tail, inverted, seen)
        elif pin == "A" and master.startswith("sg13g2_inv"):
            if name not in seen:
                seen.add(name)
                stages += next_stages(pins.get("Y"), cells, loads, tail, not inverted, seen)
    return stages


def trace(chain, cells, loads, drivers):
    output = drivers.get(f"scan_out[{chain}]")
    if output is None:
        return None, f"scan_out[{chain}] has no driver"
    tail = output[0]

    # Placement buffers the scan outputs, so the chain ends at the gate ahead of those buffers.
    while cells[tail][0].startswith(("sg13g2_buf", "sg13g2_dlygate")):
        output = drivers.get(cells[tail][1].get("A"))
        if output is None:
            return None, f"scan_out[{chain}] is driven by a buffer with an open input"
        tail = output[0]
    net = f"scan_in[{chain}]"
    inverted = False
    flops = []
    latches = 0
    visited = set()
    while True:
        stages = list(dict.fromkeys(next_stages(net, cells, loads, tail, inverted, set())))
        if not stages:
            return None, f"chain {chain} stops at net {net} after {len(flops)} flops"
        if len(stages) > 1:
            names = ", ".join(stage[1] for stage in stages)
            return None, f"chain {chain} forks at net {net} into {names}"
        kind, name, following, inverted = stages[0]
        if kind == "end":
            return (flops, latches, inverted), None
        if name in visited or following is None:
            return None, f"chain {chain} loops or ends open at {name}"
        visited.add(name)
        if kind == "flop":
            flops.append(name)
        else:
            latches += 1
        net = following


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--balance", type=float, default=0.05, help="longest over shortest, less one")
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include with the chain lengths")
    arguments = parser.parse_args()

    cells, loads, drivers = read_netlist(arguments.netlist)
    faults = []
    lengths = []
    inverts = []
    lines = []
    chained = set()
    for chain in range(arguments.chains):
        result, fault = trace(chain, cells, loads, drivers)
        if fault:
            faults.append(fault)
            lengths.append(0)
            inverts.append(False)
            continue
        flops, latches, inverted = result
        lengths.append(len(flops))
        inverts.append(inverted)
        chained.update(flops)
        lines.append(f"chain {chain:2d}  flops {len(flops):5d}  lockup latches {latches}  "
                     f"inverted {int(inverted)}  first {flops[0] if flops else '-'}  last {flops[-1] if flops else '-'}")

    scan_flops = sum(1 for master, _ in cells.values() if master.startswith("sg13g2_sdf"))
    shortest = min(lengths)
    longest = max(lengths)
    if shortest == 0 or longest > shortest * (1.0 + arguments.balance):
        faults.append(f"chains of {shortest} to {longest} flops are not balanced within "
                      f"{arguments.balance * 100:.0f}%")

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
        report.write(f"scan flops {scan_flops}, on the chains {len(chained)}, "
                     f"chains of {shortest} to {longest} flops\n")
        for fault in faults:
            report.write(f"FAULT {fault}\n")
        report.write("CHAINS FAIL\n" if faults else "CHAINS PASS\n")

    with open(arguments.include, "w") as include:
        include.write(f"localparam int CHAINS = {arguments.chains};\n")
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        include.write("localparam bit CHAIN_INVERTS [CHAINS] = '{"
                      + ", ".join(str(int(value)) for value in inverts) + "};\n")

    with open(arguments.report) as report:
        sys.stdout.write(report.read())
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
