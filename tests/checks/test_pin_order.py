#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_pin_order.py: pin-order check on good and broken pin files
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from check_cases import ROOT, judge, replace_once


def row_of(lines, pin):
    for index, line in enumerate(lines):
        if line.startswith(f"{pin},"):
            return index
    sys.exit(f"cannot make the broken input: no row for {pin}")


def outline_with_moves(def_file, moves):
    """The DEF up to its pins, with pins moved by (dx, dy) database units."""
    lines = []
    current = None
    for line in def_file.read_text().splitlines():
        match = re.match(r"\s*- (\S+) \+ NET ", line)
        if match:
            current = match.group(1)
        placed = re.match(r"(.*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)", line)
        if placed and current in moves:
            dx, dy = moves[current]
            line = f"{placed.group(1)}{int(placed.group(2)) + dx} {int(placed.group(3)) + dy}{placed.group(4)}"
        lines.append(line)
        if line.startswith("END PINS"):
            lines.append("END DESIGN")
            break
    return "\n".join(lines) + "\n"


def rows_with_moves(lines, moves, dbu):
    moved = []
    for line in lines:
        fields = line.split(",")
        if fields[0] in moves:
            dx, dy = moves[fields[0]]
            fields[5] = f"{float(fields[5]) + dx / dbu:.4f}"
            fields[6] = f"{float(fields[6]) + dy / dbu:.4f}"
        moved.append(",".join(fields))
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins", type=Path, help="pin-order file built from the layout")
    parser.add_argument("def_file", type=Path, help="the routed layout")
    parser.add_argument("--interface", type=Path, required=True, help="interface document")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    def check(pins, interface=args.interface):
        return [sys.executable, ROOT / "scripts" / "check_pin_order.py", pins, "--def", args.def_file,
                "--interface", interface]

    if not args.pins.is_file() or not args.interface.is_file():
        print(f"test_pin_order: cannot read {args.pins} or {args.interface}")
        return 1
    lines = args.pins.read_text().splitlines()

    swapped = list(lines)
    first, second = row_of(lines, "src_tvalid"), row_of(lines, "src_tready")
    swapped[first], swapped[second] = swapped[second], swapped[first]

    missing = [line for line in lines if not line.startswith("map_valid,")]

    wrong_edge = list(lines)
    index = row_of(lines, "map_ready")
    wrong_edge[index] = re.sub(r",South,", ",East,", lines[index])
    if wrong_edge[index] == lines[index]:
        sys.exit("cannot make the broken input: map_ready is not on the South edge")

    # Both edges of a stream moved apart, and the last north pin moved into the
    # keep-out clearance, each in the layout and in the pin file alike
    dst_pins = {line.split(",")[0] for line in lines[2:] if line.startswith("dst_")}
    dst_moves = {name: (0, 288) for name in dst_pins}
    corner_moves = {"axil_rready": (4000, 0)}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", args.def_file.read_text()[:4000])
    if not units:
        sys.exit(f"cannot make the broken input: no UNITS in {args.def_file}")
    moved = {}
    for name, moves in (("dst_raised", dst_moves), ("rready_at_corner", corner_moves)):
        moved[name] = (args.work / f"{name}.def", args.work / f"{name}.csv")
        moved[name][0].write_text(outline_with_moves(args.def_file, moves))
        moved[name][1].write_text("\n".join(rows_with_moves(lines, moves, int(units.group(1)))) + "\n")

    def check_moved(name):
        pins, def_file = moved[name][1], moved[name][0]
        return [sys.executable, ROOT / "scripts" / "check_pin_order.py", pins, "--def", def_file,
                "--interface", args.interface]

    files = {}
    for name, content in (("swapped", swapped), ("no_map_valid", missing), ("wrong_edge", wrong_edge)):
        files[name] = args.work / f"{name}.csv"
        files[name].write_text("\n".join(content) + "\n")
    unparsed = args.work / "interface_unparsed.rst"
    unparsed.write_text(replace_once(args.interface.read_text(), r"\nSouth  from west to east:", "\nSouth  westward:",
                                     "the South row of the pin-order table"))

    return judge("test_pin_order", [
        ("pin file built from the layout", check(args.pins), None),
        ("src_tvalid and src_tready swapped", check(files["swapped"]),
         r"West edge, place 2: the table gives src_tvalid, the file has src_tready"),
        ("map_valid left out", check(files["no_map_valid"]),
         r"pin map_valid of the layout is missing from the pin-order file"),
        ("map_ready on the East edge", check(files["wrong_edge"]),
         r"pin map_ready: edge East in the file, South in the layout"),
        ("a table row that can't be parsed", check(args.pins, unparsed),
         r"cannot parse the pin-order table .*: the South row does not begin with 'from \.\.\. to \.\.\.:'"),
        ("destination pins 0.288 um above their source lanes", check_moved("dst_raised"),
         r"lane pins src_\S+ and dst_\S+ lie at y \S+ and \S+ um, not at the same height"),
        ("axil_rready moved 4 um east into the keep-out clearance", check_moved("rready_at_corner"),
         r"pin axil_rready on the North edge lies \S+ um from the north-east corner, within the 30 um clearance"),
        ("missing pin file", check(args.work / "absent.csv"), r"cannot read .*absent\.csv"),
    ])


if __name__ == "__main__":
    sys.exit(main())
