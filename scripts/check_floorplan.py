#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py: placed DEF against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# ============================================================================
# Tolerances
# ============================================================================

# Timing-driven global placement adds its repair buffers to the 46% that the
# floorplan sets for the scan netlist, so the placed figure may rise a little.
UTILIZATION_TOLERANCE = 2.0      # percentage points
ASPECT_TOLERANCE = 0.05
EDGE_TOLERANCE = 1.0             # um from the die edge
LANE_HEIGHT_TOLERANCE = 0.5      # um between src_ and dst_ lanes
CHANNEL_TOLERANCE = 0.5          # um on the facing-pair channel
MIDDLE_SHARE = 0.2               # of the die width, each side of the centre

MIRRORED = {"FN"}
UPRIGHT = {"N"}


class CheckError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_settings(paths):
    """Settings of the files in order, a later file's value over an earlier one's."""
    settings = {}
    for path in paths:
        if not path.is_file():
            raise CheckError(f"cannot read {path}")
        settings.update(read_settings_file(path))
    needed = ["start_utilization", "aspect_ratio", "keepout_size", "keepout_layers",
              "signal_layers", "signal_top_layer", "buffer_pattern", "buffer_pages",
              "table_pattern", "queue_pattern", "pair_channel", "keepout_clearance",
              "pin_layers_we", "pin_layers_ns"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise CheckError(f"{', '.join(str(path) for path in paths)} lack the settings {', '.join(missing)}")
    return settings


def read_settings_file(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match or match.group(2)[0] in "[$":
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def read_lefs(platform):
    """Size, class and pin directions of every master, and the layers of each via."""
    masters = {}
    vias = {}
    lef_dir = platform / "lef"
    files = [lef_dir / "asap7_tech_1x_201209.lef"]
    files += sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    files += [lef_dir / "fakeram_256x64.lef", lef_dir / "fakeram_256x128.lef",
              lef_dir / "fakeram7_128x64.lef"]
    for path in files:
        if not path.is_file():
            raise CheckError(f"cannot read {path}")
        macro = via = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "class": "", "pins": {}}
                masters[words[1]] = macro
            elif words[0] == "VIA" and macro is None:
                via = vias.setdefault(words[1], set())
            elif words[0] == "END" and len(words) > 1:
                if macro is not None and words[1] in masters and masters[words[1]] is macro:
                    macro = None
                elif pin is not None and words[1] == pin:
                    pin = None
                elif via is not None and words[1] in vias:
                    via = None
            elif macro is not None:
                if words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1]
            elif via is not None and words[0] == "LAYER":
                via.add(words[1])
    return masters, vias


def def_statements(lines, start):
    """Statements of a DEF section, from its header line to END, split at ';'."""
    text = []
    index = start + 1
    while not lines[index].startswith("END "):
        text.append(lines[index])
        index += 1
    return [statement.split() for statement in " ".join(text).split(";") if statement.strip()], index


def route_shapes(words, default_width, via_layers):
    """Wire segments and vias of a ROUTED clause: (layer, x0, y0, x1, y1) in DEF units."""
    shapes = []
    index = 0
    layer = None
    width = default_width
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            index += 2
            width = default_width
            last = None
            if index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index])
                index += 1
            continue
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and layer is not None:
                half = width // 2
                shapes.append((layer, min(last[0], x) - half, min(last[1], y) - half,
                               max(last[0], x) + half, max(last[1], y) + half))
            elif layer is not None:
                shapes.append((layer, x - width // 2, y - width // 2, x + width // 2, y + width // 2))
            last = (x, y)
            index += 4 if index + 3 < len(words) and words[index + 3] == ")" else 5
            continue
        if word in via_layers and last is not None:
            for via_layer in via_layers[word]:
                shapes.append((via_layer, last[0], last[1], last[0], last[1]))
            index += 1
            continue
        if word == "+":
            if index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
                continue
            break
        index += 1
    return shapes


def read_def(path, lef_vias):
    if not path.is_file():
        raise CheckError(f"cannot read {path}: no such file")
    lines = path.read_text().splitlines()
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "shapes": [],
              "nets": {}, "special_layers": defaultdict(set)}
    via_layers = {name: set(layers) for name, layers in lef_vias.items()}
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        words = line.split()
        if not words:
            index += 1
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] == "VIAS":
            statements, index = def_statements(lines, index)
            for statement in statements:
                layers = set()
                if "LAYERS" in statement:
                    position = statement.index("LAYERS")
                    layers.update(statement[position + 1:position + 4])
                for position, word in enumerate(statement):
                    if word in ("RECT", "POLYGON"):
                        layers.add(statement[position + 1])
                via_layers[statement[1]] = layers
        elif words[0] == "COMPONENTS":
            statements, index = def_statements(lines, index)
            for statement in statements:
                name, master = statement[1], statement[2]
                place = None
                for position, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                        place = (int(statement[position + 2]), int(statement[position + 3]),
                                 statement[position + 5])
                design["components"][name] = {"master": master, "place": place}
        elif words[0] == "PINS":
            statements, index = def_statements(lines, index)
            for statement in statements:
                pin = {"net": None, "layer": None, "rect": None, "place": None, "use": "SIGNAL"}
                for position, word in enumerate(statement):
                    if word == "NET":
                        pin["net"] = statement[position + 1]
                    elif word == "USE":
                        pin["use"] = statement[position + 1]
                    elif word == "LAYER" and pin["layer"] is None:
                        pin["layer"] = statement[position + 1]
                        numbers = [int(statement[position + offset]) for offset in (3, 4, 7, 8)]
                        pin["rect"] = numbers
                    elif word in ("PLACED", "FIXED", "COVER") and pin["place"] is None:
                        pin["place"] = (int(statement[position + 2]), int(statement[position + 3]))
                design["pins"][statement[1]] = pin
        elif words[0] == "BLOCKAGES":
            statements, index = def_statements(lines, index)
            for statement in statements:
                kind = statement[2] if statement[1] == "LAYER" else statement[1]
                numbers = [int(word) for word in statement if re.fullmatch(r"-?\d+", word)]
                design["blockages"].append((statement[1], kind, numbers[-4:]))
        elif words[0] in ("SPECIALNETS", "NETS"):
            special = words[0] == "SPECIALNETS"
            statements, index = def_statements(lines, index)
            for statement in statements:
                name = statement[1]
                members = []
                position = 2
                while position < len(statement) and statement[position] == "(":
                    members.append((statement[position + 1], statement[position + 2]))
                    position += 4
                if not special:
                    design["nets"][name] = members
                for start, word in enumerate(statement):
                    if word == "ROUTED" or word == "FIXED" or word == "COVER":
                        for shape in route_shapes(statement[start:], 0, via_layers):
                            design["shapes"].append((name, special) + shape)
                            if special:
                                design["special_layers"][shape[0]].add(name)
        index += 1
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"cannot read {path}: no {key.upper()} statement")
    if not design["components"] or not design["pins"]:
        raise CheckError(f"cannot read {path}: no components or pins")
    return design


# ============================================================================
# Geometry
# ============================================================================

def component_box(component, masters, dbu):
    master = masters.get(component["master"])
    if master is None:
        raise CheckError(f"master {component['master']} is in no LEF")
    if component["place"] is None:
        return None
    x, y, orientation = component["place"]
    width, height = (round(size * dbu) for size in master["size"])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def pin_centre(pin):
    x, y = pin["place"]
    rect = pin["rect"]
    return x + (rect[0] + rect[2]) / 2, y + (rect[1] + rect[3]) / 2


# ============================================================================
# Checks
# ============================================================================

def check(design, masters, settings, routed=False):
    faults = []
    notes = []
    dbu = design["dbu"]
    die = design["die"]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu

    # Outline and utilization
    rows = design["rows"]
    if not rows:
        raise CheckError("the DEF has no rows")
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows),
            max(row[1] for row in rows) + round(0.27 * dbu))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    cell_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"master {component['master']} is in no LEF")
        if master["class"].startswith("CORE") or master["class"].startswith("BLOCK"):
            cell_area += master["size"][0] * master["size"][1]
    utilization = 100.0 * cell_area / core_area
    target = 100.0 * float(settings["start_utilization"])
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    notes.append(f"die {die_width:.2f} x {die_height:.2f} um, core aspect {aspect:.3f}, "
                 f"utilization {utilization:.2f} % (target {target:.0f} +- {UTILIZATION_TOLERANCE})")
    # The start utilization is a target of the placed design. In a routed
    # one, fill and repair buffers raise it, so it is only reported.
    if routed:
        notes.append("utilization not judged in a routed layout")
    elif abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.2f} % is not within {UTILIZATION_TOLERANCE} "
                      f"points of {target:.0f} %")
    if abs(aspect - float(settings["aspect_ratio"])) > ASPECT_TOLERANCE:
        faults.append(f"core aspect {aspect:.3f} is not {settings['aspect_ratio']} (width over height)")

    # Fuse keep-out
    size = round(float(settings["keepout_size"]) * dbu)
    keepout = (die[2] - size, die[3] - size, die[2], die[3])
    keepout_layers = settings["keepout_layers"].split()
    covered = {kind for section, kind, box in design["blockages"]
               if box[0] <= keepout[0] and box[1] <= keepout[1]
               and box[2] >= keepout[2] and box[3] >= keepout[3]}
    for kind in ["PLACEMENT"] + keepout_layers:
        if kind not in covered:
            faults.append(f"the fuse keep-out lacks its {kind} blockage")
    for name, component in design["components"].items():
        box = component_box(component, masters, dbu)
        if box and overlaps(box, keepout):
            faults.append(f"cell {name} lies in the fuse keep-out")
    for name, pin in design["pins"].items():
        if pin["place"] is None or pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = pin_centre(pin)
        if x >= keepout[0] and y >= keepout[1]:
            faults.append(f"pin {name} lies within {settings['keepout_size']} um of the northeast corner")
    for net, special, layer, x0, y0, x1, y1 in design["shapes"]:
        if layer in keepout_layers and overlaps((x0, y0, max(x1, x0 + 1), max(y1, y0 + 1)), keepout):
            faults.append(f"{layer} shape of net {net} lies in the fuse keep-out")

    # Pin sides
    def edge_of(pin):
        x, y = pin_centre(pin)
        tolerance = EDGE_TOLERANCE * dbu
        if x - die[0] <= tolerance:
            return "west", x, y
        if die[2] - x <= tolerance:
            return "east", x, y
        if y - die[1] <= tolerance:
            return "south", x, y
        if die[3] - y <= tolerance:
            return "north", x, y
        return "inside", x, y

    rules = [
        (r"src_", "west"), (r"dst_", "east"), (r"len_", "north"), (r"axil_", "north"),
        (r"reg_clk$|reg_rst_n$", "north"), (r"map_", "south"),
        (r"clk$|rst_n$|scan_", "south"),
    ]
    layers_by_edge = {"west": settings["pin_layers_we"].split(), "east": settings["pin_layers_we"].split(),
                      "north": settings["pin_layers_ns"].split(), "south": settings["pin_layers_ns"].split()}
    places = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        edge, x, y = edge_of(pin)
        places[name] = (edge, x / dbu, y / dbu)
        wanted = next((side for pattern, side in rules if re.match(pattern, name)), None)
        if wanted is None:
            faults.append(f"pin {name} belongs to no interface")
        elif edge != wanted:
            faults.append(f"pin {name} is on the {edge} edge, not the {wanted}")
        elif pin["layer"] not in layers_by_edge[edge]:
            faults.append(f"pin {name} is on {pin['layer']}, not {' or '.join(layers_by_edge[edge])}")

    def group(pattern):
        return [place for name, place in places.items() if re.match(pattern, name)]

    length_x = [place[1] for place in group(r"len_")]
    register_x = [place[1] for place in group(r"axil_|reg_clk$|reg_rst_n$")]
    if length_x and register_x and max(length_x) >= min(register_x):
        faults.append("len_ pins are not all west of the axil_ pins on the north edge")
    centre = die_width / 2
    for name in [name for name in places if re.match(r"clk$|rst_n$|scan_", name)]:
        if abs(places[name][1] - centre) > MIDDLE_SHARE * die_width:
            faults.append(f"pin {name} is not near the middle of the south edge")

    lane_heights = {}
    for prefix in ("src", "dst"):
        for lane in range(64):
            names = [f"{prefix}_tdata[{bit}]" for bit in range(8 * lane, 8 * lane + 8)]
            heights = [places[name][2] for name in names if name in places]
            if len(heights) != 8:
                faults.append(f"{prefix}_tdata lane {lane} is incomplete")
                continue
            lane_heights[prefix, lane] = (sum(heights) / 8, min(heights), max(heights))
            keep = places.get(f"{prefix}_tkeep[{lane}]")
            if keep is None:
                faults.append(f"{prefix}_tkeep[{lane}] is missing")
    for prefix in ("src", "dst"):
        for lane in range(63):
            if (prefix, lane) in lane_heights and (prefix, lane + 1) in lane_heights:
                if lane_heights[prefix, lane][2] >= lane_heights[prefix, lane + 1][1]:
                    faults.append(f"{prefix}_tdata lane {lane} is not south of lane {lane + 1}")
        for lane in range(64):
            keep = places.get(f"{prefix}_tkeep[{lane}]")
            if keep is None or (prefix, lane) not in lane_heights:
                continue
            below = lane_heights.get((prefix, lane - 1), (0, 0, -math.inf))[2]
            above = lane_heights.get((prefix, lane + 1), (0, math.inf, 0))[1]
            if not below < keep[2] < above:
                faults.append(f"{prefix}_tkeep[{lane}] is not beside its byte lane")
    for lane in range(64):
        if ("src", lane) in lane_heights and ("dst", lane) in lane_heights:
            difference = abs(lane_heights["src", lane][0] - lane_heights["dst", lane][0])
            if difference > LANE_HEIGHT_TOLERANCE:
                faults.append(f"byte lane {lane} of src_tdata and dst_tdata differs by {difference:.2f} um in height")

    # Macros
    def macros(pattern):
        found = {}
        for name, component in design["components"].items():
            master = masters[component["master"]]
            plain = name.replace("\\", "")
            match = re.search(pattern, plain)
            if master["class"].startswith("BLOCK") and match:
                found[match.groups()] = (name, component, component_box(component, masters, dbu))
        return found

    buffers = macros(settings["buffer_pattern"])
    tables = macros(settings["table_pattern"])
    queues = macros(settings["queue_pattern"])
    block_count = sum(1 for component in design["components"].values()
                      if masters[component["master"]]["class"].startswith("BLOCK"))
    # Words of a page (8 lanes, or 4 pairs of 256x128 macros) and table macros
    words = int(settings.get("buffer_words", "8"))
    table_count = int(settings.get("table_macros", "4"))
    if len(buffers) != 2 * words or len(tables) != table_count or len(queues) != 2:
        faults.append(f"found {len(buffers)} buffer, {len(tables)} table and {len(queues)} queue macros, "
                      f"not {2 * words}, {table_count} and 2")
    if len(buffers) + len(tables) + len(queues) != block_count:
        faults.append(f"{block_count} macros in the DEF, of which some match no macro group")
    channel = float(settings["pair_channel"])

    def facing(label, west, east):
        west_name, west_component, west_box = west
        east_name, east_component, east_box = east
        if west_component["place"] is None or east_component["place"] is None:
            faults.append(f"{label} is not placed")
            return
        if west_component["place"][2] not in MIRRORED:
            faults.append(f"{label}: {west_name} is {west_component['place'][2]}, not mirrored (FN)")
        if east_component["place"][2] not in UPRIGHT:
            faults.append(f"{label}: {east_name} is {east_component['place'][2]}, not upright (N)")
        gap = (east_box[0] - west_box[2]) / dbu
        if west_box[1] != east_box[1] or abs(gap - channel) > CHANNEL_TOLERANCE:
            faults.append(f"{label}: the macros do not face each other across a {channel} um channel "
                          f"(gap {gap:.2f} um)")

    pages = settings["buffer_pages"].split()
    for lane in range(words):
        pair = [buffers.get((str(lane), page)) for page in pages]
        if None not in pair:
            facing(f"buffer word {lane}", *pair)
    for pair in range(table_count // 2):
        members = [tables.get((str(2 * pair + side),)) for side in (0, 1)]
        if None not in members:
            facing(f"table pair {pair}", *members)
    members = [queues.get((str(index),)) for index in (0, 1)]
    if None not in members:
        facing("queue", *members)

    if len(buffers) == 2 * words:
        for row in range(words // 2):
            west = buffers[(str(2 * row), pages[0])][2]
            east = buffers[(str(2 * row + 1), pages[0])][2]
            if west[1] != east[1] or west[0] >= east[0]:
                faults.append(f"array row {row} does not hold words {2 * row} and {2 * row + 1} side by side")
            if row and west[1] <= buffers[(str(2 * row - 2), pages[0])][2][1]:
                faults.append(f"array row {row} is not north of row {row - 1}")
        array_box = [min(box[0] for _, _, box in buffers.values()), min(box[1] for _, _, box in buffers.values()),
                     max(box[2] for _, _, box in buffers.values()), max(box[3] for _, _, box in buffers.values())]
        if (array_box[0] + array_box[2]) / 2 <= (die[0] + die[2]) / 2:
            faults.append("the packing buffer array is not east of centre")
        if len(tables) == table_count:
            table_box = [min(box[0] for _, _, box in tables.values()), max(box[1] for _, _, box in tables.values())]
            if table_box[0] >= array_box[0] or table_box[1] <= (array_box[1] + array_box[3]) / 2:
                faults.append("the length table is not north-west of the array")
        if len(queues) == 2:
            queue_top = max(box[3] for _, _, box in queues.values())
            if queue_top > die[1] + 0.25 * (die[3] - die[1]):
                faults.append("the queue macros are not at the south edge")
    clearance = round(float(settings["keepout_clearance"]) * dbu)
    for group_macros in (buffers, tables, queues):
        for name, component, box in group_macros.values():
            if box and box[2] + clearance > keepout[0] and box[3] + clearance > keepout[1]:
                faults.append(f"macro {name} lies within {settings['keepout_clearance']} um of the keep-out")

    # Scan flops
    scan_net = design["pins"].get("scan_en", {}).get("net")
    drivers = {}
    member_net = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            member_net[instance, pin] = net
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("net") == net and pin in ("scan_en",):
                    drivers[net] = ("PIN", pin)
                continue
            component = design["components"].get(instance)
            if component and masters[component["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (instance, pin)

    def reaches_scan_enable(net, inverted=False, depth=0):
        """Follows buffers and inverters back from a net; true at scan_en with even inversion."""
        if net == scan_net:
            return not inverted
        driver = drivers.get(net)
        if driver is None or driver[0] == "PIN" or depth > 30:
            return False
        master = design["components"][driver[0]]["master"]
        if re.match(r"(BUF|HB)", master):
            return reaches_scan_enable(member_net.get((driver[0], "A")), inverted, depth + 1)
        if re.match(r"(INV|CKINV)", master):
            return reaches_scan_enable(member_net.get((driver[0], "A")), not inverted, depth + 1)
        return False

    def behind_scan_mux(name):
        """A plain flop whose D comes from an AO22 with scan_en in one product."""
        driver = drivers.get(member_net.get((name, "D")))
        if driver is None or driver[0] == "PIN" or not re.match(r"AO22x", design["components"][driver[0]]["master"]):
            return False
        return any(reaches_scan_enable(member_net.get((driver[0], pin))) for pin in ("A1", "A2", "B1", "B2"))

    # Spare flops for metal-only changes stay off the chains, and a spare
    # taken into use joins one through a scan mux.
    spare_prefix = settings.get("spare_prefix", "")
    scan_flops = 0
    spare_flops = 0
    muxed_flops = 0
    for name, component in design["components"].items():
        master = component["master"]
        if re.match(r"DFF", master) and spare_prefix and name.startswith(spare_prefix):
            spare_flops += 1
        elif re.match(r"DFF", master) and behind_scan_mux(name):
            muxed_flops += 1
        elif re.match(r"DFF", master):
            faults.append(f"flop {name} ({master}) is not a scan flop")
        elif re.match(r"SDF", master):
            scan_flops += 1
            if not reaches_scan_enable(member_net.get((name, "SE"))):
                faults.append(f"scan flop {name} has SE off scan_en")
    notes.append(f"{scan_flops} scan flops" + (f", {spare_flops} spare flops off the chains" if spare_flops else "")
                 + (f", {muxed_flops} flops behind a scan mux" if muxed_flops else ""))
    if scan_flops == 0:
        faults.append("the design has no scan flops")

    # Routing layers
    if settings["signal_top_layer"] != "M7" or not settings["signal_layers"].endswith("-M7"):
        faults.append(f"signal layers are {settings['signal_layers']} (top {settings['signal_top_layer']}), "
                      "not up to M7")
    for net, special, layer, *box in design["shapes"]:
        if not special and layer in ("M8", "M9", "V7", "V8"):
            faults.append(f"signal net {net} has a shape on {layer}")
            break
    for layer in ("M8", "M9"):
        others = design["special_layers"].get(layer, set()) - {"VDD", "VSS"}
        if others:
            faults.append(f"{layer} carries {', '.join(sorted(others))}, not only power")
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in ("M8", "M9"):
            faults.append(f"signal pin {name} is on {pin['layer']}")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--settings", type=Path, action="append",
                        help="layout settings, flow/settings.tcl first; later files override")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--routed", action="store_true", help="a routed layout: utilization is not judged")
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings or [Path("flow/settings.tcl")])
        masters, vias = read_lefs(arguments.platform)
        design = read_def(arguments.def_file, vias)
        faults, notes = check(design, masters, settings, arguments.routed)
    except CheckError as error:
        print(f"check_floorplan: FAIL: {error}")
        return 1
    except (ValueError, IndexError, KeyError) as error:
        print(f"check_floorplan: FAIL: cannot read {arguments.def_file}: {error!r}")
        return 1
    for note in notes:
        print(f"check_floorplan: {note}")
    for fault in faults[:50]:
        print(f"check_floorplan: FAIL: {fault}")
    if len(faults) > 50:
        print(f"check_floorplan: FAIL: and {len(faults) - 50} more")
    if faults:
        print(f"check_floorplan: {len(faults)} faults in {arguments.def_file}")
        return 1
    print(f"check_floorplan: PASS {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
