#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="power report folder to damage in place")
parser.add_argument("branch", help="branch whose registers and tree cells are taken out")
arguments = parser.parse_args()

# The branch's cells leave both the branch list and the cell power report.
with open(f"{arguments.folder}/branches.txt") as report:
    lines = report.readlines()
dropped = {line.split()[0] for line in lines if line.split()[2] == arguments.branch}
if not dropped:
    raise SystemExit(f"no cell on branch {arguments.branch}")
with open(f"{arguments.folder}/branches.txt", "w") as report:
    report.writelines(line for line in lines if line.split()[0] not in dropped)

with open(f"{arguments.folder}/instances.json") as report:
    instances = json.load(report)
with open(f"{arguments.folder}/instances.json", "w") as report:
    json.dump([item for item in instances if item["name"].replace("\\", "") not in dropped], report)
print(f"{len(dropped)} cells of {arguments.branch} dropped")
