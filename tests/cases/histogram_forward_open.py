import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Leave the D pin of one histogram's forwarding match register open in a netlist.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("lane", type=int)
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# The register stays on its scan chain, and after the reset it loads an unknown value at every edge.
name = re.escape(f"\\u_phase_histogram{arguments.lane}.forward_recent1")
instance = re.compile(r"(\s" + name + r"\S*\s*\()(.*?)(\)\s*;)", re.S)
found = instance.findall(text)
if len(found) != 1:
    sys.exit(f"{len(found)} instances of u_phase_histogram{arguments.lane}.forward_recent1 in {arguments.netlist}")

pins, count = re.subn(r"\.D\s*\([^()]*\)", ".D()", found[0][1])
if count != 1:
    sys.exit(f"u_phase_histogram{arguments.lane}.forward_recent1 has {count} D pins")

text = instance.sub(lambda match: match.group(1) + pins + match.group(3), text)
open(arguments.output, "w").write(text)
print(f"u_phase_histogram{arguments.lane}.forward_recent1: D left open")
