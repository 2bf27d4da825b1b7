# ----------------------------------------------------------------------------
# picture_units.py: layout picture coloured by unit and macro group
# ----------------------------------------------------------------------------

import os
import re

import pya

# Variables from the command line (klayout -rd): def_file, platform, image,
# and pixels for the image width
pixels = int(globals().get("pixels", 1600))

# ============================================================================
# Groups and colours
# ============================================================================

UNITS = [
    ("u_planner",   "PLANNER",   0x4E79A7),
    ("u_aligner",   "ALIGNER",   0xF28E2B),
    ("u_crc",       "CRC",       0x59A14F),
    ("u_assembler", "ASSEMBLER", 0xE15759),
    ("u_queue",     "QUEUE",     0xB07AA1),
    ("u_registers", "REGISTERS", 0xD4A82C),
]
OTHER_COLOUR = 0xA0A0A0

# A spare cell is drawn as a 2 um square, since its own box is a few pixels.
SPARE_PREFIX = "spare_"
SPARE_COLOUR = 0x1A1A1A
SPARE_MARK = 1000

# Spares that a metal-only change took into use (klayout -rd used=FILE, the
# change's list with each cell's final name last) are drawn in cyan.
USED_COLOUR = 0x00B8F0
used_file = globals().get("used", "")
used_names = set()
if used_file:
    with open(used_file) as listing:
        used_names = {line.split()[-1] for line in listing if line.strip()}

# Macro groups: master, name pattern, label of one macro, legend text, fill,
# frame. Each takes a light tint of the colour of the unit that holds it.
MACRO_GROUPS = [
    (r"fakeram_256x(64|128)", r"u_planner\.g_table\[(\d+)\]\.", "TABLE {0}",
     "LENGTH TABLE", 0xC3D3E6, 0x2F5A8A),
    (r"fakeram_256x(64|128)", r"u_assembler\.gen_(lane|pair)\[(\d+)\]\.u_buffer_([ab])\.", "{0} {1}{2}",
     "PACKING BUFFER", 0xF6C6C7, 0xB0383A),
    (r"fakeram7_128x64", r"u_queue\.g_bank\[(\d+)\]\.", "QUEUE {0}",
     "MAP QUEUE", 0xE4D2E0, 0x80557A),
]
# Release 1.8 has 2 table and 8 buffer macros of 256x128.
MACRO_COUNTS = {"LENGTH TABLE": 4, "PACKING BUFFER": 16, "MAP QUEUE": 2}
WIDE_MACRO_COUNTS = {"LENGTH TABLE": 2, "PACKING BUFFER": 8, "MAP QUEUE": 2}

# Pin interfaces by name, matched in order. Each pin field takes the colour
# of the unit that it feeds.
PIN_FIELDS = [
    (r"src_",                        "SRC",       0x59A14F),
    (r"dst_",                        "DST",       0xE15759),
    (r"len_",                        "LEN",       0x4E79A7),
    (r"(axil_|reg_clk$|reg_rst_n$)", "AXIL",      0xD4A82C),
    (r"map_",                        "MAP",       0xB07AA1),
    (r"(clk$|rst_n$|scan_)",         "CLK, SCAN", 0x505050),
]

PHYSICAL_MASTERS = re.compile(r"(FILLER|DECAP|TAPCELL)")

BACKGROUND = "#ffffff"
DIE_FILL = 0xF3F3F3
DIE_FRAME = 0x606060
KEEPOUT_COLOUR = 0x404040
TEXT_COLOUR = 0x202020

# ============================================================================
# LEF sizes
# ============================================================================

lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
lef_files += [os.path.join(lef_dir, name)
              for name in ("fakeram_256x64.lef", "fakeram_256x128.lef", "fakeram7_128x64.lef")]

sizes = {}
classes = {}
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "CLASS" and master not in classes:
                classes[master] = words[1]
            elif master and words[:2] == ["END", master]:
                master = None
if "fakeram_256x64" not in sizes or "fakeram7_128x64" not in sizes or len(sizes) < 100:
    raise RuntimeError(f"LEF files in {lef_dir} gave only {len(sizes)} masters")

# ============================================================================
# DEF placement, pins and blockages
# ============================================================================

def section_statements(lines):
    text = []
    for line in lines:
        if line.startswith("END "):
            break
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


components = []
pins = []
blockages = []
die = None
dbu_per_micron = None
with open(def_file) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu_per_micron = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.match(r"-?\d+$", word)]
            die = pya.Box(*numbers[:4])
        elif words[0] == "COMPONENTS":
            components = [words for words in section_statements(design) if words[0] == "-"]
        elif words[0] == "PINS":
            pins = [words for words in section_statements(design) if words[0] == "-"]
        elif words[0] == "BLOCKAGES":
            blockages = [words for words in section_statements(design) if words[0] == "-"]
        elif words[0] in ("SPECIALNETS", "NETS"):
            break
if die is None or not components or not pins:
    raise RuntimeError(f"{def_file} has no die area, components or pins")
if dbu_per_micron != 1000:
    raise RuntimeError(f"{def_file} has {dbu_per_micron} units a micron, 1000 expected")

ORIENTATIONS = {"N": pya.Trans.R0, "S": pya.Trans.R180, "W": pya.Trans.R90, "E": pya.Trans.R270,
                "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135}


def placed_box(master, x, y, orientation):
    width, height = sizes[master]
    box = pya.Box(0, 0, round(width * 1000), round(height * 1000))
    box = box.transformed(pya.Trans(ORIENTATIONS[orientation], 0, 0))
    return box.moved(x - box.left, y - box.bottom)

# ============================================================================
# Layout of the picture
# ============================================================================

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("gcr_packer_picture")

# Layers in drawing order, the last on top: (name, fill, frame, pattern)
layer_styles = []


def new_layer(name, fill, frame=None, pattern=0):
    index = layout.layer(len(layer_styles) + 1, 0, name)
    layer_styles.append((index, fill, fill if frame is None else frame, pattern))
    return top.shapes(index)


die_shapes = new_layer("die", DIE_FILL, DIE_FRAME)
die_shapes.insert(die)

other_shapes = new_layer("other", OTHER_COLOUR)
unit_shapes = {prefix + ".": new_layer(prefix, colour) for prefix, label, colour in UNITS}
has_spares = any(words[1].startswith(SPARE_PREFIX) for words in components)
spare_shapes = new_layer("spares", SPARE_COLOUR) if has_spares else None
used_shapes = new_layer("spares in use", USED_COLOUR) if used_names else None

macro_shapes = {}
for master, pattern, label, legend, fill, frame in MACRO_GROUPS:
    macro_shapes[legend] = new_layer(legend, fill, frame)

# Diagonal hatch, KLayout's stipple 5
keepout_shapes = new_layer("keepout", KEEPOUT_COLOUR, KEEPOUT_COLOUR, 5)
pin_shapes = {label: new_layer("pins " + label, colour) for pattern, label, colour in PIN_FIELDS}
text_shapes = new_layer("text", TEXT_COLOUR)

# ============================================================================
# Standard cells by unit, macros by group
# ============================================================================

unit_counts = {prefix: 0 for prefix in unit_shapes}
other_count = 0
macro_labels = []
found = {legend: 0 for legend in MACRO_COUNTS}
for words in components:
    name = words[1].replace("\\", "")
    master = words[2]
    if "PLACED" in words:
        where = words.index("PLACED")
    elif "FIXED" in words:
        where = words.index("FIXED")
    else:
        continue
    if master not in sizes:
        raise RuntimeError(f"{name}: master {master} is in no LEF file read")
    box = placed_box(master, int(words[where + 2]), int(words[where + 3]), words[where + 5])

    if classes.get(master) == "BLOCK":
        for group_master, pattern, label, legend, fill, frame in MACRO_GROUPS:
            match = re.match(pattern, name)
            if re.fullmatch(group_master, master) and match:
                macro_shapes[legend].insert(box)
                macro_labels.append((box, label.format(*match.groups()).upper()))
                found[legend] += 1
                break
        else:
            raise RuntimeError(f"macro {name} ({master}) belongs to no group")
        continue

    if PHYSICAL_MASTERS.match(master):
        continue
    if name in used_names:
        centre = box.center()
        used_shapes.insert(pya.Box(centre.x - SPARE_MARK, centre.y - SPARE_MARK,
                                   centre.x + SPARE_MARK, centre.y + SPARE_MARK))
        continue
    if has_spares and name.startswith(SPARE_PREFIX):
        centre = box.center()
        spare_shapes.insert(pya.Box(centre.x - SPARE_MARK, centre.y - SPARE_MARK,
                                    centre.x + SPARE_MARK, centre.y + SPARE_MARK))
        continue
    prefix = name[:name.find(".") + 1] if "." in name else ""
    if prefix in unit_shapes:
        unit_shapes[prefix].insert(box)
        unit_counts[prefix] += 1
    else:
        other_shapes.insert(box)
        other_count += 1

if found != MACRO_COUNTS and found != WIDE_MACRO_COUNTS:
    raise RuntimeError(f"macro groups {found}, expected {MACRO_COUNTS} or {WIDE_MACRO_COUNTS}")
empty = [prefix for prefix, count in unit_counts.items() if count == 0]
if empty:
    raise RuntimeError(f"no standard cells found in {', '.join(empty)}")

# ============================================================================
# Fuse keep-out
# ============================================================================

keepouts = []
for words in blockages:
    if words[1] == "PLACEMENT" and "RECT" in words:
        numbers = [int(word) for word in words[words.index("RECT"):] if re.match(r"-?\d+$", word)]
        keepouts.append(pya.Box(*numbers[:4]))
if len(keepouts) != 1:
    raise RuntimeError(f"{len(keepouts)} placement blockages found, the fuse keep-out alone expected")
keepout_shapes.insert(keepouts[0])

# ============================================================================
# Pin fields
# ============================================================================

# Sizes in nm from here on
MARK_LENGTH = 4000
MARK_WIDTH = 250

# Marks stand outside the die, outward from the edge the pin lies on
field_spans = {}
for words in pins:
    name = words[1]
    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        continue
    for pattern, label, colour in PIN_FIELDS:
        if re.match(pattern, name):
            break
    else:
        raise RuntimeError(f"pin {name} belongs to no interface")
    where = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
    x = int(words[where + 2])
    y = int(words[where + 3])
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(distances, key=distances.get)
    half = MARK_WIDTH // 2
    if edge == "west":
        mark = pya.Box(die.left - MARK_LENGTH, y - half, die.left, y + half)
    elif edge == "east":
        mark = pya.Box(die.right, y - half, die.right + MARK_LENGTH, y + half)
    elif edge == "south":
        mark = pya.Box(x - half, die.bottom - MARK_LENGTH, x + half, die.bottom)
    else:
        mark = pya.Box(x - half, die.top, x + half, die.top + MARK_LENGTH)
    pin_shapes[label].insert(mark)
    span = field_spans.setdefault((label, edge), pya.Box())
    field_spans[(label, edge)] = span + mark

# ============================================================================
# Text
# ============================================================================

# Capital height and advance of the font at magnification 1
font = pya.TextGenerator.default_generator()
CAPITAL = font.text("X", layout.dbu, 1).bbox().height()
ADVANCE = font.text("XX", layout.dbu, 1).bbox().width() - font.text("X", layout.dbu, 1).bbox().width()


def place_text(string, height, x, y, rotate=False, anchor="centre"):
    region = font.text(string, layout.dbu, height / CAPITAL)
    if rotate:
        region = region.transformed(pya.Trans(pya.Trans.R90, 0, 0))
    box = region.bbox()
    dx = x - (box.center().x if anchor == "centre" else box.left)
    dy = y - box.center().y
    region.move(dx, dy)
    text_shapes.insert(region)
    return region.bbox()


# Text keeps a least height in pixels, so the small picture gets larger
# text for its size. The width estimate takes the die and the pin fields.
microns_per_pixel = (die.width() + 30000) / pixels


def text_height(microns, least_pixels):
    return round(max(microns * 1000, least_pixels * microns_per_pixel))


# Macro names run along the long side and shrink to fit it
LABEL_HEIGHT = text_height(3.2, 9)
for box, label in macro_labels:
    length = max(box.width(), box.height())
    height = min(LABEL_HEIGHT, round(0.9 * length * CAPITAL / (len(label) * ADVANCE)))
    place_text(label, height, box.center().x, box.center().y, rotate=box.height() > box.width())

keepout = keepouts[0]
place_text("FUSE", LABEL_HEIGHT, keepout.center().x, keepout.center().y + 0.8 * LABEL_HEIGHT)
place_text("KEEP-OUT", LABEL_HEIGHT, keepout.center().x, keepout.center().y - 0.8 * LABEL_HEIGHT)

# Field names beyond the pin marks
FIELD_HEIGHT = text_height(4.4, 11)
GAP = FIELD_HEIGHT // 3
for (label, edge), span in field_spans.items():
    if edge == "west":
        place_text(label, FIELD_HEIGHT, span.left - GAP - FIELD_HEIGHT // 2, span.center().y, rotate=True)
    elif edge == "east":
        place_text(label, FIELD_HEIGHT, span.right + GAP + FIELD_HEIGHT // 2, span.center().y, rotate=True)
    elif edge == "south":
        place_text(label, FIELD_HEIGHT, span.center().x, span.bottom - GAP - FIELD_HEIGHT // 2)
    else:
        place_text(label, FIELD_HEIGHT, span.center().x, span.top + GAP + FIELD_HEIGHT // 2)

# ============================================================================
# Legend
# ============================================================================

LEGEND_HEIGHT = text_height(4.0, 10)
SWATCH = LEGEND_HEIGHT
ROW_PITCH = 2 * LEGEND_HEIGHT
ITEM_GAP = LEGEND_HEIGHT

legend_rows = [
    [(label, colour, colour, 0) for prefix, label, colour in UNITS] + [("OTHER", OTHER_COLOUR, OTHER_COLOUR, 0)]
    + ([("SPARES", SPARE_COLOUR, SPARE_COLOUR, 0)] if has_spares else [])
    + ([("IN USE", USED_COLOUR, USED_COLOUR, 0)] if used_names else []),
    [(legend, fill, frame, 0) for master, pattern, label, legend, fill, frame in MACRO_GROUPS]
    + [("FUSE KEEP-OUT", KEEPOUT_COLOUR, KEEPOUT_COLOUR, 5)],
]

# A swatch is a shape on the layer of its item, so it takes the same style
swatch_layers = {}
for index, fill, frame, pattern in layer_styles:
    swatch_layers.setdefault((fill, frame, pattern), index)

legend_top = min(span.bottom for span in field_spans.values()) - 3 * GAP - FIELD_HEIGHT
row_y = legend_top - LEGEND_HEIGHT // 2
for row in legend_rows:
    x = die.left
    for label, fill, frame, pattern in row:
        swatch = pya.Box(x, row_y - SWATCH // 2, x + SWATCH, row_y + SWATCH // 2)
        top.shapes(swatch_layers[(fill, frame, pattern)]).insert(swatch)
        box = place_text(label, LEGEND_HEIGHT, x + SWATCH + LEGEND_HEIGHT // 2, row_y, anchor="left")
        x = box.right + ITEM_GAP
    row_y -= ROW_PITCH

# ============================================================================
# Image
# ============================================================================

view = pya.LayoutView()
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, fill, frame, pattern in layer_styles:
    info = layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

margin = 3000
canvas = top.bbox().enlarged(margin, margin)
height = round(pixels * canvas.height() / canvas.width())
target = pya.DBox(canvas.left * layout.dbu, canvas.bottom * layout.dbu,
                  canvas.right * layout.dbu, canvas.top * layout.dbu)
if os.path.exists(image):
    os.remove(image)
view.save_image_with_options(image, pixels, height, 0, 3, 0, target, False)
if not os.path.exists(image):
    raise RuntimeError(f"no image written to {image}")

print(f"image {image}: {pixels} x {height} pixels")
for prefix, count in unit_counts.items():
    print(f"cells {prefix:<14s} {count:6d}")
print(f"cells {'other':<14s} {other_count:6d}")
for legend, count in found.items():
    print(f"macros {legend:<16s} {count:3d}")
