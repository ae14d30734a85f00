#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

BUS = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_write_data"]

# A synchronized request is in progress from the register file's synchronized toggle until its
# answer, and a histogram access only while the register file requests it.
WINDOW = ["u_register_file.register_access", "u_register_file.access_request"]

# In functional mode the test muxes pass their first input.
SCAN_MODE = "scan_mode"

FLOPS = {"$dff", "$dffe", "$adff", "$adffe"}
OTHER_STATE = {"$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dlatch",
               "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2", "$memrd", "$memrd_v2",
               "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
EXPRESSION_LIMIT = 400


class Undecided(Exception):
    pass


# NETLIST
class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"].get(top)
        if module is None:
            raise Undecided(f"{path} holds no module {top}")
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = defaultdict(list)
        self.nets = {}
        for name, net in module["netnames"].items():
            self.nets[name] = net["bits"]
            if net["hide_name"]:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                    self.names[bit].append((name, index, label))
        self.driver = {}
        self.readers = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    raise Undecided(f"cell {name} ({cell['type']}) has no direction for {port}")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise Undecided(f"bit {bit} has two drivers: {self.driver[bit][0]} and {name}")
                        self.driver[bit] = (name, port, index)
                    else:
                        self.readers[bit].append((name, port, index))
        self.inputs = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and isinstance(bit, int):
                    self.inputs[bit] = name

    def is_flop(self, cell):
        return self.cells[cell]["type"] in FLOPS

    def is_logic(self, cell):
        kind = self.cells[cell]["type"]
        return kind.startswith("$") and kind not in FLOPS and kind not in OTHER_STATE

    def label(self, bit, prefix=""):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        labels = self.names.get(bit, [])
        if not labels:
            return None
        local = [entry for entry in labels if prefix and entry[0].startswith(prefix)]
        return min(local or labels, key=lambda entry: (len(entry[2]), entry[2]))[2]

    def parameter(self, cell, name, default=0):
        value = self.cells[cell]["parameters"].get(name)
        if value is None:
            return default
        return int(value, 2) if isinstance(value, str) else int(value)

    def input_bit(self, cell, port, index, width_parameter, signed_parameter):
        """Bit `index` of an operand, with the extension that the cell applies."""
        bits = self.cells[cell]["connections"][port]
        width = self.parameter(cell, width_parameter, len(bits))
        if index < width:
            return bits[index]
        if self.parameter(cell, signed_parameter) and width > 0:
            return bits[width - 1]
        return "0"

    def dependencies(self, cell, port, index):
        """Input bits that output bit `index` of `port` can depend on."""
        entry = self.cells[cell]
        kind = entry["type"]
        connections = entry["connections"]
        directions = entry["port_directions"]
        if kind in BITWISE:
            found = [self.input_bit(cell, "A", index, "A_WIDTH", "A_SIGNED")]
            if "B" in connections:
                found.append(self.input_bit(cell, "B", index, "B_WIDTH", "B_SIGNED"))
            return found
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$bwmux":
            return [connections["A"][index], connections["B"][index], connections["S"][index]]
        if kind == "$pmux":
            width = self.parameter(cell, "WIDTH")
            return [connections["A"][index]] + connections["B"][index::width] + connections["S"]
        found = []
        for other, bits in connections.items():
            if directions[other] == "input":
                found.extend(bits)
        return found


# BUS FAN-OUT
def bus_bits(netlist):
    bits = {}
    for name in BUS:
        if name not in netlist.nets:
            raise Undecided(f"no net {name} in the design")
        short = name.split(".")[-1]
        for index, bit in enumerate(netlist.nets[name]):
            if not isinstance(bit, int):
                raise Undecided(f"{name}[{index}] is a constant")
            cell = netlist.driver.get(bit, (None,))[0]
            if cell is None or not netlist.is_flop(cell):
                raise Undecided(f"{name}[{index}] is not driven by a flop")
            bits[bit] = short if len(netlist.nets[name]) == 1 else f"{short}[{index}]"
    return bits


def reach(netlist, bus):
    """For every bit that the bus reaches through logic, the set of bus bits behind it."""
    behind = defaultdict(set)
    for source in bus:
        seen = {source}
        pending = [source]
        while pending:
            bit = pending.pop()
            behind[bit].add(source)
            for cell, port, index in netlist.readers.get(bit, []):
                entry = netlist.cells[cell]
                if netlist.is_flop(cell):
                    continue
                if not netlist.is_logic(cell):
                    raise Undecided(f"the bus reaches {cell} ({entry['type']}) at {port}, which the survey cannot follow")
                for output, bits in entry["connections"].items():
                    if entry["port_directions"][output] != "output":
                        continue
                    for position, target in enumerate(bits):
                        if isinstance(target, int) and target not in seen \
                                and bit in netlist.dependencies(cell, output, position):
                            seen.add(target)
                            pending.append(target)
    return behind


# QUALIFIER EXPRESSIONS
# An expression is ("T",), ("F",), ("v", bit, polarity), ("and", items) or ("or", items). Its leaves
# never depend on the bus, so they hold one value in both copies of the logic.
TRUE = ("T",)
FALSE = ("F",)


def variable(bit, polarity=True):
    if bit in ("0", "1"):
        return TRUE if (bit == "1") == polarity else FALSE
    if not isinstance(bit, int):
        raise Undecided(f"undefined bit {bit} in a qualifier")
    return ("v", bit, polarity)


def negate(expression):
    kind = expression[0]
    if kind == "T":
        return FALSE
    if kind == "F":
        return TRUE
    if kind == "v":
        return ("v", expression[1], not expression[2])
    return ("or" if kind == "and" else "and", tuple(negate(item) for item in expression[1]))


def combine(kind, items):
    absorbing, neutral = (FALSE, TRUE) if kind == "and" else (TRUE, FALSE)
    flat = []
    for item in items:
        if item == absorbing:
            return absorbing
        if item == neutral:
            continue
        for part in (item[1] if item[0] == kind else (item,)):
            if part not in flat:
                flat.append(part)
    for part in flat:
        if part[0] == "v" and ("v", part[1], not part[2]) in flat:
            return absorbing
    if not flat:
        return neutral
    if len(flat) == 1:
        return flat[0]
    return (kind, tuple(flat))


def size(expression):
    if expression[0] in ("and", "or"):
        return 1 + sum(size(item) for item in expression[1])
    return 1


class Qualifiers:
    """qualifier(bit): while it is low, the bit does not depend on the bus.
    zero(bit): while it is low, the bit is 0 whatever the bus."""

    def __init__(self, netlist, behind):
        self.netlist = netlist
        self.behind = behind
        self.qualifier_memo = {}
        self.zero_memo = {}

    def depends(self, bit):
        return isinstance(bit, int) and bit in self.behind

    def gate_inputs(self, cell, index):
        """The kind ("and" or "or") and the input bits of a cell that is an AND or OR of single bits."""
        entry = self.netlist.cells[cell]
        kind = entry["type"]
        connections = entry["connections"]
        if kind in ("$and", "$or"):
            return kind[1:], [self.netlist.input_bit(cell, "A", index, "A_WIDTH", "A_SIGNED"),
                              self.netlist.input_bit(cell, "B", index, "B_WIDTH", "B_SIGNED")]
        if kind in ("$logic_and", "$logic_or") and len(connections["A"]) == 1 and len(connections["B"]) == 1:
            return kind[7:], [connections["A"][0], connections["B"][0]]
        if kind == "$reduce_and":
            return "and", list(connections["A"])
        if kind in ("$reduce_or", "$reduce_bool"):
            return "or", list(connections["A"])
        return None, None

    def qualifier(self, bit):
        if not self.depends(bit):
            return FALSE
        if bit in self.qualifier_memo:
            return self.qualifier_memo[bit]
        self.qualifier_memo[bit] = TRUE
        result = self._qualifier(bit)
        if size(result) > EXPRESSION_LIMIT:
            result = TRUE
        self.qualifier_memo[bit] = result
        return result

    def _qualifier(self, bit):
        driver = self.netlist.driver.get(bit)
        if driver is None or not self.netlist.is_logic(driver[0]):
            return TRUE
        cell, port, index = driver
        entry = self.netlist.cells[cell]
        kind = entry["type"]
        connections = entry["connections"]
        if kind == "$mux":
            select = connections["S"][0]
            if not self.depends(select):
                return combine("or", [
                    combine("and", [variable(select, False), self.qualifier(connections["A"][index])]),
                    combine("and", [variable(select, True), self.qualifier(connections["B"][index])])])
        gate, inputs = self.gate_inputs(cell, index)
        if gate is not None:
            fixed = [item for item in inputs if not self.depends(item)]
            moving = [item for item in inputs if self.depends(item)]
            terms = [variable(item, gate == "and") for item in fixed]
            terms.append(combine("or", [self.qualifier(item) for item in moving]))
            if gate == "and" and len(moving) > 1:
                terms.extend(self.zero(item) for item in moving)
            return combine("and", terms)
        if kind in ("$pos", "$buf", "$not"):
            return self.qualifier(self.netlist.input_bit(cell, "A", index, "A_WIDTH", "A_SIGNED"))
        if kind == "$logic_not" and len(connections["A"]) == 1 and index == 0:
            return self.qualifier(connections["A"][0])
        inputs = [item for item in self.netlist.dependencies(cell, port, index) if self.depends(item)]
        return combine("or", [self.qualifier(item) for item in inputs])

    def zero(self, bit):
        if not self.depends(bit):
            return variable(bit, True)
        if bit in self.zero_memo:
            return self.zero_memo[bit]
        self.zero_memo[bit] = TRUE
        result = self._zero(bit)
        if size(result) > EXPRESSION_LIMIT:
            result = TRUE
        self.zero_memo[bit] = result
        return result

    def _zero(self, bit):
        driver = self.netlist.driver.get(bit)
        if driver is None or not self.netlist.is_logic(driver[0]):
            return TRUE
        cell, port, index = driver
        entry = self.netlist.cells[cell]
        kind = entry["type"]
        connections = entry["connections"]
        gate, inputs = self.gate_inputs(cell, index)
        if gate is not None:
            return combine(gate, [self.zero(item) for item in inputs])
        if kind == "$mux" and not self.depends(connections["S"][0]):
            select = connections["S"][0]
            return combine("or", [
                combine("and", [variable(select, False), self.zero(connections["A"][index])]),
                combine("and", [variable(select, True), self.zero(connections["B"][index])])])
        if kind in ("$pos", "$buf"):
            return self.zero(self.netlist.input_bit(cell, "A", index, "A_WIDTH", "A_SIGNED"))
        return TRUE

    def next_state(self, cell, index):
        """Qualifier of a flop's next state: its enable and the path from the bus to its data."""
        connections = self.netlist.cells[cell]["connections"]
        data = self.qualifier(connections["D"][index])
        if "EN" not in connections:
            return data
        enable = connections["EN"][0]
        polarity = self.netlist.parameter(cell, "EN_POLARITY", 1) == 1
        if not self.depends(enable):
            return combine("and", [variable(enable, polarity), data])
        if not polarity:
            return TRUE
        return combine("and", [combine("or", [self.qualifier(enable), data]), self.zero(enable)])


# TEXT
def render_leaf(netlist, bit, prefix, depth=3):
    label = netlist.label(bit, prefix)
    if label is not None:
        return label
    driver = netlist.driver.get(bit)
    if driver is None:
        return f"${bit}"
    cell, port, index = driver
    entry = netlist.cells[cell]
    kind = entry["type"]
    connections = entry["connections"]
    if depth > 0 and netlist.is_logic(cell):
        def operand(name):
            bits = connections[name]
            names = [render_leaf(netlist, item, prefix, depth - 1) for item in bits]
            if len(bits) == 1:
                return names[0]
            if all(item in ("0", "1") for item in bits):
                return f"{len(bits)}'b" + "".join(reversed(bits))
            base = {re.sub(r"\[\d+\]$", "", item) for item in names}
            if len(base) == 1 and all(name.endswith("]") for name in names):
                return base.pop()
            return "{" + ", ".join(reversed(names)) + "}"
        symbols = {"$eq": "==", "$ne": "!=", "$and": "&", "$or": "|", "$logic_and": "&&",
                   "$logic_or": "||", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">="}
        if kind in ("$eq", "$ne") and 1 < len(connections["A"]) <= 4 and len(set(connections["A"])) == len(connections["A"]) \
                and all(isinstance(item, int) for item in connections["A"]) \
                and all(item in ("0", "1") for item in connections["B"]):
            literals = [render_leaf(netlist, item, prefix, depth - 1) if value == "1" else
                        "~" + render_leaf(netlist, item, prefix, depth - 1)
                        for item, value in zip(connections["A"], connections["B"])]
            text = " & ".join(reversed(literals))
            return f"({text})" if kind == "$eq" else f"~({text})"
        if kind in symbols:
            if kind in ("$and", "$or") and len(connections["Y"]) > 1:
                return f"({operand('A')}[{index}] {symbols[kind]} {operand('B')}[{index}])"
            return f"({operand('A')} {symbols[kind]} {operand('B')})"
        if kind in ("$not", "$logic_not") and len(connections["A"]) == 1:
            return f"~{operand('A')}"
        if kind == "$logic_not":
            return f"({operand('A')} == 0)"
        if kind in ("$reduce_or", "$reduce_bool"):
            return f"({operand('A')} != 0)"
        if kind == "$reduce_and":
            return f"&{operand('A')}"
    return f"{kind}@{cell}"


def render(netlist, expression, prefix, top=True):
    kind = expression[0]
    if kind == "T":
        return "none"
    if kind == "F":
        return "never"
    if kind == "v":
        text = render_leaf(netlist, expression[1], prefix)
        return text if expression[2] else f"~{text}"
    parts = [render(netlist, item, prefix, False) for item in expression[1]]
    text = (" & " if kind == "and" else " | ").join(parts)
    return text if top else f"({text})"


def leaves(expression, found):
    if expression[0] == "v":
        found.add(expression[1])
    elif expression[0] in ("and", "or"):
        for item in expression[1]:
            leaves(item, found)


def ranges(indices):
    indices = sorted(indices)
    spans = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        spans.append(f"{previous}:{start}" if previous != start else f"{start}")
        if index is not None:
            start = previous = index
    return ",".join(reversed(spans))


def bus_text(netlist, bus, sources):
    grouped = defaultdict(list)
    for bit in sources:
        match = re.match(r"(\w+)(?:\[(\d+)\])?$", bus[bit])
        grouped[match.group(1)].append(int(match.group(2)) if match.group(2) else None)
    parts = []
    for name in BUS:
        short = name.split(".")[-1]
        if short not in grouped:
            continue
        indices = grouped[short]
        parts.append(short if indices == [None] else f"{short}[{ranges(indices)}]")
    return " ".join(parts)


# NAMES
def instances(files):
    """Module of every instance path below slot_sync, from the design files."""
    children = {}
    pattern = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b(u_\w+)\s*\(")
    for path in files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            children[module] = pattern.findall(body)
    if "slot_sync" not in children:
        raise Undecided("the design files hold no module slot_sync")
    scopes = {"": "slot_sync"}
    pending = [""]
    while pending:
        path = pending.pop()
        for module, instance in children.get(scopes[path], []):
            if module in children:
                child = f"{path}.{instance}" if path else instance
                scopes[child] = module
                pending.append(child)
    return scopes


def flop_name(netlist, cell, labels, scopes):
    """The flop's name in the module that holds it, found by the file of its process."""
    source = netlist.cells[cell].get("attributes", {}).get("src", "")
    module = os.path.splitext(os.path.basename(source.split(":")[0]))[0]
    own = [entry for entry in labels if scopes.get(entry[0].rpartition(".")[0]) == module]
    chosen = min(own or labels, key=lambda entry: (entry[0].count("."), len(entry[0]), entry[0]))
    return chosen[0], chosen[1]


# CLOCKS
def clock_roots(netlist, bit, clocks, memo):
    if bit in memo:
        return memo[bit]
    memo[bit] = set()
    found = set()
    if bit in netlist.inputs:
        name = netlist.inputs[bit]
        if name in clocks:
            found.add(name)
    driver = netlist.driver.get(bit)
    if driver is not None and not netlist.is_flop(driver[0]):
        cell = driver[0]
        entry = netlist.cells[cell]
        connections = entry["connections"]
        inputs = [port for port, direction in entry["port_directions"].items() if direction == "input"]
        scan_mode = netlist.nets.get(SCAN_MODE, [None])[0]
        if entry["type"] == "sg13g2_mux2_1" and connections["S"] == [scan_mode]:
            inputs = ["A0"]
        for port in inputs:
            for item in connections[port]:
                if isinstance(item, int):
                    found |= clock_roots(netlist, item, clocks, memo)
    memo[bit] = found
    return found


# PROOF NETLIST
# Two copies of the logic behind every flop's next state, qualifier and the request window. Bits
# that do not depend on the bus are shared, the bus bits are separate inputs of each copy, and every
# flop, port or macro output behind them is a shared input.
class Proof:
    def __init__(self, netlist, behind):
        self.netlist = netlist
        self.behind = behind
        self.next_id = 2 + max(max(bit for bit in netlist.driver), max(netlist.inputs))
        self.twin = {}
        self.cells = {}
        self.ports = {}
        self.sources = set()
        self.included = set()

    def fresh(self):
        self.next_id += 1
        return self.next_id

    def twin_bit(self, bit):
        if not isinstance(bit, int) or bit not in self.behind:
            return bit
        if bit not in self.twin:
            self.twin[bit] = self.fresh()
        return self.twin[bit]

    def include(self, bits):
        pending = [bit for bit in bits if isinstance(bit, int)]
        while pending:
            bit = pending.pop()
            if bit in self.included:
                continue
            self.included.add(bit)
            driver = self.netlist.driver.get(bit)
            if driver is None or not self.netlist.is_logic(driver[0]):
                self.sources.add(bit)
                continue
            cell = driver[0]
            if cell in self.cells:
                continue
            entry = self.netlist.cells[cell]
            self.cells[cell] = entry
            for port, connection in entry["connections"].items():
                if entry["port_directions"][port] == "input":
                    pending.extend(item for item in connection if isinstance(item, int))
                else:
                    self.included.update(item for item in connection if isinstance(item, int))

    def add_cell(self, name, kind, parameters, connections, directions):
        self.cells[name] = {"type": kind, "parameters": parameters, "port_directions": directions,
                            "connections": connections}

    def gate(self, kind, a, b=None):
        output = self.fresh()
        parameters = {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}
        connections = {"A": [a], "Y": [output]}
        directions = {"A": "input", "Y": "output"}
        if b is not None:
            parameters.update({"B_SIGNED": 0, "B_WIDTH": 1})
            connections["B"] = [b]
            directions["B"] = "input"
        self.add_cell(f"$survey${output}", kind, parameters, connections, directions)
        return output

    def build(self, expression):
        kind = expression[0]
        if kind == "T":
            return "1"
        if kind == "F":
            return "0"
        if kind == "v":
            return expression[1] if expression[2] else self.gate("$not", expression[1])
        parts = [self.build(item) for item in expression[1]]
        result = parts[0]
        for part in parts[1:]:
            result = self.gate("$and" if kind == "and" else "$or", result, part)
        return result

    def next_state(self, cell, index, twin):
        connections = self.netlist.cells[cell]["connections"]
        mapped = self.twin_bit if twin else (lambda bit: bit)
        data = mapped(connections["D"][index])
        if "EN" not in connections:
            return data
        output = self.fresh()
        enable = mapped(connections["EN"][0])
        held = connections["Q"][index]
        if self.netlist.parameter(cell, "EN_POLARITY", 1) == 1:
            choices = [held, data]
        else:
            choices = [data, held]
        self.add_cell(f"$survey${output}", "$mux", {"WIDTH": 1},
                      {"A": [choices[0]], "B": [choices[1]], "S": [enable], "Y": [output]},
                      {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return output

    def output(self, name, bits):
        self.ports[name] = {"direction": "output", "bits": bits}

    def write(self, path, bus):
        cells = {}
        for name, entry in self.cells.items():
            cells[name] = entry
            if name.startswith("$survey$"):
                continue
            outputs = [bit for port, bits in entry["connections"].items()
                       if entry["port_directions"][port] == "output" for bit in bits]
            if not any(isinstance(bit, int) and bit in self.behind for bit in outputs):
                continue
            twin = dict(entry)
            twin["connections"] = {}
            for port, bits in entry["connections"].items():
                if entry["port_directions"][port] == "input":
                    twin["connections"][port] = [self.twin_bit(bit) for bit in bits]
                else:
                    twin["connections"][port] = [self.twin_bit(bit) if isinstance(bit, int) and bit in self.behind
                                                 else self.fresh() for bit in bits]
            cells[f"twin.{name}"] = twin
        ports = dict(self.ports)
        for bit in sorted(self.sources):
            if bit in bus:
                ports[f"gold_bus_{bit}"] = {"direction": "input", "bits": [bit]}
                ports[f"twin_bus_{bit}"] = {"direction": "input", "bits": [self.twin_bit(bit)]}
            elif bit in self.behind:
                raise Undecided(f"bit {bit} depends on the bus but has no logic driver")
            else:
                ports[f"source_{bit}"] = {"direction": "input", "bits": [bit]}
        with open(path, "w") as handle:
            json.dump({"modules": {"survey_proof": {"attributes": {"top": "1"}, "ports": ports,
                                                    "cells": cells, "netnames": {}}}}, handle)


def run_proofs(folder, checks, budget):
    """checks: (key, qualifier port, gold port, twin port). Returns key -> True, False or None."""
    script = [f"read_json {folder}/proof.json", "hierarchy -top survey_proof"]
    for key, qualifier, gold, twin in checks:
        script.append(f"log SURVEY CHECK {key}")
        script.append(f"sat -timeout {budget} -set {qualifier} 0 -prove {gold} {twin}")
    with open(f"{folder}/proof.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = f"{folder}/proof.log"
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", f"{folder}/proof.ys"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise Undecided(f"the proofs did not run (exit {result.returncode}): {result.stderr.strip()[-400:]}")
    verdicts = {}
    key = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"SURVEY CHECK (\S+)", line.strip())
            if match:
                key = match.group(1)
                verdicts[key] = None
            elif key and "SAT proof finished - no model found: SUCCESS" in line:
                verdicts[key] = True
            elif key and "SAT proof finished - model found: FAIL" in line:
                verdicts[key] = False
    for check in checks:
        if verdicts.get(check[0]) is None:
            raise Undecided(f"proof {check[0]} ended undecided, see {log}")
    return verdicts


# SURVEY
def survey(arguments):
    folder = arguments.folder
    with open(arguments.design) as handle:
        clocks = {clock["port"] for clock in json.load(handle)["clocks"]}
    netlist = Netlist(f"{folder}/netlist.json", "slot_sync")
    bus = bus_bits(netlist)
    behind = reach(netlist, bus)
    qualifiers = Qualifiers(netlist, behind)

    # flops that take the bus
    captures = []
    for cell, entry in netlist.cells.items():
        if not entry["type"].startswith("$"):
            continue
        connections = entry["connections"]
        if entry["type"] in OTHER_STATE:
            inputs = [bit for port, bits in connections.items()
                      if entry["port_directions"][port] == "input" for bit in bits]
            if any(isinstance(bit, int) and bit in behind for bit in inputs):
                raise Undecided(f"the bus reaches {cell} ({entry['type']}), which the survey cannot judge")
            continue
        if not netlist.is_flop(cell):
            continue
        enable = connections.get("EN", [])
        for index, output in enumerate(connections["Q"]):
            cone = [connections["D"][index]] + enable
            sources = set()
            for bit in cone:
                if isinstance(bit, int):
                    sources |= behind.get(bit, set())
            if sources:
                captures.append((cell, index, output, sources))
    if not captures:
        raise Undecided("the bus reaches no flop, which means the survey read the wrong nets")

    # rows by flop name and qualifier
    window_bits = []
    for name in WINDOW:
        if name not in netlist.nets:
            raise Undecided(f"no net {name} for the request window")
        window_bits.extend(netlist.nets[name])
    if any(isinstance(bit, int) and bit in behind for bit in window_bits):
        raise Undecided("the request window depends on the bus")

    proof = Proof(netlist, behind)
    scopes = instances(arguments.files)
    clock_memo = {}
    rows = {}
    for cell, index, output, sources in captures:
        labels = netlist.names.get(output)
        if not labels:
            raise Undecided(f"flop {cell} bit {index} has no name")
        flop, position = flop_name(netlist, cell, labels, scopes)
        prefix = flop.rsplit(".", 1)[0] + "." if "." in flop else ""
        expression = qualifiers.next_state(cell, index)
        clock_bit = netlist.cells[cell]["connections"]["CLK"][0]
        roots = clock_roots(netlist, clock_bit, clocks, clock_memo)
        if not roots:
            raise Undecided(f"no clock port found behind {flop}")
        clock = f"{netlist.label(clock_bit)} ({', '.join(sorted(roots))})"
        key = (flop, render(netlist, expression, prefix), clock)
        row = rows.setdefault(key, {"flop": flop, "clock": clock, "qualifier": key[1],
                                    "expression": expression, "bits": [], "sources": set(),
                                    "members": []})
        row["bits"].append(position)
        row["sources"] |= sources
        row["members"].append((cell, index))

    # proof ports
    window = proof.build(combine("or", [variable(bit) for bit in window_bits]))
    proof.include([window] + window_bits)
    proof.output("window", [window])
    checks = []
    for number, row in enumerate(sorted(rows.values(), key=lambda item: (item["flop"], min(item["bits"])))):
        row["number"] = number
        members = row["members"]
        for cell, index in members:
            connections = netlist.cells[cell]["connections"]
            proof.include([connections["D"][index], connections["Q"][index]] + connections.get("EN", []))
        found = set()
        leaves(row["expression"], found)
        proof.include(found)
        gold = [proof.next_state(cell, index, False) for cell, index in members]
        twin = [proof.next_state(cell, index, True) for cell, index in members]
        proof.output(f"gold_{number}", gold)
        proof.output(f"twin_{number}", twin)
        if row["expression"] != TRUE:
            proof.output(f"qualifier_{number}", [proof.build(row["expression"])])
            checks.append((f"qualifier_{number}", f"qualifier_{number}", f"gold_{number}", f"twin_{number}"))
        checks.append((f"window_{number}", "window", f"gold_{number}", f"twin_{number}"))
    proof.write(f"{folder}/proof.json", bus)
    verdicts = run_proofs(folder, checks, arguments.budget)

    # table
    table = []
    unqualified = []
    for row in sorted(rows.values(), key=lambda item: item["number"]):
        number = row["number"]
        if row["expression"] == TRUE:
            proved = "-"
        else:
            proved = "yes" if verdicts[f"qualifier_{number}"] else "no"
        captured = "qualified" if verdicts[f"window_{number}"] else "UNQUALIFIED"
        bits = f"{row['flop']}[{ranges(row['bits'])}]"
        if captured == "UNQUALIFIED":
            unqualified.extend(f"{row['flop']}[{bit}]" for bit in sorted(row["bits"]))
        table.append((bits, row["clock"], bus_text(netlist, bus, row["sources"]), row["qualifier"], proved, captured))
    header = ("flop", "clock", "bus bits reached", "qualifier", "proved", "capture")
    widths = [max(len(line[column]) for line in table + [header]) for column in range(5)]
    lines = ["  ".join(text.ljust(widths[column]) if column < 5 else text
                       for column, text in enumerate(line)).rstrip() for line in [header] + table]
    flops = sum(len(row["bits"]) for row in rows.values())
    lines.append("")
    lines.append(f"{flops} flops in {len(table)} rows take the request bus, {len(unqualified)} of them outside "
                 f"a synchronized request")
    lines.append("proved: the next state does not depend on the bus while the qualifier is low")
    lines.append(f"capture: qualified where the next state does not depend on the bus while {' and '.join(WINDOW)} "
                 f"are low")
    text = "\n".join(lines) + "\n"
    with open(f"{folder}/survey.txt", "w") as handle:
        handle.write(text)
    with open(f"{folder}/unqualified.txt", "w") as handle:
        handle.write("".join(f"{name}\n" for name in unqualified))
    sys.stdout.write(text)
    return unqualified


def expected(unqualified, patterns):
    status = 0
    counts = {}
    for pattern in patterns:
        name, _, count = pattern.rpartition("=")
        counts[name] = int(count)
    seen = defaultdict(int)
    for bit in unqualified:
        flop = re.sub(r"\[\d+\]$", "", bit)
        match = next((name for name in counts if fnmatch.fnmatchcase(flop, name)), None)
        if match is None:
            print(f"unexpected capture outside a synchronized request: {bit}")
            status = 1
        else:
            seen[match] += 1
    for name, count in counts.items():
        if seen[name] != count:
            print(f"{name}: {seen[name]} unqualified flops, {count} expected")
            status = 1
    return status


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--files", nargs="+", required=True, help="the design files that were read")
    parser.add_argument("--budget", type=int, default=120, help="seconds for each proof")
    parser.add_argument("--expect", action="append", default=[], metavar="FLOP=BITS",
                        help="flops expected to take the bus outside a request; none if not given")
    arguments = parser.parse_args()
    # A flop that cannot be read or decided exits 2, unexpected unqualified captures exit 1.
    try:
        unqualified = survey(arguments)
    except (Undecided, OSError, KeyError, ValueError) as error:
        print(f"REQUEST SURVEY UNDECIDED: {error}")
        return 2
    status = expected(unqualified, arguments.expect)
    print("REQUEST SURVEY PASS" if status == 0 else "REQUEST SURVEY FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
