#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout"""

import argparse
import contextlib
import csv
import fnmatch
import io
import math
import pathlib
import re
import sys
import tempfile
import tomllib

WEST_PORTS = ("lane_data*", "lane_frame", "fwd_clk")
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Layout:
    """The parts of a DEF file that the checks read"""

    def __init__(self, def_path, lef_paths):
        self.masters = {}
        for path in lef_paths:
            self.read_lef(path)
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.regions = {}
        self.groups = {}
        self.special_layers = set()
        self.read_def(def_path)

    def read_lef(self, path):
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.masters[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif macro and words[0] == "CLASS":
                    self.masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    self.masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    self.masters[macro]["pins"][pin] = "INPUT"
                elif macro and pin and words[0] == "DIRECTION":
                    self.masters[macro]["pins"][pin] = words[1]

    def read_def(self, path):
        text = pathlib.Path(path).read_text()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise CheckError(f"{path}: no units or die area")
        self.scale = float(units.group(1))
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.rows = [
            (float(match.group(1)) / self.scale, float(match.group(2)) / self.scale)
            for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)
        ]
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            self.components[unescape(words[1])] = {
                "master": words[2],
                "place": (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale) if place else None,
                "orient": place.group(4) if place else None,
            }
        for statement in self.section(text, "PINS"):
            name = unescape(statement.split()[1])
            net = re.search(r"\+ NET (\S+)", statement)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            special = "+ SPECIAL" in statement
            self.pins[name] = {
                "net": unescape(net.group(1)) if net else None,
                "layer": layer.group(1) if layer else None,
                "shape": tuple(int(value) / self.scale for value in layer.groups()[1:]) if layer else None,
                "place": (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale) if place else None,
                "special": special,
                "direction": (re.search(r"\+ DIRECTION (\S+)", statement) or [None, None])[1],
            }
        for statement in self.section(text, "NETS"):
            name = unescape(statement.split()[1])
            self.nets[name] = [
                (unescape(owner), pin) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            ]
        for statement in self.section(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+) ", statement))
        for statement in self.section(text, "REGIONS"):
            words = statement.split()
            boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            kind = re.search(r"\+ TYPE (\S+)", statement)
            self.regions[words[1]] = {
                "boxes": [tuple(int(value) / self.scale for value in box) for box in boxes],
                "type": kind.group(1) if kind else "",
            }
        for statement in self.section(text, "GROUPS"):
            body, _, tail = statement.partition("+")
            words = body.split()
            region = re.search(r"REGION (\S+)", tail)
            self.groups[words[1]] = {
                "members": [unescape(word) for word in words[2:]],
                "region": region.group(1) if region else None,
            }

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            return []
        statements = []
        for statement in match.group(1).split(";"):
            statement = " ".join(statement.split())
            if statement.startswith("- "):
                statements.append(statement)
        return statements

    def box(self, name):
        component = self.components[name]
        width, height = self.masters[component["master"]]["size"]
        x, y = component["place"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^([A-Z_]+)\s*=\s*(.*?)\s*(#.*)?$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    if not match:
        raise CheckError(f"layer {name} is no routing layer of the kit")
    return int(match.group(1))


def box_distance(first, second):
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def inside(box, boxes, slack=1e-6):
    return any(
        box[0] >= outer[0] - slack and box[1] >= outer[1] - slack and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack
        for outer in boxes
    )


def overlaps(box, outer):
    return box[0] < outer[2] and box[2] > outer[0] and box[1] < outer[3] and box[3] > outer[1]


def check_utilization(layout, settings, failures):
    die_area = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1])
    cell_area = 0.0
    for component in layout.components.values():
        master = layout.masters[component["master"]]
        if master["class"].startswith("CORE") and master["class"] not in ("CORE WELLTAP", "CORE SPACER"):
            cell_area += master["size"][0] * master["size"][1]
    utilization = 100.0 * cell_area / die_area
    target = float(settings["UTILIZATION"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    print(f"check: utilization {utilization:.1f} % (target {target:.0f} +- {tolerance:.0f} %)")
    if abs(utilization - target) > tolerance:
        failures.append(f"utilization {utilization:.1f} % is outside {target:.0f} +- {tolerance:.0f} %")


def check_outline(layout, settings, failures):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    wanted = (float(settings["DIE_WIDTH"]), float(settings["DIE_HEIGHT"]))
    print(f"check: outline {width:.3f} x {height:.3f} um (release 2.0: {wanted[0]:.3f} x {wanted[1]:.3f} um)")
    if layout.die[:2] != (0.0, 0.0) or abs(width - wanted[0]) > 1e-6 or abs(height - wanted[1]) > 1e-6:
        failures.append(f"outline {width:.3f} x {height:.3f} um differs from {wanted[0]:.3f} x {wanted[1]:.3f} um")


PIN_FIELDS = ["name", "direction", "layer", "x", "y", "x0", "y0", "x1", "y1"]


def pin_rows(layout):
    rows = {}
    for name, pin in sorted(layout.pins.items()):
        if pin["special"]:
            continue
        if not pin["place"] or not pin["shape"]:
            raise CheckError(f"pin {name} has no place or shape")
        values = [*pin["place"], *pin["shape"]]
        rows[name] = [pin["direction"] or "", pin["layer"]] + [f"{value:.4f}" for value in values]
    return rows


def check_pin_plan(layout, reference_path, failures):
    reference = {}
    with open(reference_path) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    reader = csv.reader(lines)
    if next(reader, None) != PIN_FIELDS:
        raise CheckError(f"{reference_path}: the header is not {','.join(PIN_FIELDS)}")
    for row in reader:
        if len(row) != len(PIN_FIELDS):
            raise CheckError(f"{reference_path}: cannot read {row}")
        reference[row[0]] = row[1:]
    if not reference:
        raise CheckError(f"{reference_path}: no pins")
    actual = pin_rows(layout)
    for name in sorted(set(reference) | set(actual)):
        if name not in actual:
            failures.append(f"pin {name} of the pin plan is missing")
        elif name not in reference:
            failures.append(f"pin {name} is not in the pin plan")
        elif actual[name] != reference[name]:
            failures.append(f"pin {name} is {','.join(actual[name])}, not {','.join(reference[name])} as planned")
    print(f"check: {len(actual)} signal pins compared with the {len(reference)} of the pin plan")


def write_pin_plan(def_path, lef_paths, out_path):
    rows = pin_rows(Layout(def_path, lef_paths))
    with open(out_path, "w", newline="") as stream:
        stream.write(f"# Generated by scripts/check_layout.py --write-pins from {def_path}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(PIN_FIELDS)
        for name, values in rows.items():
            writer.writerow([name, *values])
    print(f"check: {len(rows)} pins written to {out_path}")


def check_fence(layout, settings, failures):
    fence = layout.regions.get("capture_fence")
    group = layout.groups.get("capture_fence")
    if not fence or not group or group["region"] != "capture_fence":
        failures.append("the capture fence or its group is missing")
        return None
    if fence["type"] != "FENCE":
        failures.append(f"the capture fence is of type {fence['type']}, not an exclusive fence")
    boxes = fence["boxes"]
    width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
    if min(box[0] for box in boxes) > layout.die[0] + 1e-6:
        failures.append("the capture fence does not start at the west edge")
    if abs(width - float(settings["FENCE_WIDTH"])) > 0.06:
        failures.append(f"the capture fence is {width:.3f} um wide, not {settings['FENCE_WIDTH']} um")

    # Hold its members to the capture flops and their buffers
    flops = [name for name in group["members"] if layout.components[name]["master"].startswith(("DFF", "SDF"))]
    pattern = settings["CAPTURE_CELLS"]
    strangers = [name for name in flops if not fnmatch.fnmatchcase(name, pattern)]
    if strangers:
        failures.append(f"the capture fence holds other flops, such as {strangers[0]}")
    if len(flops) != int(settings["CAPTURE_FLOPS"]):
        failures.append(f"the capture fence holds {len(flops)} flops, not {settings['CAPTURE_FLOPS']}")
    for name in group["members"]:
        master = layout.components[name]["master"]
        if name not in flops and not master.startswith(("BUF", "INV", "HB")):
            failures.append(f"the capture fence holds {name} ({master}), which is no buffer")
        if not inside(layout.box(name), boxes):
            failures.append(f"{name} lies outside the capture fence")
    members = set(group["members"])
    intruders = [
        name for name, component in layout.components.items()
        if name not in members and component["place"] and any(overlaps(layout.box(name), box) for box in boxes)
        and layout.masters[component["master"]]["class"] not in ("CORE WELLTAP",)
    ]
    if intruders:
        failures.append(f"{len(intruders)} other cells stand in the capture fence, such as {intruders[0]}")
    print(f"check: capture fence {width:.3f} um wide with {len(flops)} flops and {len(members) - len(flops)} buffers")
    return boxes


def check_keepout(layout, settings, fence_boxes, failures):
    pattern = settings["MULTIPLIER_CELLS"]
    keepout = float(settings["MULTIPLIER_KEEPOUT"])
    cells = [name for name in layout.components if fnmatch.fnmatchcase(name, pattern)]
    if not cells:
        failures.append(f"no cell matches the multiplier pattern {pattern}")
        return
    nearest = min(min(box_distance(layout.box(name), fence) for fence in fence_boxes) for name in cells)
    print(f"check: {len(cells)} multiplier cells, the nearest {nearest:.3f} um from the capture fence")
    if nearest < keepout - 1e-6:
        failures.append(f"a multiplier cell stands {nearest:.3f} um from the capture fence, under the keep-out of {keepout} um")


def check_pins(layout, settings, failures):
    top_layer = layer_number(settings["TOP_LAYER"])
    west, east = [], []
    for name, pin in layout.pins.items():
        if pin["special"]:
            if layer_number(pin["layer"]) > top_layer:
                failures.append(f"supply pin {name} is on {pin['layer']}, above {settings['TOP_LAYER']}")
            continue
        if not pin["place"]:
            failures.append(f"pin {name} is not placed")
            continue
        if layer_number(pin["layer"]) > top_layer:
            failures.append(f"pin {name} is on {pin['layer']}, above {settings['TOP_LAYER']}")
        x, y = pin["place"]
        wants_west = any(fnmatch.fnmatchcase(name, pattern) for pattern in WEST_PORTS)
        side = "west" if abs(x - layout.die[0]) < 0.5 else "east" if abs(x - layout.die[2]) < 0.5 else "elsewhere"
        if side != ("west" if wants_west else "east"):
            failures.append(f"pin {name} is on the {side} edge, not the {'west' if wants_west else 'east'}")
        (west if side == "west" else east).append((y, name))

    # The forwarded clock lies in the middle of its data pins
    data = [y for y, name in west if name != "fwd_clk"]
    clock = [y for y, name in west if name == "fwd_clk"]
    if clock and data:
        above = sum(1 for y in data if y > clock[0])
        below = len(data) - above
        if abs(above - below) > 1:
            failures.append(f"fwd_clk has {above} data pins above it and {below} below")
    print(f"check: {len(west)} pins on the west edge, {len(east)} on the east edge")


def check_macros(layout, failures):
    count = 0
    for name, component in layout.components.items():
        if layout.masters[component["master"]]["class"].startswith("BLOCK"):
            count += 1
            orient = ORIENTATIONS.get(component["orient"], component["orient"])
            if orient not in ("R0", "MY"):
                failures.append(f"macro {name} is placed {orient}, not R0 or MY")
    print(f"check: {count} macros, all R0 or MY" if count else "check: no macros")


def check_layers(layout, settings, failures):
    top = settings["TOP_LAYER"]
    signal_top = settings["SIGNAL_LAYERS"].split("-")[-1]
    clock_top = settings["CLOCK_LAYERS"].split("-")[-1]
    if layer_number(signal_top) > layer_number(top) or layer_number(clock_top) > layer_number(top):
        failures.append(f"routing layers {settings['SIGNAL_LAYERS']} and {settings['CLOCK_LAYERS']} reach above {top}")
    for layer in layout.special_layers:
        if layer_number(layer) > layer_number(top):
            failures.append(f"the power grid uses {layer}, above {top}")
    print(f"check: signal layers {settings['SIGNAL_LAYERS']}, clock {settings['CLOCK_LAYERS']}, grid "
          f"{' '.join(sorted(layout.special_layers))}, top {top}")


def net_of(layout, owner, pin):
    for name, terms in layout.net_terms.get((owner, pin), []):
        return name
    return None


def check_chains(layout, settings, failures):
    # Index each pin's net and each net's loads
    layout.net_terms = {}
    for net, terms in layout.nets.items():
        for term in terms:
            layout.net_terms.setdefault(term, []).append((net, terms))

    def loads(net):
        return [term for term in layout.nets.get(net, []) if term[0] == "PIN" or is_input(term)]

    def is_input(term):
        owner, pin = term
        if owner == "PIN":
            return False
        master = layout.masters[layout.components[owner]["master"]]
        return master["pins"].get(pin) == "INPUT"

    def driver(net):
        for owner, pin in layout.nets.get(net, []):
            if owner == "PIN":
                if layout.pins[pin]["direction"] == "INPUT":
                    return (owner, pin)
            elif not is_input((owner, pin)):
                return (owner, pin)
        return None

    # Name the clock ports behind each flop's clock pin
    source_cache = {}

    def clock_ports(net, depth=0):
        if net in source_cache:
            return source_cache[net]
        source_cache[net] = set()
        found = set()
        term = driver(net)
        if term and term[0] == "PIN":
            found.add(term[1])
        elif term and depth < 64:
            # Follow clock gates by their clock pin, and stop at other registers
            owner = term[0]
            master_name = layout.components[owner]["master"]
            pins = layout.masters[master_name]["pins"]
            if master_name.startswith("ICG"):
                inputs = ["CLK"]
            elif master_name.startswith(("DFF", "SDF", "DLL", "DHL")):
                inputs = []
            else:
                inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
            for pin in inputs:
                if (owner, pin) in layout.net_terms:
                    found |= clock_ports(net_of(layout, owner, pin), depth + 1)
        source_cache[net] = found
        return found

    domains = settings["SCAN_DOMAINS"].split()

    # Find the scan inputs, lockup latches and scan outputs behind a net, through buffers
    def scan_successors(net):
        found = []
        pending = [net]
        while pending:
            for owner, pin in loads(pending.pop()):
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((owner, pin))
                    continue
                master = layout.components[owner]["master"]
                if pin == "SI" and master.startswith("SDF"):
                    found.append((owner, pin))
                elif pin == "D" and master.startswith(("DLL", "DHL")):
                    found.append((owner, pin))
                elif master.startswith(("BUF", "HB")):
                    pending.append(net_of(layout, owner, "Y"))
        return found

    def domain_of(owner):
        ports = clock_ports(net_of(layout, owner, "CLK"))
        for domain in domains:
            if domain in ports:
                return domain
        return None

    scan_flops = {name for name, component in layout.components.items() if component["master"].startswith("SDF")}
    chain_count = int(settings["SCAN_CHAINS"])
    lengths = []
    seen = set()
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        out_port = f"scan_out[{chain}]"
        if port not in layout.pins or out_port not in layout.pins:
            failures.append(f"chain {chain} has no port {port} or {out_port}")
            continue
        net = layout.pins[port]["net"]
        length = 0
        last_flop = None
        previous_domain = None
        latched = False
        ended = False
        for _ in range(len(layout.components) + 8):
            followers = scan_successors(net)
            if followers == [("PIN", out_port)]:
                ended = True
                break
            if len(followers) != 1 or followers[0][0] == "PIN":
                failures.append(f"chain {chain} breaks after {length} flops at net {net}")
                break
            owner, pin = followers[0]
            if pin == "SI":
                domain = domain_of(owner)
                if previous_domain and domain != previous_domain and not latched:
                    failures.append(f"chain {chain} changes from {previous_domain} to {domain} at {owner} without a lockup latch")
                if owner in seen:
                    failures.append(f"chain {chain} passes {owner} twice")
                    break
                seen.add(owner)
                previous_domain = domain
                latched = False
                last_flop = owner
                length += 1
                net = net_of(layout, owner, "QN")
            else:
                latched = True
                net = net_of(layout, owner, "Q")
            if net is None:
                failures.append(f"chain {chain} ends open after {owner}")
                break
        if ended and last_flop and fnmatch.fnmatchcase(last_flop, settings["SYNC_FIRST_STAGE"]):
            failures.append(f"chain {chain} ends on a synchronizer's first stage, {last_flop}")
        lengths.append(length)
        print(f"check: chain {chain} from {port} to {out_port}, {length} flops{'' if ended else ', incomplete'}")

    missing = scan_flops - seen
    if missing:
        failures.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if lengths and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        if spread > float(settings["SCAN_BALANCE"]):
            failures.append(f"chain lengths {lengths} differ by {spread:.1f} %, over {settings['SCAN_BALANCE']} %")

    # The scan enable reaches its loads through a tree of buffers
    enable_net = layout.pins["scan_en"]["net"] if "scan_en" in layout.pins else None
    if enable_net is None:
        failures.append("scan_en has no net")
        return
    limit = int(settings["SCAN_ENABLE_FANOUT"])
    widest = 0
    reached = 0
    pending = [enable_net]
    while pending:
        net = pending.pop()
        net_loads = loads(net)
        widest = max(widest, len(net_loads))
        for owner, pin in net_loads:
            master = layout.components[owner]["master"] if owner != "PIN" else ""
            if master.startswith(("BUF", "HB")):
                pending.append(net_of(layout, owner, "Y"))
            elif pin == "SE":
                reached += 1
    print(f"check: scan_en reaches {reached} enables, at most {widest} loads on one net")
    if widest > limit:
        failures.append(f"scan_en drives {widest} loads from one net, over {limit}: it is not buffered as a tree")
    if reached < len(scan_flops):
        failures.append(f"scan_en reaches {reached} enables of {len(scan_flops)} scan flops")


def check_limits(settings, limits_path, failures):
    limits = tomllib.loads(pathlib.Path(limits_path).read_text())
    top = limits.get("routing", {}).get("top_layer")
    if top and top != settings["TOP_LAYER"]:
        failures.append(f"the flow's top layer {settings['TOP_LAYER']} differs from the limits' {top}")


def run_checks(def_path, settings, lef_paths, limits_path, pins_path=None):
    layout = Layout(def_path, lef_paths)
    failures = []
    check_utilization(layout, settings, failures)
    check_outline(layout, settings, failures)
    if pins_path:
        check_pin_plan(layout, pins_path, failures)
    fence_boxes = check_fence(layout, settings, failures)
    if fence_boxes:
        check_keepout(layout, settings, fence_boxes, failures)
    check_pins(layout, settings, failures)
    check_macros(layout, failures)
    check_layers(layout, settings, failures)
    check_chains(layout, settings, failures)
    if limits_path:
        check_limits(settings, limits_path, failures)
    return failures


def self_test(args):
    # Each copy of the layout carries one fault that the check must report
    text = pathlib.Path(args.def_path).read_text()
    east_edge = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) ", text).group(1)
    faults = {
        "a moved pin": (r"(- fwd_clk .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( )", lambda m: m.group(1) + east_edge + m.group(3), "pin fwd_clk"),
        "a broken chain": (r"\( (\S+) SI \)", lambda m: "", "chain"),
        "a wide fence": (r"(- capture_fence \( 0 (-?\d+) \) \( )(\d+)", lambda m: m.group(1) + str(int(m.group(3)) + 3000), "capture fence"),
        "a wider outline": (r"(DIEAREA \( -?\d+ -?\d+ \) \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), "outline"),
    }
    if args.pins:
        faults["a pin one track up"] = (r"(- lane_frame .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 48), "pin lane_frame")
    with tempfile.TemporaryDirectory() as folder:
        for name, (pattern, replace, expected) in faults.items():
            bad_text, count = re.subn(pattern, replace, text, count=1, flags=re.S)
            if count != 1:
                print(f"self-test: could not plant {name}")
                return 1
            bad_path = pathlib.Path(folder) / "bad.def"
            bad_path.write_text(bad_text)
            with contextlib.redirect_stdout(io.StringIO()):
                failures = run_checks(bad_path, args.settings_values, args.lef, args.limits, args.pins)
            caught = [failure for failure in failures if expected in failure]
            print(f"self-test: {name}: {'caught' if caught else 'missed'}{': ' + caught[0] if caught else ''}")
            if not caught:
                return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits")
    parser.add_argument("--pins", help="pin plan to compare the pins with exactly")
    parser.add_argument("--write-pins", help="write the layout's pins as a pin plan")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    args.settings_values = read_settings(args.settings)

    try:
        if args.write_pins:
            write_pin_plan(args.def_path, args.lef, args.write_pins)
            return
        if args.self_test:
            sys.exit(self_test(args))
        failures = run_checks(args.def_path, args.settings_values, args.lef, args.limits, args.pins)
    except (CheckError, KeyError, OSError) as error:
        sys.exit(f"check: cannot run: {error!r}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(f"check: {len(failures)} failures in {args.def_path}")
    print(f"check: {args.def_path} meets the floorplan and scan targets")


if __name__ == "__main__":
    main()
