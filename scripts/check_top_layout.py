#!/usr/bin/env python3
"""Layout targets of the top"""

import argparse
import re
import sys

PARTITION = "peq_lane"
KERNEL_BANK = "fakeram7_64x256"
HISTORY = "fakeram_256x128"

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
TURNED = ("W", "E", "FW", "FE")

# Pin order by edge
SIDES = {
    "west": [r"lane[0-3]_data\[\d+\]", r"lane[0-3]_frame", r"fwd_clk[0-3]"],
    "north": [r"s_axi_.*", r"axi_clk", r"axi_rst_n", r"core_clk", r"core_rst_n"],
    "east": [r"out_valid", r"out_data\[\d+\]", r"fec_trigger"],
    "south": [r"scan_clk", r"test_mode", r"scan_en", r"scan_in.*", r"scan_out.*"],
}

DEF_SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SLOTS",
                    "SCANCHAINS", "STYLES", "PINPROPERTIES", "BEGINEXT")
TOP_STATEMENTS = ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                  "TRACKS", "GCELLGRID")
ROUTE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
PLACE_KEYS = ("PLACED", "FIXED", "FIRM", "COVER")


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


class TopLayout:
    """The parts of the LEFs and the DEF that the checks read"""

    def __init__(self, lef_paths):
        self.masters = {}
        self.sites = {}
        self.layers = []
        self.vias = {}
        for path in lef_paths:
            self.read_lef(path)
        if not self.layers:
            raise CheckError("no routing layer in the LEF files")
        self.rank = {name: index for index, name in enumerate(self.layers)}
        self.vias = {name: self.routing_layers(name, layers) for name, layers in self.vias.items()}

        self.scale = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {"NETS": {}, "SPECIALNETS": {}}
        self.declared = {}
        self.def_vias = set()

    def routing_layers(self, via, layers):
        metals = [layer for layer in layers if layer in self.rank]
        if not metals:
            raise CheckError(f"via {via} has no routing layer")
        return metals

    # LEF: routing layers in order, vias, sites and macros

    def read_lef(self, path):
        block = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if block is None:
                    keyword = words[0]
                    if keyword == "MACRO" and len(words) == 2:
                        block = ("MACRO", words[1])
                        self.masters[words[1]] = {"class": None, "size": None}
                    elif keyword == "SITE" and len(words) == 2:
                        block = ("SITE", words[1])
                    elif keyword == "LAYER" and len(words) == 2:
                        block = ("LAYER", words[1])
                    elif keyword == "VIA" and len(words) >= 2 and words[-1] != ";":
                        block = ("VIA", words[1])
                        self.vias[words[1]] = []
                    elif keyword in ("VIARULE", "NONDEFAULTRULE") and len(words) >= 2:
                        block = ("SKIP", words[1])
                    elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING") and len(words) == 1:
                        block = ("SKIP", keyword)
                    continue

                kind, name = block
                if words[0] == "END" and words[1:2] == [name]:
                    block = None
                elif kind == "MACRO" and words[0] == "CLASS" and self.masters[name]["class"] is None:
                    self.masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif kind in ("MACRO", "SITE") and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        self.masters[name]["size"] = size
                    else:
                        self.sites[name] = size
                elif kind == "LAYER" and words[:2] == ["TYPE", "ROUTING"] and name not in self.layers:
                    self.layers.append(name)
                elif kind == "VIA" and words[0] == "LAYER" and len(words) >= 2:
                    self.vias[name].append(words[1])

    # DEF, read as a stream of statements

    def read_def(self, path):
        section = None
        statement = []
        start = 0
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue

                if section is None:
                    section = self.read_top_statement(path, number, words)
                    if section in DEF_SECTIONS:
                        self.declared[section] = int(words[1]) if len(words) == 3 and words[1].isdigit() else None
                    continue

                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    if statement:
                        raise CheckError(f"{path}:{start}: statement {' '.join(statement[:2])} in {section} has no "
                                         f"closing ';'")
                    section = None
                    continue
                if section in SKIPPED_SECTIONS:
                    continue

                # A statement begins with a dash, and no other one may begin before its ';'
                if words[0] == "-":
                    if statement:
                        raise CheckError(f"{path}:{start}: statement {' '.join(statement[:2])} in {section} has no "
                                         f"closing ';'")
                    start = number
                elif not statement:
                    raise CheckError(f"{path}:{number}: unparsed line in {section}: {line.strip()}")
                if ";" not in words:
                    statement.extend(words)
                    continue
                for word in words:
                    if word == ";":
                        self.read_statement(path, start, section, statement)
                        statement = []
                    else:
                        statement.append(word)

        if section is not None:
            raise CheckError(f"{path}: section {section} has no END")
        if self.scale is None or self.die is None:
            raise CheckError(f"{path}: no UNITS or DIEAREA")
        # A DEF without vias of its own may leave out VIAS
        self.declared.setdefault("VIAS", 0)
        for name in DEF_SECTIONS:
            if name not in self.declared:
                raise CheckError(f"{path}: no {name} section")
        counts = {
            "VIAS": len(self.def_vias),
            "COMPONENTS": len(self.components),
            "PINS": len(self.pins),
            "SPECIALNETS": len(self.nets["SPECIALNETS"]),
            "NETS": len(self.nets["NETS"]),
        }
        for name, count in counts.items():
            if self.declared[name] != count:
                raise CheckError(f"{path}: {name} declares {self.declared[name]} statements, {count} were read")
        if not self.rows:
            raise CheckError(f"{path}: no ROW statements")

    def read_top_statement(self, path, number, words):
        keyword = words[0]
        if keyword in DEF_SECTIONS or keyword in SKIPPED_SECTIONS:
            return keyword
        if keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            self.scale = float(words[3])
        elif keyword == "DIEAREA":
            points = self.points(words[1:-1])
            if len(points) != 2 or words[-1] != ";":
                raise CheckError(f"{path}:{number}: DIEAREA is no rectangle")
            (x0, y0), (x1, y1) = points
            self.die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        elif keyword == "ROW":
            self.read_row(path, number, words)
        elif keyword == "END" and words[1:] == ["DESIGN"]:
            pass
        elif keyword not in TOP_STATEMENTS:
            raise CheckError(f"{path}:{number}: unparsed line: {' '.join(words)}")
        return None

    def points(self, words):
        if self.scale is None:
            raise CheckError("coordinates before UNITS")
        text = " ".join(words)
        if not re.fullmatch(r"(\( -?\d+ -?\d+ \) ?)+", text):
            raise CheckError(f"unparsed points: {text}")
        return [(int(x) / self.scale, int(y) / self.scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", text)]

    def read_row(self, path, number, words):
        match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+)(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)?"
                             r"(?: \+ PROPERTY .*)? ;", " ".join(words))
        if not match:
            raise CheckError(f"{path}:{number}: unparsed ROW: {' '.join(words)}")
        name, site, x, y, orient, across, up, step_x, step_y = match.groups()
        if site not in self.sites:
            raise CheckError(f"{path}:{number}: site {site} of row {name} is in no LEF")
        width, height = self.sites[site]
        across, up = int(across or 1), int(up or 1)
        step_x = int(step_x) / self.scale if step_x else width
        step_y = int(step_y) / self.scale if step_y else height
        x0, y0 = int(x) / self.scale, int(y) / self.scale
        box = (x0, y0, x0 + (across - 1) * step_x + width, y0 + (up - 1) * step_y + height)
        self.rows.append({"name": name, "sites": across * up, "area": across * up * width * height, "box": box})

    def read_statement(self, path, start, section, words):
        if len(words) < 2 or words[0] != "-":
            raise CheckError(f"{path}:{start}: unparsed statement in {section}: {' '.join(words[:8])}")
        try:
            if section == "COMPONENTS":
                self.read_component(words)
            elif section == "PINS":
                self.read_pin(words)
            elif section in ("NETS", "SPECIALNETS"):
                self.read_net(section, words)
            else:
                self.read_via(words)
        except (IndexError, ValueError) as error:
            raise CheckError(f"{path}:{start}: unparsed {section} statement {words[1]}: {error}")
        except CheckError as error:
            raise CheckError(f"{path}:{start}: {error}")

    # Components: master, status, place and orientation

    def read_component(self, words):
        name = unescape(words[1])
        if len(words) < 3 or words[2] == "+":
            raise CheckError(f"component {name} has no master")
        if name in self.components:
            raise CheckError(f"component {name} appears twice")
        component = {"master": words[2], "status": None, "place": None, "orient": None}
        for group in self.groups(words[3:], name):
            if group[0] in PLACE_KEYS:
                if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENTATIONS:
                    raise CheckError(f"component {name}: unparsed {' '.join(group)}")
                component["status"] = group[0]
                component["place"] = (int(group[2]) / self.scale, int(group[3]) / self.scale)
                component["orient"] = group[5]
            elif group[0] == "UNPLACED":
                component["status"] = "UNPLACED"
        self.components[name] = component

    @staticmethod
    def groups(words, name):
        if words and words[0] != "+":
            raise CheckError(f"{name}: unparsed {' '.join(words[:6])}")
        groups = []
        for word in words:
            if word == "+":
                groups.append([])
            else:
                groups[-1].append(word)
        if any(not group for group in groups):
            raise CheckError(f"{name}: a '+' without a keyword")
        return groups

    # Pins: net, use, and each port's shapes and place

    def read_pin(self, words):
        name = unescape(words[1])
        if name in self.pins:
            raise CheckError(f"pin {name} appears twice")
        pin = {"special": False, "use": "SIGNAL", "ports": []}
        port = None
        for group in self.groups(words[2:], f"pin {name}"):
            keyword = group[0]
            if keyword == "PORT" or port is None and keyword in ("LAYER", "POLYGON", "VIA") + PLACE_KEYS:
                port = {"shapes": [], "place": None, "orient": None}
                pin["ports"].append(port)
                if keyword == "PORT":
                    continue
            if keyword == "SPECIAL":
                pin["special"] = True
            elif keyword == "USE":
                pin["use"] = group[1]
            elif keyword in ("LAYER", "POLYGON"):
                layer = group[1]
                if layer not in self.rank:
                    raise CheckError(f"pin {name}: {layer} is no routing layer")
                rest = group[2:]
                while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    rest = rest[2:]
                points = self.points(rest)
                if keyword == "LAYER" and len(points) != 2 or len(points) < 2:
                    raise CheckError(f"pin {name}: unparsed {' '.join(group)}")
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword == "VIA":
                rest = group[2:]
                if rest[:1] == ["MASK"]:
                    rest = rest[2:]
                (x, y), = self.points(rest)
                for layer in self.via_layers(group[1]):
                    port["shapes"].append((layer, (x, y, x, y)))
            elif keyword in PLACE_KEYS:
                if len(group) != 6 or group[5] not in ORIENTATIONS:
                    raise CheckError(f"pin {name}: unparsed {' '.join(group)}")
                port["place"] = self.points(group[1:5])[0]
                port["orient"] = group[5]
        pin["supply"] = pin["special"] or pin["use"] in ("POWER", "GROUND")
        self.pins[name] = pin

    def via_layers(self, name):
        if self.vias.get(name) is None:
            raise CheckError(f"via {name} is in no LEF and not in VIAS")
        return self.vias[name]

    def read_via(self, words):
        name = words[1]
        layers = []
        for group in self.groups(words[2:], f"via {name}"):
            if group[0] == "LAYERS":
                layers.extend(group[1:4])
            elif group[0] in ("RECT", "POLYGON"):
                layers.append(group[1])
        self.vias[name] = self.routing_layers(name, layers)
        self.def_vias.add(name)

    # Nets: every routing layer that a net's wires and vias touch

    def read_net(self, section, words):
        name = unescape(words[1])
        special = section == "SPECIALNETS"
        if name in self.nets[section]:
            raise CheckError(f"net {name} appears twice")
        layers = set()

        def add(layer):
            if layer not in self.rank:
                raise CheckError(f"net {name}: {layer} is no routing layer")
            layers.add(layer)

        routing = False
        index = 2
        count = len(words)
        while index < count:
            word = words[index]
            if word == "(":
                index = words.index(")", index) + 1
                continue
            if word == "+":
                keyword = words[index + 1]
                index += 2
                if routing and special and keyword in ("SHAPE", "STYLE", "MASK"):
                    index += 1
                elif keyword in ROUTE_KEYS:
                    add(words[index])
                    routing = True
                    index += 1
                elif keyword == "SHIELD" and special:
                    add(words[index + 1])
                    routing = True
                    index += 2
                elif keyword in ("RECT", "POLYGON") and special:
                    add(words[index])
                    routing = False
                    index += 1
                elif keyword == "VIA" and special:
                    for layer in self.via_layers(words[index]):
                        add(layer)
                    routing = False
                    index += 1
                else:
                    routing = False
                continue
            if routing:
                if word == "NEW":
                    add(words[index + 1])
                    index += 2
                    continue
                if word in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                    continue
                if not (word in ("RECT", "VIRTUAL", "TAPER", "DO", "BY", "STEP") or word in ORIENTATIONS
                        or is_number(word)):
                    for layer in self.via_layers(word):
                        add(layer)
            index += 1
        self.nets[section][name] = layers

    def box(self, name):
        component = self.components[name]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in TURNED:
            width, height = height, width
        x, y = component["place"]
        return (x, y, x + width, y + height)


def transform(box, origin, orient):
    """A pin shape, given about its pin's origin, in die coordinates"""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    moved = [turn(x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in moved]
    ys = [origin[1] + y for _, y in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def layer_span(layout, layers):
    if not layers:
        return "none"
    ordered = sorted(layers, key=layout.rank.get)
    return ordered[0] if len(ordered) == 1 else f"{ordered[0]} to {ordered[-1]}"


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and first[1] < second[3] - 1e-6 \
        and second[1] < first[3] - 1e-6


def inside(box, outer):
    return box[0] >= outer[0] - 1e-6 and box[1] >= outer[1] - 1e-6 and box[2] <= outer[2] + 1e-6 \
        and box[3] <= outer[3] + 1e-6


def report(line):
    print(f"layout (top): {line}")


# Checks

def check_pins(layout, arguments, failures):
    die = layout.die
    signal_top = arguments.signal_top
    counts = {side: 0 for side in SIDES}
    matched = {pattern: 0 for patterns in SIDES.values() for pattern in patterns}
    supply_layers = set()
    signal_layers = set()
    for name, pin in sorted(layout.pins.items()):
        shapes = []
        placed = bool(pin["ports"])
        for port in pin["ports"]:
            if port["place"] is None:
                placed = False
                continue
            shapes.extend((layer, transform(box, port["place"], port["orient"])) for layer, box in port["shapes"])

        if pin["supply"]:
            for layer, _ in shapes:
                supply_layers.add(layer)
                if layout.rank[layer] > layout.rank[arguments.supply_top]:
                    failures.append(f"supply pin {name} is on {layer}, above {arguments.supply_top}")
            continue

        side = None
        for edge, patterns in SIDES.items():
            for pattern in patterns:
                if side is None and re.fullmatch(pattern, name):
                    side = edge
                    matched[pattern] += 1
        if side is None:
            failures.append(f"pin {name} has no side in the pin order")
            continue
        if not placed or not shapes:
            failures.append(f"pin {name} is not placed")
            continue

        # Sides that the pin's shapes reach
        edges = set()
        for layer, box in shapes:
            signal_layers.add(layer)
            if layout.rank[layer] > layout.rank[signal_top]:
                failures.append(f"pin {name} is on {layer}, above {signal_top}")
            if box[0] <= die[0] + 1e-6:
                edges.add("west")
            if box[2] >= die[2] - 1e-6:
                edges.add("east")
            if box[1] <= die[1] + 1e-6:
                edges.add("south")
            if box[3] >= die[3] - 1e-6:
                edges.add("north")
        if len(edges) != 1:
            where = "on no die edge" if not edges else f"on the {' and '.join(sorted(edges))} edges"
            failures.append(f"pin {name} is {where}, not the {side}")
        elif side not in edges:
            failures.append(f"pin {name} is on the {edges.pop()} edge, not the {side}")
        else:
            counts[side] += 1
        if side == "east":
            for layer, _ in shapes:
                if layer != arguments.east_layer:
                    failures.append(f"pin {name} is on {layer}, not {arguments.east_layer}")

    for pattern, count in matched.items():
        if count == 0:
            failures.append(f"no pin matches {pattern}")
    supplies = sum(1 for pin in layout.pins.values() if pin["supply"])
    report(f"signal pins west {counts['west']}, north {counts['north']}, east {counts['east']}, "
           f"south {counts['south']}, on {layer_span(layout, signal_layers)}; {supplies} supply pins on "
           f"{layer_span(layout, supply_layers)}")


def check_macros(layout, arguments, failures):
    macros = {name: component for name, component in layout.components.items()
              if layout.masters[component["master"]]["class"].startswith("BLOCK")}
    unplaced = [name for name, component in macros.items() if component["place"] is None]
    if unplaced:
        failures.append(f"macro {unplaced[0]} is not placed")
        return

    # Find the partitions, the kernel bank and the history SRAMs
    lanes, history, bank = {}, {}, []
    for name, component in macros.items():
        master = component["master"]
        lane = re.fullmatch(r"u_lane(\d+)", name)
        ram = re.search(r"g_ram\[(\d+)\]", name)
        if master == PARTITION and lane:
            lanes[int(lane.group(1))] = name
        elif master == HISTORY and ram:
            history[int(ram.group(1))] = name
        elif master == KERNEL_BANK:
            bank.append(name)
        else:
            failures.append(f"macro {name} ({master}) is no partition or SRAM of the floorplan")
    if sorted(lanes) != [0, 1, 2, 3] or sorted(history) != [0, 1, 2, 3] or len(bank) != 1:
        failures.append(f"{len(lanes)} partitions, {len(bank)} kernel banks and {len(history)} history SRAMs, "
                        f"not 4, 1 and 4")
        return

    # Orientations
    wanted = {lanes[index]: "R0" for index in range(4)}
    wanted[bank[0]] = "R0"
    for index, orient in enumerate(arguments.history_orients):
        wanted[history[index]] = orient
    labels = {history[index]: f"H{index}" for index in range(4)}
    for name, orient in wanted.items():
        placed = ORIENTATIONS[macros[name]["orient"]]
        box = layout.box(name)
        label = f" ({labels[name]})" if name in labels else ""
        report(f"{name}{label} {macros[name]['master']} {placed} at ({box[0]:.3f} {box[1]:.3f}) to "
               f"({box[2]:.3f} {box[3]:.3f})")
        if placed != orient:
            failures.append(f"{name}{label} is {placed}, not {orient}")

    # One column of partitions at the west, lane 0 at the north
    boxes = {name: layout.box(name) for name in macros}
    column = [boxes[lanes[index]] for index in range(4)]
    if max(box[0] for box in column) - min(box[0] for box in column) > 1e-6:
        failures.append("the partitions are not stacked in one column")
    if any(column[index][1] <= column[index + 1][1] for index in range(3)):
        failures.append("the partitions are not in order from u_lane0 at the north to u_lane3 at the south")
    srams = [boxes[name] for name in list(history.values()) + bank]
    if max(box[2] for box in column) > min(box[0] for box in srams) + 1e-6:
        failures.append("the partition column is not west of every SRAM")

    # History SRAMs H0 and H1 north, H0 and H2 west
    h = [boxes[history[index]] for index in range(4)]
    if min(h[0][1], h[1][1]) < max(h[2][3], h[3][3]) - 1e-6:
        failures.append("H0 and H1 are not north of H2 and H3")
    if max(h[0][2], h[2][2]) > min(h[1][0], h[3][0]) + 1e-6:
        failures.append("H0 and H2 are not west of H1 and H3")

    # The core is not in the DEF, so the rows' extent stands for it
    core = (min(row["box"][0] for row in layout.rows), min(row["box"][1] for row in layout.rows),
            max(row["box"][2] for row in layout.rows), max(row["box"][3] for row in layout.rows))
    report(f"core from the rows ({core[0]:.3f} {core[1]:.3f}) to ({core[2]:.3f} {core[3]:.3f})")
    for name in sorted(macros):
        if not inside(boxes[name], core):
            failures.append(f"macro {name} is not inside the core")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                failures.append(f"macros {first} and {second} overlap")


def check_layers(layout, arguments, failures):
    limits = (("NETS", arguments.signal_top, "signal"), ("SPECIALNETS", arguments.supply_top, "supply"))
    for section, top, kind in limits:
        used = set()
        above = []
        for name, layers in layout.nets[section].items():
            used |= layers
            high = [layer for layer in layers if layout.rank[layer] > layout.rank[top]]
            if high:
                above.append((name, max(high, key=layout.rank.get)))
        routed = sum(1 for layers in layout.nets[section].values() if layers)
        report(f"{kind} wiring on {layer_span(layout, used)} in {routed} of {len(layout.nets[section])} nets "
               f"(limit {top})")
        if above:
            more = f" and {len(above) - 1} more nets" if len(above) > 1 else ""
            failures.append(f"{kind} wiring above {top}: {above[0][0]} on {above[0][1]}{more}")


def check_die(layout, arguments, failures):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    area = width * height
    report(f"die {width:.3f} x {height:.3f} um, {area:.1f} um2 (limit {arguments.die_area_limit:g} um2)")
    if area > arguments.die_area_limit:
        failures.append(f"die area {area:.1f} um2 over {arguments.die_area_limit:g} um2")


def check_rows(layout, arguments, failures):
    cells = taps = 0.0
    cell_count = tap_count = 0
    unplaced = []
    for name, component in layout.components.items():
        master = layout.masters[component["master"]]
        kind = master["class"]
        if not kind.startswith(("CORE", "ENDCAP")) or kind == "CORE SPACER" \
                or re.match(r"(FILL|DECAP)", component["master"]):
            continue
        if component["status"] not in PLACE_KEYS:
            unplaced.append(name)
            continue
        area = master["size"][0] * master["size"][1]
        if kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
            taps += area
            tap_count += 1
        else:
            cells += area
            cell_count += 1
    if unplaced:
        failures.append(f"{len(unplaced)} standard cells are not placed, such as {unplaced[0]}")

    rows = sum(row["area"] for row in layout.rows)
    sites = sum(row["sites"] for row in layout.rows)
    with_taps = 100.0 * (cells + taps) / rows
    without_taps = 100.0 * cells / rows
    report(f"rows {rows:.1f} um2 ({len(layout.rows)} rows, {sites} sites), {cell_count} cells {cells:.1f} um2, "
           f"{tap_count} taps {taps:.1f} um2")
    report(f"row utilization {with_taps:.1f} % with taps, {without_taps:.1f} % without "
           f"(limit {arguments.row_utilization_limit:g} % with taps)")
    if with_taps > arguments.row_utilization_limit:
        failures.append(f"row utilization {with_taps:.1f} % over {arguments.row_utilization_limit:g} %")


def top_layer(layers):
    return layers.split("-")[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--history-orients", nargs=4, required=True, choices=sorted(ORIENTATIONS.values()),
                        help="orientations of H0 to H3 (u_history.g_ram[0] to [3])")
    parser.add_argument("--signal-layers", required=True, help="such as M2-M7")
    parser.add_argument("--clock-layers", required=True, help="such as M4-M7")
    parser.add_argument("--supply-top", required=True, help="highest layer of the supply nets and pins")
    parser.add_argument("--east-layer", required=True, help="layer of the east pins")
    parser.add_argument("--die-area-limit", type=float, required=True, help="in um2")
    parser.add_argument("--row-utilization-limit", type=float, required=True, help="in %")
    arguments = parser.parse_args()

    failures = {}
    try:
        layout = TopLayout(arguments.lef)
        for layer in (top_layer(arguments.signal_layers), top_layer(arguments.clock_layers), arguments.supply_top,
                      arguments.east_layer):
            if layer not in layout.rank:
                raise CheckError(f"{layer} is no routing layer of the LEFs")
        arguments.signal_top = max(top_layer(arguments.signal_layers), top_layer(arguments.clock_layers),
                                   key=layout.rank.get)

        print(f"layout (top): reading {arguments.def_path}", flush=True)
        layout.read_def(arguments.def_path)
        for name, component in layout.components.items():
            master = layout.masters.get(component["master"])
            if master is None or master["class"] is None or master["size"] is None:
                raise CheckError(f"master {component['master']} of {name} has no class or size in the LEFs")

        for title, check in (("die area", check_die), ("pin sides", check_pins), ("macros", check_macros),
                             ("layers", check_layers), ("row utilization", check_rows)):
            found = []
            check(layout, arguments, found)
            if found:
                failures[title] = found
    except (OSError, ValueError, CheckError) as error:
        report(f"FAIL (can't run: {error})")
        return 1

    for found in failures.values():
        for failure in found[:20]:
            report(f"FAIL: {failure}")
        if len(found) > 20:
            report(f"FAIL: and {len(found) - 20} more")
    if failures:
        report(f"FAIL ({', '.join(failures)})")
        return 1
    report("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
