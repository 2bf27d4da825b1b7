#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# route_regions.py: routed wire against track capacity by region
# ----------------------------------------------------------------------------

import argparse
import bisect
import json
import re
import sys
from collections import namedtuple
from pathlib import Path

# ============================================================================
# Floorplan facts
# ============================================================================

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_LEFS = ["fakeram_256x64.lef", "fakeram_256x128.lef", "fakeram7_128x64.lef"]
TECH_LEF = "asap7_tech_1x_201209.lef"

# Track k of a TRACKS statement on these layers, counted from its first
# track, is left to the chip when k mod 4 equals 3.
RESERVE_LAYERS = {"M6", "M7"}
RESERVE_PERIOD = 4
RESERVE_PHASE = 3

KEEPOUT_SIZE = 30.0              # um, at the die's north-east corner

GROUPS = {
    "buffer": re.compile(r"u_assembler\.gen_(?:lane|pair)\[(\d+)\]\.u_buffer_([ab])\."),
    "table":  re.compile(r"u_planner\.g_table\[(\d+)\]\."),
    "queue":  re.compile(r"u_queue\.g_bank\[(\d+)\]\."),
}
MIRRORED = "FN"
UPRIGHT = "N"

WIRING = {"ROUTED", "FIXED", "COVER"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

Box = namedtuple("Box", "x0 y0 x1 y1")
Macro = namedtuple("Macro", "name master orient box")
Region = namedtuple("Region", "name box holes")


class RegionError(Exception):
    pass


def read_text(path):
    try:
        return path.read_text(errors="replace")
    except OSError as error:
        raise RegionError(f"cannot read {path}: {error.strerror}")


# ============================================================================
# LEF
# ============================================================================

def read_tech_lef(path):
    """Direction and track pitch (um) of every routing layer."""
    # Strip comments and property strings first, because the strings span
    # lines and hold PITCH statements of their own.
    text = re.sub(r'"[^"]*"|#[^\n]*', " ", read_text(path))
    layers = {}
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and ";" not in line:
            layer = {"type": None, "direction": None, "pitches": None}
            layers[words[1]] = layer
        elif words[0] == "END":
            layer = None
        elif layer is not None and len(words) > 1:
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif words[0] == "PITCH":
                try:
                    layer["pitches"] = [float(word) for word in words[1:3]]
                except ValueError:
                    raise RegionError(f"{path}: cannot read the pitch of layer {words[1]}")

    routing = {}
    for name, layer in layers.items():
        if layer["type"] != "ROUTING":
            continue
        if layer["direction"] not in ("HORIZONTAL", "VERTICAL") or not layer["pitches"]:
            raise RegionError(f"{path}: layer {name} lacks a direction or a pitch")
        pitches = layer["pitches"]
        horizontal = layer["direction"] == "HORIZONTAL"
        pitch = pitches[-1] if horizontal else pitches[0]
        routing[name] = {"horizontal": horizontal, "pitch": pitch}
    missing = [name for name in LAYERS if name not in routing]
    if missing:
        raise RegionError(f"{path} lacks the routing layers {' '.join(missing)}")
    return routing


def read_macro_lefs(paths):
    """Size (um) and blocked layers of every macro master."""
    masters = {}
    for path in paths:
        macro = None
        in_obstruction = False
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"size": None, "blocks": set()}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (ValueError, IndexError):
                    raise RegionError(f"{path}: cannot read {line.strip()}")
            elif words[0] == "OBS":
                in_obstruction = True
            elif in_obstruction and words[0] == "LAYER":
                macro["blocks"].add(words[1])
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
        for name, macro in masters.items():
            if macro["size"] is None:
                raise RegionError(f"{path}: macro {name} has no SIZE")
    return masters


# ============================================================================
# DEF floorplan
# ============================================================================

def numbered_lines(path):
    try:
        with open(path, errors="replace") as stream:
            yield from enumerate(stream, 1)
    except OSError as error:
        raise RegionError(f"cannot read {path}: {error.strerror}")


def read_floorplan(lines, path, masters):
    """Units, die, core, tracks and macros, read up to the NETS header."""
    design = {"dbu": None, "die": None, "rows": [], "tracks": [], "macros": []}
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        try:
            if keyword == "UNITS":
                design["dbu"] = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = Box(min(numbers[0::2]), min(numbers[1::2]),
                                    max(numbers[0::2]), max(numbers[1::2]))
            elif keyword == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif keyword == "TRACKS":
                layer_at = words.index("LAYER")
                design["tracks"].append({
                    "axis": words[1], "start": int(words[2]),
                    "count": int(words[4]), "step": int(words[6]),
                    "layers": [word for word in words[layer_at + 1:] if word != ";"]})
            elif keyword == "-" and len(words) > 2 and words[2] in masters:
                place_at = next(index for index, word in enumerate(words)
                                if word in ("FIXED", "PLACED", "COVER"))
                x, y = int(words[place_at + 2]), int(words[place_at + 3])
                orient = words[place_at + 5]
                width, height = masters[words[2]]["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                design["macros"].append(Macro(words[1].replace("\\", ""), words[2], orient, Box(
                    x, y, x + round(width * design["dbu"]), y + round(height * design["dbu"]))))
            elif keyword == "SPECIALNETS":
                for number, line in lines:
                    if line.startswith("END SPECIALNETS"):
                        break
            elif keyword == "NETS":
                break
        except (ValueError, IndexError, StopIteration, TypeError):
            raise RegionError(f"{path}:{number}: cannot read this {keyword} statement: {line.strip()}")
    else:
        raise RegionError(f"{path} has no NETS section (a truncated file?)")

    if design["dbu"] is None or design["die"] is None:
        raise RegionError(f"{path} lacks UNITS or DIEAREA")
    if not design["rows"]:
        raise RegionError(f"{path} has no ROW statements")
    if not design["tracks"]:
        raise RegionError(f"{path} has no TRACKS statements")
    if not design["macros"]:
        raise RegionError(f"{path} places none of the masters {' '.join(sorted(masters))}")

    # Core from the rows, their height from the row spacing
    heights = sorted({y for x, y, end in design["rows"]})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not steps:
        raise RegionError(f"{path}: a single row gives no row height")
    design["core"] = Box(min(row[0] for row in design["rows"]), heights[0],
                         max(row[2] for row in design["rows"]), heights[-1] + min(steps))
    return design


def layer_tracks(design, routing, path):
    """Sorted free track coordinates (DEF units) of each layer in its own direction."""
    tracks = {}
    reserved = {}
    for layer in LAYERS:
        axis = "Y" if routing[layer]["horizontal"] else "X"
        free = set()
        held = set()
        for statement in design["tracks"]:
            if layer not in statement["layers"] or statement["axis"] != axis:
                continue
            for index in range(statement["count"]):
                coordinate = statement["start"] + index * statement["step"]
                if layer in RESERVE_LAYERS and index % RESERVE_PERIOD == RESERVE_PHASE:
                    held.add(coordinate)
                else:
                    free.add(coordinate)
        if not free and not held:
            raise RegionError(f"{path} has no TRACKS {axis} on {layer}")
        tracks[layer] = sorted(free - held)
        reserved[layer] = len(held)
    return tracks, reserved


# ============================================================================
# Regions
# ============================================================================

def bounding_box(boxes):
    return Box(min(box.x0 for box in boxes), min(box.y0 for box in boxes),
               max(box.x1 for box in boxes), max(box.y1 for box in boxes))


def floorplan_regions(design, path):
    groups = {name: [] for name in GROUPS}
    for macro in design["macros"]:
        for name, pattern in GROUPS.items():
            if pattern.search(macro.name):
                groups[name].append(macro)
    for name, members in groups.items():
        if not members:
            raise RegionError(f"{path} has no {name} macros ({GROUPS[name].pattern})")

    die = design["die"]
    core = design["core"]
    tables = bounding_box([macro.box for macro in groups["table"]])
    queue = bounding_box([macro.box for macro in groups["queue"]])
    column = bounding_box([tables, queue])
    array = bounding_box([macro.box for macro in groups["buffer"]])

    if queue.y1 <= tables.y0:
        gap = Box(column.x0, queue.y1, column.x1, tables.y0)
    elif tables.y1 <= queue.y0:
        gap = Box(column.x0, tables.y1, column.x1, queue.y0)
    else:
        raise RegionError(f"{path}: the table and queue macros overlap in y")
    if not core.x0 < column.x0 < column.x1 < array.x0 < array.x1 < die.x1:
        raise RegionError(f"{path}: the table/queue column and the buffer array are not "
                          f"placed west to east inside the core")

    # Pair channels, each mirrored buffer to its upright partner on the east
    channels = []
    upright = [macro for macro in groups["buffer"] if macro.orient == UPRIGHT]
    for macro in sorted(groups["buffer"], key=lambda macro: (macro.box.y0, macro.box.x0)):
        if macro.orient != MIRRORED:
            continue
        partners = [other for other in upright
                    if other.box.x0 >= macro.box.x1
                    and other.box.y0 < macro.box.y1 and macro.box.y0 < other.box.y1]
        if not partners:
            raise RegionError(f"{path}: {macro.name} has no upright partner to its east")
        partner = min(partners, key=lambda other: other.box.x0)
        lane = GROUPS["buffer"].search(macro.name).group(1)
        channels.append(Region(f"pair channel {lane}", Box(
            macro.box.x1, max(macro.box.y0, partner.box.y0),
            partner.box.x0, min(macro.box.y1, partner.box.y1)), []))
    if not channels:
        raise RegionError(f"{path}: no {MIRRORED} buffer macro, so no pair channel")

    keepout_y0 = die.y1 - round(KEEPOUT_SIZE * design["dbu"])
    return [
        Region("west strip", Box(core.x0, core.y0, column.x0, core.y1), []),
        Region("tables", Box(column.x0, tables.y0, column.x1, tables.y1), []),
        Region("table-queue gap", gap, []),
        Region("queue", Box(column.x0, queue.y0, column.x1, queue.y1), []),
        Region("channel", Box(column.x1, core.y0, array.x0, core.y1), []),
        Region("buffer array", array, [channel.box for channel in channels]),
        *channels,
        Region("east strip south", Box(array.x1, die.y0, die.x1, keepout_y0), []),
        Region("east strip north", Box(array.x1, keepout_y0, die.x1, die.y1), []),
    ]


# ============================================================================
# Capacity
# ============================================================================

def capacity(box, layer, routing, tracks, macros, masters):
    """Free track length (DEF units) of one layer inside a box."""
    coordinates = tracks[layer]
    horizontal = routing[layer]["horizontal"]
    low, high = (box.y0, box.y1) if horizontal else (box.x0, box.x1)
    along = box.x1 - box.x0 if horizontal else box.y1 - box.y0
    first = bisect.bisect_left(coordinates, low)
    total = (bisect.bisect_left(coordinates, high) - first) * along

    for macro in macros:
        if layer not in masters[macro.master]["blocks"]:
            continue
        clip = Box(max(box.x0, macro.box.x0), max(box.y0, macro.box.y0),
                   min(box.x1, macro.box.x1), min(box.y1, macro.box.y1))
        if clip.x0 >= clip.x1 or clip.y0 >= clip.y1:
            continue
        low, high = (clip.y0, clip.y1) if horizontal else (clip.x0, clip.x1)
        covered = clip.x1 - clip.x0 if horizontal else clip.y1 - clip.y0
        count = bisect.bisect_left(coordinates, high) - bisect.bisect_left(coordinates, low)
        total -= count * covered
    return total


# ============================================================================
# Routed wire
# ============================================================================

class WireTally:
    """Wire length per box and layer, and over the whole die.

    Boxes are half open (x0 <= x < x1), so a wire on a shared edge counts
    in one box only.
    """

    def __init__(self, boxes):
        self.lengths = [[0] * len(LAYERS) for box in boxes]
        self.die = [0] * len(LAYERS)
        self.layer_index = {layer: index for index, layer in enumerate(LAYERS)}
        self.y_edges, self.y_bands = self.bands([(box.y0, box.y1, box.x0, box.x1) for box in boxes])
        self.x_edges, self.x_bands = self.bands([(box.x0, box.x1, box.y0, box.y1) for box in boxes])

    @staticmethod
    def bands(spans):
        edges = sorted({span[0] for span in spans} | {span[1] for span in spans})
        bands = [[(index, span[2], span[3]) for index, span in enumerate(spans)
                  if span[0] <= edge < span[1]] for edge in edges]
        return edges, bands

    def add(self, layer, x0, y0, x1, y1):
        layer = self.layer_index.get(layer)
        if layer is None:
            return
        if y0 == y1:
            across, low, high = y0, min(x0, x1), max(x0, x1)
            edges, bands = self.y_edges, self.y_bands
        else:
            across, low, high = x0, min(y0, y1), max(y0, y1)
            edges, bands = self.x_edges, self.x_bands
        self.die[layer] += high - low
        band = bisect.bisect_right(edges, across) - 1
        if band < 0:
            return
        for index, start, end in bands[band]:
            overlap = min(high, end) - max(low, start)
            if overlap > 0:
                self.lengths[index][layer] += overlap


def read_wires(lines, path, routing, tally):
    """Add the ROUTED and NEW wires of the NETS section to the tally."""
    in_wiring = False
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head == "NEW":
            if not in_wiring:
                raise RegionError(f"{path}:{number}: NEW outside a net's wiring")
            start = 1
        elif head in ("-", "+"):
            in_wiring = False
            start = None
            for index in range(len(words) - 1):
                if words[index] == "+" and words[index + 1] in WIRING:
                    start = index + 2
                    break
            if start is None:
                continue
        elif head == "END":
            if words[1:2] != ["NETS"]:
                raise RegionError(f"{path}:{number}: unexpected {line.strip()} in NETS")
            return
        else:
            # Pin lists run on over lines, but the router writes every route
            # statement on one line. A route that runs on is refused, not misread.
            if in_wiring:
                raise RegionError(f"{path}:{number}: a route runs on over a line break, "
                                  f"which is not read: {line.strip()}")
            continue
        try:
            in_wiring = read_route(words, start, routing, tally)
        except ValueError as error:
            raise RegionError(f"{path}:{number}: cannot read this route ({error}): {line.strip()}")
        except IndexError:
            raise RegionError(f"{path}:{number}: cannot read this route (it stops short): {line.strip()}")
    raise RegionError(f"{path} ends inside NETS (a truncated file?)")


def read_route(words, index, routing, tally):
    """Read one line of wiring from words[index], the layer name.

    Returns whether the net's wiring goes on to the next line.
    """
    count = len(words)
    layer, index = route_layer(words, index, routing)
    point = None
    after_via = False
    virtual = False
    while index < count:
        word = words[index]
        if word == "(":
            if after_via:
                raise ValueError("a wire goes on after a via")
            close = index + 3 if words[index + 3] == ")" else index + 4
            if words[close] != ")":
                raise ValueError("a point without its closing bracket")
            x, y = words[index + 1], words[index + 2]
            if point is None and "*" in (x, y):
                raise ValueError("a '*' coordinate with no point before it")
            x = point[0] if x == "*" else int(x)
            y = point[1] if y == "*" else int(y)
            if point is not None and not virtual:
                if x != point[0] and y != point[1]:
                    raise ValueError("a diagonal wire")
                tally.add(layer, point[0], point[1], x, y)
            point = (x, y)
            virtual = False
            index = close + 1
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise ValueError("a RECT without four values")
            index += 7
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word == "MASK":
            index += 2
        elif word == "NEW":
            layer, index = route_layer(words, index + 1, routing)
            point = None
            after_via = False
        elif word == ";":
            if index != count - 1:
                raise ValueError("words after the ';'")
            return False
        elif word == "+":
            return False
        else:
            if point is None:
                raise ValueError(f"via {word} without a point")
            after_via = True
            index += 1
            if index < count and words[index] in ORIENTS:
                index += 1
    return True


def route_layer(words, index, routing):
    layer = words[index]
    if layer not in routing:
        raise ValueError(f"unknown layer {layer}")
    index += 1
    while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
        index += 1 if words[index] == "TAPER" else 2
    return layer, index


# ============================================================================
# Report
# ============================================================================

def measure(def_path, platform):
    lef_dir = platform / "lef"
    routing = read_tech_lef(lef_dir / TECH_LEF)
    masters = read_macro_lefs([lef_dir / name for name in MACRO_LEFS])

    lines = numbered_lines(def_path)
    design = read_floorplan(lines, def_path, masters)
    tracks, reserved = layer_tracks(design, routing, def_path)
    regions = floorplan_regions(design, def_path)

    boxes = sorted({region.box for region in regions} | {hole for region in regions for hole in region.holes})
    tally = WireTally(boxes)
    read_wires(lines, def_path, routing, tally)
    for _, line in lines:
        if line.startswith("END DESIGN"):
            break
    else:
        raise RegionError(f"{def_path} has no END DESIGN (a truncated file?)")

    dbu = design["dbu"]
    box_index = {box: index for index, box in enumerate(boxes)}
    results = []
    for region in regions:
        figures = {}
        for layer_index, layer in enumerate(LAYERS):
            wire = tally.lengths[box_index[region.box]][layer_index]
            room = capacity(region.box, layer, routing, tracks, design["macros"], masters)
            for hole in region.holes:
                wire -= tally.lengths[box_index[hole]][layer_index]
                room -= capacity(hole, layer, routing, tracks, design["macros"], masters)
            figures[layer] = (wire / dbu, room / dbu)
        wire = sum(figure[0] for figure in figures.values())
        room = sum(figure[1] for figure in figures.values())
        figures["total"] = (wire, room)
        results.append({
            "name": region.name,
            "box": [value / dbu for value in region.box],
            "less": [[value / dbu for value in hole] for hole in region.holes],
            "layers": {layer: {"wire_um": round(wire, 3), "capacity_um": round(room, 3),
                               "use_percent": use(wire, room)}
                       for layer, (wire, room) in figures.items()},
        })

    layers = {layer: {"direction": "horizontal" if routing[layer]["horizontal"] else "vertical",
                      "pitch_um": routing[layer]["pitch"],
                      "tracks": len(tracks[layer]),
                      "reserved_tracks": reserved[layer],
                      "die_wire_um": round(tally.die[index] / dbu, 3)}
              for index, layer in enumerate(LAYERS)}
    return {
        "def": str(def_path),
        "die": [value / dbu for value in design["die"]],
        "core": [value / dbu for value in design["core"]],
        "layers": layers,
        "regions": results,
    }


def use(wire, room):
    return round(100.0 * wire / room, 2) if room > 0 else None


def print_report(report):
    die = report["die"]
    print(f"Routed wire by region in {report['def']}")
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    print()
    print("Regions (um)")
    print(f"  {'region':<20}{'x0':>10}{'y0':>10}{'x1':>10}{'y1':>10}")
    for region in report["regions"]:
        x0, y0, x1, y1 = region["box"]
        note = "  less the pair channels" if region["less"] else ""
        print(f"  {region['name']:<20}{x0:>10.3f}{y0:>10.3f}{x1:>10.3f}{y1:>10.3f}{note}")

    print()
    print("Wire against capacity (um)")
    print(f"  {'region':<20}{'layer':<7}{'wire':>12}{'capacity':>13}{'use (%)':>10}")
    for region in report["regions"]:
        name = region["name"]
        for layer, figures in region["layers"].items():
            percent = figures["use_percent"]
            percent = "-" if percent is None else f"{percent:.1f}"
            print(f"  {name:<20}{layer:<7}{figures['wire_um']:>12.1f}{figures['capacity_um']:>13.1f}{percent:>10}")
            name = ""

    print()
    print("Layers over the die")
    print(f"  {'layer':<7}{'direction':<12}{'pitch (um)':>11}{'tracks':>9}{'reserved':>10}{'die wire (um)':>15}")
    for layer, figures in report["layers"].items():
        print(f"  {layer:<7}{figures['direction']:<12}{figures['pitch_um']:>11.3f}{figures['tracks']:>9}"
              f"{figures['reserved_tracks']:>10}{figures['die_wire_um']:>15.1f}")


def main():
    parser = argparse.ArgumentParser(description="Routed signal wire against track capacity, by floorplan region.")
    parser.add_argument("def_file", type=Path, help="routed DEF")
    parser.add_argument("--platform", type=Path, default=Path("/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--json", type=Path, help="write the figures to this file as well")
    arguments = parser.parse_args()
    try:
        report = measure(arguments.def_file, arguments.platform)
    except RegionError as error:
        print(f"route_regions: FAIL: {error}", file=sys.stderr)
        return 1
    print_report(report)
    if arguments.json:
        try:
            arguments.json.write_text(json.dumps(report, indent=2) + "\n")
        except OSError as error:
            print(f"route_regions: FAIL: cannot write {arguments.json}: {error.strerror}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
