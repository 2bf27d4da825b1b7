#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_changes.py: cells and wires that an ECO changed
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from collections import Counter

# Sections that an ECO must leave exactly as they were
KEPT = ("DIEAREA", "ROW", "TRACKS", "PINS", "BLOCKAGES", "SPECIALNETS")


def parse_args():
    parser = argparse.ArgumentParser(description="Compares a routed DEF with the one it started from.")
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the changed layout")
    parser.add_argument("--touched", help="nets that the change may reconnect or reroute, a line each; "
                                          "any other net that changed fails")
    parser.add_argument("--renamed", help="cells that the change renamed, a line each with the start name "
                                          "first and the final name last; they count as the same cells")
    return parser.parse_args()


def read_def(path):
    """Components, the wiring of each net as a digest, and the text of the
    kept sections."""
    components = {}
    wiring = {}
    kept = {name: [] for name in KEPT}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("DIEAREA", "ROW", "TRACKS"):
                    kept[words[0]].append(line.strip())
                    continue
                if words[0] in ("COMPONENTS", "NETS", "PINS", "BLOCKAGES", "SPECIALNETS"):
                    section = words[0]
                    if section in kept:
                        kept[section].append(line.strip())
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section in kept:
                    kept[section].append(line.strip())
                section = None
                continue
            if section in kept:
                kept[section].append(line.strip())
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if not match:
                    raise SystemExit(f"{path}: cannot read component {text[:80]}")
                name, master, status, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient, status)
            elif section == "NETS":
                name = text.split()[1]
                route = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0])
                wiring[name] = (hashlib.sha1(route.encode()).hexdigest(), tuple(sorted(pins)), route)
    return components, wiring, kept


def shapes(route):
    """Wire pieces and vias of a net's routing, by layer: a via named
    VIAab lies on cut layer Va and puts a pad on Ma and on Mb."""
    found = Counter()
    for piece in route.split(" NEW "):
        words = piece.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        via = re.search(r"\)\s+(VIA(\d)\d\w*)", rest)
        points = re.findall(r"\(([^)]*)\)", rest.split(" RECT ")[0])
        if " RECT " in rest or len(points) > 1:
            found[(layer, rest.split(" VIA")[0].strip())] += 1
        if via:
            place = f"{points[-1] if points else ''} {via.group(1)}"
            bottom = int(via.group(2))
            for name in (f"V{bottom}", f"M{bottom}", f"M{bottom + 1}"):
                found[(name, place)] += 1
    return found


def kind(master):
    if master.startswith(("FILLER", "DECAP")):
        return "filler and decaps"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("SDF", "DFF")):
        return "flops"
    if master.startswith(("BUF", "HB")):
        return "buffers"
    return "logic"


def main():
    args = parse_args()
    start_cells, start_nets, start_kept = read_def(args.start)
    final_cells, final_nets, final_kept = read_def(args.final)

    renames = {}
    if args.renamed:
        for line in open(args.renamed):
            words = line.split()
            if len(words) >= 2 and words[0] != words[-1]:
                renames[words[-1]] = words[0]
        for new_name, old_name in renames.items():
            if new_name not in final_cells or old_name not in start_cells or old_name in final_cells:
                raise SystemExit(f"{args.final}: {old_name} is not renamed to {new_name}")
            final_cells[old_name] = final_cells.pop(new_name)
        for name, (digest, pins, route) in final_nets.items():
            pins = tuple(sorted((renames.get(instance, instance), pin) for instance, pin in pins))
            final_nets[name] = (digest, pins, route)

    added = [name for name in final_cells if name not in start_cells]
    removed = [name for name in start_cells if name not in final_cells]
    common = [name for name in final_cells if name in start_cells]
    resized = [name for name in common if final_cells[name][0] != start_cells[name][0]]
    moved = [name for name in common if final_cells[name][1:4] != start_cells[name][1:4]]

    new_nets = [name for name in final_nets if name not in start_nets]
    gone_nets = [name for name in start_nets if name not in final_nets]
    rerouted = [name for name in final_nets if name in start_nets
                and final_nets[name][0] != start_nets[name][0]]
    reconnected = [name for name in final_nets if name in start_nets
                   and final_nets[name][1] != start_nets[name][1]]

    print(f"start  {args.start}")
    print(f"final  {args.final}")
    print()
    print(f"{'figure':<28} {'count':>8}")
    print(f"{'cells renamed':<28} {len(renames):>8}")
    for label, items in (("cells added", added), ("cells removed", removed),
                         ("start cells resized", resized), ("start cells moved", moved),
                         ("nets added", new_nets), ("nets removed", gone_nets),
                         ("nets with other pins", reconnected), ("nets rerouted", rerouted)):
        print(f"{label:<28} {len(items):>8}")
    print()
    print(f"{'kind':<20} {'added':>8} {'removed':>8}")
    added_kinds = Counter(kind(final_cells[name][0]) for name in added)
    removed_kinds = Counter(kind(start_cells[name][0]) for name in removed)
    for name in sorted(set(added_kinds) | set(removed_kinds)):
        print(f"{name:<20} {added_kinds[name]:>8} {removed_kinds[name]:>8}")
    print()

    # Shapes added and removed on each layer, which tell the masks that change
    added_shapes = Counter()
    removed_shapes = Counter()
    for name in set(rerouted) | set(new_nets) | set(gone_nets):
        before = shapes(start_nets[name][2]) if name in start_nets else Counter()
        after = shapes(final_nets[name][2]) if name in final_nets else Counter()
        for (layer, _), count in (after - before).items():
            added_shapes[layer] += count
        for (layer, _), count in (before - after).items():
            removed_shapes[layer] += count
    layers = sorted(set(added_shapes) | set(removed_shapes), key=lambda name: (name[1:], name[0]))
    print(f"{'layer':<8} {'shapes added':>13} {'removed':>8}")
    for layer in layers:
        print(f"{layer:<8} {added_shapes[layer]:>13} {removed_shapes[layer]:>8}")
    print()

    faults = []
    for section in KEPT:
        same = start_kept[section] == final_kept[section]
        print(f"{section:<12} {'unchanged' if same else 'CHANGED'} ({len(final_kept[section])} lines)")
        if not same:
            faults.append(f"{section} changed")
    if args.touched:
        allowed = {line.strip() for line in open(args.touched) if line.strip()}
        print()
        print(f"touched nets listed: {len(allowed)}")
        for name in sorted(set(rerouted) | set(reconnected) | set(new_nets)):
            if name not in allowed:
                faults.append(f"net {name} changed but is not a touched net")
    for name in resized[:10]:
        faults.append(f"{name} resized from {start_cells[name][0]} to {final_cells[name][0]}")
    for name in moved[:10]:
        faults.append(f"{name} moved from {start_cells[name][1:4]} to {final_cells[name][1:4]}")
    if faults:
        print()
        print("\n".join(faults))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
