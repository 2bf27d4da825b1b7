#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_rules.py: manufacturability rule report of the routed layout
# ----------------------------------------------------------------------------

import argparse
import sys
from bisect import bisect_left
from collections import defaultdict
from pathlib import Path

from layout_files import (CheckError, instance_pin_shapes, liberty_flops, platform_lefs, read_def,
                          read_lefs, read_settings, signal_pins, unescape)

CLOCK_LAYERS = {"M6", "M7", "V6"}
PAD_PIN_COUNT = 5
LISTED = 20

# A stub is the part of a clock trunk net below M6 that joins a cell or
# block pin to the net's M6 and M7 wires: every wire, via and patch shape
# on M1 to M5 (or V1 to V5) that lies wholly inside the pin's bounding box
# grown by STUB_UM on each side. 1.0 um covers the via stack, a step on M4
# or M5 around an M5 strap (0.12 um wide), and the router's pin-access jogs,
# of which the longest in the routed check fixture was 0.87 um on M3. It is
# less than one BUFx16f (1.19 um), so a trunk that runs on a low layer from
# one cell to the next is never a stub.
STUB_UM = 1.0


def parse_args():
    parser = argparse.ArgumentParser(description="Manufacturability rules of a routed layout.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--platform", type=Path, required=True, help="ASAP7 platform folder")
    parser.add_argument("--settings", type=Path, required=True, help="flow settings (track reservation)")
    parser.add_argument("--clock-port", action="append", default=[], help="clock root port")
    parser.add_argument("--stub", type=float, default=STUB_UM, help="stub reach from a pin in um")
    parser.add_argument("--report", type=Path, required=True, help="rule report to write")
    return parser.parse_args()


# ============================================================================
# Rule (a): clock trunks on M6 and M7
# ============================================================================

def is_clock_gate(master_name):
    return master_name.startswith("ICG")


def tree_output(master_name, master, pin_name):
    """The output pin that carries the clock on from an input pin, or None."""
    if master["class"].startswith("BLOCK"):
        return None
    if is_clock_gate(master_name):
        return "GCLK" if pin_name == "CLK" else None
    inputs = signal_pins(master, "INPUT")
    outputs = signal_pins(master, "OUTPUT")
    if len(inputs) == 1 and len(outputs) == 1:
        return outputs[0]
    return None


def clock_trunks(design, lef, ports):
    """Nets of the clock trees that drive a further buffer, inverter or clock gate."""
    net_of_pin = {}
    for name, net in design.nets.items():
        for instance, pin in net["pins"]:
            net_of_pin[instance, pin] = name
    tree = {}
    for port in ports:
        pin = design.pins.get(port)
        if pin is None or pin["net"] is None:
            raise CheckError(f"the layout has no clock port {port}")
        front = [pin["net"]]
        while front:
            name = front.pop()
            if name in tree or name not in design.nets:
                continue
            tree[name] = False
            for instance, pin_name in design.nets[name]["pins"]:
                if instance == "PIN":
                    continue
                master_name = design.components[instance][0]
                master = lef.master(master_name)
                if master["pins"].get(pin_name, {}).get("direction") != "INPUT":
                    continue
                output = tree_output(master_name, master, pin_name)
                if output is None:
                    continue
                tree[name] = True
                following = net_of_pin.get((instance, output))
                if following is not None:
                    front.append(following)
    return sorted(name for name, drives_tree in tree.items() if drives_tree), len(tree)


def net_pin_boxes(design, lef, name):
    boxes = []
    for instance, pin_name in design.nets[name]["pins"]:
        if instance == "PIN":
            shapes = design.pins[pin_name]["shapes"]
        else:
            shapes = instance_pin_shapes(design, lef, instance, pin_name)
        if shapes:
            boxes.append((f"{unescape(instance)}/{pin_name}" if instance != "PIN" else f"port {pin_name}",
                          min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
                          max(shape[3] for shape in shapes), max(shape[4] for shape in shapes)))
    return boxes


def rule_clock_layers(design, lef, ports, stub_um):
    trunks, tree_nets = clock_trunks(design, lef, ports)
    if not trunks:
        raise CheckError(f"no clock net below {', '.join(ports)} drives a buffer or clock gate")
    routed = [name for name in trunks if design.nets[name]["shapes"]]
    if not routed:
        raise CheckError(f"none of the {len(trunks)} clock trunk nets has routed wires, "
                         f"so the layout is not routed and the rule cannot be judged")
    reach = round(stub_um * design.dbu)
    violations = []
    stubs = 0
    for name in trunks:
        shapes = design.nets[name]["shapes"]
        if not shapes:
            violations.append(f"{unescape(name)}: no routed wires")
            continue
        boxes = net_pin_boxes(design, lef, name)
        for layer, x0, y0, x1, y1 in shapes:
            if layer in CLOCK_LAYERS:
                continue
            if any(x0 >= box[1] - reach and y0 >= box[2] - reach and x1 <= box[3] + reach and y1 <= box[4] + reach
                   for box in boxes):
                stubs += 1
                continue
            violations.append(f"{unescape(name)}: {layer} shape ({x0 / design.dbu:.3f} {y0 / design.dbu:.3f}) "
                              f"({x1 / design.dbu:.3f} {y1 / design.dbu:.3f}) lies more than {stub_um} um "
                              f"from every pin of the net")
    summary = (f"{len(trunks)} trunk nets of {tree_nets} clock tree nets, {stubs} stub shapes within "
               f"{stub_um} um of a pin")
    return violations, summary


# ============================================================================
# Rule (b): a free site on each side of padded cells
# ============================================================================

def rule_padding(design, lef, flops, pad_pin_count):
    sites = {row[5] for row in design.rows}
    if len(sites) != 1 or not sites <= set(lef.sites):
        raise CheckError(f"the rows use the sites {sorted(sites)}, not one site of the LEF")
    site_width, row_height = (round(size * design.dbu) for size in lef.sites[sites.pop()])
    rows = defaultdict(list)
    for x, y, orientation, count, step, site in design.rows:
        rows[y].append((x, x + count * step))
    row_ys = sorted(rows)
    occupants = defaultdict(list)
    padded = []
    for name, (master_name, x, y, orientation, status) in design.components.items():
        master = lef.master(master_name)
        if x is None:
            raise CheckError(f"component {unescape(name)} is not placed")
        if master["class"].startswith("BLOCK"):
            continue
        width, height = (round(size * design.dbu) for size in master["size"])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        filler = master["class"].startswith("CORE SPACER") and master_name.startswith("FILL")
        for row_y in row_ys[bisect_left(row_ys, y):bisect_left(row_ys, y + height)]:
            occupants[row_y].append((x, x + width, name, filler))
        if master_name in flops or len(signal_pins(master)) >= pad_pin_count:
            padded.append((name, master_name, x, y, width, height))
    for row_y in occupants:
        occupants[row_y].sort()
    starts = {row_y: [entry[0] for entry in entries] for row_y, entries in occupants.items()}

    def blockers(row_y, x0, x1):
        entries = occupants.get(row_y, [])
        index = max(bisect_left(starts.get(row_y, []), x0) - 1, 0)
        found = []
        while index < len(entries) and entries[index][0] < x1:
            start, end, name, filler = entries[index]
            if end > x0 and not filler:
                found.append(name)
            index += 1
        return found

    violations = []
    for name, master_name, x, y, width, height in padded:
        for side, x0 in (("left", x - site_width), ("right", x + width)):
            x1 = x0 + site_width
            for row_y in range(y, y + height, row_height):
                if not any(start <= x0 and x1 <= end for start, end in rows.get(row_y, [])):
                    violations.append(f"{unescape(name)} ({master_name}): no site on its {side} side "
                                      f"(row ends at {x0 / design.dbu:.3f} {row_y / design.dbu:.3f})")
                    continue
                for other in blockers(row_y, x0, x1):
                    if other != name:
                        violations.append(f"{unescape(name)} ({master_name}): {unescape(other)} "
                                          f"({design.components[other][0]}) stands in the {side} site")
    flop_count = sum(1 for entry in padded if entry[1] in flops)
    summary = (f"{len(padded)} padded cells ({flop_count} flops, {len(padded) - flop_count} with "
               f"{pad_pin_count} or more signal pins), site {site_width / design.dbu:.3f} um")
    return violations, summary


# ============================================================================
# Rule (c): reserved tracks on M6 and M7
# ============================================================================

def reserved_tracks(design, lef, layers, period, phase):
    reserved = {}
    for layer in layers:
        info = lef.layers.get(layer)
        if info is None or info["direction"] not in ("HORIZONTAL", "VERTICAL"):
            raise CheckError(f"layer {layer} has no direction in the technology LEF")
        axis = "Y" if info["direction"] == "HORIZONTAL" else "X"
        tracks = sorted(design.tracks[layer][axis])
        if len(tracks) < period:
            raise CheckError(f"the layout has no {axis} tracks on {layer}")
        pitch = round(info["pitch"] * design.dbu)
        steps = {second - first for first, second in zip(tracks, tracks[1:])}
        if steps != {pitch}:
            raise CheckError(f"{layer} tracks step by {sorted(steps)}, not the LEF pitch {pitch}")
        half = round(info["width"] * design.dbu) // 2
        centres = [track for index, track in enumerate(tracks) if index % period == phase]
        reserved[layer] = (axis, half, centres)
    return reserved


def rule_tracks(design, lef, reserved):
    shapes = []
    for name, net in design.nets.items():
        shapes += [(f"net {unescape(name)}",) + shape for shape in net["shapes"] if shape[0] in reserved]
    for name, special in design.special.items():
        shapes += [(f"supply {name}",) + shape for shape in special if shape[0] in reserved]
    for name, pin in design.pins.items():
        shapes += [(f"pin {unescape(name)}",) + shape for shape in pin["shapes"] if shape[0] in reserved]
    masters_with_pins = {master_name for master_name, master in lef.macros.items()
                         if any(shape[0] in reserved for pin in master["pins"].values() for shape in pin["shapes"])}
    for instance, (master_name, *_) in design.components.items():
        if master_name in masters_with_pins:
            for pin_name in lef.macros[master_name]["pins"]:
                shapes += [(f"pin {unescape(instance)}/{pin_name}",) + shape
                           for shape in instance_pin_shapes(design, lef, instance, pin_name) if shape[0] in reserved]
    violations = []
    for owner, layer, x0, y0, x1, y1 in shapes:
        axis, half, centres = reserved[layer]
        low, high = (y0, y1) if axis == "Y" else (x0, x1)
        index = bisect_left(centres, low - half)
        while index < len(centres) and centres[index] - half < high:
            if centres[index] + half > low:
                violations.append(f"{owner}: {layer} shape ({x0 / design.dbu:.3f} {y0 / design.dbu:.3f}) "
                                  f"({x1 / design.dbu:.3f} {y1 / design.dbu:.3f}) lies on the reserved track at "
                                  f"{axis.lower()} = {centres[index] / design.dbu:.3f}")
                break
            index += 1
    counts = ", ".join(f"{len(centres)} on {layer}" for layer, (_, _, centres) in sorted(reserved.items()))
    summary = f"reserved tracks: {counts}; {len(shapes)} shapes on those layers, power and pins included"
    return violations, summary


# ============================================================================
# Report
# ============================================================================

def main():
    args = parse_args()
    ports = args.clock_port or ["clk", "reg_clk"]
    titles = {
        "a": f"clock trunks on M6 and M7 (stubs within {args.stub} um of a pin)",
        "b": "free site on each side of flops and cells with many pins",
        "c": "reserved M6 and M7 tracks empty",
    }
    results = {}
    errors = {}
    try:
        settings = read_settings(args.settings, ["reserve_layers", "reserve_period", "reserve_phase"])
        lef = read_lefs(platform_lefs(args.platform))
        library = args.platform / "lib" / "NLDM"
        flops = liberty_flops([library / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib" for vt in ("RVT", "LVT", "SLVT")])
        design = read_def(args.def_file, lef)
        for name in ("NETS", "SPECIALNETS", "PINS"):
            if name not in design.sections:
                raise CheckError(f"cannot read {args.def_file}: no {name} section")
    except CheckError as error:
        print(f"check_rules: FAIL: {error}")
        return 1

    rules = [
        ("a", lambda: rule_clock_layers(design, lef, ports, args.stub)),
        ("b", lambda: rule_padding(design, lef, flops, PAD_PIN_COUNT)),
        ("c", lambda: rule_tracks(design, lef, reserved_tracks(
            design, lef, settings["reserve_layers"].split(), int(settings["reserve_period"]),
            int(settings["reserve_phase"])))),
    ]
    for key, rule in rules:
        try:
            results[key] = rule()
        except CheckError as error:
            errors[key] = str(error)

    lines = [f"Manufacturability rules of {args.def_file}", ""]
    lines.append(f"{'rule':<72} violations")
    for key in "abc":
        count = str(len(results[key][0])) if key in results else "not judged"
        lines.append(f"({key}) {titles[key]:<68} {count}")
    lines.append("")
    for key in "abc":
        if key not in results:
            continue
        violations, summary = results[key]
        lines.append(f"({key}) {summary}")
        for violation in violations[:LISTED]:
            lines.append(f"    {violation}")
        if len(violations) > LISTED:
            lines.append(f"    ... and {len(violations) - LISTED} more")
    lines += [""] + [f"rule ({key}) not judged: {error}" for key, error in errors.items()]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    failed = [key for key in "abc" if key in results and results[key][0]]
    if errors or failed:
        parts = [f"rule ({key}) has {len(results[key][0])} violations" for key in failed]
        parts += [f"rule ({key}) not judged" for key in errors]
        print(f"check_rules: FAIL: {'; '.join(parts)} (report {args.report})")
        return 1
    print(f"check_rules: PASS: no violation of rules (a), (b) and (c) (report {args.report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
