#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

FACING = {"N": "south", "FS": "north", "S": "north", "FN": "south"}
ALLOWED_ORIENTATIONS = {"R0": "N", "MX": "FS"}
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
WEST = re.compile(r"tdc_(valid|ready|data)\b")
EAST = re.compile(r"dec_(symbol|extrinsic)_")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# SETTINGS
def read_settings(path):
    values = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()

    def expand(value, depth=0):
        def lookup(match):
            name = match.group(1)
            if name in values and depth < 10:
                return expand(values[name], depth + 1)
            return os.environ.get(name, "")
        return re.sub(r"\$\((\w+)\)", lookup, value)

    return {name: expand(value) for name, value in values.items()}


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            masters["site " + match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)), "block": False, "pin_edge": None}
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            signal_boxes = []
            directions = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                directions[pin.group(1)] = direction.group(1) if direction else "INPUT"
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                signal_boxes += [tuple(map(float, box.split())) for box in re.findall(r"RECT\s+([-\d. ]+);", pin.group(2))]
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": kind is not None and kind.group(1) == "BLOCK",
                "pin_edge": pin_edge(signal_boxes, float(size.group(1)), float(size.group(2))),
                "directions": directions,
            }
    return masters


def pin_edge(boxes, width, height):
    if not boxes:
        return None
    distances = {
        "bottom": max(box[1] for box in boxes),
        "top": max(height - box[3] for box in boxes),
        "left": max(box[0] for box in boxes),
        "right": max(width - box[2] for box in boxes),
    }
    return min(distances, key=distances.get)


# DEF
def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [statement.strip() for statement in match.group(2).split(";") if statement.strip().startswith("-")]
    return found


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count, _, step, _ = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count) * float(step) / units))
    parts = sections(text)
    components = []
    for statement in parts.get("COMPONENTS", []):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
        components.append({
            "name": words[1],
            "master": words[2],
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": [float(value) / units for value in halo.groups()] if halo else None,
        })
    pins = []
    for statement in parts.get("PINS", []):
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        pins.append({
            "name": statement.split()[1],
            "layer": layer.group(1) if layer else None,
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
        })
    nets = {}
    for statement in parts.get("NETS", []):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    layers = {
        "special": set(re.findall(r"\b(Metal\d|TopMetal\d)\b", " ".join(parts.get("SPECIALNETS", [])))),
        "signal": set(re.findall(r"\b(Metal\d|TopMetal\d)\b", " ".join(parts.get("NETS", [])))),
    }
    return {"die": die, "rows": rows, "components": components, "pins": pins, "layers": layers, "nets": nets}


# GEOMETRY
def box_of(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return max(0.0, min(first[2], second[2]) - max(first[0], second[0])) * max(0.0, min(first[3], second[3]) - max(first[1], second[1]))


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return max(dx, dy)


# SCAN CHAINS
class Netlist:
    def __init__(self, layout, masters):
        self.master = {component["name"]: component["master"] for component in layout["components"]}
        self.net_of = {}
        self.driver = {}
        self.sinks = {}
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    continue
                direction = masters.get(self.master.get(inst), {}).get("directions", {}).get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks.setdefault(net, []).append((inst, pin))

    def clock_tree(self, net):
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return net
            inst = driver[0]
            if self.master[inst].startswith("sg13g2_mux2"):
                return inst
            inputs = [self.net_of.get((inst, pin)) for pin in ("CLK", "A", "A0")]
            inputs = [found for found in inputs if found]
            if not inputs:
                return inst
            net = inputs[0]
        return net

    def may_end_chain(self, flop, first_stages):
        if fnmatch.fnmatchcase(flop.replace("\\", ""), first_stages):
            return False
        driver = self.driver.get(self.net_of.get((flop, "D")))
        return driver is not None and not re.match(r"sg13g2_(s?df|dl|tie)", self.master[driver[0]])

    def reaches(self, net, target):
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop(0)
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in self.sinks.get(current, []):
                master = self.master[inst]
                if inst == target:
                    return True
                if re.match(r"sg13g2_(buf|inv|dly)", master) and pin == "A":
                    queue.append(self.net_of.get((inst, "Y" if "inv" in master else "X")))
        return False

    def source(self, net):
        """The first cell ahead of a net that is not a buffer or inverter (a port's buffer, say)."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or not re.match(r"sg13g2_(buf|inv|dly)", self.master[driver[0]]):
                return driver
            net = self.net_of.get((driver[0], "A"))
        return None

    def next_element(self, net, lockup):
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop(0)
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in self.sinks.get(current, []):
                if pin == "SCD" or (self.master[inst] == lockup and pin == "D"):
                    return inst
            for inst, pin in self.sinks.get(current, []):
                master = self.master[inst]
                if re.match(r"sg13g2_(buf|inv|dly)", master) and pin == "A":
                    queue.append(self.net_of.get((inst, "Y" if "inv" in master else "X")))
        return None

    def trace(self, start, lockup):
        elements = []
        net = start
        while net is not None and len(elements) < len(self.master):
            element = self.next_element(net, lockup)
            if element is None:
                return elements, net
            elements.append(element)
            net = self.net_of.get((element, "Q"))
        return elements, None


def check_chains(report, layout, masters, settings):
    netlist = Netlist(layout, masters)
    lockup = settings["SCAN_LOCKUP"]
    count = int(settings["SCAN_CHAINS"])
    scan_flops = {component["name"] for component in layout["components"] if component["master"].startswith("sg13g2_sdf")}
    lengths = []
    faults = []
    seen = set()
    for chain in range(count):
        start = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            faults.append(f"scan_in[{chain}] unconnected")
            continue
        elements, end = netlist.trace(start, lockup)
        flops = [element for element in elements if element in scan_flops]
        seen.update(flops)
        lengths.append(len(flops))
        out = netlist.net_of.get(("PIN", f"scan_out[{chain}]"))
        driver = netlist.source(out)
        if end is None or driver is None or not netlist.reaches(end, driver[0]):
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        if flops and not netlist.may_end_chain(flops[-1], settings["SCAN_NO_TAIL"]):
            faults.append(f"chain {chain} ends on {flops[-1]}, a synchronizer's first stage or a flop that no logic feeds")
        trees = [netlist.clock_tree(netlist.net_of.get((element, "CLK"))) if element in scan_flops else None for element in elements]
        for index in range(1, len(elements)):
            if trees[index] is not None and trees[index - 1] is not None and trees[index] != trees[index - 1]:
                faults.append(f"chain {chain} changes clock tree at {elements[index]} without a lockup latch")
    missing = len(scan_flops - seen)
    balanced = lengths and min(lengths) > 0 and max(lengths) <= 1.05 * min(lengths)
    report.check("scan chains", not faults and not missing and balanced and len(lengths) == count,
                 f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, {missing} scan flops outside them"
                 + (f"; {'; '.join(faults[:3])}" if faults else ""))


# SPARE CELLS
def check_spares(report, layout, masters, settings, cells):
    prefix = settings["SPARE_PREFIX"]
    mix = {}
    for entry in settings["SPARE_MIX"].split():
        kind, master, count = entry.split(":")
        mix[kind] = (master, int(count))
    pattern = re.compile(rf"{re.escape(prefix)}_(\d+)_([a-z0-9]+)_(\d+)$")
    clusters = {}
    spares = []
    ties = []
    misnamed = []
    for cell in cells:
        if not cell["name"].startswith(prefix + "_"):
            continue
        match = pattern.match(cell["name"])
        tie = match is not None and match.group(2) == "tie"
        if match is None or (tie and not TIE.match(cell["master"])) or (not tie and mix.get(match.group(2), ("",))[0] != cell["master"]):
            misnamed.append(cell["name"])
            continue
        kind = match.group(2)
        (ties if kind == "tie" else spares).append(cell)
        clusters.setdefault(int(match.group(1)), []).append(cell)

    # Count and mix
    by_kind = {kind: sum(1 for cell in spares if pattern.match(cell["name"]).group(2) == kind) for kind in mix}
    incomplete = []
    for index, members in sorted(clusters.items()):
        kinds = [pattern.match(cell["name"]).group(2) for cell in members]
        if any(kinds.count(kind) != count for kind, (_, count) in mix.items()):
            incomplete.append(str(index))
    low, high = int(settings["SPARE_CELLS_MIN"]), int(settings["SPARE_CELLS_MAX"])
    others = len(cells) - len(spares) - len(ties)
    report.check("spare cells", low <= len(spares) <= high and not incomplete and not misnamed,
                 f"{len(spares)} spares (limits {low} to {high}, {100.0 * len(spares) / max(others, 1):.2f}% of {others} other cells) "
                 f"and {len(ties)} ties in {len(clusters)} clusters: " + ", ".join(f"{by_kind[kind]} {kind}" for kind in mix)
                 + (f"; incomplete clusters {' '.join(incomplete[:5])}" if incomplete else "")
                 + (f"; names off the pattern {' '.join(misnamed[:3])}" if misnamed else ""))

    # Ties and open outputs
    netlist = Netlist(layout, masters)
    fanout = int(settings["SPARE_TIE_FANOUT"])
    faults = []
    for cell in spares:
        for pin, direction in masters[cell["master"]]["directions"].items():
            net = netlist.net_of.get((cell["name"], pin))
            if pin in ("VDD", "VSS"):
                continue
            if direction == "INPUT":
                driver = netlist.driver.get(net)
                if driver is None or not TIE.match(netlist.master[driver[0]]):
                    faults.append(f"{cell['name']}/{pin} not tied")
            elif net is not None and netlist.sinks.get(net):
                faults.append(f"{cell['name']}/{pin} drives {len(netlist.sinks[net])} pins")
    for cell in ties:
        loads = sum(len(netlist.sinks.get(netlist.net_of.get((cell["name"], pin)), [])) for pin in masters[cell["master"]]["directions"])
        if loads > fanout:
            faults.append(f"{cell['name']} drives {loads} pins")
    if not spares:
        faults.append("no spare cells")
    report.check("spare ties", not faults,
                 f"every spare input on a tie of at most {fanout} pins, every output open" if not faults
                 else f"{len(faults)} faults, such as {'; '.join(faults[:3])}")

    # Spread
    centres = []
    for members in clusters.values():
        placed = [cell for cell in members if cell["x"] is not None]
        if placed:
            centres.append((sum(cell["x"] for cell in placed) / len(placed), sum(cell["y"] for cell in placed) / len(placed)))
    reach = float(settings["SPARE_REACH"])
    points = {(round(cell["x"] / 10.0) * 10.0, round(cell["y"] / 10.0) * 10.0) for cell in cells
              if cell["x"] is not None and not cell["name"].startswith(prefix + "_")}
    farthest = (0.0, None)
    for point in points:
        distance = min((abs(point[0] - x) + abs(point[1] - y) for x, y in centres), default=float("inf"))
        if distance > farthest[0]:
            farthest = (distance, point)
    if not centres:
        report.check("spare spread", False, "no spare clusters")
        return
    where = f", the farthest at ({farthest[1][0]:.0f}, {farthest[1][1]:.0f})" if farthest[1] else ""
    report.check("spare spread", farthest[0] <= reach,
                 f"{len(centres)} clusters, every cell within {farthest[0]:.0f} um of one{where} (limit {reach:.0f})")


# CHECKS
class Report:
    def __init__(self, listed=None):
        self.passed = 0
        self.failed = 0
        self.missed = 0
        self.listed = listed or {}
        self.seen = set()

    def check(self, name, good, detail):
        self.seen.add(name)
        if name in self.listed and good:
            print(f"FAIL {name}: {detail}, and it passes while the pending list lists it")
            self.failed += 1
        elif name in self.listed:
            print(f"LISTED MISS {name}: {detail} ({self.listed[name]})")
            self.missed += 1
        else:
            print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
            if good:
                self.passed += 1
            else:
                self.failed += 1

    def finish(self):
        for name in sorted(set(self.listed) - self.seen):
            print(f"FAIL {name}: listed in the pending list, but no such item was checked")
            self.failed += 1
        print(f"{self.passed} passed, {self.missed} listed misses, {self.failed} failed")
        return 1 if self.failed else 0


# Pending rows own:NAME:ITEM REASON turn a failing item of check NAME into a listed miss.
def read_listed(path, name):
    listed = {}
    prefix = f"own:{name}:"
    with open(path) as rows:
        for row in rows:
            if row.startswith(prefix):
                item, _, reason = row[len(prefix):].partition("  ")
                listed[item.strip()] = reason.strip()
    return listed


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow's settings to the floorplan targets.")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", action="store_true", help="also trace the stitched scan chains")
    parser.add_argument("--listed", metavar="NAME", help="take the items that the pending list gives as own:NAME:ITEM as listed misses")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lefs = [settings["CELL_LEF"]] + settings["MACRO_LEFS"].split()
    missing = [path for path in lefs + [arguments.def_file] if not os.path.isfile(path)]
    if missing:
        print(f"FAIL inputs: missing {' '.join(missing)}")
        print("0 passed, 1 failed")
        return 1
    masters = read_lef(lefs)
    layout = read_def(arguments.def_file)
    report = Report(read_listed(arguments.pending, arguments.listed) if arguments.listed else None)

    die = layout["die"]
    margin_x, margin_y = float(settings["CORE_MARGIN_X"]), float(settings["CORE_MARGIN_Y"])
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo = float(settings["MACRO_HALO"])
    ring_macro = settings["RING_MACRO"]
    histogram_macro = settings["HISTOGRAM_MACRO"]

    unknown = sorted({component["master"] for component in layout["components"] if component["master"] not in masters})
    report.check("masters", not unknown, "every component has a LEF" if not unknown else f"no LEF for {' '.join(unknown[:5])}")
    components = [component for component in layout["components"] if component["master"] in masters]
    macros = [component for component in components if masters[component["master"]]["block"]]
    cells = [component for component in components if not masters[component["master"]]["block"] and not component["master"].startswith(FILL_PREFIXES)]
    unplaced = [component["name"] for component in components if component["x"] is None]
    report.check("placed", not unplaced, f"{len(unplaced)} components unplaced")

    # Outline and utilization
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    target_ratio = float(settings["ASPECT_RATIO"])
    frozen = (float(settings["DIE_WIDTH"]), float(settings["DIE_HEIGHT"]))
    report.check("outline", abs(width - frozen[0]) < 0.005 and abs(height - frozen[1]) < 0.005
                 and abs(ratio - target_ratio) < 0.02 and width * height < 7.0e6,
                 f"{width:.2f} x {height:.2f} um (frozen {frozen[0]:.2f} x {frozen[1]:.2f}), ratio {ratio:.3f} (target {target_ratio}), "
                 f"{width * height / 1e6:.3f} mm2 (under 7)")
    cell_area = sum(masters[component["master"]]["width"] * masters[component["master"]]["height"] for component in cells)
    macro_area = sum(masters[component["master"]]["width"] * masters[component["master"]]["height"] for component in macros)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(settings["UTILIZATION_TARGET"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    report.check("utilization", abs(utilization - target) <= tolerance,
                 f"{utilization:.1f}% of the core (target {target:.0f} +/- {tolerance:.0f})")

    # Macros: count, orientation, halos, pins facing logic
    rings = [macro for macro in macros if macro["master"] == ring_macro]
    histograms = [macro for macro in macros if macro["master"] == histogram_macro]
    report.check("macro count", len(rings) == 6 and len(histograms) == 4, f"{len(rings)} ring and {len(histograms)} histogram macros")
    allowed = {ALLOWED_ORIENTATIONS[name] for name in settings["MACRO_ORIENTATIONS"].split()}
    wrong = [f"{macro['name']} {macro['orient']}" for macro in macros if macro["orient"] not in allowed]
    report.check("macro orientation", not wrong, "all R0 or MX" if not wrong else ", ".join(wrong))
    boxes = {macro["name"]: box_of(macro, masters[macro["master"]]) for macro in macros if macro["x"] is not None}
    short_halos = [macro["name"] for macro in macros if macro["halo"] is None or min(macro["halo"]) < halo - 1e-6]
    report.check("macro halo setting", not short_halos, f"halo of {halo:g} um on every macro" if not short_halos else f"missing or short on {', '.join(short_halos)}")
    crowded = [f"{first} {second}" for first in boxes for second in boxes if first < second and gap(boxes[first], boxes[second]) < halo - 1e-6]
    outside = [name for name, box in boxes.items() if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    report.check("macro spacing", not crowded and not outside,
                 "macros inside the core and a halo apart" if not crowded and not outside else f"too close: {crowded[:3]}, outside the core: {outside}")
    intruders = 0
    for cell in cells:
        if cell["x"] is None:
            continue
        master = masters[cell["master"]]
        box = (cell["x"], cell["y"], cell["x"] + master["width"], cell["y"] + master["height"])
        intruders += any(overlap(box, grow(macro_box, halo)) > 1e-6 for macro_box in boxes.values())
    report.check("macro keep-out", intruders == 0, f"{intruders} cells inside a macro or its halo")
    blind = []
    for macro in macros:
        edge = masters[macro["master"]]["pin_edge"]
        if macro["name"] not in boxes or macro["orient"] not in FACING or edge not in ("bottom", "top"):
            blind.append(macro["name"])
            continue
        facing = FACING[macro["orient"]] if edge == "bottom" else {"south": "north", "north": "south"}[FACING[macro["orient"]]]
        box = boxes[macro["name"]]
        reach = halo + 20.0
        band = (box[0], box[1] - reach, box[2], box[1]) if facing == "south" else (box[0], box[3], box[2], box[3] + reach)
        seen = band[1] >= core[1] - 1e-6 and band[3] <= core[3] + 1e-6
        seen = seen and not any(overlap(band, other) > 1e-6 for name, other in boxes.items() if name != macro["name"])
        seen = seen and any(cell["x"] is not None and band[0] <= cell["x"] <= band[2] and band[1] <= cell["y"] <= band[3] for cell in cells)
        if not seen:
            blind.append(macro["name"])
    report.check("macro pins face logic", not blind, "every pin edge opens onto placed cells" if not blind else ", ".join(blind))

    # Pins by side
    def side(pin):
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        return min(distances, key=distances.get)

    clocks = settings["CLOCK_PORTS"].split()
    placed_pins = [pin for pin in layout["pins"] if pin["x"] is not None]
    misplaced = []
    for pin in placed_pins:
        name = pin["name"]
        expected = "west" if WEST.match(name) else "east" if EAST.match(name) else "south"
        if side(pin) != expected:
            misplaced.append(f"{name} on {side(pin)}")
    report.check("pin sides", not misplaced and len(placed_pins) == len(layout["pins"]) and placed_pins,
                 f"{len(placed_pins)} pins on their interface's side" if not misplaced else f"{len(misplaced)} off their side, such as {', '.join(misplaced[:4])}")
    south = [pin for pin in placed_pins if side(pin) == "south"]
    clock_pins = [pin for pin in south if pin["name"] in clocks]
    others = [pin for pin in south if pin["name"] not in clocks]
    centre = (die[0] + die[2]) / 2.0
    near = clock_pins and all(abs(pin["x"] - centre) <= 0.05 * width for pin in clock_pins)
    eastmost = clock_pins and others and min(pin["x"] for pin in clock_pins) > max(pin["x"] for pin in others)
    report.check("clock pins", len(clock_pins) == len(clocks) and near and eastmost,
                 f"{len(clock_pins)} of {len(clocks)} clock pins on the south edge, east of the others and within 5% of the width from the centre")
    ring_rows = sorted({round(boxes[macro["name"]][1], 3) for macro in rings if macro["name"] in boxes})
    decoder = [pin for pin in placed_pins if EAST.match(pin["name"])]
    if len(ring_rows) >= 2:
        low = min(boxes[macro["name"]][3] for macro in rings if round(boxes[macro["name"]][1], 3) == ring_rows[0])
        high = ring_rows[-1]
        between = [pin for pin in decoder if low <= pin["y"] <= high and not any(box[1] <= pin["y"] <= box[3] for box in boxes.values())]
    else:
        between = []
    report.check("decoder pins in ring channels", decoder and len(between) == len(decoder),
                 f"{len(between)} of {len(decoder)} decoder pins between ring rows, clear of macros")

    # Layers
    top_signal = settings["MAX_ROUTING_LAYER"]
    signal_layers = layout["layers"]["signal"] | {pin["layer"] for pin in layout["pins"] if pin["layer"]}
    high_layers = sorted(layer for layer in signal_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index("Metal5"))
    report.check("signal layers", top_signal == "Metal5" and settings["MIN_ROUTING_LAYER"] in ("Metal1", "Metal2") and not high_layers,
                 f"routing {settings['MIN_ROUTING_LAYER']} to {top_signal}, signal shapes on {', '.join(sorted(signal_layers)) or 'none'}")
    report.check("TopMetal2 unused", "TopMetal2" not in layout["layers"]["special"] | signal_layers,
                 f"supply layers {', '.join(sorted(layout['layers']['special'])) or 'none'}")

    # Density by region
    ring_left = min((boxes[macro["name"]][0] for macro in rings if macro["name"] in boxes), default=core[2]) - halo
    regions = {"bank (west and centre)": (core[0], core[1], ring_left, core[3]), "ring channels (east)": (ring_left, core[1], core[2], core[3])}
    limit = float(settings["REGION_DENSITY_LIMIT"])
    for region_name, region in regions.items():
        free = sum(max(0.0, min(x + length, region[2]) - max(x, region[0])) * masters["site " + site]["height"]
                   for site, x, y, length in layout["rows"] if region[1] <= y < region[3])
        used = 0.0
        for cell in cells:
            if cell["x"] is not None and region[0] <= cell["x"] < region[2] and region[1] <= cell["y"] < region[3]:
                used += masters[cell["master"]]["width"] * masters[cell["master"]]["height"]
        density = used / free if free else 1.0
        report.check(f"density {region_name}", density <= limit, f"{100 * density:.1f}% of {free / 1e6:.3f} mm2 of rows (limit {100 * limit:.0f}%)")

    # Scan flops
    spare_prefix = settings["SPARE_PREFIX"] + "_"
    plain = [cell["name"] for cell in cells if re.match(r"sg13g2_dfrbp", cell["master"]) and not cell["name"].startswith(spare_prefix)
             and not fnmatch.fnmatchcase(cell["name"].replace("\\", ""), settings["SCAN_EXCLUDE"])]
    scan = sum(cell["master"].startswith("sg13g2_sdf") for cell in cells)
    report.check("scan flops", not plain and int(settings["SCAN_CHAINS"]) == 16,
                 f"{scan} scan flops, {len(plain)} plain flops outside the clock switch, {settings['SCAN_CHAINS']} chains set")

    check_spares(report, layout, masters, settings, cells)

    if arguments.chains:
        check_chains(report, layout, masters, settings)

    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
