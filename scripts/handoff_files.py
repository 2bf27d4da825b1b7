# ----------------------------------------------------------------------------
# handoff_files.py: readers for the hand-off views and their checks
# ----------------------------------------------------------------------------

import re
from pathlib import Path

from layout_files import CheckError, Def, read_pin

EDGES = ("West", "East", "North", "South")
SENSES = {("south", "north"): ("y", 1), ("north", "south"): ("y", -1),
          ("west", "east"): ("x", 1), ("east", "west"): ("x", -1)}


# ============================================================================
# DEF outline
# ============================================================================

def outline_statements(path):
    """(section, tokens) of the DEF up to its nets; component lines are skipped unread."""
    section = None
    tokens = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                continue
            words = line.split()
            if not words:
                continue
            if not tokens and words[0] == "END" and len(words) == 2:
                section = None
                continue
            if not tokens and words[0] in ("SPECIALNETS", "NETS"):
                return
            for word in words:
                if word != ";":
                    tokens.append(word)
                    continue
                if not tokens:
                    continue
                yield section, tokens
                if section is None and len(tokens) == 2 and tokens[0] in ("COMPONENTS", "PINS", "BLOCKAGES",
                                                                          "VIAS", "NONDEFAULTRULES"):
                    section = tokens[0]
                tokens = []
    if tokens:
        raise CheckError(f"cannot read {path}: the file ends inside a statement")


def read_outline(path):
    """Units, die, row sites, tracks, pins and blockages of a DEF, in database units."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"cannot read {path}: no such file")
    design = Def()
    design.sites = set()
    design.blockages = []
    for section, tokens in outline_statements(path):
        head = tokens[0]
        if section is None:
            if head == "UNITS":
                design.dbu = int(tokens[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in tokens if re.fullmatch(r"-?\d+", word)]
                design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == "ROW":
                design.sites.add(tokens[2])
            elif head == "TRACKS":
                axis, start, count, step = tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])
                for layer in tokens[tokens.index("LAYER") + 1:]:
                    design.tracks[layer][axis].update(range(start, start + count * step, step))
        elif section == "PINS":
            read_pin(design, tokens, dict)
        elif section == "BLOCKAGES" and "RECT" in tokens:
            kind = tokens[1]
            layer = tokens[2] if kind == "LAYER" else None
            numbers = [int(word) for word in tokens[tokens.index("RECT"):] if re.fullmatch(r"-?\d+", word)]
            design.blockages.append((kind, layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                     max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
    if design.dbu is None or design.die is None:
        raise CheckError(f"cannot read {path}: no UNITS or DIEAREA statement")
    if not design.pins:
        raise CheckError(f"cannot read {path}: no PINS section")
    return design


def supply_pin(pin):
    return pin["use"] in ("POWER", "GROUND")


def pin_edge(design, shapes):
    """Die edge that a pin's shapes touch, or None when they touch none or several."""
    x0, y0, x1, y1 = design.die
    edges = set()
    for _, left, bottom, right, top in shapes:
        if left == x0:
            edges.add("West")
        if right == x1:
            edges.add("East")
        if bottom == y0:
            edges.add("South")
        if top == y1:
            edges.add("North")
    return edges.pop() if len(edges) == 1 else None


def reserved_tracks(design, rules, layer, period, phase):
    """Reserved track positions of a layer (database units), counted from the die origin.

    The tracks of the layer's routing direction are taken in order, with all
    patterns of that axis merged, as the router's track grid gives them.
    """
    direction = rules.get(layer, {}).get("direction")
    if direction not in ("HORIZONTAL", "VERTICAL"):
        raise CheckError(f"layer {layer} has no routing direction in the technology LEF")
    axis = "Y" if direction == "HORIZONTAL" else "X"
    positions = sorted(design.tracks[layer][axis]) if layer in design.tracks else []
    if not positions:
        raise CheckError(f"the DEF has no {axis} tracks on {layer}")
    return [position for index, position in enumerate(positions) if index % period == phase]


# ============================================================================
# Technology rules
# ============================================================================

def read_tech_rules(path):
    """Type, direction, width and spacing rules of each layer of a technology LEF, in microns."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"cannot read {path}: no such file")
    text = re.sub(r'"[^"]*"', " ", path.read_text())
    text = re.sub(r"#[^\n]*", " ", text)
    rules = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        layer = {"type": None, "direction": None, "width": None, "spacing": None, "table": None}
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            key = words[0]
            if key == "TYPE" and layer["type"] is None:
                layer["type"] = words[1]
            elif key == "DIRECTION" and layer["direction"] is None:
                layer["direction"] = words[1]
            elif key == "WIDTH" and layer["width"] is None and len(words) == 2:
                layer["width"] = float(words[1])
            elif key == "SPACING" and layer["spacing"] is None and len(words) == 2:
                layer["spacing"] = float(words[1])
            elif key == "SPACINGTABLE" and len(words) > 2 and words[1] == "PARALLELRUNLENGTH":
                first_width = words.index("WIDTH")
                lengths = [float(word) for word in words[2:first_width]]
                rows = []
                for row in " ".join(words[first_width:]).split("WIDTH")[1:]:
                    numbers = [float(word) for word in row.split()]
                    rows.append((numbers[0], numbers[1:]))
                layer["table"] = (lengths, rows)
        rules[name] = layer
    if not rules:
        raise CheckError(f"cannot read {path}: no LAYER blocks")
    return rules


def spacing_for(rules, layer, width, length):
    """Spacing in microns that a shape of this width and parallel run length needs."""
    layer_rules = rules[layer]
    if layer_rules["table"]:
        lengths, rows = layer_rules["table"]
        column = max([index for index, run in enumerate(lengths) if run <= length] or [0])
        spacing = rows[0][1][column]
        for row_width, spacings in rows:
            if row_width <= width + 1e-9:
                spacing = spacings[column]
        return spacing
    if layer_rules["spacing"] is None:
        raise CheckError(f"layer {layer} has no spacing in the technology LEF")
    return layer_rules["spacing"]


# ============================================================================
# LEF abstract
# ============================================================================

def read_abstract(path):
    """The one macro of a LEF abstract, with pins and obstructions in database units."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"cannot read {path}: no such file")
    abstract = {"first_line": "", "dbu": 1000, "name": None, "class": None, "origin": (0, 0), "size": None,
                "site": None, "symmetry": None, "pins": {}, "obs": {}}
    scale = 1000
    macro = pin = None
    in_obs = in_port = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if number == 1:
                abstract["first_line"] = line.rstrip("\n")
            words = line.split("#")[0].split()
            if not words:
                continue
            key = words[0]
            if key == "RECT":
                if layer is None:
                    raise CheckError(f"{path}:{number}: RECT before a LAYER")
                box = tuple(round(float(word) * scale) for word in words[1:5])
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if in_obs:
                    abstract["obs"].setdefault(layer, []).append(box)
                elif pin is not None and in_port:
                    pin["shapes"].append((layer,) + box)
                else:
                    raise CheckError(f"{path}:{number}: RECT outside a port or OBS")
                continue
            if key == "LAYER":
                layer = words[1]
                continue
            if key == "POLYGON":
                raise CheckError(f"{path}:{number}: polygons are not read, only rectangles")
            if key == "DATABASE" and len(words) > 2:
                scale = int(float(words[2]))
                abstract["dbu"] = scale
            elif key == "MACRO":
                if macro is not None:
                    raise CheckError(f"{path}: more than one MACRO")
                macro = words[1]
                abstract["name"] = macro
            elif macro is None:
                continue
            elif key == "END":
                name = words[1] if len(words) > 1 else None
                if pin is not None and name == pin["name"]:
                    pin = None
                elif name == macro:
                    macro = None
                    break
                elif name is None:
                    in_port = in_obs = False
                    layer = None
            elif pin is not None:
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "PORT":
                    in_port = True
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                if words[1] in abstract["pins"]:
                    raise CheckError(f"{path}:{number}: pin {words[1]} is given twice")
                abstract["pins"][words[1]] = pin
            elif key == "OBS":
                in_obs = True
            elif key == "CLASS":
                abstract["class"] = " ".join(word for word in words[1:] if word != ";")
            elif key == "ORIGIN":
                abstract["origin"] = (round(float(words[1]) * scale), round(float(words[2]) * scale))
            elif key == "SIZE":
                abstract["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
            elif key == "SITE":
                abstract["site"] = words[1]
            elif key == "SYMMETRY":
                abstract["symmetry"] = " ".join(word for word in words[1:] if word != ";")
    if abstract["name"] is None:
        raise CheckError(f"cannot read {path}: no MACRO")
    if macro is not None or pin is not None:
        raise CheckError(f"cannot read {path}: the macro has no END")
    return abstract


# ============================================================================
# Pin-order table of the interface
# ============================================================================

def read_pin_table(path, title="Pin order"):
    """Edge rows of the pin-order table: (section, [(edge, text)], section text).

    The section is found by its title. The table is a simple reST table whose
    first column names an edge and whose second holds the pins, in order.
    """
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"cannot read {path}: no such file")
    lines = path.read_text().splitlines()
    start = None
    for index, line in enumerate(lines[:-1]):
        heading = re.fullmatch(r"(\d+(?:\.\d+)*)\s+" + re.escape(title), line.strip())
        if heading and re.fullmatch(r"[-=~^]{3,}", lines[index + 1].strip()):
            start = index
            section = heading.group(1)
            break
    if start is None:
        raise CheckError(f"cannot parse {path}: no section titled '{title}'")
    end = len(lines)
    for index in range(start + 2, len(lines) - 1):
        if lines[index].strip() and re.fullmatch(r"[-=~^]{3,}", lines[index + 1].strip()) \
                and len(lines[index + 1].strip()) >= len(lines[index].strip()):
            end = index
            break
    body = lines[start + 2:end]
    borders = [index for index, line in enumerate(body) if re.fullmatch(r"=+(\s+=+)+", line.rstrip())]
    where = f"the pin-order table of section {section} {title} in {path}"
    if len(borders) != 3:
        raise CheckError(f"cannot parse {where}: expected a simple table with three border lines, "
                         f"found {len(borders)}")
    second_column = re.match(r"=+\s+", body[borders[0]]).end()
    rows = []
    for line in body[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        edge, text = line[:second_column].strip(), line[second_column:].strip()
        if edge:
            if edge not in EDGES:
                raise CheckError(f"cannot parse {where}: '{edge}' is no edge")
            rows.append([edge, text])
        elif rows:
            rows[-1][1] += " " + text
        else:
            raise CheckError(f"cannot parse {where}: a line continues no row")
    if not rows:
        raise CheckError(f"cannot parse {where}: the table has no rows")
    if len({edge for edge, _ in rows}) != len(rows):
        raise CheckError(f"cannot parse {where}: an edge has two rows")
    return section, [tuple(row) for row in rows], "\n".join(body)


def edge_direction(edge, text, where):
    """Axis and sense of a row's order, from its 'from A to B:' opening."""
    match = re.match(r"from (south|north|west|east) to (south|north|west|east):", text)
    if not match:
        raise CheckError(f"cannot parse {where}: the {edge} row does not begin with 'from ... to ...:'")
    start, end = match.groups()
    if (start, end) not in SENSES:
        raise CheckError(f"cannot parse {where}: the {edge} row runs from {start} to {end}")
    axis, sense = SENSES[start, end]
    if (axis == "y") != (edge in ("West", "East")):
        raise CheckError(f"cannot parse {where}: the {edge} row runs from {start} to {end}, across its edge")
    return axis, sense, text[match.end():].strip()


# ============================================================================
# Pin-order file
# ============================================================================

PIN_COLUMNS = ("pin", "direction", "interface", "edge", "layer", "x_um", "y_um", "width_um")
CLOCKS_AND_RESETS = {"clk": "clock", "reg_clk": "clock", "rst_n": "reset", "reg_rst_n": "reset"}
INTERFACE_PREFIXES = ("src", "dst", "len", "map", "axil", "scan")


def pin_interface(name):
    if name in CLOCKS_AND_RESETS:
        return CLOCKS_AND_RESETS[name]
    prefix = name.split("_")[0]
    if prefix not in INTERFACE_PREFIXES:
        raise CheckError(f"pin {name} belongs to no known interface")
    return prefix


def pin_geometry(design, name, pin):
    """Edge, layer, centre and width along the edge of a pin, in database units."""
    layers = sorted({shape[0] for shape in pin["shapes"]})
    if len(layers) != 1:
        raise CheckError(f"pin {name} has shapes on {', '.join(layers) or 'no layer'}, not on one layer")
    edge = pin_edge(design, pin["shapes"])
    if edge is None:
        raise CheckError(f"pin {name} does not lie on exactly one edge of the die")
    x0 = min(shape[1] for shape in pin["shapes"])
    y0 = min(shape[2] for shape in pin["shapes"])
    x1 = max(shape[3] for shape in pin["shapes"])
    y1 = max(shape[4] for shape in pin["shapes"])
    width = (y1 - y0) if edge in ("West", "East") else (x1 - x0)
    return edge, layers[0], (x0 + x1) / 2, (y0 + y1) / 2, width
