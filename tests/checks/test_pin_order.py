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
        ("missing pin file", check(args.work / "absent.csv"), r"cannot read .*absent\.csv"),
    ])


if __name__ == "__main__":
    sys.exit(main())
