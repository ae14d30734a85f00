#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser(description="copy a design file without the bench runs of the named tests")
parser.add_argument("design")
parser.add_argument("output")
parser.add_argument("--drop", action="append", required=True, metavar="TEST")
arguments = parser.parse_args()

with open(arguments.design) as source:
    design = json.load(source)

# A run is left out when every test of its +test= list is named
kept = []
dropped = []
for plusargs in design["bench"]["plusargs"]:
    tests = [word[len("+test="):] for word in plusargs.split() if word.startswith("+test=")]
    names = [name for test in tests for name in test.split(",")]
    if names and all(name in arguments.drop for name in names):
        dropped.append(plusargs)
    else:
        kept.append(plusargs)

missing = [name for name in arguments.drop if not any(name in run.split("+test=")[1].split()[0].split(",") for run in dropped)]
if missing:
    raise SystemExit(f"{arguments.design} has no run of {', '.join(missing)} alone")

design["bench"]["plusargs"] = kept
with open(arguments.output, "w") as target:
    json.dump(design, target, indent=1)
    target.write("\n")
for plusargs in dropped:
    print(f"left out: {plusargs}")
