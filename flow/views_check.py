#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
from pathlib import Path

CORNERS = ("ss", "ff")
MODES = ("func", "shift")
SRAM = "fakeram_256x128"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
METALS = [f"M{index}" for index in range(1, 10)]

# a setup, hold or insertion figure comes from the same timer on the same parasitics, so it must agree to
# rounding; a clock-to-output figure is a table that write_timing_model builds around the driver's load inside
# the tile, so the wire between the port buffer and the pin may move it by a few picoseconds
CHECK_TOLERANCE_PS = 0.5
DELAY_TOLERANCE_PS = 2.0
DELAY_TOLERANCE_SHARE = 0.02

# grid of the kit in microns
GRID = 0.001


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def fail(self, text):
        self.failures += 1
        self.lines.append(f"FAIL {text}")

    def note(self, text):
        self.lines.append(text)

    def section(self, title):
        self.lines.append("")
        self.lines.append(title)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# lef

def read_lef(path):
    lef = {"macro": None, "size": None, "origin": None, "pins": {}, "obstructions": {}}
    pin = None
    port_layer = None
    in_obstruction = False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            lef["macro"] = words[1]
        elif keyword == "SIZE" and pin is None:
            lef["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and pin is None:
            lef["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            lef["pins"][words[1]] = pin
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "LAYER":
            port_layer = words[1]
        elif keyword == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if in_obstruction:
                lef["obstructions"].setdefault(port_layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((port_layer, box))
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
            pin = None
        elif keyword == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    return lef


def check_lef(lef, report):
    report.section("LEF abstract")
    if lef["macro"] != "srsce":
        report.fail(f"LEF macro is {lef['macro']}, not srsce")
    if lef["size"] is None:
        report.fail("LEF has no SIZE")
    if not lef["pins"]:
        report.fail("LEF has no PIN")
    if not lef["obstructions"]:
        report.fail("LEF has no OBS")
    for name, pin in lef["pins"].items():
        if not pin["shapes"]:
            report.fail(f"LEF pin {name} has no shape")
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None:
            report.fail(f"LEF has no supply pin {name}")
            continue
        if pin["use"] != use:
            report.fail(f"LEF pin {name} is USE {pin['use']}, not {use}")
        layers = sorted({layer for layer, box in pin["shapes"]})
        if layers != ["M9"]:
            report.fail(f"LEF supply pin {name} lies on {', '.join(layers)}, where the M9 straps are the supply pins")
        report.note(f"{name}: {len(pin['shapes'])} straps on {', '.join(layers)}")
    if lef["size"]:
        origin = lef["origin"] or (0.0, 0.0)
        report.note(f"size {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um, origin {origin[0]:g} {origin[1]:g}")
    signal = [pin for name, pin in lef["pins"].items() if name not in SUPPLIES]
    by_layer = {}
    for pin in signal:
        for layer, box in pin["shapes"]:
            by_layer[layer] = by_layer.get(layer, 0) + 1
    report.note(f"{len(signal)} signal pins, shapes by layer: "
                + ", ".join(f"{layer} {by_layer[layer]}" for layer in sorted(by_layer)))
    report.note("obstructions by layer: "
                + ", ".join(f"{layer} {len(boxes)}" for layer, boxes in sorted(lef["obstructions"].items())))
    for layer in METALS:
        if layer not in lef["obstructions"]:
            report.fail(f"LEF has no obstruction on {layer}")


# gds

def check_gds(path, lef, report):
    report.section("GDS against the LEF")
    try:
        import klayout.db as kdb
    except ImportError as error:
        report.fail(f"klayout module not found ({error}); run with the flow's PYTHON_EXE")
        return
    # die area, and the pin and label purposes of every metal
    layer_map = kdb.LayerMap()
    layer_map.map(kdb.LayerInfo(235, 0), 0)
    for index, metal in enumerate(METALS):
        number = int(metal[1:]) * 10
        layer_map.map(kdb.LayerInfo(number, 2), 2 * index + 1)
        layer_map.map(kdb.LayerInfo(number, 251), 2 * index + 2)
    options = kdb.LoadLayoutOptions()
    options.set_layer_map(layer_map, False)
    layout = kdb.Layout()
    layout.read(str(path), options)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["srsce"]:
        report.fail(f"GDS top cells are {tops}, not srsce")
        return
    top = layout.top_cell()
    unit = layout.dbu

    def layer_region(number, datatype):
        index = layout.find_layer(number, datatype)
        region = kdb.Region()
        if index is not None:
            region.insert(top.shapes(index))
        return region

    def layer_texts(number, datatype):
        index = layout.find_layer(number, datatype)
        texts = []
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    texts.append((shape.text_string, shape.text_pos.x * unit, shape.text_pos.y * unit))
        return texts

    die = layer_region(235, 0)
    outline = die.bbox() if not die.is_empty() else top.bbox()
    width = outline.width() * unit
    height = outline.height() * unit
    report.note(f"GDS outline {width:.3f} x {height:.3f} um at ({outline.left * unit:.3f}, {outline.bottom * unit:.3f})"
                + ("" if not die.is_empty() else " (cell bounds, no die area layer)"))
    if lef["size"] and (abs(width - lef["size"][0]) > GRID or abs(height - lef["size"][1]) > GRID):
        report.fail(f"LEF size {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um differs from the GDS outline")
    origin = lef["origin"] or (0.0, 0.0)
    if abs(outline.left * unit + origin[0]) > GRID or abs(outline.bottom * unit + origin[1]) > GRID:
        report.fail(f"LEF origin {origin} does not put the GDS outline at the macro's origin")

    pin_shapes = {}
    labels = {}
    for metal in METALS:
        number = int(metal[1:]) * 10
        pin_shapes[metal] = layer_region(number, 251)
        for text, x, y in layer_texts(number, 2) + layer_texts(number, 251):
            labels.setdefault(text, []).append((metal, x, y))
    matched = 0
    for name, pin in lef["pins"].items():
        found = labels.get(name, [])
        if not found:
            report.fail(f"LEF pin {name} has no label in the GDS")
            continue
        for layer, box in pin["shapes"]:
            shape = kdb.Region(kdb.Box(*(round(value / unit) for value in box)))
            if layer not in pin_shapes or not (shape - pin_shapes[layer]).is_empty():
                report.fail(f"LEF pin {name} shape {box} on {layer} is not a pin shape in the GDS")
        inside = [(metal, x, y) for metal, x, y in found
                  if any(metal == layer and box[0] - GRID <= x <= box[2] + GRID and box[1] - GRID <= y <= box[3] + GRID
                         for layer, box in pin["shapes"])]
        if not inside:
            report.fail(f"GDS label {name} lies on no shape of the LEF pin")
        else:
            matched += 1
    for name in sorted(set(labels) - set(lef["pins"])):
        report.fail(f"GDS label {name} is no pin of the LEF")
    report.note(f"{matched} of {len(lef['pins'])} LEF pins found in the GDS with their label and shapes")


# netlists

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((\.|\))")


def read_netlist(path):
    ports = {}
    masters = {}
    wires = 0
    module = None
    for line in path.open():
        if module is None:
            match = re.match(r"\s*module\s+(\S+)", line)
            if match:
                module = match.group(1)
            continue
        if line.startswith("endmodule"):
            break
        match = DECLARATION.match(line)
        if match:
            direction, msb, lsb, names = match.groups()
            for name in names.split(","):
                for bit in bits(name.strip(), None if msb is None else int(msb), None if lsb is None else int(lsb)):
                    if direction == "wire":
                        wires += 1
                    else:
                        ports[bit] = direction
            continue
        match = INSTANCE.match(line)
        if match:
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return module, ports, masters, wires


PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TIE = re.compile(r"^TIE")


def check_netlists(views, lef, report):
    report.section("netlists")
    result = {}
    for name in ("srsce.v", "srsce_physical.v"):
        module, ports, masters, wires = read_netlist(views / name)
        if module != "srsce":
            report.fail(f"{name} has module {module}, not srsce")
        if not masters:
            report.fail(f"{name} has no cell instance")
        physical = sum(count for master, count in masters.items() if PHYSICAL.match(master))
        ties = sum(count for master, count in masters.items() if TIE.match(master))
        report.note(f"{name}: {sum(masters.values())} instances, {physical} fill, decap and tap, {ties} tie, "
                    f"{len(ports)} port bits")
        result[name] = (ports, masters, physical, wires)
    functional, physical = result["srsce.v"], result["srsce_physical.v"]
    if functional[2]:
        report.fail(f"srsce.v holds {functional[2]} fill, decap or tap cells")
    if not physical[2]:
        report.fail("srsce_physical.v holds no fill, decap or tap cell")
    logic = {master: count for master, count in physical[1].items() if not PHYSICAL.match(master)}
    if logic != functional[1]:
        report.fail("srsce_physical.v and srsce.v differ in their logic cells")

    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    signal = {name: pin for name, pin in lef["pins"].items() if name not in SUPPLIES}
    for name, ports in (("srsce.v", functional[0]), ("srsce_physical.v", physical[0])):
        expected = dict(signal)
        if name == "srsce_physical.v":
            expected.update({supply: lef["pins"][supply] for supply in SUPPLIES if supply in lef["pins"]})
        for port in sorted(set(ports) - set(expected)):
            report.fail(f"{name} port {port} is no pin of the LEF")
        for port in sorted(set(expected) - set(ports)):
            report.fail(f"LEF pin {port} is no port of {name}")
        for port in sorted(set(ports) & set(expected)):
            if directions[ports[port]] != expected[port]["direction"]:
                report.fail(f"{name} port {port} is {ports[port]}, LEF pin is {expected[port]['direction']}")
    return functional[0], len(functional[0]) + functional[3]


# liberty

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        match = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{$", line)
        if match:
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        if line == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}:{number}: unbalanced braces")
            continue
        match = re.match(r"^(\w+)\s*:\s*(.*?)\s*;?$", line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
            continue
        match = re.match(r"^(\w+)\s*\((.*)\)\s*;?$", line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2)
            continue
        raise ValueError(f"{path}:{number}: unread line: {line}")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace('"', " ").replace(",", " "))]


def interpolate(axis, values, at):
    if len(values) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if at <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)
    return values[-1]


def table_value(table, load):
    values = numbers(table.attributes.get("values", ""))
    if "index_1" in table.attributes:
        return interpolate(numbers(table.attributes["index_1"]), values, load)
    return values[0]


KINDS = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "rising_edge": ("clock to output", "rise"), "falling_edge": ("clock to output", "fall"),
    "combinational": ("combinational", None),
    "min_clock_tree_path": ("insertion min", None), "max_clock_tree_path": ("insertion max", None),
}


def model_arcs(library, load, report, label):
    cells = [cell for cell in library.find("cell") if cell.name == "srsce"]
    if len(cells) != 1:
        report.fail(f"{label} has no cell srsce")
        return {}, {}
    ports = {}
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        members = bus.find("pin")
        if not members:
            report.fail(f"{label} bus {bus.name} lists no pins")
        for member in members:
            member.attributes.setdefault("direction", bus.attributes.get("direction"))
        pins.extend(members)
    arcs = {}
    for pin in pins:
        ports[pin.name] = pin.attributes.get("direction")
        # a timer adds an output pin's own capacitance, the net inside the tile, to the outside load
        own = float(pin.attributes.get("capacitance", 0)) if pin.attributes.get("direction") == "output" else 0.0
        for timing in pin.find("timing"):
            kind, edge = KINDS.get(timing.attributes.get("timing_type", "combinational"), (None, None))
            if kind is None:
                report.fail(f"{label} pin {pin.name} has an arc of unknown type {timing.attributes.get('timing_type')}")
                continue
            related = timing.attributes.get("related_pin", pin.name).strip('"')
            sense = timing.attributes.get("timing_sense", "")
            for table in timing.groups:
                if table.kind in ("cell_rise", "rise_constraint"):
                    rf = "rise"
                elif table.kind in ("cell_fall", "fall_constraint"):
                    rf = "fall"
                else:
                    continue
                key = (pin.name, related, kind, edge or (sense if kind.startswith("insertion") else ""), rf)
                value = table_value(table, load + own)
                # several unate arcs of one insertion: the model's bound is the widest
                if key in arcs:
                    value = max(value, arcs[key]) if kind != "insertion min" else min(value, arcs[key])
                arcs[key] = value
    return ports, arcs


# flat timing

def flat_arcs(flat, report, label):
    arcs = {}
    estimates = set()
    clock_ports = flat["clocks"]
    srams = set(flat["srams"])

    def keep(key, value, estimate, larger=True):
        if key not in arcs or (value > arcs[key] if larger else value < arcs[key]):
            arcs[key] = value
        if estimate:
            estimates.add(key)

    for entry in flat["inputs"]:
        kind = entry["kind"]
        if kind in ("setup", "hold"):
            for port in clock_ports[entry["to"]]:
                keep((entry["port"], port, kind, entry["edge"], entry["rf"]), entry["value_ps"], entry["sram"])
        elif kind == "combinational":
            if entry["min_max"] == "max":
                keep((entry["to"], entry["port"], kind, "", entry["edge"]), entry["value_ps"], entry["sram"])
        else:
            report.fail(f"{label}: path from {entry['port']} to {entry['to']} is of a kind that is not compared")

    for entry in flat["outputs"]:
        for port in clock_ports[entry["clock"]]:
            key = (entry["port"], port, "clock to output", entry["edge"], entry["rf"])
            keep(key, entry["delay_ps"], entry["sram"])

    clock = None
    edge = None
    latency_pins = []
    for line in flat["clock_latency"].splitlines():
        match = re.match(r"^Clock (\S+)", line)
        if match:
            clock = match.group(1)
            continue
        match = re.match(r"^(rise|fall) -> (rise|fall)", line)
        if match:
            edge = match.group(1), match.group(2)
            latency_pins = []
            continue
        match = re.search(r"network latency (\S+)", line)
        if match:
            latency_pins.append(match.group(1))
            continue
        match = re.match(r"^\s*([-0-9.]+)\s+([-0-9.]+) latency$", line)
        if match and clock and edge:
            estimate = any(pin.rsplit("/", 1)[0] in srams for pin in latency_pins)
            sense = "positive_unate" if edge[0] == edge[1] else "negative_unate"
            for port in clock_ports[clock]:
                keep((port, port, "insertion min", sense, edge[1]), float(match.group(1)), estimate, larger=False)
                keep((port, port, "insertion max", sense, edge[1]), float(match.group(2)), estimate)
    if not any(key[2].startswith("insertion") for key in arcs):
        report.fail(f"{label}: no clock insertion read from the flat timing")
    return arcs, estimates


def check_models(views, work, netlist_ports, report):
    deviations = {}
    for corner in CORNERS:
        label = f"srsce_{corner}.lib"
        report.section(f"timing model {label} against the flat timing at {corner.upper()}")
        flat_path = work / f"flat_{corner}_model.json"
        if not flat_path.is_file():
            report.fail(f"{flat_path} is missing: the flat timing at {corner.upper()} has not been run")
            continue
        flat = json.loads(flat_path.read_text())
        try:
            library = read_liberty(views / label)
        except (OSError, ValueError) as error:
            report.fail(f"{label} can't be read: {error}")
            continue
        libraries = library.find("library")
        if len(libraries) != 1:
            report.fail(f"{label} holds {len(libraries)} libraries")
            continue
        model = libraries[0]

        # the model's operating point is that of the corner's cell library
        cells = flat["libraries"][0]
        opener = gzip.open if cells.endswith(".gz") else open
        with opener(cells, "rt") as file:
            head = file.read(20000)
        for attribute in ("nom_voltage", "nom_temperature", "nom_process"):
            expected = re.search(rf"{attribute}\s*:\s*([-0-9.]+)", head)
            found = model.attributes.get(attribute)
            if expected is None or found is None or abs(float(found) - float(expected.group(1))) > 1e-6:
                report.fail(f"{label} {attribute} is {found}, the corner's cells have "
                            f"{expected.group(1) if expected else 'none'}")
        report.note(f"operating point {model.attributes.get('nom_voltage')} V, "
                    f"{model.attributes.get('nom_temperature')} C; flat cells from {Path(cells).name}")

        load = flat["port_load_ff"]
        report.note(f"tolerance {CHECK_TOLERANCE_PS} ps on setup, hold and insertion, {DELAY_TOLERANCE_PS} ps and "
                    f"{DELAY_TOLERANCE_SHARE:.0%} on clock to output at {load} fF outside each output pin")
        ports, arcs = model_arcs(model, load, report, label)
        directions = {"input": "input", "output": "output", "inout": "inout"}
        for port in sorted(set(netlist_ports) - set(ports)):
            report.fail(f"{label} has no pin {port}")
        # write_timing_model keeps the supply ports of the database as pins without arcs
        for port in sorted(set(ports) - set(netlist_ports)):
            if port in SUPPLIES and not any(key[0] == port or key[1] == port for key in arcs):
                report.note(f"{label} pin {port} is the supply port, with no arc")
            else:
                report.fail(f"{label} pin {port} is no port of the netlist")
        for port in sorted(set(ports) & set(netlist_ports)):
            if ports[port] != directions[netlist_ports[port]]:
                report.fail(f"{label} pin {port} is {ports[port]}, the netlist's port is {netlist_ports[port]}")

        reference, estimates = flat_arcs(flat, report, label)
        worst = {}
        for key in sorted(set(arcs) | set(reference)):
            text = f"{key[2]} {key[1]} -> {key[0]} ({key[3]}, {key[4]})"
            if key not in reference:
                report.fail(f"{label} arc {text} has no flat path")
                continue
            if key not in arcs:
                report.fail(f"{label} lacks the arc {text} of the flat timing")
                continue
            difference = arcs[key] - reference[key]
            if key[2] == "clock to output":
                limit = DELAY_TOLERANCE_PS + DELAY_TOLERANCE_SHARE * abs(reference[key])
            else:
                limit = CHECK_TOLERANCE_PS
            estimate = " (estimate: typical-only SRAM model)" if key in estimates else ""
            if abs(difference) > limit:
                report.fail(f"{label} {text}: model {arcs[key]:.2f} ps, flat {reference[key]:.2f} ps, "
                            f"off by {difference:+.2f} ps, limit {limit:.2f}{estimate}")
            kind = key[2].split()[0] if key[2].startswith("insertion") else key[2]
            if kind not in worst or abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, text, arcs[key], reference[key], estimate)
        counts = {}
        for key in arcs:
            counts[key[2]] = counts.get(key[2], 0) + 1
        report.note(f"{len(ports)} pins, {len(arcs)} arc values ("
                    + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
                    + f"), outputs at {load} fF; {len(estimates & set(arcs))} rest on the typical-only SRAM model")
        for kind, (difference, text, value, flat_value, estimate) in sorted(worst.items()):
            report.note(f"largest {kind} deviation {difference:+.2f} ps: {text}, model {value:.2f}, "
                        f"flat {flat_value:.2f}{estimate}")
        for key in sorted(estimates & set(arcs)):
            report.note(f"estimate: {key[2]} {key[1]} -> {key[0]} ({key[3]}, {key[4]}) {arcs[key]:.2f} ps "
                        "rests on the typical-only SRAM model")
        deviations[corner] = worst
    return deviations


# constraints and parasitics

def check_constraints(views, work, root, report):
    report.section("mode constraints on the netlist and parasitics")
    for mode in MODES:
        check_standalone(views / f"srsce_{mode}.sdc", root / "constraints" / f"srsce_{mode}.sdc", report)
        for corner in CORNERS:
            path = work / f"flat_{corner}_{mode}.json"
            if not path.is_file():
                report.fail(f"{path} is missing: mode {mode} has not been loaded at {corner.upper()}")
                continue
            flat = json.loads(path.read_text())
            keys = ("annotation", "unannotated_loaded", "unmatched", "check_setup", "unconstrained", "setup_slack_ps", "setup_sram",
                    "hold_slack_ps", "hold_sram", "procedures_before", "procedures_after")
            absent = [key for key in keys if key not in flat]
            if absent:
                report.fail(f"{path.name} lacks {', '.join(absent)}")
                continue
            if flat["procedures_before"] or flat["procedures_after"]:
                report.fail(f"{mode} at {corner.upper()}: the flat session had sign-off's SDC procedures "
                            f"({flat['procedures_before']} before reading the view, {flat['procedures_after']} after)")
            counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", flat["annotation"])
            loaded = flat["unannotated_loaded"]
            if len(counts) != 2:
                report.fail(f"{mode} at {corner.upper()}: parasitic annotation report not read")
            elif loaded:
                report.fail(f"{mode} at {corner.upper()}: {len(loaded)} drivers of loaded nets have no parasitics: "
                            + ", ".join(loaded[:8]) + (" and more" if len(loaded) > 8 else ""))
            else:
                report.note(f"{mode} at {corner.upper()}: every driver of a loaded net annotated ("
                            + ", ".join(f"{count} {kind}" for count, kind in counts) + " drivers in all)")
            for item in flat["unmatched"]:
                report.fail(f"{mode} at {corner.upper()}: constraint matches nothing: {item}")
            if flat["check_setup"].strip():
                lines = flat["check_setup"].strip().splitlines()
                shown = "\n".join(lines[:12]) + (f"\n  ({len(lines) - 12} more lines)" if len(lines) > 12 else "")
                report.fail(f"{mode} at {corner.upper()}: check_setup reports\n{shown}")
            unconstrained = flat["unconstrained"].split("group unconstrained", 1)
            if len(unconstrained) > 1:
                endpoints = [line.split()[0] for line in unconstrained[1].splitlines() if "INF" in line]
                report.fail(f"{mode} at {corner.upper()}: report_checks -unconstrained finds unconstrained endpoints: "
                            + ", ".join(endpoints[:8]) + (" and more" if len(endpoints) > 8 else ""))
            marks = {name: " (estimate: typical-only SRAM model)" if flat[f"{name}_sram"] else ""
                     for name in ("setup", "hold")}
            report.note(f"{mode} at {corner.upper()}: {len(flat['unmatched'])} unmatched, check_setup "
                        f"{'clean' if not flat['check_setup'].strip() else 'not clean'}, worst setup slack "
                        f"{flat['setup_slack_ps']:.1f} ps{marks['setup']}, worst hold slack "
                        f"{flat['hold_slack_ps']:.1f} ps{marks['hold']}")


def check_standalone(copy, source, report):
    """A mode's view stands alone: it sources no file and calls no procedure of sign-off's, and every clock whose
    budgets the project's constraints take from at_mean_arrival has its register named, with a comment."""
    if not copy.is_file():
        return
    lines = copy.read_text().splitlines()
    body = [(number, line) for number, line in enumerate(lines, 1) if not line.strip().startswith("#")]
    for number, line in body:
        if re.match(r"\s*source\b", line) or re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b|\{\*\}\$", line):
            report.fail(f"{copy.name}:{number}: the view does not stand alone: {line.strip()}")
    clocks = re.findall(r"^\s*set\s+\w+\s+\[at_mean_arrival\s+(\w+)\]", source.read_text(), re.M)
    for clock in sorted(set(clocks)):
        comments = [line for line in lines if re.match(rf"#\s*{clock}: budgets count from \S+", line)]
        named = [line for _, line in body if re.search(rf"-clock {clock} -reference_pin \[get_pins \{{[^}}]+\}}\]", line)]
        if len(comments) != 1 or not named:
            report.fail(f"{copy.name}: {clock}'s reference register is not named ({len(comments)} comments, "
                        f"{len(named)} budgets with a reference pin)")
        else:
            report.note(f"{copy.name}: {comments[0].lstrip('# ')}; {len(named)} budgets name it")


def check_spef(views, netlist_ports, netlist_nets, report):
    report.section("parasitics")
    for corner in CORNERS:
        path = views / f"srsce_{corner}.spef"
        design = None
        program = None
        nets = 0
        ports = []
        names = {}
        section = None
        with path.open() as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "*D_NET":
                    nets += 1
                    section = None
                elif nets:
                    continue
                elif head == "*DESIGN":
                    design = words[1].strip('"')
                elif head == "*PROGRAM":
                    program = " ".join(words[1:]).strip('"')
                elif head in ("*NAME_MAP", "*PORTS"):
                    section = head
                elif re.match(r"^\*[A-Z_]+$", head):
                    section = None
                elif section == "*NAME_MAP" and len(words) == 2:
                    names[head] = words[1]
                elif section == "*PORTS":
                    ports.append(head)
        ports = {names.get(port, port).replace("\\", "") for port in ports}
        if design != "srsce":
            report.fail(f"{path.name} is for design {design}, not srsce")
        if nets == 0:
            report.fail(f"{path.name} has no net")
        missing = set(netlist_ports) - ports
        if missing:
            report.fail(f"{path.name} lacks {len(missing)} ports, e.g. {sorted(missing)[0]}")
        # nets of the netlist that no cell pin joins, and the tie nets, may go without parasitics
        if nets < 0.9 * netlist_nets:
            report.fail(f"{path.name} holds {nets} nets of the netlist's {netlist_nets}")
        report.note(f"{path.name}: {nets} nets of the netlist's {netlist_nets}, {len(ports)} ports, written by {program}")


def run_check(views, work, root, parasitics):
    report = Report()
    if parasitics == "placement":
        report.note("parasitics are the placement's wire estimates, so these views serve integration trials only")
    else:
        report.note("parasitics are the final stage's extraction, one process corner for both timing corners")
    expected = ["srsce.gds", "srsce.lef", "srsce.v", "srsce_physical.v", "srsce_func.sdc", "srsce_shift.sdc"]
    expected += [f"srsce_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    report.section(f"views in {views}")
    missing = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
    for name in missing:
        report.fail(f"{name} is missing or empty")
    for name in expected:
        if name not in missing:
            report.note(f"{name}: {(views / name).stat().st_size} bytes")

    steps = []
    if "srsce.lef" not in missing:
        lef = read_lef(views / "srsce.lef")
        steps.append(lambda: check_lef(lef, report))
        if "srsce.gds" not in missing:
            steps.append(lambda: check_gds(views / "srsce.gds", lef, report))
        if "srsce.v" not in missing and "srsce_physical.v" not in missing:
            ports = {}
            nets = []

            def netlists():
                found, count = check_netlists(views, lef, report)
                ports.update(found)
                nets.append(count)
            steps.append(netlists)
            if not any(name.endswith(".spef") for name in missing):
                steps.append(lambda: check_spef(views, ports, nets[0], report))
            if not any(name.endswith(".lib") for name in missing):
                steps.append(lambda: check_models(views, work, ports, report))
    steps.append(lambda: check_constraints(views, work, root, report))
    for step in steps:
        try:
            step()
        except Exception as error:
            report.fail(f"check stopped: {type(error).__name__}: {error}")
    report.section(f"views check: {'FAIL, ' + str(report.failures) + ' items' if report.failures else 'PASS'}")
    return report


def replace_once(path, pattern, replacement, flags=0):
    text = path.read_text()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise ValueError(f"{path.name}: no match for {pattern}")
    path.write_text(changed)


def selftest(views, work, root, parasitics, scratch):
    lef = read_lef(views / "srsce.lef")
    pin = "s_axis_tvalid" if "s_axis_tvalid" in lef["pins"] else sorted(lef["pins"])[0]
    escaped = re.escape(pin)

    def rename_pin(folder):
        replace_once(folder / "srsce.lef", rf"(?m)^(\s*PIN ){escaped}$", rf"\g<1>{pin}_renamed")
        replace_once(folder / "srsce.lef", rf"(?m)^(\s*END ){escaped}$", rf"\g<1>{pin}_renamed")

    def drop_obstructions(folder):
        replace_once(folder / "srsce.lef", r"(?ms)^\s*OBS\n.*?^\s*END\n", "")

    def shift_arc(corner):
        def change(folder):
            # the first setup constraint of the model grows by 20 ps
            replace_once(folder / f"srsce_{corner}.lib",
                         r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)',
                         lambda match: f"{match.group(1)}{float(match.group(2)) + 20.0:.5f}")
        return change

    def drop_spef(folder):
        (folder / "srsce_ff.spef").unlink()

    def source_procedures(folder):
        text = (folder / "srsce_func.sdc").read_text()
        (folder / "srsce_func.sdc").write_text("source /opt/signoff/sdc.tcl\n" + text)

    cases = [
        ("renamed LEF pin", ["srsce.lef"], rename_pin, f"GDS label {pin} is no pin of the LEF"),
        ("LEF without obstructions", ["srsce.lef"], drop_obstructions, "LEF has no OBS"),
        ("shifted setup arc at SS", ["srsce_ss.lib"], shift_arc("ss"), "srsce_ss.lib setup"),
        ("shifted setup arc at FF", ["srsce_ff.lib"], shift_arc("ff"), "srsce_ff.lib setup"),
        ("missing FF parasitics", [], drop_spef, "srsce_ff.spef is missing"),
        ("functional constraints that source a file", ["srsce_func.sdc"], source_procedures,
         "srsce_func.sdc:1: the view does not stand alone"),
    ]
    lines = []
    failures = 0
    for title, copies, corrupt, expected in [("clean copy", [], None, None)] + cases:
        folder = scratch / re.sub(r"\W+", "_", title)
        if folder.exists():
            for item in folder.iterdir():
                item.unlink()
        folder.mkdir(parents=True, exist_ok=True)
        for item in views.iterdir():
            if item.is_file():
                target = folder / item.name
                if item.name in copies:
                    target.write_bytes(item.read_bytes())
                else:
                    target.symlink_to(item.resolve())
        if corrupt:
            corrupt(folder)
        report = run_check(folder, work, root, parasitics)
        (folder / "views_check.rpt").write_text("\n".join(report.lines) + "\n")
        found = [line for line in report.lines if line.startswith("FAIL") and expected and expected in line]
        if corrupt is None:
            good = report.failures == 0
            outcome = "passes" if good else f"fails with {report.failures} items, so no fault can be shown"
        else:
            good = report.failures > 0 and bool(found)
            outcome = f"fails: {found[0]}" if good else (
                "passes" if report.failures == 0 else f"fails, but not on the fault ({report.lines[-1].strip()})")
        failures += not good
        lines.append(f"{'ok  ' if good else 'MISS'} {title}: check {outcome}")
    lines.append(f"views selftest: {'PASS' if failures == 0 else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    (scratch / "views_selftest.rpt").write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--work", help="flat timing figures (default VIEWS/work)")
    parser.add_argument("--parasitics", choices=("extracted", "placement"), default="extracted")
    parser.add_argument("--selftest", metavar="SCRATCH", help="run the check on corrupted copies in SCRATCH")
    arguments = parser.parse_args()
    views = Path(arguments.views)
    work = Path(arguments.work) if arguments.work else views / "work"
    root = Path(__file__).resolve().parent.parent
    if arguments.selftest:
        return selftest(views, work, root, arguments.parasitics, Path(arguments.selftest))
    report = run_check(views, work, root, arguments.parasitics)
    text = "\n".join(report.lines).lstrip() + "\n"
    work.mkdir(parents=True, exist_ok=True)
    (work / "views_check.rpt").write_text(text)
    sys.stdout.write(text)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
