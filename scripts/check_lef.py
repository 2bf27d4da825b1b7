#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lef.py: LEF abstract against the routed layout
# ----------------------------------------------------------------------------

import argparse
import sys
from bisect import bisect_left, bisect_right
from collections import Counter
from pathlib import Path

from handoff_files import read_abstract, read_outline, read_tech_rules, reserved_tracks, spacing_for, supply_pin
from layout_files import CheckError, platform_lefs, read_settings

SETTINGS = ("reserve_layers", "reserve_period", "reserve_phase", "keepout_size", "keepout_layers")
LISTED = 30


def parse_args():
    parser = argparse.ArgumentParser(description="LEF abstract of the block against its routed layout.")
    parser.add_argument("lef", type=Path)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed layout")
    parser.add_argument("--settings", type=Path, required=True, help="flow settings (keep-out, reserved tracks)")
    parser.add_argument("--platform", type=Path, required=True, help="ASAP7 platform folder")
    parser.add_argument("--supply-layer", default="M9", help="layer of the supply pins")
    return parser.parse_args()


def um(value, dbu):
    return f"{value / dbu:.3f}"


def box_text(box, dbu):
    return "(" + " ".join(um(value, dbu) for value in box) + ")"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ============================================================================
# Die and pins
# ============================================================================

def check_die(lef, design, faults):
    dbu = design.dbu
    x0, y0, x1, y1 = design.die
    if lef["class"] != "BLOCK":
        faults.append(f"the macro's class is {lef['class']}, not BLOCK")
    if lef["size"] != (x1 - x0, y1 - y0):
        size = lef["size"] or (0, 0)
        faults.append(f"die size {um(size[0], dbu)} x {um(size[1], dbu)} um in the LEF, "
                      f"{um(x1 - x0, dbu)} x {um(y1 - y0, dbu)} um in the layout")
    if (x0, y0) != (0, 0) or lef["origin"] != (0, 0):
        faults.append(f"the die starts at ({um(x0, dbu)} {um(y0, dbu)}) and the LEF origin is "
                      f"({um(lef['origin'][0], dbu)} {um(lef['origin'][1], dbu)}), not both at 0 0")
    if lef["site"] not in design.sites:
        faults.append(f"site {lef['site']} in the LEF, the layout's rows use {', '.join(sorted(design.sites))}")


def check_pins(lef, design, supply_layer, faults):
    dbu = design.dbu
    compared = supply_shapes = 0
    for name in sorted(set(design.pins) | set(lef["pins"])):
        layout_pin = design.pins.get(name)
        lef_pin = lef["pins"].get(name)
        if lef_pin is None:
            faults.append(f"pin {name} of the layout is missing from the LEF")
            continue
        if layout_pin is None:
            faults.append(f"pin {name} of the LEF is not in the layout")
            continue
        compared += 1
        if lef_pin["direction"] != layout_pin["direction"]:
            faults.append(f"pin {name}: direction {lef_pin['direction']} in the LEF, "
                          f"{layout_pin['direction']} in the layout")
        if lef_pin["use"] != layout_pin["use"]:
            faults.append(f"pin {name}: USE {lef_pin['use']} in the LEF, {layout_pin['use']} in the layout")
        lef_layers = sorted({shape[0] for shape in lef_pin["shapes"]})
        layout_layers = sorted({shape[0] for shape in layout_pin["shapes"]})
        if supply_pin(layout_pin):
            supply_shapes += len(lef_pin["shapes"])
            if lef_layers != [supply_layer]:
                faults.append(f"supply pin {name} is on {', '.join(lef_layers) or 'no layer'} in the LEF, "
                              f"not on {supply_layer} alone")
        if lef_layers != layout_layers:
            faults.append(f"pin {name} is on {', '.join(lef_layers) or 'no layer'} in the LEF, "
                          f"on {', '.join(layout_layers)} in the layout")
        elif sorted(lef_pin["shapes"]) != sorted(layout_pin["shapes"]):
            in_lef = sorted(set(lef_pin["shapes"]) - set(layout_pin["shapes"]))
            in_layout = sorted(set(layout_pin["shapes"]) - set(lef_pin["shapes"]))
            if len(in_lef) == 1 and len(in_layout) == 1:
                faults.append(f"pin {name} is at {box_text(in_lef[0][1:], dbu)} in the LEF, "
                              f"at {box_text(in_layout[0][1:], dbu)} in the layout")
            else:
                faults.append(f"pin {name}: {len(lef_pin['shapes'])} shapes in the LEF and "
                              f"{len(layout_pin['shapes'])} in the layout, {len(in_lef)} of them not in the layout")
    supplies = {pin["use"] for pin in design.pins.values() if supply_pin(pin)}
    for use in ("POWER", "GROUND"):
        if use not in supplies:
            faults.append(f"the layout has no pin with USE {use}")
        elif not any(pin["use"] == use for pin in lef["pins"].values()):
            faults.append(f"the LEF has no pin with USE {use}")
    return compared, supply_shapes


# ============================================================================
# Open areas
# ============================================================================

def check_keepout(lef, design, keepout, layers, faults):
    dbu = design.dbu
    for kind, layer, *box in design.blockages:
        if layer in layers and tuple(box) != keepout:
            faults.append(f"the layout's blockage on {layer} at {box_text(box, dbu)} is not the keep-out "
                          f"{box_text(keepout, dbu)} that the settings give")
    shapes = 0
    for layer in layers:
        for box in lef["obs"].get(layer, ()):
            shapes += 1
            if overlaps(box, keepout):
                faults.append(f"obstruction on {layer} at {box_text(box, dbu)} lies in the fuse keep-out "
                              f"{box_text(keepout, dbu)}")
        for name, pin in lef["pins"].items():
            for shape_layer, *box in pin["shapes"]:
                if shape_layer == layer:
                    shapes += 1
                    if overlaps(box, keepout):
                        faults.append(f"pin {name} on {layer} lies in the fuse keep-out {box_text(keepout, dbu)}")
    return shapes


def check_reserved(lef, design, rules, layer, tracks, faults):
    """Every shape on the layer keeps the spacing its width needs from a wire on each reserved track."""
    dbu = design.dbu
    horizontal = rules[layer]["direction"] == "HORIZONTAL"
    half = round(rules[layer]["width"] * dbu) // 2
    axis = "y" if horizontal else "x"
    shapes = [("obstruction", box) for box in lef["obs"].get(layer, ())]
    shapes += [(f"pin {name}", tuple(box)) for name, pin in lef["pins"].items()
               for shape_layer, *box in pin["shapes"] if shape_layer == layer]
    widest = 0
    for what, box in shapes:
        low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
        along = (box[2] - box[0]) if horizontal else (box[3] - box[1])
        need = round(spacing_for(rules, layer, (high - low) / dbu, along / dbu) * dbu)
        widest = max(widest, high - low)
        first = bisect_left(tracks, low - half - need)
        for track in tracks[first:bisect_right(tracks, high + half + need)]:
            gap = max(low - (track + half), (track - half) - high)
            if gap < need:
                where = "covers" if gap < 0 else f"comes within {um(gap, dbu)} um of"
                faults.append(f"{what} on {layer} at {box_text(box, dbu)} {where} the reserved track at "
                              f"{axis} = {um(track, dbu)} um (needs {um(need, dbu)} um)")
    return len(shapes), widest


# ============================================================================
# Main
# ============================================================================

def main():
    args = parse_args()
    faults = []
    try:
        settings = read_settings(args.settings, SETTINGS)
        rules = read_tech_rules(platform_lefs(args.platform)[0])
        design = read_outline(args.def_file)
        lef = read_abstract(args.lef)
        if lef["dbu"] != design.dbu:
            raise CheckError(f"the LEF has {lef['dbu']} units a micron, the layout {design.dbu}")
        dbu = design.dbu
        if not lef["first_line"].startswith("#") or "generated by" not in lef["first_line"]:
            faults.append("the first line does not name the generator")

        check_die(lef, design, faults)
        compared, supply_shapes = check_pins(lef, design, args.supply_layer, faults)

        size = round(float(settings["keepout_size"]) * dbu)
        keepout = (design.die[2] - size, design.die[3] - size, design.die[2], design.die[3])
        keepout_layers = settings["keepout_layers"].split()
        keepout_shapes = check_keepout(lef, design, keepout, keepout_layers, faults)

        period, phase = int(settings["reserve_period"]), int(settings["reserve_phase"])
        reserved = []
        for layer in settings["reserve_layers"].split():
            tracks = reserved_tracks(design, rules, layer, period, phase)
            shapes, widest = check_reserved(lef, design, rules, layer, tracks, faults)
            reserved.append((layer, len(tracks), shapes, widest))

        for layer, boxes in lef["obs"].items():
            for box in boxes:
                if box[0] < design.die[0] or box[1] < design.die[1] or box[2] > design.die[2] \
                        or box[3] > design.die[3]:
                    faults.append(f"obstruction on {layer} at {box_text(box, dbu)} reaches outside the die")
    except CheckError as error:
        print(f"check_lef: FAIL: {error}")
        return 1

    signal = sum(1 for pin in design.pins.values() if not supply_pin(pin))
    print(f"LEF: {args.lef}")
    print(f"layout: {args.def_file}")
    print(f"die: {um(lef['size'][0], dbu)} x {um(lef['size'][1], dbu)} um, site {lef['site']}")
    print(f"pins compared (direction, use, layer, shapes): {compared} of {signal} signal and "
          f"{len(design.pins) - signal} supply pins in the layout, {len(lef['pins'])} in the LEF; "
          f"{supply_shapes} supply shapes")
    print(f"fuse keep-out {box_text(keepout, dbu)} on {', '.join(keepout_layers)}: "
          f"{keepout_shapes} obstructions and pin shapes on those layers tested")
    for layer, tracks, shapes, widest in reserved:
        print(f"reserved tracks on {layer}: {tracks} (k mod {period} = {phase}), {shapes} obstructions and pin "
              f"shapes tested, widest {um(widest, dbu)} um")
    counts = Counter({layer: len(boxes) for layer, boxes in lef["obs"].items()})
    print("obstructions by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())))
    if faults:
        for fault in faults[:LISTED]:
            print(f"check_lef: FAIL: {fault}")
        if len(faults) > LISTED:
            print(f"check_lef: ... and {len(faults) - LISTED} more faults")
        print(f"check_lef: FAIL: {len(faults)} faults")
        return 1
    print("check_lef: PASS: pins, die and supply pins as in the layout; keep-out and reserved tracks open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
