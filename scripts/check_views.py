#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys

# EDGES BY INTERFACE
# An interface is known by its clock in the Slot Synchronizer Interface's port table. As in the
# specification's floorplan, ingress is on the west edge and the decoder ports on the east edge,
# and the register port, clocks, resets and scan are on the south edge.
EDGE_OF_CLOCK = {"tdc_clk": "west", "clk_hi": "east"}
BUDGET_CLOCKS = {"tdc_clk", "clk_hi", "hclk"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
BLOCKED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
CHIP_LAYER = "TopMetal2"


class CheckError(Exception):
    pass


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if high >= low else -1
    return [f"{base}[{bit}]" for bit in range(low, high + step, step)]


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"export\s+(\w+)\s*=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


# INTERFACE NOTE
def interface_ports(path):
    with open(path) as file:
        text = file.read()
    section = re.search(r"\nPorts\n-+\n(.*?)\n\S[^\n]*\n[~=-]+\n", text, re.S)
    if not section:
        raise CheckError(f"{path}: no Ports section")
    rows = re.findall(r"^\s+\* - (.*)\n\s+- (\w*)\n\s+-[ ]?(.*)\n", section.group(1), re.M)
    ports = {}
    for names, direction, clock in rows[1:]:
        if direction not in ("in", "out"):
            raise CheckError(f"{path}: port row '{names}' has direction '{direction}'")
        for name in names.split(","):
            for bit in expand(name.strip()):
                ports[bit] = ({"in": "input", "out": "output"}[direction], clock.strip())
    if not ports:
        raise CheckError(f"{path}: no ports in the Ports table")
    return ports


# NETLIST
def netlist_ports(path, top):
    ports = {}
    in_top = False
    with open(path) as file:
        for line in file:
            if line.startswith(f"module {top} "):
                in_top = True
            elif in_top:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", line)
                if match:
                    direction, high, low, names = match.groups()
                    for name in names.split(","):
                        name = name.strip()
                        bits = expand(f"{name}[{high}:{low}]") if high is not None else [name]
                        for bit in bits:
                            ports[bit] = direction
                elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
                    break
    if not ports:
        raise CheckError(f"{path}: no ports of module {top}")
    return ports


# ABSTRACT
def read_lef(path):
    with open(path) as file:
        words = re.sub(r"#.*", "", file.read()).split()
    size = None
    pins = {}
    obstructions = set()
    layers_named = set()
    position = 0
    pin = None
    layer = None
    in_obstruction = False
    while position < len(words):
        word = words[position]
        if word == "SIZE" and size is None:
            size = (float(words[position + 1]), float(words[position + 3]))
            position += 5
            continue
        if word == "PIN" and not in_obstruction:
            pin = {"name": words[position + 1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[pin["name"]] = pin
            position += 2
            continue
        if word == "DIRECTION" and pin:
            pin["direction"] = words[position + 1].lower()
        elif word == "USE" and pin:
            pin["use"] = words[position + 1]
        elif word == "OBS":
            in_obstruction = True
            pin = None
        elif word == "LAYER":
            layer = words[position + 1]
            layers_named.add(layer)
            if in_obstruction:
                obstructions.add(layer)
        elif word == "RECT" and pin:
            box = tuple(float(value) for value in words[position + 1:position + 5])
            pin["shapes"].append((layer, box))
            position += 6
            continue
        elif word == "END" and pin and position + 1 < len(words) and words[position + 1] == pin["name"]:
            pin = None
        elif word == "END" and in_obstruction:
            in_obstruction = False
        position += 1
    if size is None:
        raise CheckError(f"{path}: no SIZE")
    return size, pins, obstructions, layers_named


def edge_of(box, size):
    width, height = size
    gaps = {"west": box[0], "east": width - box[2], "south": box[1], "north": height - box[3]}
    edge = min(gaps, key=gaps.get)
    return edge if abs(gaps[edge]) < 1e-3 else "inside"


def check_abstract(lef_path, netlist, interface, settings, faults):
    size, pins, obstructions, layers_named = read_lef(lef_path)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(netlist) - set(signals)):
        faults.append(f"abstract: netlist port {name} has no pin")
    for name in sorted(set(signals) - set(netlist)):
        faults.append(f"abstract: pin {name} is no netlist port")
    edge_layers = {"west": settings["PIN_LAYER_HORIZONTAL"], "east": settings["PIN_LAYER_HORIZONTAL"],
                   "south": settings["PIN_LAYER_VERTICAL"], "north": settings["PIN_LAYER_VERTICAL"]}
    for name, pin in sorted(signals.items()):
        if name in netlist and pin["direction"] != netlist[name]:
            faults.append(f"abstract: pin {name} is {pin['direction']}, the netlist's port {netlist[name]}")
        if not pin["shapes"]:
            faults.append(f"abstract: pin {name} has no shape")
            continue
        if name not in interface:
            continue
        wanted = EDGE_OF_CLOCK.get(interface[name][1], "south")
        for layer, box in pin["shapes"]:
            edge = edge_of(box, size)
            if edge != wanted:
                faults.append(f"abstract: pin {name} is on the {edge} edge, its interface is on the {wanted}")
            if layer != edge_layers.get(edge):
                faults.append(f"abstract: pin {name} is on {layer}, the {edge} edge's pins on {edge_layers.get(edge)}")
    for name in sorted(set(pins) - set(signals) - set(SUPPLIES)):
        faults.append(f"abstract: supply pin {name} is neither VDD nor VSS")
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if not pin or pin["use"] != use:
            faults.append(f"abstract: no {use} pin {name}")
            continue
        layers = {layer for layer, box in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            faults.append(f"abstract: supply pin {name} on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
    for layer in sorted(BLOCKED_LAYERS - obstructions):
        faults.append(f"abstract: no obstruction on {layer}")
    if CHIP_LAYER in layers_named:
        faults.append(f"abstract: {CHIP_LAYER} is used, and it belongs to the chip")
    return size, len(signals)


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "complex": {}, "groups": []}
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                node["attrs"][name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise CheckError(f"{path}: unexpected '{tokens[position]}' after {name}")
            position += 1
            values = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                node["groups"].append(group(name, values))
                position += 1
            else:
                node["complex"].setdefault(name, []).append(values)
                if tokens[position] == ";":
                    position += 1
        return node

    if tokens[0] != "library" or tokens[1] != "(":
        raise CheckError(f"{path}: no library group")
    position = tokens.index("{") + 1
    return group("library", [tokens[2].strip('"')])


def numbers(text):
    return [float(value) for value in text.split(",")]


def lookup(table, templates, point):
    template = templates.get(table["args"][0], {})
    axes = []
    for index in (1, 2):
        variable = template.get(f"variable_{index}")
        if variable is None:
            break
        override = table["complex"].get(f"index_{index}")
        axes.append((point[variable], numbers(override[0][0]) if override else template["index"][index]))
    rows = [numbers(row) for row in table["complex"]["values"][0]]

    def interpolate(axis, at, samples):
        if len(axis) == 1:
            return samples[0]
        upper = min(max(bisect.bisect_left(axis, at), 1), len(axis) - 1)
        low, high = axis[upper - 1], axis[upper]
        share = (at - low) / (high - low)
        return samples[upper - 1] + share * (samples[upper] - samples[upper - 1])

    if len(axes) == 1:
        return interpolate(axes[0][1], axes[0][0], rows[0])
    first = [interpolate(axes[1][1], axes[1][0], row) for row in rows]
    return interpolate(axes[0][1], axes[0][0], first)


def model_pins(library, path):
    templates = {}
    for node in library["groups"]:
        if node["kind"] == "lu_table_template":
            template = dict(node["attrs"])
            template["index"] = {index: numbers(node["complex"][f"index_{index}"][0][0])
                                 for index in (1, 2) if f"index_{index}" in node["complex"]}
            templates[node["args"][0]] = template
    cells = [node for node in library["groups"] if node["kind"] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, not one")
    pins = {}
    for node in cells[0]["groups"]:
        if node["kind"] == "pin":
            pins[node["args"][0]] = node
        elif node["kind"] == "bus":
            for member in node["groups"]:
                if member["kind"] == "pin":
                    pins[member["args"][0]] = member
    return cells[0]["args"][0], templates, pins


def read_port_report(path):
    clocks, inputs, outputs = {}, {}, {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[0] == "clock":
                clocks[fields[1]] = float(fields[2])
            elif fields[0] == "input":
                inputs[fields[1]] = [float(value) for value in fields[2:10]]
            elif fields[0] == "output":
                outputs[fields[1]] = [float(value) for value in fields[2:6]]
            else:
                raise CheckError(f"{path}: unread line '{line.strip()}'")
    if not clocks or not inputs or not outputs:
        raise CheckError(f"{path}: clocks, inputs or outputs missing")
    return clocks, inputs, outputs


def arcs(pin, kind):
    return [node for node in pin["groups"] if node["kind"] == "timing" and node["attrs"].get("timing_type") == kind]


def table(arc, name):
    found = [node for node in arc["groups"] if node["kind"] == name]
    return found[0] if found else None


def check_model(lib_path, report_path, netlist, budget, load, derate, tolerance, faults):
    library = read_liberty(lib_path)
    library_name = library["args"][0]
    name, templates, pins = model_pins(library, lib_path)
    clocks, inputs, outputs = read_port_report(report_path)
    label = lib_path.rsplit("/", 1)[-1]
    if library_name != label.rsplit(".", 1)[0]:
        faults.append(f"{label}: the library is named {library_name}")
    for port in sorted(set(netlist) - set(pins)):
        faults.append(f"{label}: netlist port {port} has no pin")
    for port in sorted(set(pins) - set(netlist)):
        faults.append(f"{label}: pin {port} is no netlist port")
    for clock in clocks:
        if clock in pins and pins[clock]["attrs"].get("clock") != "true":
            faults.append(f"{label}: clock {clock} is no clock pin")

    compared = 0
    worst = 0.0

    def compare(port, what, model, expected):
        nonlocal compared, worst
        compared += 1
        worst = max(worst, abs(model - expected))
        if abs(model - expected) > tolerance:
            faults.append(f"{label}: {port} {what} {model:.4f} ns, the layout's {expected:.4f} ns")

    # INPUT CHECKS
    # The model's check at the port is the period less the setup slack and the port's arrival, and
    # for hold the port's early arrival less the hold slack.
    at_port = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    for port, values in sorted(inputs.items()):
        if port not in budget or port not in pins:
            continue
        setup_slacks, setup_arrivals = values[0:2], values[2:4]
        hold_slacks, hold_arrivals = values[4:6], values[6:8]
        for kind, slacks, arrivals in (("setup_rising", setup_slacks, setup_arrivals),
                                       ("hold_rising", hold_slacks, hold_arrivals)):
            if not all(math.isfinite(slack) for slack in slacks):
                continue
            found = arcs(pins[port], kind)
            if len(found) != 1:
                faults.append(f"{label}: {port} has {len(found)} {kind} arcs, the layout times it")
                continue
            clock = found[0]["attrs"].get("related_pin")
            if clock not in clocks:
                faults.append(f"{label}: {port} {kind} against {clock}, which the layout has no clock of")
                continue
            for edge, slack, arrival in zip(("rise", "fall"), slacks, arrivals):
                expected = clocks[clock] - slack - arrival if kind == "setup_rising" else arrival - slack
                constraint = table(found[0], f"{edge}_constraint")
                if constraint is None:
                    faults.append(f"{label}: {port} {kind} has no {edge}_constraint")
                    continue
                compare(port, f"{kind} {edge}", lookup(constraint, templates, at_port), expected)

    # OUTPUT DELAYS
    # The early delays are the group with an sdf_cond, the late ones the group without. The model's
    # delays carry no derate, since the reader applies its own to every cell arc, so the layout's
    # derate is applied to them here. Its checks at the inputs already hold the derate, as the reader
    # derates no check. The load axis counts the pin's own capacitance.
    for port, values in sorted(outputs.items()):
        if port not in budget or port not in pins:
            continue
        at_load = {"input_net_transition": 0.0,
                   "total_output_net_capacitance": load + float(pins[port]["attrs"].get("capacitance", 0.0))}
        if not all(math.isfinite(value) for value in values):
            continue
        found = arcs(pins[port], "rising_edge")
        late = [arc for arc in found if "sdf_cond" not in arc["attrs"]]
        early = [arc for arc in found if "sdf_cond" in arc["attrs"]]
        if len(late) != 1 or len(early) != 1:
            faults.append(f"{label}: {port} has {len(late)} late and {len(early)} early delay arcs, the layout times it")
            continue
        for group, side, scale, expected_pair in ((late[0], "late", 1.0 + derate, values[0:2]),
                                                  (early[0], "early", 1.0 - derate, values[2:4])):
            for edge, expected in zip(("rise", "fall"), expected_pair):
                delay = table(group, f"cell_{edge}")
                if delay is None:
                    faults.append(f"{label}: {port} has no {side} cell_{edge}")
                    continue
                compare(port, f"{side} {edge} delay", scale * lookup(delay, templates, at_load), expected)
    if compared == 0:
        faults.append(f"{label}: no port timing compared")
    return name, compared, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="slot_sync")
    parser.add_argument("--model", nargs=2, action="append", default=[], metavar=("LIBERTY", "PORT_REPORT"))
    parser.add_argument("--load", type=float, required=True, help="output load of the constraints, pF")
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    arguments = parser.parse_args()

    faults = []
    try:
        interface = interface_ports(arguments.interface)
        netlist = netlist_ports(arguments.netlist, arguments.top)
        settings = read_settings(arguments.settings)
        for port in sorted(set(interface) - set(netlist)):
            faults.append(f"netlist: interface port {port} is missing")
        for port in sorted(set(netlist) - set(interface)):
            faults.append(f"netlist: port {port} is not in the interface")
        for port in sorted(set(interface) & set(netlist)):
            if interface[port][0] != netlist[port]:
                faults.append(f"netlist: port {port} is {netlist[port]}, the interface's {interface[port][0]}")
        budget = {port for port, (direction, clock) in interface.items() if clock in BUDGET_CLOCKS}
        size, pin_count = check_abstract(arguments.lef, netlist, interface, settings, faults)
        print(f"abstract {arguments.lef}: {size[0]} by {size[1]} um, {pin_count} signal pins, "
              f"netlist {len(netlist)} ports, interface {len(interface)} ports")
        if not arguments.model:
            faults.append("no timing model given")
        for lib_path, report_path in arguments.model:
            name, compared, worst = check_model(lib_path, report_path, netlist, budget, arguments.load,
                                                float(settings["DERATE"]), arguments.tolerance, faults)
            print(f"model {lib_path}: cell {name}, {compared} port figures, largest difference "
                  f"{worst * 1000:.1f} ps (tolerance {arguments.tolerance * 1000:.0f} ps)")
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        faults.append(f"unread input: {error!r}")

    for fault in faults:
        print("FAIL", fault)
    print("views: FAIL" if faults else "views: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
