#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys


# Settings

def tcl_list(text):
    """Split a Tcl list into its elements."""
    items = []
    i = 0
    while i < len(text):
        while i < len(text) and text[i].isspace():
            i += 1
        if i >= len(text):
            break
        if text[i] == "{":
            depth = 1
            j = i + 1
            while depth:
                if text[j] == "\\":
                    j += 1
                elif text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                j += 1
            items.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                j += 2 if text[j] == "\\" else 1
            items.append(text[i:j])
            i = j
    return items


def read_settings(path):
    """Source a settings file in tclsh and return its variables as strings."""
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {![array exists $name] && $name ni {tcl_interactive argv argv0 argc env"
        " auto_path tcl_library tcl_patchLevel tcl_version tcl_platform errorInfo errorCode}} {\n"
        "    puts \"$name\\x1f[set $name]\\x1e\"\n"
        "  }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for record in result.stdout.split("\x1e"):
        if "\x1f" in record:
            name, value = record.strip("\n").split("\x1f", 1)
            settings[name] = value
    return settings


# Library views

def read_lef(path, macros, layers):
    """Collect macro sizes, classes and pin directions, and routing layers in order."""
    macro = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) > 1:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
                layers.append(layer)
            elif words[0] == "MACRO":
                macro = {"name": words[1], "pins": {}, "class": ""}
                macros[words[1]] = macro
            elif macro is not None and words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif macro is not None and words[0] == "SIZE":
                macro["width"] = float(words[1])
                macro["height"] = float(words[3])
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] == macro["name"]:
                    macro = None


# Placed design

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}

SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES",
            "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "FILLS", "PINPROPERTIES",
            "SCANCHAINS", "SLOTS", "COMPONENTMASKSHIFT")


def def_statements(path):
    """Yield (section, tokens) for each statement of a DEF file."""
    section = None
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens and words[0] == "END" and len(words) > 1 and words[1] != "DESIGN":
                section = None
                continue
            if section is None and not tokens and words[0] in SECTIONS:
                section = words[0]
                continue
            tokens.extend(words)
            if tokens[-1] == ";":
                yield section, tokens[:-1]
                tokens = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "net_layers": set(),
              "regions": {}, "groups": {}, "blockages": [], "die": None, "units": 1000}
    for section, tokens in def_statements(path):
        if section is None:
            if tokens[0] == "UNITS":
                design["units"] = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                numbers = [int(t) for t in tokens[1:] if t not in "()"]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                design["die"] = points
        elif section == "COMPONENTS":
            name, master = tokens[1], tokens[2]
            component = {"master": master, "status": None, "x": 0, "y": 0, "orient": "N"}
            for i, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                    component["status"] = token
                    if token != "UNPLACED":
                        component["x"] = int(tokens[i + 2])
                        component["y"] = int(tokens[i + 3])
                        component["orient"] = tokens[i + 5]
            design["components"][name] = component
        elif section == "PINS":
            pin = {"net": None, "layer": None, "x": None, "y": None, "use": "SIGNAL", "direction": None}
            for i, token in enumerate(tokens):
                if token == "NET":
                    pin["net"] = tokens[i + 1]
                elif token == "LAYER" and pin["layer"] is None:
                    pin["layer"] = tokens[i + 1]
                elif token in ("PLACED", "FIXED"):
                    pin["x"] = int(tokens[i + 2])
                    pin["y"] = int(tokens[i + 3])
                elif token == "USE":
                    pin["use"] = tokens[i + 1]
                elif token == "DIRECTION":
                    pin["direction"] = tokens[i + 1]
            design["pins"][tokens[1]] = pin
        elif section == "NETS":
            terms = []
            i = 2
            while i < len(tokens) and tokens[i] == "(":
                terms.append((tokens[i + 1], tokens[i + 2]))
                i += 4
            design["nets"][tokens[1]] = terms
            for j, token in enumerate(tokens[i:], i):
                if token in ("ROUTED", "NEW", "FIXED", "COVER") and j + 1 < len(tokens):
                    design["net_layers"].add(tokens[j + 1])
        elif section == "SPECIALNETS":
            for i, token in enumerate(tokens):
                if token in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(tokens):
                    design["special_layers"].add(tokens[i + 1])
        elif section == "REGIONS":
            numbers = [int(t) for t in tokens[2:] if re.fullmatch(r"-?\d+", t)]
            design["regions"][tokens[1]] = numbers[:4]
        elif section == "GROUPS":
            members = []
            region = None
            for i, token in enumerate(tokens[2:], 2):
                if token == "+":
                    if tokens[i + 1] == "REGION":
                        region = tokens[i + 2]
                    break
                members.append(token)
            design["groups"][tokens[1]] = (members, region)
        elif section == "BLOCKAGES":
            if "PLACEMENT" in tokens:
                numbers = [int(t) for t in tokens if re.fullmatch(r"-?\d+", t)]
                design["blockages"].append(numbers[-4:])
    return design


# Geometry

def polygon_area(points):
    total = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def inside(points, x, y):
    """Even-odd test, with points on the boundary counted inside."""
    result = False
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
            if (x1 == x2 and x == x1) or (y1 == y2 and y == y1):
                return True
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            result = not result
    return result


def name_edges(points):
    """Name each edge of a rectilinear outline: outer edges by side, inner ones as notch edges."""
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2:
            side = "left" if x1 == min(xs) else "right" if x1 == max(xs) else "notch_west"
        else:
            side = "bottom" if y1 == min(ys) else "top" if y1 == max(ys) else "notch_south"
        edges.append((side, (x1, y1), (x2, y2)))
    return edges


def nearest_edge(edges, x, y):
    best = None
    for side, (x1, y1), (x2, y2) in edges:
        px = min(max(x, min(x1, x2)), max(x1, x2))
        py = min(max(y, min(y1, y2)), max(y1, y2))
        distance = abs(px - x) + abs(py - y)
        if best is None or distance < best[0]:
            best = (distance, side)
    return best


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            self.failures += 1


def bus_base(name):
    return re.sub(r"\\?\[\d+\\?\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--block-lef", action="append", default=[])
    args = parser.parse_args()

    settings_path = args.settings or os.path.join("flow", args.level, "settings.tcl")
    print(f"Reading {settings_path} and {args.def_file}")
    settings = read_settings(settings_path)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    macros = {}
    layers = []
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
             for vt in tcl_list(settings["threshold_flavors"])]
    lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in tcl_list(settings["sram_macros"])]
    for path in lefs + args.block_lef:
        read_lef(path, macros, layers)
    design = read_def(args.def_file)
    units = design["units"]
    check = Check()

    def um(value):
        return value / units

    def area(master):
        return macros[master]["width"] * macros[master]["height"]

    def is_block(master):
        return macros[master]["class"].startswith("BLOCK")

    # Utilization of cells and SRAMs over the outline less the partitions
    die = design["die"]
    die_area = polygon_area(die) / units / units
    components = design["components"]
    missing = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    check.result(not missing, f"every cell has a view ({', '.join(missing[:5]) or 'none missing'})")
    if missing:
        return 1
    cells = {name: c for name, c in components.items()
             if macros[c["master"]]["class"] == "CORE"}
    blocks = {name: c for name, c in components.items() if is_block(c["master"])}
    cell_area = sum(area(c["master"]) for c in cells.values())
    hard_blocks = tcl_list(settings["hard_blocks"])
    partitions = {n: c for n, c in blocks.items() if c["master"] in hard_blocks}
    srams = {n: c for n, c in blocks.items() if c["master"] not in hard_blocks}
    partition_area = sum(area(c["master"]) for c in partitions.values())
    sram_area = sum(area(c["master"]) for c in srams.values())
    own_area = die_area - partition_area
    utilization = (cell_area + sram_area) / own_area
    print(f"  outline {die_area:.1f} um2, partitions {partition_area:.1f} um2, "
          f"cells {cell_area:.1f} um2, SRAMs {sram_area:.1f} um2")
    if "utilization_limit" in settings:
        limit = float(settings["utilization_limit"])
        check.result(utilization <= limit,
                     f"utilization {100 * utilization:.2f}% against at most {100 * limit:.1f}%")
    else:
        target = float(settings["utilization_target"])
        tolerance = float(settings["utilization_tolerance"])
        check.result(abs(utilization - target) <= tolerance,
                     f"utilization {100 * utilization:.1f}% against {100 * target:.0f}% "
                     f"(within {100 * tolerance:.0f} points)")

    # Outline shape of the top: an L with a 2:1 box and a notch of about a third
    xs = [p[0] for p in die]
    ys = [p[1] for p in die]
    box_width = um(max(xs) - min(xs))
    box_height = um(max(ys) - min(ys))
    if "box_aspect" in settings:
        aspect = box_height / box_width
        notch = 1 - die_area / (box_width * box_height)
        check.result(len(die) == 6, f"outline is an L ({len(die)} corners)")
        check.result(abs(aspect - float(settings["box_aspect"])) <= 0.05,
                     f"bounding box {box_width:.1f} x {box_height:.1f} um, height over width {aspect:.3f}")
        check.result(abs(notch - float(settings["notch_share"])) <= 0.05,
                     f"notch {100 * notch:.1f}% of the box")

    # Placement and keep-outs
    unplaced = [n for n, c in components.items() if c["status"] not in ("PLACED", "FIXED", "COVER")]
    check.result(not unplaced, f"every instance is placed ({len(unplaced)} not)")
    boxes = {}
    outside = []
    for name, c in list(cells.items()) + list(blocks.items()):
        master = macros[c["master"]]
        width, height = master["width"], master["height"]
        if c["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (um(c["x"]), um(c["y"]), um(c["x"]) + width, um(c["y"]) + height)
        boxes[name] = box
        corners = [(box[0], box[1]), (box[2], box[1]), (box[0], box[3]), (box[2], box[3])]
        if not all(inside(die, round(x * units), round(y * units)) for x, y in corners):
            outside.append(name)
    check.result(not outside, f"every cell and macro lies inside the outline ({len(outside)} outside)")
    block_boxes = {name: boxes[name] for name in blocks}
    halo = float(settings.get("macro_halo", "0"))
    in_halo = []
    for name in cells:
        x1, y1, x2, y2 = boxes[name]
        for box in block_boxes.values():
            if box[0] - halo < x2 and x1 < box[2] + halo and box[1] - halo < y2 and y1 < box[3] + halo:
                in_halo.append(name)
                break
    check.result(not in_halo, f"no cell within {halo} um of a macro ({len(in_halo)} are)")
    if "rate_mux_pattern" in settings:
        pattern = settings["rate_mux_pattern"]
        mux_cells = [n for n in components if fnmatch.fnmatchcase(n, pattern)]
        region = design["regions"].get("rate_mux")
        strays = []
        if region:
            x1, y1, x2, y2 = [um(v) for v in region]
            for name in mux_cells:
                c = components[name]
                if not (x1 <= um(c["x"]) <= x2 and y1 <= um(c["y"]) <= y2):
                    strays.append(name)
        check.result(bool(region) and bool(mux_cells) and not strays,
                     f"{len(mux_cells)} rate mux cells inside their region ({len(strays)} outside)")

    # Macro orientation, with DEF's names turned into the flow's
    expected = dict(zip(*[iter(tcl_list(settings.get("macro_orientation", "")))] * 2))
    for name, c in sorted(blocks.items()):
        want = expected.get(c["master"])
        orient = ORIENTATIONS.get(c["orient"], c["orient"])
        check.result(c["status"] == "FIXED" and (want is None or orient == want),
                     f"macro {name} is {c['status']} {orient}"
                     + (f", wanted FIXED {want}" if want else ""))

    # Pins on their edges
    edges = name_edges(die)
    groups = tcl_list(settings["pin_edges"])
    rules = list(zip(groups[0::2], [tcl_list(p) for p in groups[1::2]]))
    corner_reach = float(settings.get("corner_pin_reach", "0"))
    inner_corner = None
    if len(die) == 6:
        inner = [p for p in die if min(xs) < p[0] < max(xs) and min(ys) < p[1] < max(ys)]
        inner_corner = inner[0] if inner else None
    wrong = []
    pins = design["pins"]
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = None
        for rule_side, patterns in rules:
            if any(fnmatch.fnmatchcase(bus_base(name).replace("\\", ""), p) for p in patterns):
                side = rule_side
                break
        if side is None or pin["x"] is None:
            wrong.append(f"{name} (no rule or not placed)")
            continue
        distance, found = nearest_edge(edges, pin["x"], pin["y"])
        if side == "corner":
            reach = abs(pin["x"] - inner_corner[0]) + abs(pin["y"] - inner_corner[1]) if inner_corner else None
            if reach is None or um(reach) > corner_reach:
                wrong.append(f"{name} ({um(reach or 0):.1f} um from the inner corner)")
        elif found != side or distance > units:
            wrong.append(f"{name} (on {found}, wanted {side})")
        elif side == "notch_south" and inner_corner and "response_pin_reach" in settings:
            reach = um(abs(pin["x"] - inner_corner[0]))
            if reach > float(settings["response_pin_reach"]):
                wrong.append(f"{name} ({reach:.1f} um from the inner corner)")
    check.result(not wrong, f"pins on their edges ({len(wrong)} wrong{': ' + ', '.join(wrong[:6]) if wrong else ''})")
    if "stack_clock_pins" in settings:
        clocks = tcl_list(settings["stack_clock_pins"])
        middle = (min(xs) + max(xs)) / 2
        places = [pins[c]["x"] for c in clocks if c in pins and pins[c]["x"] is not None]
        if len(places) == 2:
            gap = um(abs(places[1] - places[0]))
            offset = um(abs((places[0] + places[1]) / 2 - middle))
            check.result(offset < 0.5 and abs(gap - float(settings["stack_clock_gap"])) < 0.5,
                         f"stack clock pins {gap:.2f} um apart, {offset:.2f} um off the middle")
        else:
            check.result(False, f"stack clock pins {' '.join(clocks)} are placed")
    if "port_groups" in settings:
        for port in range(len(partitions)):
            instance = settings["partition_name"].replace("N", str(port))
            x1, _, x2, _ = block_boxes[instance]
            members = [n for n in pins if re.match(settings["port_groups"].replace("N", str(port)) + r"(\[|$)",
                                                   n.replace("\\", ""))]
            strays = [n for n in members if not x1 <= um(pins[n]["x"]) <= x2]
            clock_x = [um(pins[n]["x"]) for n in members if n.startswith("clk_stk")]
            group_x = [um(pins[n]["x"]) for n in members]
            centre = (min(group_x) + max(group_x)) / 2 if group_x else 0
            clocks_mid = all(abs(x - centre) <= 0.1 * (max(group_x) - min(group_x)) for x in clock_x)
            check.result(members and not strays and len(clock_x) == 2 and clocks_mid,
                         f"port {port}: {len(members)} pins under {instance}, clocks at the middle")

    # Partition row, order and channels
    if partitions:
        row = sorted(partitions, key=lambda n: block_boxes[n][0])
        order = [settings["partition_name"].replace("N", str(i)) for i in range(len(row))]
        check.result(row == order, f"partitions west to east: {' '.join(row)}")
        gaps = [block_boxes[b][0] - block_boxes[a][2] for a, b in zip(row, row[1:])]
        limit = float(settings["channel_limit"])
        check.result(all(0 < g <= limit for g in gaps),
                     f"channels {min(gaps):.2f} to {max(gaps):.2f} um, at most {limit} um")

    # Routing layers
    low, high = settings["signal_layers"].split("-")
    allowed = layers[layers.index(low):layers.index(high) + 1]
    bad_pins = [n for n, p in pins.items() if p["use"] not in ("POWER", "GROUND") and p["layer"] not in allowed]
    check.result(not bad_pins, f"signal pins on {low} to {high} ({len(bad_pins)} not)")
    bad_wires = sorted(design["net_layers"] - set(allowed) - {"M1"})
    check.result(not bad_wires, f"signal wires on {low} to {high} ({', '.join(bad_wires) or 'none elsewhere'})")
    supply_top = settings.get("top_supply_layer", settings.get("supply_pin_layer"))
    too_high = [l for l in design["special_layers"] if l in layers and layers.index(l) > layers.index(supply_top)]
    check.result(not too_high, f"supply wires at or below {supply_top} ({', '.join(sorted(too_high)) or 'none above'})")
    supply_pins = {p["layer"] for p in pins.values() if p["use"] in ("POWER", "GROUND")}
    if "supply_pin_layer" in settings:
        check.result(supply_pins == {settings["supply_pin_layer"]},
                     f"supply pins on {', '.join(sorted(supply_pins)) or 'no layer'}")

    # Scan chains, traced through the nets
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance == "PIN":
                direction = pins.get(pin, {}).get("direction")
                (drivers if direction == "INPUT" else loads).setdefault(net, []).append((instance, pin))
                continue
            master = macros[components[instance]["master"]]
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers.setdefault(net, []).append((instance, pin))
            else:
                loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    families = {re.sub(r"x\d+$", "x", t) for t in tcl_list(settings["scan_flop_map"])[1::2]}
    scan_flops = {n for n, c in cells.items() if any(c["master"].startswith(f) for f in families)}
    left = [n for n, c in cells.items()
            if any(c["master"].startswith(b + "_") for b in tcl_list(settings["scan_flop_map"])[0::2])
            and not any(fnmatch.fnmatchcase(n, p) for p in tcl_list(settings["scan_exclude"]))]
    check.result(not left, f"every flop outside the exclusions is a scan flop ({len(left)} are not)")

    def is_repeater(master):
        return master.startswith(("BUF", "HB", "INV", "CKINV"))

    def next_stage(net):
        """Follow a net through buffers and inverters to scan inputs and ports."""
        found = []
        stack = [(net, 0)]
        while stack:
            current, inversions = stack.pop()
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    found.append(("PIN", pin, inversions))
                elif instance in scan_flops and pin == "SI":
                    found.append((instance, pin, inversions))
                elif is_repeater(components[instance]["master"]):
                    master = components[instance]["master"]
                    out = net_of.get((instance, "Y"))
                    if out:
                        stack.append((out, inversions + (1 if "INV" in master else 0)))
        return found

    clock_names = set()
    chain_specs = []
    for chain in tcl_list(settings["scan_chains"]):
        name, inputs, outputs, clocks = tcl_list(chain)
        clock_names.update(tcl_list(clocks))
        chain_specs.append((name, tcl_list(inputs), tcl_list(outputs), set(tcl_list(clocks))))

    domain_memo = {}

    def clock_roots(net, depth=0):
        """Clock ports that reach a net, back through the tree, gates and muxes."""
        if net in domain_memo:
            return domain_memo[net]
        domain_memo[net] = set()
        roots = set()
        for instance, pin in drivers.get(net, []):
            if instance == "PIN":
                if any(fnmatch.fnmatchcase(pin, c) for c in clock_names):
                    roots.add(pin)
                continue
            master = macros[components[instance]["master"]]
            if "CLK" in master["pins"] and not components[instance]["master"].startswith("ICG"):
                continue
            for input_pin, info in master["pins"].items():
                if info["direction"] != "INPUT" or info["use"] not in ("SIGNAL", "CLOCK"):
                    continue
                if components[instance]["master"].startswith("ICG") and input_pin != "CLK":
                    continue
                source = net_of.get((instance, input_pin))
                if source and depth < 200:
                    roots |= clock_roots(source, depth + 1)
        domain_memo[net] = roots
        return roots

    sync_pattern = settings["sync_first_stage"]
    on_chain = set()
    for name, inputs, outputs, clocks in chain_specs:
        lengths = []
        for scan_in, scan_out in zip(inputs, outputs):
            net = pins.get(scan_in, {}).get("net")
            order = []
            inversions = 0
            ended = False
            while net:
                found = next_stage(net)
                flops = [f for f in found if f[0] != "PIN"]
                ports = [f for f in found if f[0] == "PIN" and f[1] == scan_out]
                if ports:
                    inversions += ports[0][2]
                    ended = True
                    break
                if len(flops) != 1 or flops[0][0] in on_chain:
                    break
                flop, _, step = flops[0]
                inversions += step + 1
                order.append(flop)
                on_chain.add(flop)
                net = net_of.get((flop, "QN"))
            foreign = []
            for flop in order:
                roots = clock_roots(net_of.get((flop, "CLK")))
                if not roots or not all(any(fnmatch.fnmatchcase(r, c) for c in clocks) for r in roots):
                    foreign.append(flop)
            last_sync = bool(order) and fnmatch.fnmatchcase(order[-1], sync_pattern)
            lengths.append(len(order))
            check.result(ended and order and not foreign and not last_sync,
                         f"chain {scan_in} to {scan_out} ({name}): {len(order)} flops, "
                         f"{inversions} inversions, {len(foreign)} off its clock tree"
                         + (", ends on a synchronizer's first stage" if last_sync else "")
                         + ("" if ended else ", does not reach its scan output"))
        if len(lengths) > 1 and min(lengths) > 0:
            check.result(max(lengths) <= 1.2 * min(lengths),
                         f"{name} chains balanced ({min(lengths)} to {max(lengths)} flops)")
    off_chain = scan_flops - on_chain
    check.result(not off_chain, f"every scan flop is on a chain ({len(off_chain)} are not)")

    # Scan enable through buffers and inverter pairs only
    enable_net = pins.get("scan_en", {}).get("net")
    reached = 0
    inverted = 0
    repeaters = 0
    widest = 0
    seen = set()
    stack = [(enable_net, 0)] if enable_net else []
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        fanout = loads.get(net, [])
        widest = max(widest, len(fanout))
        for instance, pin in fanout:
            if instance == "PIN":
                continue
            master = components[instance]["master"]
            if instance in scan_flops and pin == "SE":
                reached += 1
                inverted += inversions % 2
            elif is_repeater(master):
                repeaters += 1
                stack.append((net_of.get((instance, "Y")), inversions + (1 if "INV" in master else 0)))
    check.result(reached == len(scan_flops) and not inverted and (repeaters > 0 or len(scan_flops) <= 32),
                 f"scan_en reaches {reached} of {len(scan_flops)} scan flops ({inverted} inverted) "
                 f"through {repeaters} buffers and inverters, largest fanout {widest}")

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
