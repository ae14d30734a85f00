#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Writes a placed DEF with its spare cells removed, or all moved into the core's south-west corner.")
parser.add_argument("fault", choices=["removed", "bunched"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--prefix", default="spare")
arguments = parser.parse_args()

text = open(arguments.source).read()
spare = re.compile(rf"^\s*- {re.escape(arguments.prefix)}_\S+ ")
rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
corner = (min(x for x, _ in rows), min(y for _, y in rows))


def rewrite(section, change):
    global text
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}", text, re.S | re.M)
    statements = re.findall(r"^\s*- .*?;\s*$", match.group(2), re.S | re.M)
    kept = [changed for changed in (change(statement) for statement in statements) if changed is not None]
    body = "".join(statement if statement.endswith("\n") else statement + "\n" for statement in kept)
    text = text[:match.start()] + f"{section} {len(kept)} ;\n{body}" + text[match.start(2) + len(match.group(2)):]
    return len(statements) - len(kept)


moved = 0


def component(statement):
    global moved
    if not spare.match(statement):
        return statement
    if arguments.fault == "removed":
        return None
    moved += 1
    return re.sub(r"\+ PLACED \( -?\d+ -?\d+ \) (\S+)", f"+ PLACED ( {corner[0]} {corner[1]} ) \\1", statement)


removed = rewrite("COMPONENTS", component)
if arguments.fault == "removed":
    removed_nets = rewrite("NETS", lambda statement: None if spare.match(statement) else statement)
    print(f"{removed} spare cells and {removed_nets} of their nets removed")
else:
    print(f"{moved} spare cells moved to ({corner[0]}, {corner[1]})")
if removed == 0 and moved == 0:
    print(f"no cell named {arguments.prefix}_* in {arguments.source}")
    sys.exit(1)
open(arguments.target, "w").write(text)
