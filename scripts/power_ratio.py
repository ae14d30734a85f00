#!/usr/bin/env python3
import argparse
import json
import re
import sys

CELL_GROUPS = ("Sequential", "Combinational", "Clock")


class ReportError(Exception):
    pass


def read_annotation(path):
    counts = {}
    with open(path) as report:
        for line in report:
            if not line.strip():
                continue
            match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
            if not match:
                raise ReportError(f"{path}: line not understood: {line.rstrip()}")
            counts[match.group(1)] = int(match.group(2))
    total = sum(counts.values())
    if total == 0:
        raise ReportError(f"{path}: no pin counts")
    return counts.get("vcd", 0), total


def read_power(path):
    with open(path) as report:
        try:
            groups = json.load(report)
        except json.JSONDecodeError as error:
            raise ReportError(f"{path}: {error}")
    try:
        cells = {group: float(groups[group]["total"]) for group in CELL_GROUPS}
        macro = float(groups["Macro"]["total"])
        pad = float(groups["Pad"]["total"])
        total = float(groups["Total"]["total"])
    except (KeyError, TypeError, ValueError) as error:
        raise ReportError(f"{path}: missing or unreadable group: {error}")
    if abs(sum(cells.values()) + macro + pad - total) > 0.01 * total:
        raise ReportError(f"{path}: the groups do not add up to the total")
    return cells, macro


def read_gates(path):
    gates = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 2:
                raise ReportError(f"{path}: line not understood: {line.rstrip()}")
            gates[fields[0]] = float(fields[1])
    if not gates:
        raise ReportError(f"{path}: no branch clock gates found")
    return gates


BRANCH_KINDS = ("register", "tree", "macro")


def read_branches(path):
    branches = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 4 or fields[3] not in BRANCH_KINDS:
                raise ReportError(f"{path}: line not understood: {line.rstrip()}")
            branches[fields[0]] = (fields[1], fields[2], fields[3])
    if not any(kind == "register" for _, _, kind in branches.values()):
        raise ReportError(f"{path}: no register found on a clock tree")
    return branches


def read_instances(path):
    with open(path) as report:
        try:
            instances = json.load(report)
        except json.JSONDecodeError as error:
            raise ReportError(f"{path}: {error}")
    # The report escapes brackets in names, the branch list does not.
    try:
        power = {item["name"].replace("\\", ""): float(item["total"]) for item in instances}
    except (KeyError, TypeError, ValueError) as error:
        raise ReportError(f"{path}: missing or unreadable instance power: {error}")
    if not power:
        raise ReportError(f"{path}: no instance power")
    return power


# Power of each branch, by kind, with the standard cells off the clock trees under (None, None).
def branch_power(branches, instances):
    table = {}
    for name, watts in instances.items():
        domain, branch, kind = branches.get(name, (None, None, "other"))
        row = table.setdefault((domain, branch), {"register": 0.0, "tree": 0.0, "macro": 0.0, "other": 0.0,
                                                  "registers": 0, "cells": 0})
        row[kind] += watts
        if kind == "register":
            row["registers"] += 1
        elif kind == "tree":
            row["cells"] += 1
    return table


def read_run(folder):
    annotated, pins = read_annotation(f"{folder}/annotation.txt")
    cells, macro = read_power(f"{folder}/power.json")
    gates = read_gates(f"{folder}/gates.txt")
    branches = read_branches(f"{folder}/branches.txt")
    instances = read_instances(f"{folder}/instances.json")
    return {"annotated": annotated, "pins": pins, "cells": cells, "macro": macro, "gates": gates,
            "branches": branches, "table": branch_power(branches, instances)}


def branch_lines(runs, faults):
    names = ("workload", "idle")
    keys = sorted((set(runs["workload"]["table"]) | set(runs["idle"]["table"])) - {(None, None)},
                  key=lambda key: (key[0], key[1] != "always-on", key[1]))
    empty = {"register": 0.0, "tree": 0.0, "macro": 0.0, "registers": 0, "cells": 0}

    def figures(row):
        return f"{1e3 * (row['register'] + row['tree']):>10.2f}{1e3 * row['register']:>11.2f}{1e3 * row['tree']:>8.2f}"

    lines = ["", "power by clock and branch, mW: each register's own power, and each clock tree cell's with the net "
             "it drives",
             f"{'clock':<10}{'branch':<22}{'registers':>10}{'tree cells':>11}"
             f"{'full load':>10}{'registers':>11}{'tree':>8}{'idle':>10}{'registers':>11}{'tree':>8}"
             f"{'SRAM full':>11}{'SRAM idle':>11}"]
    domains = {}
    for key in keys:
        rows = {name: runs[name]["table"].get(key, empty) for name in names}
        for name in names:
            domain = domains.setdefault(key[0], {n: dict(empty) for n in names})[name]
            for kind in ("register", "tree", "macro"):
                domain[kind] += rows[name][kind]
        lines.append(f"{key[0]:<10}{key[1]:<22}{rows['workload']['registers']:>10}{rows['workload']['cells']:>11}"
                     f"{figures(rows['workload'])}{figures(rows['idle'])}"
                     f"{1e3 * rows['workload']['macro']:>11.2f}{1e3 * rows['idle']['macro']:>11.2f}")
    for domain, rows in domains.items():
        lines.append(f"{domain:<10}{'whole clock':<43}{figures(rows['workload'])}{figures(rows['idle'])}"
                     f"{1e3 * rows['workload']['macro']:>11.2f}{1e3 * rows['idle']['macro']:>11.2f}")

    for name in names:
        run = runs[name]
        on_trees = sum(row["register"] + row["tree"] for key, row in run["table"].items() if key != (None, None))
        off_trees = sum(row["other"] for row in run["table"].values())
        cells = sum(run["cells"].values())
        lines.append(f"{name}: {1e3 * on_trees:.2f} mW in registers and clock trees, {1e3 * off_trees:.2f} mW in the "
                     f"other standard cells, {1e3 * cells:.2f} mW in the power groups")
        if abs(on_trees + off_trees - cells) > 0.01 * cells:
            faults.append(f"{name}: the cells' own power adds up to {1e3 * (on_trees + off_trees):.2f} mW, not "
                          f"{1e3 * cells:.2f} mW")
    traced = {branch for _, branch, _ in runs["workload"]["branches"].values()}
    for gate in sorted(runs["workload"]["gates"]):
        if gate.split(".")[0] not in traced:
            faults.append(f"{gate} is on no clock tree")
    if runs["workload"]["branches"] != runs["idle"]["branches"]:
        faults.append("the two windows traced different clock branches")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="report folder of the full-load window")
    parser.add_argument("--idle", required=True, help="report folder of the idle window")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--min-annotated-pct", type=float, required=True)
    parser.add_argument("--report", help="also write the result here")
    arguments = parser.parse_args()

    try:
        runs = {"workload": read_run(arguments.workload), "idle": read_run(arguments.idle)}
    except (OSError, ReportError) as error:
        print(f"POWER RATIO FAIL: {error}")
        return 1

    lines = []
    faults = []
    lines.append(f"{'run':<10}{'cells mW':>10}{'sequential':>12}{'combinational':>15}{'clock':>9}"
                 f"{'macros mW':>11}{'pins annotated':>22}")
    for name, run in runs.items():
        cells = run["cells"]
        share = 100.0 * run["annotated"] / run["pins"]
        lines.append(f"{name:<10}{1e3 * sum(cells.values()):>10.2f}{1e3 * cells['Sequential']:>12.2f}"
                     f"{1e3 * cells['Combinational']:>15.2f}{1e3 * cells['Clock']:>9.2f}{1e3 * run['macro']:>11.2f}"
                     f"{run['annotated']:>10} of {run['pins']} ({share:.1f}%)")
        if share < arguments.min_annotated_pct:
            faults.append(f"{name}: the dump annotates {share:.1f}% of the pins, below "
                          f"{arguments.min_annotated_pct:g}%")

    # The idle window is only idle if every branch gate held its clock for the whole window.
    for gate, density in sorted(runs["idle"]["gates"].items()):
        if density != 0.0:
            faults.append(f"idle: {gate} switched its clock ({density:.3g} transitions/s), so a branch was running")
    if all(density == 0.0 for density in runs["workload"]["gates"].values()):
        faults.append("workload: every branch clock gate was shut")
    open_gates = [gate for gate, density in sorted(runs["workload"]["gates"].items()) if density > 0.0]
    lines.append(f"branch gates open under full load: {' '.join(open_gates) if open_gates else 'none'}")

    workload_mw = 1e3 * sum(runs["workload"]["cells"].values())
    idle_mw = 1e3 * sum(runs["idle"]["cells"].values())
    if workload_mw <= 0.0:
        faults.append("workload: no standard-cell power")
        ratio = float("inf")
    else:
        ratio = 100.0 * idle_mw / workload_mw
    lines.append(f"idle {idle_mw:.2f} mW against full load {workload_mw:.2f} mW: {ratio:.1f}% "
                 f"(limit {arguments.limit_pct:g}%), standard cells alone, SRAM macros excluded")
    if ratio > arguments.limit_pct:
        faults.append(f"the idle power is {ratio:.1f}% of full load, over {arguments.limit_pct:g}%")

    lines.extend(branch_lines(runs, faults))

    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append("POWER RATIO FAIL" if faults else "POWER RATIO PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
