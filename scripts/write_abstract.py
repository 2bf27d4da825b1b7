#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# write_abstract.py: LEF abstract of the block from the router's abstracts
# ----------------------------------------------------------------------------

import argparse
import sys
from bisect import bisect_left, bisect_right
from collections import defaultdict
from pathlib import Path

from handoff_files import read_abstract, read_outline, read_tech_rules, reserved_tracks, spacing_for, supply_pin
from layout_files import CheckError, platform_lefs, read_settings

SETTINGS = ("reserve_layers", "reserve_period", "reserve_phase", "keepout_size", "keepout_layers")

# Shapes of a reserved layer with the same extent across the track are
# joined along it over gaps up to this length (um). The chip routes only on
# the reserved tracks, so the free tracks lose nothing it could use.
MERGE_GAP_UM = 5.0

# Bucket of the overlap index, in database units
INDEX_BUCKET = 10000


def parse_args():
    parser = argparse.ArgumentParser(description="LEF abstract of the routed block for the chip.")
    parser.add_argument("--merged", type=Path, required=True, help="router abstract with merged shapes")
    parser.add_argument("--exact", type=Path, required=True, help="router abstract without merging")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed layout")
    parser.add_argument("--settings", type=Path, required=True, help="flow settings")
    parser.add_argument("--platform", type=Path, required=True, help="ASAP7 platform folder")
    parser.add_argument("--merge-gap", type=float, default=MERGE_GAP_UM, help="gap joined on reserved layers (um)")
    parser.add_argument("--out", type=Path, required=True)
    return parser.parse_args()


# ============================================================================
# Rectangle arithmetic
# ============================================================================

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(box, cutter):
    """Parts of box outside cutter, as at most four rectangles."""
    if not overlaps(box, cutter):
        return [box]
    x0, y0, x1, y1 = box
    parts = []
    if cutter[1] > y0:
        parts.append((x0, y0, x1, cutter[1]))
    if cutter[3] < y1:
        parts.append((x0, cutter[3], x1, y1))
    low, high = max(y0, cutter[1]), min(y1, cutter[3])
    if cutter[0] > x0:
        parts.append((x0, low, cutter[0], high))
    if cutter[2] < x1:
        parts.append((cutter[2], low, x1, high))
    return parts


class BoxIndex:
    """Boxes in buckets of a coarse grid, for overlap queries."""

    def __init__(self, boxes):
        self.buckets = defaultdict(list)
        for box in boxes:
            for key in self.keys(box):
                self.buckets[key].append(box)

    @staticmethod
    def keys(box):
        for column in range(box[0] // INDEX_BUCKET, box[2] // INDEX_BUCKET + 1):
            for row in range(box[1] // INDEX_BUCKET, box[3] // INDEX_BUCKET + 1):
                yield column, row

    def hits(self, box):
        found = set()
        for key in self.keys(box):
            for other in self.buckets.get(key, ()):
                if overlaps(box, other):
                    found.add(other)
        return sorted(found)


def cut_away(boxes, cutters):
    index = BoxIndex(cutters)
    result = []
    for box in boxes:
        parts = [box]
        for cutter in index.hits(box):
            parts = [piece for part in parts for piece in subtract(part, cutter)]
        result += parts
    return result


def join_along(boxes, horizontal, gap):
    """Shapes of equal extent across the track direction, joined along it over small gaps."""
    groups = defaultdict(list)
    for x0, y0, x1, y1 in boxes:
        if horizontal:
            groups[y0, y1].append((x0, x1))
        else:
            groups[x0, x1].append((y0, y1))
    joined = []
    for (low, high), spans in groups.items():
        spans.sort()
        start, end = spans[0]
        for span_start, span_end in spans[1:] + [(None, None)]:
            if span_start is not None and span_start <= end + gap:
                end = max(end, span_end)
                continue
            joined.append((start, low, end, high) if horizontal else (low, start, high, end))
            start, end = span_start, span_end
    return joined


# ============================================================================
# Reserved tracks
# ============================================================================

class ReservedLayer:
    def __init__(self, name, tracks, rules, dbu):
        self.name = name
        self.tracks = tracks
        self.rules = rules
        self.dbu = dbu
        self.horizontal = rules[name]["direction"] == "HORIZONTAL"
        self.half = round(rules[name]["width"] * dbu) // 2

    def across(self, box):
        return (box[1], box[3]) if self.horizontal else (box[0], box[2])

    def clearance(self, box):
        """Distance a shape must keep from the chip's wire, from the layer's spacing rules."""
        low, high = self.across(box)
        along = (box[2] - box[0]) if self.horizontal else (box[3] - box[1])
        return round(spacing_for(self.rules, self.name, (high - low) / self.dbu, along / self.dbu) * self.dbu)

    def nearby(self, low, high, reach):
        return self.tracks[bisect_left(self.tracks, low - reach):bisect_right(self.tracks, high + reach)]

    def cut(self, box):
        """Parts of a shape that keep the spacing its width needs from every reserved track."""
        low, high = self.across(box)
        reach = self.half + self.clearance(box)
        pieces = [(low, high)]
        for track in self.nearby(low, high, reach):
            band = (track - reach, track + reach)
            pieces = [part for start, end in pieces
                      for part in ((start, min(end, band[0])), (max(start, band[1]), end)) if part[0] < part[1]]
        return [(box[0], start, box[2], end) if self.horizontal else (start, box[1], end, box[3])
                for start, end in pieces]

    def covered(self, box):
        low, high = self.across(box)
        return [track for track in self.nearby(low, high, self.half)
                if low < track + self.half and high > track - self.half]


# ============================================================================
# Output
# ============================================================================

def layer_span(names, order):
    """'M1 to M5' for a run of adjacent layers, else the names one by one."""
    positions = [order.index(name) for name in names]
    if len(names) > 2 and positions == list(range(positions[0], positions[0] + len(names))):
        return f"{names[0]} to {names[-1]}"
    return " and ".join(names)


def number(value, dbu):
    return f"{value / dbu:.3f}"


def box_text(box, dbu):
    return " ".join(number(value, dbu) for value in box)


def rect_line(box, dbu, indent):
    return f"{indent}RECT {box_text(box, dbu)} ;"


def write_lef(path, abstract, site, obstructions, layer_order, notes):
    dbu = abstract["dbu"]
    width, height = abstract["size"]
    lines = [
        "# gcr_packer LEF abstract, generated by flow/abstract.tcl and scripts/write_abstract.py "
        "from the routed layout; do not edit",
        *[f"# {note}" for note in notes],
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        f"  DATABASE MICRONS {dbu} ;",
        "END UNITS",
        "",
        f"MACRO {abstract['name']}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {abstract['name']} 0 0 ;",
        f"  SIZE {number(width, dbu)} BY {number(height, dbu)} ;",
        f"  SITE {site} ;",
    ]
    pins = abstract["pins"]
    order = sorted(name for name in pins if not supply_pin(pins[name]))
    order += sorted(name for name in pins if supply_pin(pins[name]))
    for name in order:
        pin = pins[name]
        lines += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;", "    PORT"]
        by_layer = defaultdict(list)
        for layer, *box in pin["shapes"]:
            by_layer[layer].append(tuple(box))
        for layer in sorted(by_layer, key=layer_order.index):
            lines.append(f"      LAYER {layer} ;")
            lines += [rect_line(box, dbu, "        ") for box in sorted(by_layer[layer])]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in layer_order:
        if obstructions.get(layer):
            lines.append(f"    LAYER {layer} ;")
            lines += [rect_line(box, dbu, "      ") for box in sorted(obstructions[layer])]
    lines += ["  END", f"END {abstract['name']}", "", "END LIBRARY", ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


# ============================================================================
# Main
# ============================================================================

def main():
    args = parse_args()
    try:
        settings = read_settings(args.settings, SETTINGS)
        rules = read_tech_rules(platform_lefs(args.platform)[0])
        design = read_outline(args.def_file)
        merged = read_abstract(args.merged)
        exact = read_abstract(args.exact)
        if merged["pins"] != exact["pins"] or merged["size"] != exact["size"]:
            raise CheckError("the merged and the exact abstract differ in pins or size")
        dbu = merged["dbu"]
        if dbu != design.dbu:
            raise CheckError(f"the abstract has {dbu} units a micron, the DEF {design.dbu}")
        if len(design.sites) != 1:
            raise CheckError(f"the DEF rows use {len(design.sites)} sites, not one")
        site = next(iter(design.sites))

        routing = [name for name, layer in rules.items() if layer["type"] == "ROUTING"]
        reserve_names = settings["reserve_layers"].split()
        keepout_names = settings["keepout_layers"].split()
        period, phase = int(settings["reserve_period"]), int(settings["reserve_phase"])
        reserved = {name: ReservedLayer(name, reserved_tracks(design, rules, name, period, phase), rules, dbu)
                    for name in reserve_names}
        size = round(float(settings["keepout_size"]) * dbu)
        die = design.die
        keepout = (die[2] - size, die[3] - size, die[2], die[3])

        # Routed metal in the open areas is a fault of the layout, which
        # the abstract must not hide by cutting it away.
        faults = []
        for name in keepout_names:
            for box in exact["obs"].get(name, ()):
                if overlaps(box, keepout):
                    faults.append(f"routed metal on {name} at ({box_text(box, dbu)}) lies in the fuse keep-out")
        for name, layer in reserved.items():
            for box in exact["obs"].get(name, ()):
                for track in layer.covered(box):
                    faults.append(f"routed metal on {name} at ({box_text(box, dbu)}) covers the reserved track "
                                  f"at {number(track, dbu)} um")
        if faults:
            raise CheckError(f"{len(faults)} faults of the layout:\n  " + "\n  ".join(faults[:20]))

        pin_boxes = defaultdict(list)
        for pin in merged["pins"].values():
            for layer, *box in pin["shapes"]:
                pin_boxes[layer].append(tuple(box))

        obstructions = {}
        counts = []
        dropped = sorted(name for name in merged["obs"] if name not in routing)
        gap = round(args.merge_gap * dbu)
        for name in routing:
            if name in reserved:
                source = exact["obs"].get(name, [])
                boxes = join_along(source, reserved[name].horizontal, gap)
                boxes = [part for box in boxes for part in reserved[name].cut(box)]
            else:
                source = merged["obs"].get(name, [])
                boxes = list(source)
                if name in keepout_names:
                    boxes = cut_away(boxes, [keepout])
            boxes = cut_away(boxes, pin_boxes.get(name, []))
            boxes = [(max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))
                     for box in boxes]
            boxes = sorted({box for box in boxes if box[0] < box[2] and box[1] < box[3]})
            obstructions[name] = boxes
            counts.append((name, len(source), len(boxes)))

        notes = [f"Open to the chip: the fuse keep-out ({float(settings['keepout_size']):g} um square at the "
                 f"north-east corner) on {layer_span(keepout_names, routing)}, and the reserved tracks",
                 f"of {layer_span(reserve_names, routing)} (track k from the die origin with k mod {period} = "
                 f"{phase}) with the spacing that their neighbours need."]
        write_lef(args.out, merged, site, obstructions, routing, notes)
    except CheckError as error:
        print(f"write_abstract: FAIL: {error}")
        return 1

    print(f"write_abstract: {args.out}, {len(merged['pins'])} pins, site {site}")
    print(f"{'layer':<6} {'read':>8} {'written':>8}  from")
    for name, source_count, written in counts:
        if source_count or written:
            source = "exact abstract, joined along tracks" if name in reserved else "merged abstract"
            print(f"{name:<6} {source_count:>8} {written:>8}  {source}")
    if dropped:
        print(f"layers left out (no routing layers): {', '.join(dropped)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
