#!/usr/bin/env python3
import re
import sys

# Cells that take the same pins and give another function
SWAPS = {
    "and2": "or2", "or2": "and2", "and3": "or3", "or3": "and3", "and4": "or4", "or4": "and4",
    "nand2": "nor2", "nor2": "nand2", "nand3": "nor3", "nor3": "nand3", "nand4": "nor4", "nor4": "nand4",
    "a21oi": "o21ai", "o21ai": "a21oi",
}


def main():
    source, target, register = sys.argv[1:4]
    with open(source) as netlist:
        text = netlist.read()

    # The gate that drives the register's D input gets the opposite function.
    flop = re.search(r"\\" + re.escape(register) + r"\S*\s*\((.*?)\);", text, re.DOTALL)
    if not flop:
        sys.exit(f"no register {register}")
    net = re.search(r"\.D\(\s*(\S+?)\s*\)", flop.group(1)).group(1)
    gate = re.search(r"^(\s*)sg13g2_(\w+?)_(\d+)(\s+\S+\s*\(\s*\.[XY]\(" + re.escape(net) + r"\s*\))",
                     text, re.MULTILINE)
    if not gate or gate.group(2) not in SWAPS:
        sys.exit(f"the driver of {net} is no cell that can be swapped")
    kind = SWAPS[gate.group(2)]
    swapped = f"{gate.group(1)}sg13g2_{kind}_1{gate.group(4)}"
    print(f"{register}: its D driver sg13g2_{gate.group(2)}_{gate.group(3)} becomes sg13g2_{kind}_1")
    with open(target, "w") as netlist:
        netlist.write(text[:gate.start()] + swapped + text[gate.end():])


if __name__ == "__main__":
    main()
