#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py: spare cell report and checks of a layout
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
from bisect import bisect_left
from collections import defaultdict
from pathlib import Path

from layout_files import CheckError, ORIENTATIONS, place_box, platform_lefs, read_lefs, signal_pins, statements

# Kind, master and count of every cluster, as flow/compact_outline.tcl sets
SPARE_CELLS = (
    ("inv",   "INVx2_ASAP7_75t_R",       1),
    ("buf",   "BUFx2_ASAP7_75t_R",       1),
    ("nand",  "NAND2x1_ASAP7_75t_R",     1),
    ("nor",   "NOR2x1_ASAP7_75t_R",      1),
    ("andor", "AO21x1_ASAP7_75t_R",      1),
    ("mux",   "AO22x1_ASAP7_75t_R",      1),
    ("flop",  "DFFASRHQNx1_ASAP7_75t_R", 1),
)
TIE_CELLS = (
    ("tielo", "TIELOx1_ASAP7_75t_R", "L", "low"),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", "H", "high"),
)
KINDS = [(kind, master) for kind, master, *_ in SPARE_CELLS + TIE_CELLS]
MASTERS = dict(KINDS)
TIES = [kind for kind, *_ in TIE_CELLS]
CLUSTER = [f"{kind}{index}" for kind, _, count in SPARE_CELLS for index in range(count)] + TIES

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILLER = re.compile(r"^FILLER")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_BUFFER = re.compile(r"^(BUF|CKINV|INV)")

PAD_PIN_COUNT = 5
SAMPLE_STEP = 1.0
LISTED = 20
PRINTED = 5


def parse_args():
    parser = argparse.ArgumentParser(description="Spare cell report and checks of a layout.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--platform", type=Path, required=True, help="ASAP7 platform folder")
    parser.add_argument("--report", type=Path, help="spare cell report to write")
    parser.add_argument("--prefix", default="spare_", help="instance name prefix of the spares")
    parser.add_argument("--columns", type=int, default=10, help="lattice columns")
    parser.add_argument("--rows", type=int, default=7, help="lattice rows")
    parser.add_argument("--share-min", type=float, default=0.8, help="least spare share in percent")
    parser.add_argument("--share-max", type=float, default=1.5, help="largest spare share in percent")
    parser.add_argument("--reach", type=float, default=25.0, help="largest distance to a spare of each kind (um)")
    parser.add_argument("--keepout", type=float, default=30.0, help="side of the fuse keep-out (um)")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--used", type=Path,
                        help="spares that a metal-only change took into use, a line each (name, gate): "
                             "their connections are the change's, and reach is then a figure of the rest")
    return parser.parse_args()


# ============================================================================
# Layout reading
# ============================================================================

class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []          # (x, y, orientation, count, step, site)
        self.components = {}    # name: (master, x, y, orientation, status)
        self.nets = {}          # name: [(instance, pin)], ports as ("PIN", port)
        self.pin_net = {}       # (instance, pin): net


def unreadable(path, section, tokens):
    shown = " ".join(tokens[:10]) + (" ..." if len(tokens) > 10 else "")
    return CheckError(f"cannot parse {path}: {section or 'header'} statement '{shown}'")


def component(tokens):
    if tokens[0] != "-" or len(tokens) < 3 or tokens[2] == "+":
        raise ValueError
    place = (tokens[2], None, None, None, "UNPLACED")
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 == len(tokens):
            raise ValueError
        key = tokens[index + 1]
        if key in ("PLACED", "FIXED", "FIRM", "COVER"):
            part = tokens[index + 2:index + 7]
            if len(part) != 5 or part[0] != "(" or part[3] != ")" or part[4] not in ORIENTATIONS:
                raise ValueError
            place = (tokens[2], int(part[1]), int(part[2]), part[4], key)
            index += 7
        else:
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    return tokens[1], place


def net_pins(tokens):
    if tokens[0] != "-" or len(tokens) < 2:
        raise ValueError
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise ValueError
        pins.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    if index < len(tokens) and tokens[index] != "+":
        raise ValueError
    return tokens[1], pins


def read_layout(path):
    if not path.is_file():
        raise CheckError(f"cannot read {path}: no such file")
    layout = Layout()
    declared = {}
    for section, tokens in statements(path):
        try:
            if section is None:
                head = tokens[0]
                if head in ("COMPONENTS", "NETS") and len(tokens) == 2:
                    declared[head] = int(tokens[1])
                elif head == "UNITS":
                    layout.dbu = int(tokens[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in tokens[1:] if word not in "()"]
                    layout.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif head == "ROW":
                    if len(tokens) != 13 or tokens[6:11:2] != ["DO", "BY", "STEP"] or tokens[9] != "1":
                        raise ValueError
                    layout.rows.append((int(tokens[3]), int(tokens[4]), tokens[5], int(tokens[7]),
                                        int(tokens[11]), tokens[2]))
            elif section == "COMPONENTS":
                name, place = component(tokens)
                layout.components[name] = place
            elif section == "NETS":
                name, pins = net_pins(tokens)
                layout.nets[name] = pins
        except (ValueError, IndexError):
            raise unreadable(path, section, tokens) from None

    for head, found in (("COMPONENTS", layout.components), ("NETS", layout.nets)):
        if head not in declared:
            raise CheckError(f"cannot read {path}: no {head} section")
        if declared[head] != len(found):
            raise CheckError(f"cannot read {path}: {head} declares {declared[head]} statements "
                             f"and holds {len(found)}")
    if layout.dbu is None or layout.die is None or not layout.rows:
        raise CheckError(f"cannot read {path}: no UNITS, DIEAREA or ROW statements")
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance != "PIN" and instance not in layout.components:
                raise CheckError(f"cannot read {path}: net {net} names {instance}, which is no component")
            layout.pin_net[(instance, pin)] = net
    return layout


# ============================================================================
# Spares by cluster
# ============================================================================

def find_spares(layout, prefix):
    """Clusters by lattice point, and the faults of names and masters."""
    # Lattice clusters are r<row>c<column>, and clusters added for reach f<n>.
    pattern = re.compile(rf"^{re.escape(prefix)}(r(0|[1-9]\d*)c(0|[1-9]\d*)|f(0|[1-9]\d*))_"
                         rf"(({'|'.join(kind for kind, *_ in SPARE_CELLS)})(0|[1-9]\d*)|"
                         rf"{'|'.join(TIES)})$")
    clusters = defaultdict(dict)
    faults = []
    spares = sorted(name for name in layout.components if name.startswith(prefix))
    if not spares:
        raise CheckError(f"no instance named {prefix}* in the layout")
    for name in spares:
        master_name = layout.components[name][0]
        match = pattern.match(name)
        if match is None:
            faults.append(f"{name} ({master_name}): the name does not follow "
                          f"{prefix}r<row>c<column>_<kind><index> or {prefix}f<n>_<kind><index>")
            continue
        cell = match.group(5)
        kind = match.group(6) or cell
        if master_name != MASTERS[kind]:
            faults.append(f"{name} is {master_name}, but the {kind} spares are {MASTERS[kind]}")
            continue
        clusters[match.group(1)][cell] = name
    return spares, clusters, faults


def kind_of(cell):
    return cell.rstrip("0123456789")


def check_counts(layout, lef, spares, clusters, args):
    faults = []
    for cluster in sorted(clusters):
        lattice = re.match(r"r(\d+)c(\d+)$", cluster)
        if lattice and (int(lattice.group(1)) >= args.rows or int(lattice.group(2)) >= args.columns):
            faults.append(f"cluster {cluster} lies outside the {args.columns} x {args.rows} lattice")
            continue
        cells = clusters[cluster]
        missing = [cell for cell in CLUSTER if cell not in cells]
        extra = [cell for cell in cells if cell not in CLUSTER]
        if missing:
            faults.append(f"cluster {cluster} lacks {', '.join(missing)}")
        if extra:
            faults.append(f"cluster {cluster} holds unexpected {', '.join(extra)}")
    for row in range(args.rows):
        for column in range(args.columns):
            if f"r{row}c{column}" not in clusters:
                faults.append(f"lattice point r{row}c{column} has no cluster")

    standard = sum(1 for master_name, *_ in layout.components.values()
                   if not PHYSICAL.match(master_name) and not lef.master(master_name)["class"].startswith("BLOCK"))
    share = 100.0 * len(spares) / standard if standard else 0.0
    if not args.share_min <= share <= args.share_max:
        faults.append(f"the {len(spares)} spares are {share:.2f}% of {standard} standard cells, "
                      f"outside {args.share_min}% to {args.share_max}%")
    return faults, standard, share


# ============================================================================
# Connections
# ============================================================================

def check_connections(layout, lef, clusters, prefix, clock_port):
    faults = []
    cleared = {}

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        return lef.master(layout.components[instance][0])["pins"].get(pin, {}).get("direction")

    def traces_to_port(net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            pins = layout.nets.get(net, [])
            if ("PIN", clock_port) in pins:
                return True
            drivers = [(instance, pin) for instance, pin in pins if direction(instance, pin) == "OUTPUT"]
            if len(drivers) != 1 or not CLOCK_BUFFER.match(layout.components[drivers[0][0]][0]):
                return False
            buffer = drivers[0][0]
            inputs = signal_pins(lef.master(layout.components[buffer][0]), "INPUT")
            if len(inputs) != 1:
                return False
            net = layout.pin_net.get((buffer, inputs[0]))
        return False

    # A spare flop's clock is good on the clock port's net or behind clock
    # buffers from it, or on a net that clocks the block's own flops, which
    # covers clock tree leaves behind a clock gate.
    def clock_good(net):
        if net not in cleared:
            shared = any(pin == "CLK" and not instance.startswith(prefix) and instance != "PIN"
                         and FLOP.match(layout.components[instance][0])
                         for instance, pin in layout.nets[net])
            cleared[net] = shared or traces_to_port(net)
        return cleared[net]

    for cluster, cells in sorted(clusters.items()):
        root = f"{prefix}{cluster}_"

        # Tie nets and their drivers
        for kind, _, output, level in TIE_CELLS:
            net = root + level
            tie = cells.get(kind)
            if net not in layout.nets:
                faults.append(f"cluster {cluster} has no net {net}")
                continue
            drivers = [(instance, pin) for instance, pin in layout.nets[net]
                       if direction(instance, pin) in ("OUTPUT", "INOUT", "PORT")]
            if tie is None or drivers != [(tie, output)]:
                named = ", ".join(f"{instance} {pin}" for instance, pin in drivers) or "nothing"
                faults.append(f"{net} is driven by {named}, not by {root}{kind} {output} alone")

        # Inputs tied, clock on the tree, outputs open
        for cell in CLUSTER:
            name = cells.get(cell)
            if name is None or cell in TIES:
                continue
            master = lef.master(layout.components[name][0])
            for pin in signal_pins(master):
                net = layout.pin_net.get((name, pin))
                if master["pins"][pin]["direction"] == "OUTPUT":
                    if net is not None:
                        faults.append(f"{name} {pin} drives {net}, but spare outputs stay open")
                    continue
                if kind_of(cell) == "flop" and pin == "CLK":
                    if net is None:
                        faults.append(f"{name} CLK is on no net")
                    elif not clock_good(net):
                        faults.append(f"{name} CLK is on {net}, which neither traces to the {clock_port} "
                                      f"port through clock buffers nor clocks other flops")
                    continue
                expected = root + ("high" if kind_of(cell) == "flop" and pin == "SETN" else "low")
                if net != expected:
                    faults.append(f"{name} {pin} is on {net or 'no net'}, not {expected}")
    return faults


# ============================================================================
# Places
# ============================================================================

def cell_box(layout, lef, name):
    master_name, x, y, orientation, _ = layout.components[name]
    width, height = (round(size * layout.dbu) for size in lef.master(master_name)["size"])
    return place_box(orientation, (0, 0, width, height), width, height, (x, y))


def core_area(layout, lef):
    sites = {row[5] for row in layout.rows}
    if len(sites) != 1 or not sites <= set(lef.sites):
        raise CheckError(f"the rows use the sites {sorted(sites)}, not one site of the LEF")
    site_width, row_height = (round(size * layout.dbu) for size in lef.sites[sites.pop()])
    x0 = min(row[0] for row in layout.rows)
    y0 = min(row[1] for row in layout.rows)
    x1 = max(row[0] + row[3] * row[4] for row in layout.rows)
    y1 = max(row[1] for row in layout.rows) + row_height
    return (x0, y0, x1, y1), site_width, row_height


def check_coverage(layout, lef, clusters, core, args):
    """Worst sample point of each kind: (kind, cells, distance, x, y, points beyond reach, those off macros)."""
    dbu = layout.dbu
    centres = defaultdict(list)
    for cells in clusters.values():
        for cell, name in cells.items():
            if layout.components[name][1] is None:
                continue
            x0, y0, x1, y1 = cell_box(layout, lef, name)
            centres[kind_of(cell)].append(((x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu))

    left, bottom, right, top = (value / dbu for value in core)
    keep_x, keep_y = layout.die[2] / dbu - args.keepout, layout.die[3] / dbu - args.keepout

    def samples(start, end):
        values = [start + index * SAMPLE_STEP for index in range(int((end - start) / SAMPLE_STEP) + 1)]
        return values if math.isclose(values[-1], end) else values + [end]

    xs, ys = samples(left, right), samples(bottom, top)
    points = sum(1 for x in xs for y in ys if not (x > keep_x and y > keep_y))

    # Points over macros are counted apart, since no spare can stand there
    macros = [tuple(value / dbu for value in cell_box(layout, lef, name))
              for name, (master_name, x, *_) in layout.components.items()
              if x is not None and lef.master(master_name)["class"].startswith("BLOCK")]
    covered = {(x, y) for x in xs for y in ys
               if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros)}
    figures = []
    faults = []
    for kind, _ in KINDS:
        if not centres[kind]:
            faults.append(f"{kind}: no spare of this kind is placed")
            continue
        worst = (-1.0, 0.0, 0.0)
        beyond = beside = 0
        for x in xs:
            # Nearest first across, so the search stops once no centre can be nearer
            spread = sorted([((x - cx) ** 2, cy) for cx, cy in centres[kind]])
            for y in ys:
                if x > keep_x and y > keep_y:
                    continue
                nearest = math.inf
                for across, cy in spread:
                    if across >= nearest:
                        break
                    square = across + (y - cy) * (y - cy)
                    if square < nearest:
                        nearest = square
                if nearest > args.reach ** 2:
                    beyond += 1
                    beside += (x, y) not in covered
                if nearest > worst[0]:
                    worst = (nearest, x, y)
        distance = math.sqrt(worst[0])
        figures.append((kind, len(centres[kind]), distance, worst[1], worst[2], beyond, beside))
        if distance > args.reach:
            faults.append(f"{kind}: the point ({worst[1]:.2f}, {worst[2]:.2f}) is {distance:.1f} um from the "
                          f"nearest {kind} spare, beyond the reach of {args.reach} um "
                          f"({beyond} points, {beside} off macros)")
    summary = (f"{points} sample points {SAMPLE_STEP} um apart over the core ({left:.2f} {bottom:.2f} "
               f"{right:.2f} {top:.2f}) less the fuse keep-out from ({keep_x:.2f} {keep_y:.2f})")
    return figures, faults, summary


def check_padding(layout, lef, spares, site_width, row_height):
    padded = []
    for name in spares:
        master_name = layout.components[name][0]
        if layout.components[name][1] is None:
            continue
        if FLOP.match(master_name) or len(signal_pins(lef.master(master_name))) >= PAD_PIN_COUNT:
            padded.append(name)

    rows = defaultdict(list)
    for x, y, orientation, count, step, site in layout.rows:
        rows[y].append((x, x + count * step))
    row_ys = sorted(rows)
    wanted = {row_y for name in padded for row_y in row_ys
              if layout.components[name][2] <= row_y < cell_box(layout, lef, name)[3]}

    # Everything placed but filler, macros included, in the rows of padded spares
    occupants = defaultdict(list)
    for name, (master_name, x, y, orientation, status) in layout.components.items():
        if x is None or FILLER.match(master_name):
            continue
        box = cell_box(layout, lef, name)
        for row_y in row_ys[bisect_left(row_ys, box[1]):bisect_left(row_ys, box[3])]:
            if row_y in wanted:
                occupants[row_y].append((box[0], box[2], name))
    for entries in occupants.values():
        entries.sort()
    starts = {row_y: [entry[0] for entry in entries] for row_y, entries in occupants.items()}
    widest = max((entry[1] - entry[0] for entries in occupants.values() for entry in entries), default=0)

    faults = []
    for name in padded:
        x0, y0, x1, y1 = cell_box(layout, lef, name)
        for side, start, end in (("west", x0 - site_width, x0), ("east", x1, x1 + site_width)):
            for row_y in range(y0, y1, row_height):
                if not any(begin <= start and end <= finish for begin, finish in rows.get(row_y, [])):
                    faults.append(f"{name} has no site on its {side} side in the row at {row_y / layout.dbu:.3f}")
                    continue
                entries = occupants.get(row_y, [])
                index = bisect_left(starts.get(row_y, []), start - widest)
                while index < len(entries) and entries[index][0] < end:
                    begin, finish, other = entries[index]
                    if finish > start and other != name:
                        gap = begin - x1 if side == "east" else x0 - finish
                        faults.append(f"{name} has {other} ({layout.components[other][0]}) "
                                      f"{max(gap, 0) / layout.dbu:.3f} um away on its {side} side")
                    index += 1
    return padded, faults


# ============================================================================
# Report and verdict
# ============================================================================

def write_report(path, args, layout, lef, clusters, spares, standard, share, figures, coverage_summary,
                 padded, results, used):
    dbu = layout.dbu
    row_orientation = {row[1]: row[2] for row in layout.rows}
    lines = [f"Spare cells of {args.def_file}", ""]

    if used:
        lines.append(f"Spares in use ({len(used)})")
        lines.append(f"{'spare':<28} {'kind':<6} {'gate':<18} {'x (um)':>9} {'y (um)':>9}")
        cell_of = {name: cell for cells in clusters.values() for cell, name in cells.items()}
        for name, gate in sorted(used.items()):
            _, x, y, _, _ = layout.components[name]
            kind = kind_of(cell_of[name])
            lines.append(f"{name:<28} {kind:<6} {gate:<18} {x / dbu:>9.3f} {y / dbu:>9.3f}")
        remaining = len(spares) - len(used) - 2 * len(clusters)
        lines.append(f"{remaining} spare gates and flops remain free, besides the ties")
        lines.append("")

    lines.append("Cells by kind")
    lines.append(f"{'kind':<8} {'master':<26} {'count':>6}")
    for kind, master_name in KINDS:
        count = sum(1 for cells in clusters.values() for cell in cells if kind_of(cell) == kind)
        lines.append(f"{kind:<8} {master_name:<26} {count:>6}")
    lines.append(f"{'total':<35} {len(spares):>6}")
    lines.append(f"{len(spares)} instances named {args.prefix}* are {share:.2f}% of {standard} standard cells "
                 f"(filler, decaps and taps left out)")
    lines.append("")

    lines.append(f"Clusters ({len(clusters)}), first cell and row")
    lines.append(f"{'cluster':<10} {'x (um)':>9} {'y (um)':>9}  row")
    for cluster, cells in sorted(clusters.items()):
        ordered = [cells[cell] for cell in CLUSTER if cell in cells] + \
                  sorted(name for cell, name in cells.items() if cell not in CLUSTER)
        first = next((name for name in ordered if layout.components[name][1] is not None), None)
        if first is None:
            lines.append(f"{cluster:<10} {'unplaced':>9}")
        else:
            _, x, y, _, _ = layout.components[first]
            lines.append(f"{cluster:<10} {x / dbu:>9.3f} {y / dbu:>9.3f}  {row_orientation.get(y, 'off row')}")
        for name in ordered:
            master_name, x, y, orientation, status = layout.components[name]
            place = f"{x / dbu:>9.3f} {y / dbu:>9.3f}  {orientation:<3}" if x is not None else f"{'':>23}"
            lines.append(f"    {name:<24} {master_name:<26} {place} {status}")
    lines.append("")

    lines.append("Coverage")
    lines.append(coverage_summary)
    lines.append(f"{'kind':<8} {'cells':>6} {'worst (um)':>11} {'at x (um)':>10} {'at y (um)':>10} "
                 f"{'beyond ' + str(args.reach) + ' um':>15} {'off macros':>11}")
    for kind, cells, distance, x, y, beyond, beside in figures:
        lines.append(f"{kind:<8} {cells:>6} {distance:>11.1f} {x:>10.2f} {y:>10.2f} {beyond:>15} {beside:>11}")
    lines.append("")

    lines.append("Checks")
    lines.append(f"{'check':<44} faults")
    for title, faults in results:
        lines.append(f"{title:<44} {len(faults)}")
    lines.append(f"{len(padded)} padded spares (flops and cells of {PAD_PIN_COUNT} or more signal pins), "
                 f"site {lef.sites[layout.rows[0][5]][0]:.3f} um")
    for title, faults in results:
        if faults:
            lines.append("")
            lines.append(title)
            lines += [f"    {fault}" for fault in faults[:LISTED]]
            if len(faults) > LISTED:
                lines.append(f"    ... and {len(faults) - LISTED} more")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    args = parse_args()
    if args.report is not None:
        args.report.unlink(missing_ok=True)
    try:
        lef = read_lefs(platform_lefs(args.platform))
        layout = read_layout(args.def_file)
        core, site_width, row_height = core_area(layout, lef)
        spares, clusters, name_faults = find_spares(layout, args.prefix)
        used = {}
        if args.used is not None:
            # Lines 'spare gate [name]': a spare in use may carry its register's
            # name, and then counts for its cluster under that name.
            if not args.used.is_file():
                raise CheckError(f"cannot read {args.used}: no such file")
            for line in args.used.read_text().splitlines():
                words = line.split()
                if not words:
                    continue
                name = words[2] if len(words) > 2 else words[0]
                if name != words[0]:
                    match = re.match(rf"^{re.escape(args.prefix)}(\w+)_([a-z]+\d+)$", words[0])
                    if words[0] in layout.components or name not in layout.components or not match:
                        raise CheckError(f"{args.used}: {words[0]} is not renamed to {name} in the layout")
                    clusters[match.group(1)][match.group(2)] = name
                    spares.append(name)
                if name not in spares:
                    raise CheckError(f"{args.used} names {name}, which is no spare of the layout")
                used[name] = words[1] if len(words) > 1 else ""
            if not used:
                raise CheckError(f"{args.used} names no spare")
        count_faults, standard, share = check_counts(layout, lef, spares, clusters, args)
        status_faults = [f"{name} is {layout.components[name][4]}, not FIXED" for name in spares
                         if layout.components[name][4] != "FIXED"]
        free = {cluster: {cell: name for cell, name in cells.items() if name not in used}
                for cluster, cells in clusters.items()}
        connection_faults = check_connections(layout, lef, free, args.prefix, args.clock_port)
        figures, coverage_faults, coverage_summary = check_coverage(layout, lef, free, core, args)
        if used:
            # With spares in use, the reach of the rest is a figure of the report.
            coverage_faults = [fault for fault in coverage_faults if "no spare of this kind" in fault]
        padded, padding_faults = check_padding(layout, lef, spares, site_width, row_height)
    except CheckError as error:
        print(f"check_spares: FAIL: {error}")
        return 1

    results = [
        ("names and masters", name_faults),
        ("cluster contents and share", count_faults),
        ("FIXED placement", status_faults),
        ("tie, clock and output connections", connection_faults),
        (f"reach of {args.reach} um for every kind", coverage_faults),
        ("free site beside padded spares", padding_faults),
    ]
    if args.report is not None:
        write_report(args.report, args, layout, lef, clusters, spares, standard, share, figures,
                     coverage_summary, padded, results, used)

    failed = [(title, faults) for title, faults in results if faults]
    where = f" (report {args.report})" if args.report is not None else ""
    for title, faults in failed:
        for fault in faults[:PRINTED]:
            print(f"check_spares: {title}: {fault}")
        if len(faults) > PRINTED:
            print(f"check_spares: {title}: ... and {len(faults) - PRINTED} more")
    if failed:
        print(f"check_spares: FAIL: {sum(len(faults) for _, faults in failed)} faults in "
              f"{'; '.join(title for title, _ in failed)}{where}")
        return 1
    worst = max(figures, key=lambda figure: figure[2])
    print(f"check_spares: PASS: {len(spares)} spares in {len(clusters)} clusters, {share:.2f}% of {standard} "
          f"standard cells, every kind within {worst[2]:.1f} um (worst {worst[0]}){where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
