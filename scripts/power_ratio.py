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


def read_run(folder):
    annotated, pins = read_annotation(f"{folder}/annotation.txt")
    cells, macro = read_power(f"{folder}/power.json")
    gates = read_gates(f"{folder}/gates.txt")
    return {"annotated": annotated, "pins": pins, "cells": cells, "macro": macro, "gates": gates}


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
