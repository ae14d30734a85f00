import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Tie the scan_mode pin of one scan output gate high in a netlist.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("chain", type=int)
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# The instance runs from its name to the closing parenthesis of its pin list.
name = re.escape(f"\\u_scan_output.g_chain[{arguments.chain}].u_cell ")
instance = re.compile(r"(\s" + name + r"\s*\()(.*?)(\)\s*;)", re.S)
found = instance.findall(text)
if len(found) != 1:
    sys.exit(f"{len(found)} instances of u_scan_output.g_chain[{arguments.chain}].u_cell in {arguments.netlist}")

pins, count = re.subn(r"\.A\s*\([^()]*\)", ".A(1'b1)", found[0][1])
if count != 1:
    sys.exit(f"u_scan_output.g_chain[{arguments.chain}].u_cell has {count} A pins")

text = instance.sub(lambda match: match.group(1) + pins + match.group(3), text)
open(arguments.output, "w").write(text)
print(f"u_scan_output.g_chain[{arguments.chain}].u_cell: A tied to 1'b1, was {found[0][1].split(',')[0].strip()}")
