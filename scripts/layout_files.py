# ----------------------------------------------------------------------------
# layout_files.py: LEF, DEF, Liberty and settings readers for checks
# ----------------------------------------------------------------------------

import gzip
import re
from collections import defaultdict
from pathlib import Path


class CheckError(Exception):
    pass


# ============================================================================
# Flow settings
# ============================================================================

def read_settings(path, needed):
    """Plain 'set NAME VALUE' lines of a Tcl settings file; braces are dropped."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"cannot read {path}: no such file")
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match or match.group(2)[0] in "[$":
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value
    missing = [name for name in needed if name not in settings]
    if missing:
        raise CheckError(f"{path} lacks the settings {', '.join(missing)}")
    return settings


# ============================================================================
# LEF
# ============================================================================

# Blocks of a LEF that no check reads, skipped to their END
SKIPPED_BLOCKS = ("PROPERTYDEFINITIONS", "VIARULE", "NONDEFAULTRULE", "SPACING", "UNITS", "BEGINEXT")


class Lef:
    def __init__(self):
        self.layers = {}     # name: {type, direction, pitch, width}
        self.vias = {}       # name: [(layer, x0, y0, x1, y1)] in microns
        self.sites = {}      # name: (width, height) in microns
        self.macros = {}     # name: {class, size, pins: {name: {direction, use, shapes}}}

    def read(self, path):
        path = Path(path)
        if not path.is_file():
            raise CheckError(f"cannot read {path}: no such file")
        layer = via = site = macro = pin = None
        in_port = False
        shape_layer = None
        skip_until = None
        for line in path.read_text().splitlines():
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if skip_until is not None:
                if words[:2] == skip_until:
                    skip_until = None
                continue
            if macro is None and via is None and layer is None and site is None and key in SKIPPED_BLOCKS:
                skip_until = ["END", words[1] if key in ("VIARULE", "NONDEFAULTRULE") else key]
                continue
            if key == "END" and len(words) > 1:
                name = words[1]
                if pin is not None and name == pin["name"]:
                    pin = None
                elif macro is not None and name == macro["name"]:
                    macro = None
                elif via is not None and name == via_name:
                    via = None
                elif layer is not None and name == layer["name"]:
                    layer = None
                elif site is not None and name == site_name:
                    site = None
                continue
            if key == "END":
                in_port = False
                continue
            if macro is None and via is None and layer is None and site is None:
                if key == "LAYER" and len(words) > 1:
                    layer = {"name": words[1], "type": None, "direction": None, "pitch": None, "width": None}
                    self.layers[words[1]] = layer
                elif key == "VIA" and len(words) > 1:
                    via_name = words[1]
                    via = self.vias.setdefault(via_name, [])
                    shape_layer = None
                elif key == "SITE" and len(words) > 1:
                    site_name = words[1]
                    site = {}
                elif key == "MACRO" and len(words) > 1:
                    macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                    self.macros[words[1]] = macro
                continue
            if layer is not None:
                if key == "TYPE" and layer["type"] is None:
                    layer["type"] = words[1]
                elif key == "DIRECTION" and layer["direction"] is None:
                    layer["direction"] = words[1]
                elif key == "PITCH" and layer["pitch"] is None:
                    layer["pitch"] = float(words[1])
                elif key == "WIDTH" and layer["width"] is None and len(words) == 3:
                    layer["width"] = float(words[1])
            elif via is not None:
                if key == "LAYER":
                    shape_layer = words[1]
                elif key == "RECT" and shape_layer:
                    numbers = [float(word) for word in words[1:5]]
                    via.append((shape_layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            elif site is not None:
                if key == "SIZE":
                    self.sites[site_name] = (float(words[1]), float(words[3]))
            elif macro is not None:
                if pin is None and key == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                    macro["pins"][words[1]] = pin
                elif pin is not None:
                    if key == "DIRECTION":
                        pin["direction"] = words[1]
                    elif key == "USE":
                        pin["use"] = words[1]
                    elif key == "PORT":
                        in_port = True
                    elif in_port and key == "LAYER":
                        shape_layer = words[1]
                    elif in_port and key in ("RECT", "POLYGON"):
                        numbers = [float(word) for word in words[1:] if word != ";"]
                        xs, ys = numbers[0::2], numbers[1::2]
                        pin["shapes"].append((shape_layer, min(xs), min(ys), max(xs), max(ys)))
        if layer is not None or via is not None or macro is not None or skip_until is not None:
            raise CheckError(f"cannot read {path}: a block has no END")
        return self

    def master(self, name):
        master = self.macros.get(name)
        if master is None:
            raise CheckError(f"master {name} is in no LEF that was read")
        return master


def signal_pins(master, direction=None):
    return [name for name, pin in master["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and (direction is None or pin["direction"] == direction)]


def platform_lefs(platform):
    lef_dir = Path(platform) / "lef"
    return ([lef_dir / "asap7_tech_1x_201209.lef"]
            + [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
            + [lef_dir / "fakeram_256x64.lef", lef_dir / "fakeram_256x128.lef",
               lef_dir / "fakeram7_128x64.lef"])


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        lef.read(path)
    return lef


# ============================================================================
# Liberty
# ============================================================================

def liberty_flops(paths):
    """Names of the cells with an ff group."""
    flops = set()
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CheckError(f"cannot read {path}: no such file")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                elif cell and re.match(r"\s*ff\s*\(", line):
                    flops.add(cell)
    if not flops:
        raise CheckError(f"no flops found in {', '.join(str(path) for path in paths)}")
    return flops


# ============================================================================
# DEF
# ============================================================================

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def transform(orientation, x, y, width, height):
    """A point of a master of the given size, placed with its box's corner at the origin."""
    if orientation == "N":
        return x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "E":
        return y, width - x
    if orientation == "W":
        return height - y, x
    if orientation == "FE":
        return height - y, width - x
    if orientation == "FW":
        return y, x
    raise CheckError(f"unknown orientation {orientation}")


def place_box(orientation, box, width, height, origin):
    x0, y0 = transform(orientation, box[0], box[1], width, height)
    x1, y1 = transform(orientation, box[2], box[3], width, height)
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1), origin[0] + max(x0, x1), origin[1] + max(y0, y1))


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF that the checks read; coordinates in database units."""

    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []          # (x, y, orientation, count, step, site)
        self.tracks = defaultdict(lambda: {"X": set(), "Y": set()})
        self.vias = {}          # name: [(layer, x0, y0, x1, y1)]
        self.rules = {}         # non-default rule: {layer: width}
        self.components = {}    # name: (master, x, y, orientation, status)
        self.pins = {}          # name: {net, direction, use, shapes}
        self.nets = {}          # name: {pins: [(instance, pin)], use, rule, shapes}
        self.special = {}       # name: shapes
        self.sections = set()


def statements(path):
    """(section, tokens) of every statement, split at ';' tokens."""
    section = None
    tokens = []
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not tokens and words[0] == "END" and len(words) == 2:
                section = None
                continue
            for word in words:
                if word == ";":
                    if tokens:
                        yield section, tokens
                        if section is None and tokens[0] in SECTIONS and len(tokens) == 2:
                            section = tokens[0]
                    tokens = []
                else:
                    tokens.append(word)
    if tokens:
        raise CheckError(f"cannot read {path}: the file ends inside a statement")


SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES",
            "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS",
            "STYLES", "SLOTS", "COMPONENTMASKSHIFT"}


def via_shapes_from_rule(tokens):
    """Shapes of a via that a DEF VIAS statement builds from a via rule."""
    values = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens):
            key = tokens[index + 1]
            count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                     "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key)
            if count is None:
                index += 2
                continue
            values[key] = tokens[index + 2:index + 2 + count]
            index += 2 + count
        else:
            index += 1
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in values:
            raise CheckError(f"via rule statement lacks {key}: {' '.join(tokens[:12])}")
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    bottom, cut, top = values["LAYERS"]
    shapes = []
    for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
            (top, top_x, top_y, offsets[2], offsets[3])):
        half_x = array_x // 2 + enclosure_x
        half_y = array_y // 2 + enclosure_y
        shapes.append((layer, origin_x + offset_x - half_x, origin_y + offset_y - half_y,
                       origin_x + offset_x + half_x, origin_y + offset_y + half_y))
    shapes.append((cut, origin_x - array_x // 2, origin_y - array_y // 2,
                   origin_x + array_x // 2, origin_y + array_y // 2))
    return shapes


def route_shapes(tokens, start, layer_width, rule_width, via_shapes, special):
    """Wire, via and patch shapes of a ROUTED, FIXED or COVER clause, and the index after it.

    A regular wire reaches half its width past each end point unless the point
    gives its own extension; a special wire ends at its points.
    """
    shapes = []
    index = start
    layer = None
    width = 0
    last = None
    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            if word == "SHIELD":
                index += 1
            layer = tokens[index + 1]
            index += 2
            last = None
            if special:
                width = int(tokens[index])
                index += 1
            else:
                width = rule_width.get(layer) or layer_width(layer)
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if tokens[index] == "TAPER" else 2
            continue
        if word == "(":
            end = tokens.index(")", index)
            x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
            y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
            extension = 0 if special else width // 2
            if end == index + 4:
                extension = int(tokens[index + 3])
            if last is not None and layer is not None:
                half = width // 2
                (x0, y0, e0), (x1, y1, e1) = sorted([last, (x, y, extension)])
                if y0 == y1:
                    shapes.append((layer, x0 - e0, y0 - half, x1 + e1, y1 + half))
                elif x0 == x1:
                    (x0, y0, e0), (x1, y1, e1) = sorted([last, (x, y, extension)], key=lambda point: point[1])
                    shapes.append((layer, x0 - half, y0 - e0, x1 + half, y1 + e1))
                else:
                    shapes.append((layer, min(x0, x1) - half, min(y0, y1) - half,
                                   max(x0, x1) + half, max(y0, y1) + half))
            last = (x, y, extension)
            index = end + 1
            continue
        if word == "RECT":
            numbers = [int(tokens[index + offset]) for offset in (2, 3, 4, 5)]
            shapes.append((layer, last[0] + min(numbers[0], numbers[2]), last[1] + min(numbers[1], numbers[3]),
                           last[0] + max(numbers[0], numbers[2]), last[1] + max(numbers[1], numbers[3])))
            index += 7
            continue
        if word == "VIRTUAL":
            x = last[0] if tokens[index + 2] == "*" else int(tokens[index + 2])
            y = last[1] if tokens[index + 3] == "*" else int(tokens[index + 3])
            last = (x, y, 0 if special else width // 2)
            index += 5
            continue
        if word == "MASK":
            index += 2
            continue
        if word == "+":
            if index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK", "WIDTH"):
                index += 3
                continue
            break
        if word in via_shapes:
            if last is None:
                raise CheckError(f"via {word} without a point")
            index += 1
            orientation = "N"
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                orientation = tokens[index]
                index += 1
            columns = rows = 1
            step_x = step_y = 0
            if index + 6 < len(tokens) and tokens[index] == "DO" and tokens[index + 2] == "BY":
                columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                index += 7
            for column in range(columns):
                for row in range(rows):
                    x = last[0] + column * step_x
                    y = last[1] + row * step_y
                    for via_layer, x0, y0, x1, y1 in via_shapes[word]:
                        if orientation != "N":
                            x0, y0, x1, y1 = place_box(orientation, (x0, y0, x1, y1), 0, 0, (0, 0))
                        shapes.append((via_layer, x + x0, y + y0, x + x1, y + y1))
            continue
        raise CheckError(f"unexpected word {word!r} in routing")
    return shapes, index


def read_def(path, lef, want_routes=True):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"cannot read {path}: no such file")
    design = Def()
    lef_vias = None

    def layer_width(layer):
        width = lef.layers.get(layer, {}).get("width")
        if width is None:
            raise CheckError(f"layer {layer} has no width in the technology LEF")
        return round(width * design.dbu)

    def all_vias():
        nonlocal lef_vias
        if lef_vias is None:
            lef_vias = {name: [(layer, round(x0 * design.dbu), round(y0 * design.dbu),
                                round(x1 * design.dbu), round(y1 * design.dbu))
                               for layer, x0, y0, x1, y1 in shapes]
                        for name, shapes in lef.vias.items()}
            lef_vias.update(design.vias)
        return lef_vias

    for section, tokens in statements(path):
        head = tokens[0]
        if section is None:
            if head in SECTIONS:
                design.sections.add(head)
            elif head == "UNITS":
                design.dbu = int(tokens[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in tokens if re.fullmatch(r"-?\d+", word)]
                design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == "ROW":
                design.rows.append((int(tokens[3]), int(tokens[4]), tokens[5], int(tokens[7]), int(tokens[11]),
                                    tokens[2]))
            elif head == "TRACKS":
                axis, start, count, step = tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])
                for layer in tokens[tokens.index("LAYER") + 1:]:
                    design.tracks[layer][axis].update(range(start, start + count * step, step))
        elif section == "VIAS":
            name = tokens[1]
            if "VIARULE" in tokens:
                design.vias[name] = via_shapes_from_rule(tokens)
            else:
                shapes = []
                for index, word in enumerate(tokens):
                    if word == "RECT":
                        numbers = [int(tokens[index + offset]) for offset in (3, 4, 7, 8)]
                        shapes.append((tokens[index + 1], min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                    elif word == "POLYGON":
                        numbers = []
                        position = index + 2
                        while position < len(tokens) and tokens[position] == "(":
                            numbers += [int(tokens[position + 1]), int(tokens[position + 2])]
                            position += 4
                        shapes.append((tokens[index + 1], min(numbers[0::2]), min(numbers[1::2]),
                                       max(numbers[0::2]), max(numbers[1::2])))
                design.vias[name] = shapes
        elif section == "NONDEFAULTRULES":
            widths = {}
            for index, word in enumerate(tokens):
                if word == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "WIDTH":
                    widths[tokens[index + 1]] = int(tokens[index + 3])
            design.rules[tokens[1]] = widths
        elif section == "COMPONENTS":
            name, master = tokens[1], tokens[2]
            place = None
            for index, word in enumerate(tokens):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5], word)
                    break
            if place is None:
                design.components[name] = (master, None, None, None, "UNPLACED")
            else:
                design.components[name] = (master, place[0], place[1], place[2], place[3])
        elif section == "PINS":
            read_pin(design, tokens, all_vias)
        elif section == "NETS":
            name = tokens[1]
            pins = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                pins.append((tokens[index + 1], tokens[index + 2]))
                index = tokens.index(")", index) + 1
            net = {"pins": pins, "use": "SIGNAL", "rule": None, "shapes": []}
            design.nets[name] = net
            while index < len(tokens):
                if tokens[index] != "+":
                    index += 1
                    continue
                key = tokens[index + 1]
                if key == "USE":
                    net["use"] = tokens[index + 2]
                    index += 3
                elif key == "NONDEFAULTRULE":
                    net["rule"] = tokens[index + 2]
                    index += 3
                elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    if not want_routes:
                        break
                    rule_width = design.rules.get(net["rule"], {}) if net["rule"] else {}
                    shapes, index = route_shapes(tokens, index + 1, layer_width, rule_width, all_vias(), False)
                    net["shapes"] += shapes
                else:
                    index += 2
        elif section == "SPECIALNETS" and want_routes:
            name = tokens[1]
            shapes = design.special.setdefault(name, [])
            index = 2
            while index < len(tokens):
                if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    found, index = route_shapes(tokens, index + 1, layer_width, {}, all_vias(), True)
                    shapes += found
                elif tokens[index] == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
                    layer = tokens[index + 2]
                    numbers = []
                    position = index + 3
                    while position < len(tokens) and tokens[position] == "(":
                        numbers += [int(tokens[position + 1]), int(tokens[position + 2])]
                        position += 4
                    shapes.append((layer, min(numbers[0::2]), min(numbers[1::2]),
                                   max(numbers[0::2]), max(numbers[1::2])))
                    index = position
                else:
                    index += 1
    if design.dbu is None or design.die is None:
        raise CheckError(f"cannot read {path}: no UNITS or DIEAREA statement")
    if "COMPONENTS" not in design.sections or not design.components:
        raise CheckError(f"cannot read {path}: no COMPONENTS section")
    return design


def read_pin(design, tokens, all_vias):
    pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    current = {"shapes": [], "place": None}
    ports.append(current)
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "NET":
            pin["net"] = tokens[index + 2]
            index += 3
        elif key == "DIRECTION":
            pin["direction"] = tokens[index + 2]
            index += 3
        elif key == "USE":
            pin["use"] = tokens[index + 2]
            index += 3
        elif key == "PORT":
            if current["shapes"] or current["place"]:
                current = {"shapes": [], "place": None}
                ports.append(current)
            index += 2
        elif key == "LAYER":
            position = index + 3
            if tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            numbers = [int(tokens[position + offset]) for offset in (1, 2, 5, 6)]
            current["shapes"].append((tokens[index + 2], min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                      max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            index = position + 8
        elif key == "POLYGON":
            numbers = []
            position = index + 3
            while position < len(tokens) and tokens[position] == "(":
                numbers += [int(tokens[position + 1]), int(tokens[position + 2])]
                position += 4
            current["shapes"].append((tokens[index + 2], min(numbers[0::2]), min(numbers[1::2]),
                                      max(numbers[0::2]), max(numbers[1::2])))
            index = position
        elif key == "VIA":
            via = tokens[index + 2]
            x, y = int(tokens[index + 4]), int(tokens[index + 5])
            for layer, x0, y0, x1, y1 in all_vias().get(via, []):
                current["shapes"].append((layer, x + x0, y + y0, x + x1, y + y1))
            index += 7
        elif key in ("PLACED", "FIXED", "COVER"):
            current["place"] = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
            index += 7
        else:
            index += 2
    for port in ports:
        if port["place"] is None:
            continue
        x, y, orientation = port["place"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            box = place_box(orientation, (x0, y0, x1, y1), 0, 0, (0, 0))
            pin["shapes"].append((layer, x + box[0], y + box[1], x + box[2], y + box[3]))
    design.pins[tokens[1]] = pin


def instance_pin_shapes(design, lef, instance, pin_name):
    """Shapes of an instance pin in database units."""
    master_name, x, y, orientation, _ = design.components[instance]
    master = lef.master(master_name)
    pin = master["pins"].get(pin_name)
    if pin is None or x is None:
        return []
    dbu = design.dbu
    width, height = (round(size * dbu) for size in master["size"])
    shapes = []
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        box = place_box(orientation, (round(x0 * dbu), round(y0 * dbu), round(x1 * dbu), round(y1 * dbu)),
                        width, height, (x, y))
        shapes.append((layer,) + box)
    return shapes
